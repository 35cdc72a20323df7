#!/usr/bin/env python3
import argparse
import re
import shlex
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import CheckError, run, write_cell_models

FAILURE = re.compile(r"BENCH FAIL|%Error|^ERROR|assertion failed", re.I | re.M)
MODULE = re.compile(r"^\s*module\s+(\w+)")
PORT = re.compile(r"^\s*(?:input|output|inout)\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
FLOP_NAME = re.compile(r"^(.*?)(?:\[(\d+)\])?\$_[A-Z0-9]+_[A-Z0-9]+_$")
FLOP_CELLS = ("SDFH", "SDFL", "DFFH", "DFFL", "DFFASR")
REFERENCE = re.compile(r"\bdut((?:\s*\.\s*\\?\w+(?:\s*\[[^\]]*\])*)+)")
DEPOSIT_CALL = re.compile(r"`deposit_register\s*\(\s*([^,]+?)\s*,")
ROUTINE = re.compile(r"\b(task|function)\b(.*?)\bend\1\b", re.S)
DISPATCH = re.compile(r'"(\w+)"\s*:\s*(\w+)\s*[(;]')
NOT_IN_TABLE = "is not in the register table of the netlist build"
WIDEST = 1024


# netlists

def read_netlists(paths):
    modules = {}
    current = None
    flop = None
    for path in paths:
        for line in Path(path).read_text().splitlines():
            if flop is not None:
                flop["pins"].update(PIN.findall(line))
                if ";" in line:
                    flop = None
                continue
            found = MODULE.match(line)
            if found:
                current = modules.setdefault(found.group(1), {"children": {}, "flops": {}, "ports": set()})
                continue
            found = PORT.match(line)
            if found and current is not None:
                current["ports"].add(found.group(1))
                continue
            found = INSTANCE.match(line)
            if not found or current is None or found.group(1) in ("module", "input", "output", "wire", "assign"):
                continue
            cell, instance = found.groups()
            if instance.startswith("\\"):
                instance = instance[1:]
            current["children"][instance] = cell
            name = FLOP_NAME.match(instance)
            if cell.startswith(FLOP_CELLS) and name:
                register, bit = name.groups()
                entry = {"instance": instance, "pins": dict(PIN.findall(line))}
                current["flops"].setdefault(register, {})[None if bit is None else int(bit)] = entry
                if ";" not in line:
                    flop = entry
    return modules


def split_path(path):
    return re.split(r"\.(?![^\[]*\])", path)


def resolve(path, modules, top):
    parts = split_path(path)
    if parts[0] != "dut":
        raise CheckError(f"deposit: {path} does not start at dut")
    module, scope, rest = top, ["arb_tb", "dut"], parts[1:]
    while rest and modules[module]["children"].get(rest[0]) in modules:
        module = modules[module]["children"][rest[0]]
        scope.append(rest[0])
        rest = rest[1:]
    register = ".".join(rest)
    bits = modules[module]["flops"].get(register)
    if not bits:
        raise CheckError(f"deposit: no flops of {register} in {module} ({path})")
    if None in bits:
        if len(bits) > 1:
            raise CheckError(f"deposit: {register} in {module} is named both as a bit and as a vector")
        return scope, [bits[None]]
    low, high = min(bits), max(bits)
    missing = [index for index in range(low, high + 1) if index not in bits]
    if missing:
        raise CheckError(f"deposit: {register} in {module} has no flop for bits {missing[:8]}")
    if high - low + 1 > WIDEST:
        raise CheckError(f"deposit: {register} is wider than {WIDEST} bits")
    return scope, [bits[index] for index in range(low, high + 1)]


# references that the netlists lack, as a hint ahead of the simulator's own message
def internal_references(sources, modules, top):
    found = []
    for source in sources:
        for number, line in enumerate(Path(source).read_text().splitlines(), 1):
            code = line.split("//")[0]
            if "`deposit_register" in code:
                continue
            for match in REFERENCE.finditer(code):
                names = [re.sub(r"\[.*", "", part).strip() for part in split_path(match.group(1))[1:]]
                module = top
                while len(names) > 1 and modules[module]["children"].get(names[0]) in modules:
                    module = modules[module]["children"][names[0]]
                    names = names[1:]
                if len(names) != 1 or names[0] not in modules[module]["ports"]:
                    path = re.sub(r"\s+", "", match.group(1))
                    found.append(f"{source}:{number}: dut{path}")
    return found


# deposits

# Each run gets a table of the registers that its own test can deposit, found by following task
# and function calls from the test's dispatch, because every net in a table slows the whole run
# (a table of the 28 counters of tile 0 took the config run from 47 s to 79 s). A run that asks
# for a register outside its table runs again with the table of every deposit in the bench.
class DepositCalls:
    def __init__(self, sources):
        self.bodies = {}
        outside = []
        texts = [re.sub(r"//[^\n]*", "", Path(source).read_text()) for source in sources]
        for text in texts:
            last = 0
            for found in ROUTINE.finditer(text):
                header = re.split(r"[(;]", found.group(2), maxsplit=1)[0]
                names = re.findall(r"\w+", header)
                if names:
                    self.bodies[names[-1]] = found.group(0)
                outside.append(text[last:found.start()])
                last = found.end()
            outside.append(text[last:])
        self.every = self.paths("\n".join(texts))
        self.always = self.paths("\n".join(outside))
        self.dispatch = dict(DISPATCH.findall("\n".join(texts)))

    @staticmethod
    def paths(text):
        found = []
        for call in DEPOSIT_CALL.finditer(text):
            path = re.sub(r"\s+", "", call.group(1))
            if path.startswith("arb_tb."):
                path = path[len("arb_tb."):]
            if path not in found:
                found.append(path)
        return found

    def for_run(self, line):
        test = re.search(r"\+test=(\w+)", line)
        start = self.dispatch.get(test.group(1) if test else "workload")
        if start is None:
            return self.every
        seen, waiting = set(), [start]
        while waiting:
            name = waiting.pop()
            if name in seen or name not in self.bodies:
                continue
            seen.add(name)
            waiting += [word for word in set(re.findall(r"\w+", self.bodies[name])) if word in self.bodies]
        reached = {path for name in seen for path in self.paths(self.bodies[name])}
        return [path for path in self.every if path in reached or path in self.always]


# The flop's output net is held at the inverse of the value until the flop's own clock net has
# risen, so that the cell captures its next state from the deposited value, and then let go.
def pin_net(scope, flop, pin):
    name = flop["pins"].get(pin, "")
    if not name:
        return ".".join(scope) + f".\\{flop['instance']} .{pin}"
    if name.startswith("\\"):
        name += " "
    return ".".join(scope + [name])


def write_deposit_module(paths, modules, top, out):
    cases = []
    tasks = []
    problems = []
    for number, path in enumerate(paths):
        try:
            scope, flops = resolve(path, modules, top)
        except CheckError as error:
            problems.append(str(error))
            cases.append(f'      "{path}": $error("{error}");')
            continue
        cases.append(f'      "{path}": register_{number}(width, value);')
        tasks += [f"  // {path}",
                  f"  task automatic register_{number}(int width, logic [{WIDEST - 1}:0] value);",
                  f"    if (width != {len(flops)})",
                  f'      $error("deposit: {path} has {len(flops)} flops in the netlist, the value %0d bits", width);']
        releases = []
        for bit, flop in enumerate(flops):
            state = pin_net(scope, flop, "QN")
            tasks.append(f"    if (value[{bit}]) force {state} = 1'b0; else force {state} = 1'b1;")
            releases.append(f"      begin @(posedge {pin_net(scope, flop, 'CLK')}); #1ps; release {state}; end")
        tasks += ["    fork", *releases, "    join_none", "  endtask", ""]
    lines = ["`timescale 1ns/1ps",
             "",
             "module netlist_bench_deposit;",
             "",
             f"  task automatic put(string path, int width, logic [{WIDEST - 1}:0] value);",
             '    string name = "";',
             "    for (int i = 0; i < path.len(); i++)",
             '      if (path[i] != " ")',
             "        name = {name, path.substr(i, i)};",
             '    if (name.len() > 7 && name.substr(0, 6) == "arb_tb.")',
             "      name = name.substr(7, name.len() - 1);",
             "    case (name)",
             *cases,
             f'      default: $error("deposit: %s {NOT_IN_TABLE}", name);',
             "    endcase",
             "  endtask",
             "",
             *tasks,
             "endmodule",
             "",
             "bind arb_tb netlist_bench_deposit netlist_deposit ();",
             ""]
    Path(out).write_text("\n".join(lines))
    return problems


# runs

def run_lines(args):
    lines = list(args.run)
    if args.runs:
        if not Path(args.runs).is_file():
            raise CheckError(f"missing run list {args.runs}")
        lines += [line.split("#")[0].strip() for line in Path(args.runs).read_text().splitlines()]
    lines = [line for line in lines if line]
    if not lines:
        raise CheckError("no runs listed")
    return lines


def judge(log, status, required):
    text = log.read_text(errors="replace")
    last = [line for line in text.splitlines() if not line.startswith("- ")][-1:]
    passed = status == 0 and last == ["BENCH PASS"] and not FAILURE.search(text)
    return passed and all(line in text for line in required)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", nargs="+", required=True)
    parser.add_argument("--netlist", action="store_true", help="the design files are netlists")
    parser.add_argument("--top", default="arb_top")
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--kit-models", help="the kit's cell models, written out again as one file")
    parser.add_argument("--bench", nargs="+", required=True)
    parser.add_argument("--incdir", nargs="*", default=[])
    parser.add_argument("--extra", nargs="*", default=[])
    parser.add_argument("--define", action="append", default=[])
    parser.add_argument("--runs")
    parser.add_argument("--run", action="append", default=[])
    parser.add_argument("--require", action="append", default=[])
    parser.add_argument("--work", required=True)
    parser.add_argument("--sim", required=True,
                        help="simulator command, given the argument file and the plusargs last; with --build, the binary")
    parser.add_argument("--build", help="command that compiles the bench once, given the argument file last")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    runs = run_lines(args)
    missing = [path for path in args.design + args.models + args.bench + args.extra if not Path(path).is_file()]
    if missing:
        raise CheckError(f"missing input {missing[0]}")

    cells = []
    if args.kit_models:
        cells = [str(work / "cells.v")]
        write_cell_models(args.kit_models, cells[0])
    defines = [f"+define+{name}" for name in args.define + (["NETLIST_BENCH"] if args.netlist else [])]
    common = defines + [f"+incdir+{folder}" for folder in args.incdir] + cells + args.models + args.design + args.bench + args.extra

    calls = modules = None
    if args.netlist:
        scanned = args.bench + args.extra + sorted(str(path) for folder in args.incdir for path in Path(folder).glob("*.svh"))
        modules = read_netlists([path for path in args.design if not path.endswith(".sv")])
        if args.top not in modules:
            raise CheckError(f"{args.top} is in none of the netlists")
        for reference in internal_references(scanned, modules, args.top):
            print(f"netlist bench: {reference} is no port of the netlists")
        calls = DepositCalls(scanned)
        for problem in write_deposit_module(calls.every, modules, args.top, work / "deposit_all.sv"):
            print(f"netlist bench: {problem}, so a run that deposits there fails")

    def files_for(name, paths):
        files = work / f"{name}.f"
        extra = []
        if calls is not None:
            extra = [str(work / f"{name}.deposit.sv")]
            write_deposit_module(paths, modules, args.top, extra[0])
        files.write_text("\n".join(common + extra) + "\n")
        return files

    command = args.sim + " -f {files}"
    if args.build:
        log = work / "build.log"
        began = time.time()
        if run(f"{args.build} -f {files_for('build', [])}", log, args.timeout) != 0:
            print("\n".join(log.read_text(errors="replace").splitlines()[-10:]))
            raise CheckError(f"the bench did not build, see {log}")
        print(f"{'build':<28} {'pass':<5} {time.time() - began:6.1f} s")
        command = args.sim

    failed = 0
    start = time.time()
    for line in runs:
        name = line.replace("+", "").replace(" ", ",")
        log = work / f"{name}.log"
        plusargs = " ".join(shlex.quote(word) for word in line.split())
        paths = calls.for_run(line) if calls is not None else []
        again = ""
        began = time.time()
        try:
            status = run(f"{command.format(files=files_for(name, paths))} {plusargs}", log, args.timeout)
            if calls is not None and NOT_IN_TABLE in log.read_text(errors="replace") and paths != calls.every:
                paths = calls.every
                again = ", the second build"
                status = run(f"{command.format(files=files_for(name, paths))} {plusargs}", log, args.timeout)
            verdict = "pass" if judge(log, status, args.require) else "FAIL"
        except CheckError as error:
            log.open("a").write(f"\nnetlist bench: {error}\n")
            verdict = "FAIL"
        failed += verdict != "pass"
        table = f"  ({len(paths)} registers in the deposit table{again})" if paths else ""
        print(f"{name:<28} {verdict:<5} {time.time() - began:6.1f} s{table}", flush=True)
        if verdict != "pass":
            text = log.read_text(errors="replace").splitlines()
            for shown in ([entry for entry in text if FAILURE.search(entry)] or text[-5:])[:5]:
                print(f"  {shown}")
    print(f"all runs {time.time() - start:6.1f} s")
    print(f"netlist bench: {'FAIL' if failed else 'PASS'}, {len(runs) - failed} of {len(runs)} runs pass, logs in {work}")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"netlist bench: FAIL, {error}")
        sys.exit(1)
