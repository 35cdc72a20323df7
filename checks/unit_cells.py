#!/usr/bin/env python3
"""Cells by unit from a synthesis report that keeps the units whole."""
import re
import sys
from collections import OrderedDict


copies_used = set()


def read_report(path, copies):
    units = OrderedDict()
    total = None
    name = None
    for line in open(path):
        header = re.match(r"^=== (.+) ===$", line.strip())
        if header:
            name = header.group(1)
            continue
        count = re.match(r"^\s*(\d+)\s+[\d.]+\s+cells$", line)
        if count and name is not None:
            if name == "design hierarchy":
                total = int(count.group(1))
            else:
                base = re.sub(r"(__[0-9a-f]+)?(\$\d+)?$", "", name)
                cells, instances = units.get(base, (0, 0))
                units[base] = (cells + int(count.group(1)), instances + 1)
            name = None
    if total is None or not units:
        sys.exit(f"unit_cells: no unit or no total in {path}")
    for base, number in copies.items():
        if base not in units:
            continue
        copies_used.add(base)
        cells, instances = units[base]
        units[base] = (cells * number // instances, number)
    counted = sum(cells for cells, _ in units.values())
    if counted != total:
        sys.exit(f"unit_cells: units add up to {counted} in {path}, the report's total is {total}")
    return units, total


def main():
    copies = {}
    reports = []
    for argument in sys.argv[1:]:
        if "=" in argument:
            base, number = argument.split("=")
            copies[base] = int(number)
        else:
            reports.append(argument)
    if not reports:
        sys.exit("unit_cells: no report given")
    for path in reports:
        units, total = read_report(path, copies)
        print(f"{path}")
        print(f"  {'unit':<16} {'instances':>9} {'cells':>8}")
        for base, (cells, instances) in units.items():
            print(f"  {base:<16} {instances:>9} {cells:>8}")
        print(f"  {'total':<16} {'':>9} {total:>8}")
    for base in copies:
        if base not in copies_used:
            sys.exit(f"unit_cells: {base} is in no report")


if __name__ == "__main__":
    main()
