#!/usr/bin/env python3
import re
import sys
from pathlib import Path

# The wire from the top's tree to u_tile3's clk_core pin is made 300 times as resistive. That tile's
# registers are then clocked far later than the skew limit allows, while every net keeps its parasitics.
source, target = Path(sys.argv[1]), Path(sys.argv[2])
instance, pin, factor = "u_tile3", "clk_core", 300.0

text = source.read_text()
names = re.search(rf"^(\*\d+) {instance}$", text, re.MULTILINE)
if not names:
    sys.exit(f"flat_tile_clock_resistance: no {instance} in {source}")
connection = f"*I {names.group(1)}:{pin} I"
at = text.find(connection)
if at < 0:
    sys.exit(f"flat_tile_clock_resistance: no net reaches {instance}/{pin} in {source}")
start = text.rfind("*D_NET", 0, at)
end = text.index("*END", at)
net = text[start:end]
head, resistances = net.split("*RES\n")


def scaled(match):
    return f"{match.group(1)}{float(match.group(2)) * factor:.6g}{match.group(3)}"


# sign-off's extraction ends each resistance line with a space
resistances, count = re.subn(r"^(\d+ \S+ \S+ )(\S+)([ \t]*)$", scaled, resistances, flags=re.MULTILINE)
if not count:
    sys.exit(f"flat_tile_clock_resistance: no resistance on the net to {instance}/{pin} in {source}")
target.parent.mkdir(parents=True, exist_ok=True)
target.write_text(text[:start] + head + "*RES\n" + resistances + text[end:])
print(f"flat_tile_clock_resistance: {target} with the wire to {instance}/{pin} {factor:g} times as resistive")
