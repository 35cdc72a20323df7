import argparse
import glob
import math
import os
import re
import sys
from collections import Counter

SPARE = re.compile(r"spare_g(\d+)_(\w+)$")
TIE_ROLE = re.compile(r"tie(lo|hi)\d*$")
ACTIVE_LOW = ("SETN", "RESETN")
NOT_LOGIC = ("TAPCELL", "FILLER", "DECAP")
PLACED = ("PLACED", "FIXED", "FIRM")
SUPPLY = ("POWER", "GROUND")
TAKEN_FIELDS = ("instance", "group", "role", "master", "pin", "net")


class Unreadable(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_table(path):
    roles = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(str(error))
    for number, line in enumerate(lines, 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if len(words) != 2 or not re.match(r"\w+$", words[0]):
            raise Unreadable(f"{path}:{number}: not 'role master': {line.strip()}")
        roles.append(tuple(words))
    if not roles:
        raise Unreadable(f"{path}: no cells in the group table")
    twice = [role for role, count in Counter(role for role, _ in roles).items() if count > 1]
    if twice:
        raise Unreadable(f"{path}: role {twice[0]} given twice")
    return dict(roles)


def read_taken(path, table):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"table of spares taken {path}: {error.strerror}")
    if not lines or lines[0].split("\t") != list(TAKEN_FIELDS):
        raise Unreadable(f"{path}:1: header is not '{' '.join(TAKEN_FIELDS)}' (tab-separated)")

    rows = {}
    errors = []
    for number, line in enumerate(lines[1:], 2):
        if not line.strip():
            continue
        fields = line.split("\t")
        where = f"{path}:{number}"
        if len(fields) != len(TAKEN_FIELDS) or not all(re.match(r"\S+$", field) for field in fields):
            errors.append(f"{where}: {len(fields)} fields, not {len(TAKEN_FIELDS)} names: {line.strip()[:80]}")
            continue
        instance, group, role, master, pin, net = fields
        kind = TIE_ROLE.match(role)
        match = SPARE.match(instance)
        if role not in table and not kind:
            errors.append(f"{where}: role {role} is in no group")
        elif master != table.get(role, master) or (kind and not master.startswith("TIE" + kind.group(1).upper())):
            errors.append(f"{where}: {role} is {table.get(role) or 'TIE' + kind.group(1).upper()}, not {master}")
        elif not match or not group.isdigit() or int(group) != int(match.group(1)) or role != match.group(2):
            errors.append(f"{where}: {instance} is not a spare of group {group} with role {role}")
        elif pin in rows.get(instance, {}):
            errors.append(f"{where}: {instance} pin {pin} given twice")
        else:
            rows.setdefault(instance, {})[pin] = net
    return rows, errors


def read_lefs(paths):
    macros = {}
    for path in paths:
        macro = pin = None
        try:
            lines = open(path).readlines()
        except OSError as error:
            raise Unreadable(str(error))
        for line in lines:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = macros[words[1]] = {"class": "", "size": None, "pins": {}}
                pin = None
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None and not macro["class"]:
                macro["class"] = " ".join(words[1:])
            elif words[0] == "SIZE" and pin is None and len(words) >= 4:
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1]
                macro["pins"][pin] = {"direction": None, "use": "SIGNAL"}
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "DIRECTION" and pin:
                macro["pins"][pin]["direction"] = words[1]
            elif words[0] == "USE" and pin:
                macro["pins"][pin]["use"] = words[1]
    return macros


def pins_of(macros, master, directions):
    return [pin for pin, info in macros[master]["pins"].items()
            if info["direction"] in directions and info["use"] not in SUPPLY]


def size_of(macros, master, orient):
    width, height = macros[master]["size"]
    return (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)


def statements(lines):
    text = []
    for line in lines:
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []
    if text:
        yield " ".join(text)


def read_def(path):
    layout = {"units": None, "design": None, "die": None, "components": {}, "nets": {}}
    counts = {}
    section = None
    net = None
    try:
        stream = open(path)
    except OSError as error:
        raise Unreadable(str(error))
    with stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS" and len(words) >= 4:
                    layout["units"] = float(words[3])
                elif words[0] == "DESIGN" and len(words) >= 2:
                    layout["design"] = words[1]
                elif words[0] == "DIEAREA":
                    layout["die"] = [int(value) for value in re.findall(r"-?\d+", line)]
                elif words[0] in ("COMPONENTS", "NETS") and len(words) >= 2:
                    section = words[0]
                    counts[section] = int(words[1])
                    lines = []
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                if section == "COMPONENTS":
                    for item in statements(lines):
                        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*);\s*$", item)
                        if not match:
                            raise Unreadable(f"{path}: unparsed component: {item.strip()[:80]}")
                        name, master, rest = match.groups()
                        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER|UNPLACED)\s*"
                                          r"(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+))?", rest)
                        status, x, y, orient = place.groups() if place else ("UNPLACED", None, None, None)
                        layout["components"][name] = (master, status, x and int(x), y and int(y), orient)
                section = None
                continue
            if section == "COMPONENTS":
                lines.append(line)
                continue

            # a net's connections come before its first '+', and its wires follow
            if words[0] == "-":
                net = words[1]
                layout["nets"][net] = []
                words = words[2:]
            elif net is None:
                continue
            index = 0
            while index < len(words):
                if words[index] == "(" and index + 3 < len(words) and words[index + 3] == ")":
                    layout["nets"][net].append((words[index + 1], words[index + 2]))
                    index += 4
                elif words[index] in ("+", ";"):
                    net = None
                    break
                else:
                    raise Unreadable(f"{path}: unparsed connection of net {net}: {line.strip()[:80]}")

    if layout["units"] is None or layout["design"] is None or not layout["die"]:
        raise Unreadable(f"{path}: no UNITS, DESIGN or DIEAREA")
    for section in ("COMPONENTS", "NETS"):
        read = len(layout[section.lower()])
        if section not in counts:
            raise Unreadable(f"{path}: no {section} section")
        if counts[section] != read:
            raise Unreadable(f"{path}: {section} gives {counts[section]}, {read} read")
    for net, pins in layout["nets"].items():
        for instance, pin in pins:
            if instance not in layout["components"] and instance not in ("PIN", "*"):
                raise Unreadable(f"{path}: net {net} reaches {instance}, which is no component")
    return layout


def read_netlist(path, module):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(str(error))
    match = re.search(r"^\s*module\s+%s\b(.*?)^\s*endmodule" % re.escape(module), text, re.S | re.M)
    if not match:
        raise Unreadable(f"{path}: no module {module}")
    body = match.group(1)
    connection = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
    uses = Counter(plain(net).strip() for _, net in connection.findall(body))
    instances = {}
    for item in body.split(";"):
        if "spare_g" not in item:
            continue
        found = re.match(r"\s*(\S+)\s+\\?(spare_g\d+_\w+)\s*\((.*)\)\s*$", item, re.S)
        if found:
            master, name, ports = found.groups()
            instances[name] = (master, {pin: plain(net) or None for pin, net in connection.findall(ports)})
    return instances, uses


def check_group(index, table, macros, layout, pin_net, listed, uses, found, rows):
    components = layout["components"]
    nets = layout["nets"]
    units = layout["units"]
    prefix = f"spare_g{index:02d}_"
    problems = []

    # members: the table's cells, and further tie cells of the right kind
    members = {}
    for role in table:
        name = prefix + role
        if name in components:
            members[role] = name
        else:
            problems.append(f"{name} missing from the DEF" + (", though the netlist has it" if name in listed else ""))
    for role, name in sorted(found.items()):
        if role in table:
            continue
        if name not in components:
            problems.append(f"{name} in the netlist, not in the DEF")
            continue
        kind = TIE_ROLE.match(role)
        if kind and components[name][0].startswith("TIE" + kind.group(1).upper()):
            members[role] = name
        else:
            problems.append(f"{name} ({components[name][0]}) is no cell of the group table")

    # masters and placement
    boxes = []
    area = 0.0
    for role, name in sorted(members.items()):
        master, status, x, y, orient = components[name]
        if master != table.get(role, master):
            problems.append(f"{name} is {master}, not {table[role]}")
        if status not in PLACED or x is None:
            problems.append(f"{name} not placed ({status})")
            continue
        width, height = size_of(macros, master, orient)
        area += width * height
        boxes.append((x / units, y / units, x / units + width, y / units + height))

    # cells of the group taken as logic, each pin where the table has it
    taken = {name for name in members.values() if name in rows and not TIE_ROLE.match(SPARE.match(name).group(2))}
    for name in sorted(set(members.values()) & set(rows)):
        for pin, net in sorted(rows[name].items()):
            in_def = pin_net.get((name, pin))
            if plain(in_def or "") != net:
                problems.append(f"{name} pin {pin} on {in_def or 'nothing'}, the table gives {net}")

    # tie cells, each alone on a tie net of its own kind that stays in the group, unless the table
    # lists the tie as feeding logic
    tie_nets = {"lo": set(), "hi": set()}
    for role, name in sorted(members.items()):
        kind = TIE_ROLE.match(role)
        if not kind:
            continue
        for pin in pins_of(macros, components[name][0], ("OUTPUT",)):
            net = pin_net.get((name, pin))
            if net is None:
                problems.append(f"{name} drives no net")
                continue
            if not re.match(re.escape(prefix) + kind.group(1) + r"\d*$", net):
                problems.append(f"{name} drives {net}, not {prefix}{kind.group(1)}")
            drivers = [(instance, other) for instance, other in nets[net]
                       if instance in components and other in pins_of(macros, components[instance][0], ("OUTPUT",))]
            if drivers != [(name, pin)]:
                problems.append(f"tie net {net} driven by " + " ".join(f"{plain(i)}/{p}" for i, p in drivers))
            outside = [(instance, other) for instance, other in nets[net] if instance not in members.values()]
            if name in rows:
                logic = [(instance, other) for instance, other in nets[net]
                         if instance not in members.values() or instance in taken]
                if not logic:
                    problems.append(f"{name} listed as feeding logic, but {net} reaches no logic pin")
            elif outside:
                problems.append(f"tie net {net} reaches " + " ".join(f"{plain(i)}/{p}" for i, p in outside[:3])
                                + " outside the group")
            tie_nets[kind.group(1)].add(net)

    # every input on the group's own tie net, every output unloaded, but for the cells taken,
    # whose output must drive logic
    for role, name in sorted(members.items()):
        if TIE_ROLE.match(role):
            continue
        master = components[name][0]
        if name in taken:
            inputs = [pin_net.get((name, pin)) for pin in pins_of(macros, master, ("INPUT", "INOUT"))]
            driven = [net for net in (pin_net.get((name, pin)) for pin in pins_of(macros, master, ("OUTPUT",)))
                      if net and len(nets[net]) > 1]
            if not driven and all(net in tie_nets["lo"] | tie_nets["hi"] for net in inputs):
                problems.append(f"{name} taken in the table, but its inputs are still tied and its output open")
            elif not driven:
                problems.append(f"{name} taken in the table, but its output drives nothing")
            continue
        for pin in pins_of(macros, master, ("INPUT", "INOUT")):
            kind = "hi" if pin in ACTIVE_LOW else "lo"
            net = pin_net.get((name, pin))
            if net is None:
                problems.append(f"{name} input {pin} open")
            elif net not in tie_nets[kind]:
                problems.append(f"{name} input {pin} on {net}, not the group's tie-{'high' if kind == 'hi' else 'low'} net")
        for pin in pins_of(macros, master, ("OUTPUT",)):
            net = pin_net.get((name, pin))
            loads = [(i, p) for i, p in nets.get(net, []) if (i, p) != (name, pin)]
            if loads:
                problems.append(f"{name} output {pin} loaded on {net} (" + " ".join(f"{plain(i)}/{p}" for i, p in loads[:3]) + ")")

    # the netlist holds the same cells with the same ties, and the cells taken with the same nets
    for role, name in sorted(members.items()):
        master = components[name][0]
        if name not in listed:
            problems.append(f"{name} missing from the netlist")
            continue
        listed_master, connections = listed[name]
        if listed_master != master:
            problems.append(f"{name} is {listed_master} in the netlist, {master} in the DEF")
        outputs = pins_of(macros, master, ("OUTPUT",))
        for pin in pins_of(macros, master, ("INPUT", "INOUT")) + outputs:
            in_def = pin_net.get((name, pin))
            in_netlist = connections.get(pin)
            if name in taken:
                if plain(in_def or "") != (in_netlist or ""):
                    problems.append(f"{name} pin {pin} on {in_netlist or 'nothing'} in the netlist, "
                                    f"{in_def or 'nothing'} in the DEF")
                elif pin in outputs and in_netlist and uses[in_netlist] < 2:
                    problems.append(f"{name} output {pin} drives nothing in the netlist")
            elif pin in outputs and not TIE_ROLE.match(role):
                if in_netlist and uses[in_netlist] > 1:
                    problems.append(f"{name} output {pin} loaded on {in_netlist} in the netlist")
            elif in_def != in_netlist:
                problems.append(f"{name} pin {pin} on {in_netlist or 'nothing'} in the netlist, {in_def or 'nothing'} in the DEF")

    box = None
    if boxes:
        box = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
    return members, taken, box, area, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, help="name in the report, such as tile or top")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--groups", required=True, help="the group table, one 'role master' a line")
    parser.add_argument("--lef-dir", required=True, help="the kit's LEF folder")
    parser.add_argument("--lef", action="append", default=[], help="further LEF, such as a tile abstract")
    parser.add_argument("--limit", type=float, required=True, help="um from any logic cell to a group centre")
    parser.add_argument("--taken", help="the spares taken as logic, one pin a row: " + " ".join(TAKEN_FIELDS))
    args = parser.parse_args()
    tag = f"spares: {args.level}"

    failures = []
    try:
        table = read_table(args.groups)
        kit = sorted(glob.glob(os.path.join(args.lef_dir, "*.lef")))
        if not kit:
            raise Unreadable(f"no LEF in {args.lef_dir}")
        macros = read_lefs(kit + args.lef)
        layout = read_def(args.def_file)
        listed, uses = read_netlist(args.netlist, layout["design"])
        components = layout["components"]
        masters = Counter(master for master, *_ in components.values())
        for master in sorted(set(masters) | set(table.values())):
            if master not in macros or not macros[master]["size"]:
                failures.append(f"no LEF with a size for {master} ({masters[master]} instances)")
        for role, master in table.items():
            kind = TIE_ROLE.match(role)
            if kind and not master.startswith("TIE" + kind.group(1).upper()):
                failures.append(f"group table: {role} is {master}, not a tie cell of its kind")

        # the table of spares taken against the DEF and the cells' pins
        rows = {}
        if args.taken is not None:
            rows, errors = read_taken(args.taken, table)
            failures += errors
            for name, pins in sorted(rows.items()):
                master = components.get(name, (None,))[0]
                if master is None:
                    failures.append(f"{args.taken}: {name} not in the DEF")
                    continue
                if master not in macros:
                    continue
                outputs = pins_of(macros, master, ("OUTPUT",))
                signals = outputs if TIE_ROLE.match(SPARE.match(name).group(2)) else \
                    pins_of(macros, master, ("INPUT", "INOUT")) + outputs
                unknown = sorted(set(pins) - set(signals))
                if unknown:
                    sort = "output pin" if signals == outputs else "pin"
                    failures.append(f"{args.taken}: {name} has no {sort} {unknown[0]}")
                elif signals != outputs and set(pins) != set(signals):
                    failures.append(f"{args.taken}: {name} pin {sorted(set(signals) - set(pins))[0]} not given")
    except (Unreadable, ValueError) as error:
        failures.append(str(error))
    if failures:
        for failure in failures:
            print(f"{tag} FAIL {failure}")
        print(f"{tag} FAIL, nothing checked")
        return 1

    pin_net = {pin: net for net, pins in layout["nets"].items() for pin in pins}

    # groups by the names of their cells and tie nets
    groups = {}
    for name in list(components) + list(listed):
        match = SPARE.match(name)
        if match:
            groups.setdefault(int(match.group(1)), {})[match.group(2)] = name
    for net in layout["nets"]:
        match = re.match(r"spare_g(\d+)_(lo|hi)\d*$", net)
        if match:
            groups.setdefault(int(match.group(1)), {})
    if not groups:
        failures.append("no spare groups (no instance spare_gNN_ROLE)")
    for index in range(max(groups, default=-1) + 1):
        if index not in groups:
            failures.append(f"group g{index:02d} missing, the groups run to g{max(groups):02d}")

    results = {}
    taken_roles = Counter()
    left = {}
    spares = set()
    spare_area = 0.0
    for index in sorted(groups):
        members, taken, box, area, problems = check_group(index, table, macros, layout, pin_net, listed, uses,
                                                          groups[index], rows)
        results[f"g{index:02d}"] = (members, box, problems)
        spares.update(members.values())
        taken_roles.update(SPARE.match(name).group(2) for name in taken)
        left[f"g{index:02d}"] = len(members) - len(taken)
        spare_area += area

    # distance from every logic cell to the nearest group centre
    centres = {group: ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
               for group, (_, box, _) in results.items() if box}
    served = {group: {"cells": 0, "over": 0, "distance": 0.0, "cell": None} for group in centres}
    kinds = Counter()
    cells = 0
    cell_area = 0.0
    for name, (master, status, x, y, orient) in components.items():
        if not macros[master]["class"].startswith("CORE"):
            kinds["block"] += 1
            continue
        if master.startswith(NOT_LOGIC):
            kinds[next(prefix for prefix in NOT_LOGIC if master.startswith(prefix))] += 1
            continue
        width, height = size_of(macros, master, orient)
        cells += 1
        cell_area += width * height
        if name in spares or SPARE.match(name):
            continue
        kinds["logic"] += 1
        if status not in PLACED or x is None:
            failures.append(f"logic cell {plain(name)} not placed ({status})")
            continue
        if not centres:
            continue
        cx, cy = x / layout["units"] + width / 2, y / layout["units"] + height / 2
        distance, group = min((math.hypot(cx - gx, cy - gy), group) for group, (gx, gy) in centres.items())
        reach = served[group]
        reach["cells"] += 1
        reach["over"] += distance > args.limit
        if distance > reach["distance"]:
            reach["distance"], reach["cell"] = distance, name
    if not kinds["logic"]:
        failures.append("no logic cells")

    # one line a group, each failure under it
    for group, (members, box, problems) in results.items():
        reach = served.get(group)
        if reach and reach["distance"] > args.limit:
            problems.append(f"{reach['over']:,} logic cell{'s' if reach['over'] > 1 else ''} over {args.limit:g} um "
                            f"from the centre, the farthest "
                            f"{plain(reach['cell'])} ({components[reach['cell']][0]}) at {reach['distance']:.2f} um")
        where = "not placed"
        if box:
            where = (f"centre ({centres[group][0]:.2f}, {centres[group][1]:.2f}) um, "
                     f"box {box[2] - box[0]:.2f} x {box[3] - box[1]:.2f} um")
        nearest = f"nearest to {reach['cells']:,} logic cells, up to {reach['distance']:.2f} um" if reach else "no centre"
        verdict = f"FAIL ({len(problems)})" if problems else "PASS"
        cells_left = f" ({len(members) - left[group]} taken as logic, {left[group]} left)" if args.taken else ""
        print(f"{tag} {group} {len(members)} cells{cells_left}, {where}, {nearest}, {verdict}")
        for problem in problems:
            print(f"{tag} FAIL {group}: {problem}")
    for failure in failures:
        print(f"{tag} FAIL {failure}")
    failures += [problem for _, _, problems in results.values() for problem in problems]

    # counts and verdict
    share_cells = 100.0 * len(spares) / cells if cells else 0.0
    share_area = 100.0 * spare_area / cell_area if cell_area else 0.0
    print(f"{tag} cells: {len(groups)} groups, {len(spares):,} spare cells of {spare_area:,.2f} um2, "
          f"{share_cells:.2f}% of the level's {cells:,} cells and {share_area:.2f}% of their {cell_area:,.2f} um2 "
          f"(standard cells less taps, fillers and decaps)")
    print(f"{tag} distance: from each of {kinds['logic']:,} logic cells (every standard cell less the spares, "
          f"{kinds['TAPCELL']:,} taps, {kinds['FILLER']:,} fillers and {kinds['DECAP']:,} decaps; the design's own "
          f"tie cells count, its {kinds['block']} blocks do not) to the nearest centre of a group's box, in a straight line")
    if args.taken:
        by_role = ", ".join(f"{count} {role}" for role, count in sorted(taken_roles.items())) or "none"
        count = sum(taken_roles.values())
        ties = sum(1 for name in rows if TIE_ROLE.match(SPARE.match(name).group(2)))
        print(f"{tag} taken: {count} spare cell{'s' if count != 1 else ''} taken as logic ({by_role}) and "
              f"{ties} tie cell{'s' if ties != 1 else ''} feeding logic, from {args.taken}; "
              f"{sum(left.values()):,} cells left in the groups, "
              f"{min(left.values(), default=0)} to {max(left.values(), default=0)} a group")
    worst = "no distance"
    if any(reach["cell"] for reach in served.values()):
        group = max(served, key=lambda group: served[group]["distance"])
        cell = served[group]["cell"]
        worst = f"farthest logic cell {plain(cell)} ({components[cell][0]}) {served[group]['distance']:.2f} um from {group}"
    verdict = f"FAIL ({len(failures)} failure{'s' if len(failures) > 1 else ''})" if failures else "PASS"
    print(f"{tag} {len(groups)} groups, {len(spares):,} spare cells, {worst}, limit {args.limit:g} um, {verdict}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
