"""Turn a level's change description into net edits on its release 1.3 netlist.

Points of the old logic are found by their function of the registers: every register,
input port and macro output takes random words, the netlist is evaluated once, and a
point is the net whose words equal the point's expression. Spares are taken nearest to
the pins that they connect.
"""

import argparse
import gzip
import math
import random
import re
import sys
from collections import defaultdict

WIDTH = 4096
MASK = (1 << WIDTH) - 1
SPARE = re.compile(r"spare_g(\d+)_(\w+)$")
SCAN_PINS = ("SI", "SE")


class Failure(Exception):
    pass


# cell functions from the Liberty views
def closing(text, start):
    depth = 1
    index = start
    while depth:
        opening = text.find("{", index)
        close = text.find("}", index)
        if close < 0:
            raise Failure("unbalanced braces in a Liberty file")
        if 0 <= opening < close:
            depth += 1
            index = opening + 1
        else:
            depth -= 1
            index = close + 1
    return index


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            body = text[match.end():closing(text, match.end())]
            sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(", body)) or "clock_gating_integrated_cell" in body
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                segment = body[pin.end():closing(body, pin.end())]
                top = re.sub(r"\{[^{}]*\}", "", segment)
                while re.search(r"\{[^{}]*\}", top):
                    top = re.sub(r"\{[^{}]*\}", "", top)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", top)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", top)
                pins[pin.group(1)] = (direction.group(1) if direction else "", function.group(1) if function else None)
            for bus in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                segment = body[bus.end():closing(body, bus.end())]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", segment)
                width = re.search(r"bus_type\s*:\s*\"?(\w+)", segment)
                pins[bus.group(1)] = (direction.group(1) if direction else "", None)
            cells[name] = (sequential, pins)
    missing = sorted(set(wanted) - set(cells))
    return cells, missing


def python_function(function):
    text = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    text = re.sub(r"\b1\b", "MASK", re.sub(r"\b0\b", "ZERO", text))
    return text


# the flat netlist the router writes
def read_netlist(path):
    text = open(path).read()
    module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        raise Failure(f"{path}: no module")
    body = module.group(3)
    ports = {}
    for kind, rest in re.findall(r"^\s*(input|output|inout)\s+([^;]*);", body, re.M):
        bus = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest.strip())
        if bus:
            high, low, names = int(bus.group(1)), int(bus.group(2)), bus.group(3)
            for name in names.split(","):
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name.strip()}[{bit}]"] = kind
        else:
            for name in rest.split(","):
                ports[name.strip()] = kind
    instances = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)\s*\)")
    for master, name, pins in statement.findall(body):
        if master in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        connections = {}
        for pin, net in connection.findall(pins):
            if net.startswith("{"):
                bits = [plain(bit) for bit in re.findall(r"\\\S+\s|[^{},\s]+", net[1:-1])]
                for index, bit in enumerate(reversed(bits)):
                    connections[f"{pin}[{index}]"] = bit
            else:
                connections[pin] = plain(net)
        if connections:
            instances[plain(name)] = (master, connections)
    if re.search(r"^\s*assign\b", body, re.M):
        raise Failure(f"{path}: assign statements are not read")
    return ports, instances


def plain(name):
    return name.strip().lstrip("\\").strip()


def register_name(instance):
    return instance.split("$")[0]


# placement from the DEF's components
def read_places(path):
    places = {}
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as file:
        for line in file:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = pattern.match(line)
                if match:
                    places[plain(match.group(1).replace("\\", ""))] = (int(match.group(3)), int(match.group(4)))
    if not places:
        raise Failure(f"{path}: no placed components")
    return places


class Netlist:
    def __init__(self, ports, instances, cells):
        self.ports = ports
        self.instances = instances
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, connections) in instances.items():
            for pin, net in connections.items():
                if self.direction(master, pin)[0] == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.registers = {}
        for name, (master, _) in instances.items():
            if cells[master][0] and "$" in name and not SPARE.match(name):
                self.registers.setdefault(register_name(name), []).append(name)

    def direction(self, master, pin):
        pins = self.cells[master][1]
        if pin in pins:
            return pins[pin]
        bus = re.sub(r"\[\d+\]$", "", pin)
        if bus in pins:
            return pins[bus]
        raise Failure(f"{master} has no pin {pin} in its Liberty view")

    def evaluate(self, seed):
        generator = random.Random(seed)
        words = {}
        self.state = {}
        for port, kind in sorted(self.ports.items()):
            if kind != "output":
                words[port] = generator.getrandbits(WIDTH)
        pending = {}
        for name in sorted(self.instances):
            master, connections = self.instances[name]
            sequential = self.cells[master][0]
            gates = False
            for pin, net in sorted(connections.items()):
                direction, function = self.direction(master, pin)
                if direction != "output":
                    continue
                if sequential or function is None:
                    if name not in self.state:
                        self.state[name] = generator.getrandbits(WIDTH)
                    inverse = function is not None and re.fullmatch(r"\W*IQNN\W*", function) is not None
                    words[net] = ~self.state[name] & MASK if inverse else self.state[name]
                elif function.strip() in ("0", "1"):
                    words[net] = MASK if function.strip() == "1" else 0
                else:
                    gates = True
            if gates:
                pending[name] = (master, connections)
        waiting = defaultdict(list)
        blocked = {}
        for name, (master, connections) in pending.items():
            inputs = {net for pin, net in connections.items() if self.direction(master, pin)[0] == "input"}
            late = [net for net in inputs if net not in words]
            blocked[name] = len(late)
            for net in late:
                waiting[net].append(name)
        ready = [name for name, count in blocked.items() if count == 0]
        done = set()
        while ready:
            name = ready.pop()
            done.add(name)
            master, connections = pending[name]
            local = {"MASK": MASK, "ZERO": 0}
            for pin, net in connections.items():
                if self.direction(master, pin)[0] == "input":
                    local[pin] = words[net]
            for pin, net in connections.items():
                direction, function = self.direction(master, pin)
                if direction != "output":
                    continue
                words[net] = eval(python_function(function), {}, local) & MASK
                for follower in waiting.pop(net, []):
                    blocked[follower] -= 1
                    if blocked[follower] == 0:
                        ready.append(follower)
        left = [name for name in pending if name not in done]
        if left:
            raise Failure(f"{len(left)} gates in a loop or behind undriven nets, first {left[0]}")
        self.words = words

    def register(self, name):
        if name not in self.registers:
            raise Failure(f"no register named {name}")
        instance = self.registers[name][0]
        return ~self.state[instance] & MASK


# the change description
def read_change(path):
    points, gates, moves, ties, pins = {}, [], [], [], []
    for number, line in enumerate(open(path), 1):
        text = line.split("#")[0].strip()
        if not text:
            continue
        words = text.split()
        where = f"{path}:{number}"
        if words[0] == "point" and len(words) >= 4 and words[2] == "=":
            points[words[1]] = (" ".join(words[3:]), where)
        elif words[0] == "gate" and len(words) >= 4:
            connections = dict(word.split("=", 1) for word in words[3:])
            gates.append((words[1], words[2], connections, where))
        elif words[0] == "move" and len(words) == 4 and words[2] == "to":
            moves.append((words[1], words[3], where))
        elif words[0] == "constant" and len(words) == 3 and words[2] in ("0", "1"):
            ties.append((words[1], int(words[2]), where))
        elif words[0] == "pin" and len(words) == 5 and words[3] == "to":
            pins.append((words[1], words[2], words[4], where))
        else:
            raise Failure(f"{where}: unparsed line: {text}")
    return points, gates, moves, ties, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--change", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    ports, instances = read_netlist(arguments.netlist)
    masters = {master for master, _ in instances.values()}
    cells, missing = read_liberty(arguments.liberty, masters)
    if missing:
        raise Failure(f"{len(missing)} masters without a Liberty view: {' '.join(missing[:8])}")
    print(f"change: {len(instances)} cells of {len(masters)} masters")
    netlist = Netlist(ports, instances, cells)
    places = read_places(arguments.def_path)
    points, gates, moves, ties, repins = read_change(arguments.change)

    # points by their words
    netlist.evaluate(arguments.seed)
    by_words = defaultdict(list)
    for net, word in netlist.words.items():
        by_words[word].append(net)
    scope = expression_scope(netlist)
    candidates = {}
    roots = {}
    trees = {}
    for name, (expression, where) in points.items():
        if expression.startswith("pin "):
            words = expression.split()
            if len(words) != 3 or words[1] not in instances or words[2] not in instances[words[1]][1]:
                raise Failure(f"{where}: no pin {' '.join(words[1:])}")
            candidates[name] = [instances[words[1]][1][words[2]]]
            roots[name] = []
            trees[name] = set(candidates[name])
            continue
        target = eval(expression, {}, scope) & MASK
        same = sorted(by_words.get(target, []))
        inverse = sorted(by_words.get(~target & MASK, []))
        if not same:
            raise Failure(f"{where}: no net carries point {name} ({len(inverse)} carry its inverse: {' '.join(inverse[:4])})")
        candidates[name] = same
        trees[name] = set(same) | set(inverse)
        roots[name] = [net for net in same if not feeds_from(netlist, net, set(same) | set(inverse))]
        print(f"change: point {name}: {' '.join(same[:6])}{' ...' if len(same) > 6 else ''}, roots {' '.join(roots[name])}")

    # a second draw must give the same nets
    netlist.evaluate(arguments.seed + 1)
    scope = expression_scope(netlist)
    for name, (expression, where) in points.items():
        if expression.startswith("pin "):
            continue
        target = eval(expression, {}, scope) & MASK
        candidates[name] = [net for net in candidates[name] if netlist.words[net] == target]
        if not candidates[name]:
            raise Failure(f"{where}: point {name} differs on a second draw")
    resolved = {}
    for name, nets in candidates.items():
        resolved[name] = min(nets, key=lambda net: (len(netlist.loads.get(net, [])), net))

    edits = []
    taken = set()
    new_nets = {}
    new_places = {}

    def net_of(symbol):
        if symbol in resolved:
            return resolved[symbol]
        if symbol in new_nets:
            return new_nets[symbol]
        if symbol in ("0", "1"):
            return symbol
        raise Failure(f"unknown signal {symbol}")

    def centre(nets, extra=()):
        xs, ys = [], []
        for net in nets:
            if net in new_places:
                xs.append(new_places[net][0])
                ys.append(new_places[net][1])
                continue
            members = [netlist.driver.get(net)] + netlist.loads.get(net, [])[:8]
            for member in members:
                if member and member[0] in places:
                    xs.append(places[member[0]][0])
                    ys.append(places[member[0]][1])
        for instance in extra:
            if instance in places:
                xs.append(places[instance][0])
                ys.append(places[instance][1])
        if not xs:
            raise Failure(f"no placed cell on {' '.join(nets)}")
        return sum(xs) / len(xs), sum(ys) / len(ys)

    spares = defaultdict(list)
    for name in instances:
        match = SPARE.match(name)
        if match and name in places:
            spares[re.sub(r"^(inv|buf|dff)\d$", r"\1", match.group(2))].append(name)

    def nearest(role, point, group=None):
        free = [name for name in spares.get(role, []) if name not in taken]
        if group is not None:
            free = [name for name in free if SPARE.match(name).group(1) == group]
        if not free:
            raise Failure(f"no free spare {role}")
        best = min(free, key=lambda name: math.dist(places[name], point))
        taken.add(best)
        return best

    def tie_net(instance, level):
        group = nearest_group(instance)
        return f"spare_g{group}_{'hi' if level else 'lo'}"

    def nearest_group(instance):
        point = places[instance]
        ties_found = [name for name in spares.get("tielo", [])]
        best = min(ties_found, key=lambda name: math.dist(places[name], point))
        return SPARE.match(best).group(1)

    # new gates
    for symbol, role, connections, where in gates:
        new_nets[symbol] = f"change_{symbol}"
    for symbol, role, connections, where in gates:
        group = connections.pop("group", None)
        inputs = [net_of(value) for pin, value in connections.items() if value not in ("0", "1")]
        loads = [net for source, target, _ in moves if target == symbol for net in candidates[source]]
        extra = [instance for instance, pin, target, _ in repins if target == symbol]
        spare = nearest(role, centre([net for net in inputs + loads if net not in ("0", "1")], extra), group)
        group = SPARE.match(spare).group(1)
        master, spare_pins = instances[spare]
        edits.append(f"take {spare}")
        output = [pin for pin, (direction, _) in cells[master][1].items() if direction == "output"]
        edits.append(f"connect {spare} {output[0]} {new_nets[symbol]} new")
        for pin, value in connections.items():
            if pin not in spare_pins:
                raise Failure(f"{where}: {master} has no input {pin}")
            target = net_of(value)
            if target in ("0", "1"):
                target = f"spare_g{group}_{'hi' if target == '1' else 'lo'}"
            edits.append(f"connect {spare} {pin} {target}")
        new_places[new_nets[symbol]] = places[spare]
        print(f"change: gate {symbol} on {spare} ({master}) at {places[spare][0] / 1000:.2f} {places[spare][1] / 1000:.2f} um")

    # loads moved to a new signal
    own = set(taken)
    # every load of the point's nets in its polarity, but the buffers and inverters that make its
    # other nets, which stay as sources of the old value
    for source, target, where in moves:
        moved = 0
        for net in candidates[source]:
            for instance, pin in netlist.loads.get(net, []):
                if instance in own or pin in SCAN_PINS:
                    continue
                master, connections = instances[instance]
                if re.match(r"(BUF|HB|INV)", master):
                    outputs = [value for key, value in connections.items() if netlist.direction(master, key)[0] == "output"]
                    if outputs and outputs[0] in trees[source]:
                        continue
                edits.append(f"connect {instance} {pin} {net_of(target)}")
                moved += 1
        if not moved:
            raise Failure(f"{where}: point {source} has no load to move")

    # registers held at a constant: the functional loads of their outputs, through buffers and
    # inverters, go to the nearest group's tie, and the scan path stays as it was
    for register, level, where in ties:
        if register not in netlist.registers:
            raise Failure(f"{where}: no register named {register}")
        for instance in netlist.registers[register]:
            master, connections = instances[instance]
            for pin, net in connections.items():
                direction, function = netlist.direction(master, pin)
                if direction != "output":
                    continue
                if function and re.fullmatch(r"\W*IQNN\W*", function):
                    output_level = level
                elif function and re.fullmatch(r"\W*IQN\W*", function):
                    output_level = 1 - level
                else:
                    raise Failure(f"{where}: {instance} output {pin} is neither IQN nor IQNN")
                stack = [(net, output_level)]
                while stack:
                    net, net_level = stack.pop()
                    for load, load_pin in netlist.loads.get(net, []):
                        load_master = instances[load][0]
                        if load_pin in SCAN_PINS:
                            continue
                        if re.match(r"(BUF|HB)", load_master) or re.match(r"INV", load_master):
                            output = [value for key, value in instances[load][1].items() if netlist.direction(load_master, key)[0] == "output"]
                            stack.append((output[0], net_level if load_master.startswith(("BUF", "HB")) else 1 - net_level))
                            continue
                        edits.append(f"connect {load} {load_pin} {tie_net(load, net_level)}")

    # single pins onto a new signal
    for instance, pin, target, where in repins:
        if instance not in instances or pin not in instances[instance][1]:
            raise Failure(f"{where}: no pin {instance}/{pin}")
        edits.append(f"connect {instance} {pin} {net_of(target)}")

    with open(arguments.out, "w") as file:
        file.write("\n".join(edits) + "\n")
    print(f"change: {len(taken)} spares taken, {sum(1 for edit in edits if edit.startswith('connect'))} pin connections written to {arguments.out}")


def expression_scope(netlist):
    return {
        "R": netlist.register,
        "NOT": lambda value: ~value & MASK,
        "MUX": lambda select, low, high: (~select & low | select & high) & MASK,
        "MASK": MASK,
    }


def feeds_from(netlist, net, others):
    driver = netlist.driver.get(net)
    if not driver:
        return False
    master, connections = netlist.instances[driver[0]]
    if not re.match(r"(BUF|INV|HB)", master):
        return False
    return any(value in others for pin, value in connections.items() if pin != driver[1])


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"change: FAIL {failure}")
        sys.exit(1)
