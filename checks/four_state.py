#!/usr/bin/env python3
import argparse
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import CheckError, run, write_cell_models


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", nargs="+", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--kit-models", required=True)
    parser.add_argument("--harness", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--sim", required=True, help="simulator command, given the argument file last")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    missing = [path for path in args.design + args.models + [args.harness] if not Path(path).is_file()]
    if missing:
        print(f"four state: FAIL, missing input {missing[0]}")
        return 1

    cells = work / "cells.v"
    write_cell_models(args.kit_models, cells)
    files = work / "files.f"
    files.write_text("\n".join([str(cells)] + args.models + args.design + [args.harness]) + "\n")

    log = work / "sim.log"
    start = time.time()
    try:
        status = run(f"{args.sim} -f {files}", log, args.timeout)
    except CheckError as error:
        print(f"four state: FAIL, {error}")
        return 1
    elapsed = time.time() - start

    lines = log.read_text().splitlines()
    errors = [line for line in lines if line.startswith("ERROR") or line.startswith("%Error")]
    verdicts = [line[line.index("four state:"):] for line in lines if "four state:" in line]
    for line in verdicts + [line for line in errors if "four state:" not in line][:4]:
        print(line)
    passed = status == 0 and not errors and verdicts and verdicts[-1] == "four state: PASS"
    if not verdicts:
        print("\n".join(lines[-15:]))
    print(f"four state: {'PASS' if passed else 'FAIL'} in {elapsed:.0f} s (exit {status}, {len(errors)} errors), see {log}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
