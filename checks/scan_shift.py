#!/usr/bin/env python3
import argparse
import os
import random
import re
import signal
import subprocess
import sys
import time
from pathlib import Path

from spare_cells import REASON, idle_spare

OUTPUT_PINS = {"QN", "Q", "Y", "GCLK", "CON", "SN", "H", "L"}
VT_SUFFIXES = ("_ASAP7_75t_L", "_ASAP7_75t_SL")


class CheckError(Exception):
    pass


# netlist reading

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\],.;:=#]")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []

    def width(self, name):
        msb, lsb = self.ranges.get(name, (None, None))
        return 1 if msb is None else abs(msb - lsb) + 1

    def bits(self, name):
        msb, lsb = self.ranges.get(name, (None, None))
        if msb is None:
            return [(name, None)]
        step = -1 if msb >= lsb else 1
        return [(name, i) for i in range(msb, lsb + step, step)]


def constant_bits(token):
    size, value = token.split("'")
    base = value[0].lower() if value[0] not in "sS" else value[1].lower()
    digits = value[1:] if value[0] not in "sS" else value[2:]
    digits = digits.replace("_", "").lower()
    if base == "b":
        text = digits
    elif base == "h":
        text = "".join("xxxx" if d == "x" else "zzzz" if d == "z" else format(int(d, 16), "04b") for d in digits)
    else:
        text = format(int(digits), "b")
    text = text.rjust(int(size), "0")[-int(size):]
    return [("const", c) for c in text]


class Parser:
    def __init__(self, text):
        self.tokens = list(tokens(text))
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise CheckError(f"netlist: expected {expected!r}, found {token!r}")
        self.position += 1
        return token

    def skip_to(self, token):
        while self.take() != token:
            pass

    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if "'" in token:
            return constant_bits(token)
        if self.peek() == "[":
            self.take()
            msb = int(self.take())
            if self.peek() == ":":
                self.take()
                lsb = int(self.take())
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [(token, i) for i in range(msb, lsb + step, step)]
            self.take("]")
            return [(token, msb)]
        return module.bits(token)

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() != "module":
                continue
            module = Module(self.take())
            self.skip_to(";")
            while self.peek() != "endmodule":
                self.item(module)
            self.take()
            found[module.name] = module
        return found

    def item(self, module):
        keyword = self.take()
        if keyword in ("input", "output", "inout", "wire"):
            declared = (None, None)
            if self.peek() == "[":
                self.take()
                msb = int(self.take())
                self.take(":")
                declared = (msb, int(self.take()))
                self.take("]")
            while True:
                name = self.take()
                if declared[0] is not None:
                    module.ranges[name] = declared
                if keyword != "wire":
                    module.ports[name] = keyword
                if self.take() == ";":
                    return
        if keyword == "assign":
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            self.take(";")
            module.assigns.append((left, right))
            return
        cell = keyword
        if self.peek() == "#":
            self.take()
            self.take("(")
            depth = 1
            while depth:
                token = self.take()
                depth += {"(": 1, ")": -1}.get(token, 0)
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))


# chain tracing

def cell_kind(cell):
    base = cell.split("_ASAP7")[0]
    if base.startswith("SDFH") or base.startswith("SDFL"):
        return "scan"
    if base.startswith("BUF") or base.startswith("HB"):
        return "buffer"
    if base.startswith("INV") or base.startswith("CKINV"):
        return "inverter"
    return "other"


def pin_bits(module_of_cell, pin, bits):
    # bit i of a pin is the last-but-i element of its MSB-first connection
    if module_of_cell is not None and pin in module_of_cell.ranges:
        msb, lsb = module_of_cell.ranges[pin]
        step = -1 if msb >= lsb else 1
        return dict(zip(range(msb, lsb + step, step), bits))
    if len(bits) == 1:
        return {None: bits[0]}
    return dict(enumerate(reversed(bits)))


class Chain:
    def __init__(self, index):
        self.index = index
        self.length = 0
        self.inversions = 0
        self.first = None
        self.last = None
        self.flops = []
        self.broken = None


def trace(module, modules, chains_of):
    drivers = {}
    for left, right in module.assigns:
        for target, source in zip(left, right):
            drivers[target] = ("assign", source)
    for cell, name, pins in module.instances:
        child = modules.get(cell)
        for pin, bits in pins.items():
            if child is not None:
                is_output = child.ports.get(pin) == "output"
            else:
                is_output = pin in OUTPUT_PINS or pin.endswith("_out")
            if not is_output:
                continue
            for bit_index, bit in pin_bits(child, pin, bits).items():
                drivers[bit] = ("cell", cell, name, pin, bit_index, pins)

    chains = []
    count = module.width("scan_out")
    for index in range(count):
        chain = Chain(index)
        start = ("scan_in", index) if module.width("scan_in") > 1 else ("scan_in", None)
        net = ("scan_out", index) if count > 1 else ("scan_out", None)
        seen = set()
        while True:
            if net == start:
                break
            if net in seen:
                chain.broken = f"loops at net {net_name(net)}"
                break
            seen.add(net)
            if net[0] == "const":
                chain.broken = f"tied to {net[1]}"
                break
            driver = drivers.get(net)
            if driver is None:
                where = "input port" if module.ports.get(net[0]) == "input" else "net"
                chain.broken = f"reaches {where} {net_name(net)}"
                break
            if driver[0] == "assign":
                net = driver[1]
                continue
            _, cell, name, pin, bit_index, pins = driver
            kind = cell_kind(cell)
            if cell in chains_of and pin == "scan_out":
                inner = chains_of[cell][bit_index]
                if inner.broken:
                    chain.broken = f"runs into {name}, whose chain {bit_index} {inner.broken}"
                    break
                chain.length += inner.length
                chain.inversions += inner.inversions
                chain.flops.append(f"{name} chain {bit_index}")
                net = pin_bits(modules[cell], "scan_in", pins["scan_in"])[bit_index]
            elif kind == "scan" and pin == "QN":
                chain.length += 1
                chain.inversions += 1
                chain.flops.append(name)
                net = pins["SI"][0] if pins.get("SI") else ("const", "z")
            elif kind in ("buffer", "inverter") and pin == "Y":
                chain.inversions += kind == "inverter"
                net = pins["A"][0] if pins.get("A") else ("const", "z")
            else:
                chain.broken = f"driven by {cell} {name} pin {pin}"
                break
        chain.flops.reverse()
        if chain.flops:
            chain.first, chain.last = chain.flops[0], chain.flops[-1]
        if not chain.broken and chain.length == 0:
            chain.broken = "has no flops"
        chains.append(chain)
    return chains


def net_name(net):
    name, index = net
    return name if index is None else f"{name}[{index}]"


def trace_all(modules, top):
    chains_of = {}

    def visit(name):
        if name in chains_of:
            return
        module = modules[name]
        for cell, _, _ in module.instances:
            if cell in modules and cell != name:
                visit(cell)
        if "scan_out" in module.ports:
            chains_of[name] = trace(module, modules, chains_of)

    visit(top)
    return chains_of


def unchained_flops(modules, chains_of):
    found = []
    spares = []
    for name in chains_of:
        on_chain = {flop for chain in chains_of[name] for flop in chain.flops}
        masters = {instance: cell for cell, instance, _ in modules[name].instances}
        pins_of = {}
        for cell, instance, pins in modules[name].instances:
            for pin, bits in pins.items():
                for bit in bits:
                    pins_of.setdefault(bit, []).append((instance, pin))
        for cell, instance, pins in modules[name].instances:
            plain = cell.split("_ASAP7")[0]
            if cell_kind(cell) != "scan" and not plain.startswith("DFF"):
                continue
            if instance in on_chain:
                continue
            clock_pins = [entry for bit in pins.get("CLK", []) for entry in pins_of.get(bit, [])]
            if idle_spare(instance, clock_pins, masters):
                spares.append(f"{name}/{instance}")
            elif cell_kind(cell) == "scan":
                found.append(f"{name}/{instance}")
            else:
                found.append(f"{name}/{instance} ({cell}, no scan input)")
    return found, spares


# cell models for the simulator, written at run time from the kit's files

def write_cell_models(kit, path):
    blocks = []
    primitives = set()
    names = set()
    for source in sorted(Path(kit).glob("asap7sc7p5t_*.v")) + [Path(kit) / "empty.v"]:
        text = source.read_text()
        for match in re.finditer(r"^(primitive|module)\s+(\w+).*?^end\1\b", text, flags=re.S | re.M):
            kind, name = match.group(1), match.group(2)
            if kind == "primitive":
                if name in primitives:
                    continue
                primitives.add(name)
            names.add(name)
            blocks.append((name, match.group(0)))
    with open(path, "w") as out:
        out.write("`timescale 1ns/10ps\n")
        for name, block in blocks:
            out.write(f"`celldefine\n{block}\n`endcelldefine\n")
            if name.endswith("_ASAP7_75t_R"):
                for suffix in VT_SUFFIXES:
                    twin = name.replace("_ASAP7_75t_R", suffix)
                    if twin not in names:
                        out.write(f"`celldefine\n{block.replace(name, twin, 1)}\n`endcelldefine\n")


# simulation

def run(command, log, timeout):
    with open(log, "w") as out:
        process = subprocess.Popen(command, shell=True, stdout=out, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError(f"the simulation took over {timeout} s, see {log}")


def compare(chains, pattern, result):
    outcome = {}
    for chain in chains:
        if chain.broken:
            outcome[chain.index] = f"FAIL (chain {chain.broken})"
            continue
        parity = chain.inversions % 2
        column = len(pattern[0]) - 1 - chain.index
        compared = 0
        first_bad = None
        for k in range(chain.length - 1, len(result)):
            expected = str(int(pattern[k + 1 - chain.length][column]) ^ parity)
            seen = result[k][column]
            compared += 1
            if seen != expected and first_bad is None:
                first_bad = (k, expected, seen)
        if compared == 0:
            outcome[chain.index] = "FAIL (too few cycles)"
        elif first_bad:
            k, expected, seen = first_bad
            outcome[chain.index] = f"FAIL (shift {k + 1}: expected {expected}, read {seen})"
        else:
            outcome[chain.index] = f"pass ({compared} bits)"
    return outcome


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--harness", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--kit-models", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--sim", required=True, help="with {files}, {parameters}, {pattern} and {result}")
    parser.add_argument("--margin", type=int, default=256)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    for path in args.netlist + args.models + [args.harness]:
        if not Path(path).is_file():
            raise CheckError(f"missing input {path}")

    modules = {}
    for path in args.netlist:
        modules.update(Parser(Path(path).read_text()).modules())
    if args.top not in modules:
        raise CheckError(f"{args.top} is in none of the netlists")
    chains_of = trace_all(modules, args.top)
    if args.top not in chains_of:
        raise CheckError(f"{args.top} has no scan_out port")
    chains = chains_of[args.top]
    stray, spares = unchained_flops(modules, chains_of)

    longest = max(chain.length for chain in chains)
    cycles = longest + args.margin
    generator = random.Random(args.seed)
    pattern = ["".join(generator.choice("01") for _ in chains) for _ in range(cycles)]
    (work / "pattern.txt").write_text("\n".join(pattern) + "\n")

    # the harness and netlists go to the simulator in one argument file
    models = work / "cells.v"
    write_cell_models(args.kit_models, models)
    files = [str(models)] + args.models + args.netlist + [args.harness]
    (work / "files.f").write_text("\n".join(files) + "\n")
    parameters = f"-GCHAINS={len(chains)} -GCYCLES={cycles} +define+SCAN_TOP={args.top}"

    result_file = work / "result.txt"
    result_file.unlink(missing_ok=True)
    command = args.sim.format(files=work / "files.f", parameters=parameters,
                              pattern=work / "pattern.txt", result=result_file)
    log = work / "sim.log"
    start = time.time()
    status = run(command, log, args.timeout)
    elapsed = time.time() - start
    if status != 0:
        tail = "\n".join(log.read_text().splitlines()[-15:])
        raise CheckError(f"simulation exited with {status}, see {log}\n{tail}")
    result = result_file.read_text().split() if result_file.exists() else []
    if len(result) != cycles or any(len(line) != len(chains) for line in result):
        raise CheckError(f"simulation wrote {len(result)} of {cycles} shifts to {result_file}")

    outcome = compare(chains, pattern, result)
    print(f"scan shift: {args.top}, {len(chains)} chains, {cycles} shifts, {elapsed:.0f} s")
    print(f"{'chain':>5} {'flops':>6} {'inversions':>10}  result")
    for chain in chains:
        print(f"{chain.index:>5} {chain.length:>6} {chain.inversions:>10}  {outcome[chain.index]}")
    failed = [index for index, text in outcome.items() if not text.startswith("pass")]
    if spares:
        print(f"scan shift: {len(spares)} spare flops on no chain, left out ({REASON}), first {spares[0]}")
    if stray:
        print(f"scan shift: {len(stray)} flops on no chain, first {stray[0]}")
    if failed or stray:
        print(f"scan shift: FAIL, chains {' '.join(map(str, failed)) or 'none'}")
        return 1
    print("scan shift: PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"scan shift: FAIL, {error}")
        sys.exit(1)
