#!/usr/bin/env python3
"""Copy sign-off's timing report with the slack of its worst setup end lowered by 10 ps."""
import sys
from pathlib import Path

source, target = Path(sys.argv[1]), Path(sys.argv[2])
lines = source.read_text().splitlines(keepends=True)

worst = None
for number, line in enumerate(lines):
    fields = line.split("\t")
    if fields[0] == "slack" and fields[1] == "max" and (worst is None or float(fields[4]) < float(lines[worst].split("\t")[4])):
        worst = number
if worst is None:
    sys.exit(f"timers_optimistic_end: no setup slack in {source}")

fields = lines[worst].split("\t")
before = fields[4]
fields[4] = f"{float(before) - 0.010:.6f}"
lines[worst] = "\t".join(fields)
target.parent.mkdir(parents=True, exist_ok=True)
target.write_text("".join(lines))
print(f"timers_optimistic_end: {target} with {fields[5]} at {fields[4]} ns in place of {before}")
