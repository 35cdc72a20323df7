#!/usr/bin/env python3
"""Copy the flow's report of setup ends at SS without the end that sign-off reads worst there."""
import sys
from pathlib import Path

signoff, source, target = (Path(argument) for argument in sys.argv[1:4])

worst = None
for line in signoff.read_text().splitlines():
    fields = line.split("\t")
    if fields[0] == "slack" and fields[1] == "max" and (worst is None or float(fields[4]) < worst[0]):
        worst = (float(fields[4]), fields[5])
if worst is None:
    sys.exit(f"timers_missing_end: no setup slack in {signoff}")

lines = source.read_text().splitlines(keepends=True)
kept = [line for line in lines if line.split("\t")[0].replace("\\", "") != worst[1]]
if len(kept) == len(lines):
    sys.exit(f"timers_missing_end: {worst[1]} is not in {source}")
target.parent.mkdir(parents=True, exist_ok=True)
target.write_text("".join(kept))
print(f"timers_missing_end: {target} without {worst[1]} ({len(lines) - len(kept)} lines)")
