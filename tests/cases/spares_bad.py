#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys
from pathlib import Path

# Two copies of a level's final DEF: one without the first spare gate of the file that is not taken,
# with its connections gone too, and one where that gate's first tied input is taken off its tie net.
# A third case keeps the DEF and writes a table of spares taken that claims the same gate as logic.
parser = argparse.ArgumentParser()
parser.add_argument("source", type=Path)
parser.add_argument("folder", type=Path)
parser.add_argument("--lef-dir", required=True)
parser.add_argument("--taken", type=Path, help="the level's own table of spares taken, kept in the third case")
args = parser.parse_args()
source, folder = args.source, args.folder
text = source.read_text()
components = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS\n", text, re.S | re.M)
nets = re.search(r"^NETS \d+ ;\n.*?^END NETS\n", text, re.S | re.M)
if not components or not nets:
    sys.exit(f"spares_bad: no COMPONENTS or NETS in {source}")

header = "\t".join(("instance", "group", "role", "master", "pin", "net"))
if args.taken and not args.taken.is_file():
    sys.exit(f"spares_bad: no table of spares taken {args.taken}")
table = args.taken.read_text().splitlines() if args.taken else [header]
taken = {line.split("\t")[0] for line in table[1:]}
spare = None
for found in re.finditer(r"^\s*- (spare_g(\d+)_((?!tie)\w+)) (\S+) .*?;\n", components.group(2), re.S | re.M):
    if found.group(1) not in taken:
        spare = found
        break
if not spare:
    sys.exit(f"spares_bad: no spare gate left in {source}")
name, group, role, master = spare.groups()
connection = re.compile(r"\( %s (\w+) \) ?" % re.escape(name))

# the gate taken out, with every connection of it
body = components.group(2).replace(spare.group(0), "", 1)
count = int(components.group(1)) - 1
removed_nets, cut = connection.subn("", nets.group(0))
removed = (text[:components.start()] + f"COMPONENTS {count} ;\n" + body + "END COMPONENTS\n"
           + text[components.end():nets.start()] + removed_nets + text[nets.end():])

# one input off its tie net
first = connection.search(nets.group(0))
tie = re.findall(r"^\s*- (\S+)", nets.group(0)[:first.start()], re.M)[-1] if first else ""
if not re.match(r"spare_g\d+_(lo|hi)\d*$", tie):
    sys.exit(f"spares_bad: {name} has no input on a tie net in {source}")
start = nets.start() + first.start()
opened = text[:start] + text[start + len(first.group(0)):]

# the gate claimed as logic, its inputs on logic nets and its output on a new net
pins = []
for lef in sorted(glob.glob(os.path.join(args.lef_dir, "*.lef"))):
    macro = re.search(r"^MACRO %s\n(.*?)^END %s\n" % (master, master), Path(lef).read_text(), re.S | re.M)
    if macro:
        pins = re.findall(r"^\s*PIN (\w+)\n\s*DIRECTION (INPUT|OUTPUT)", macro.group(1), re.M)
        break
logic = [net for net in re.findall(r"^\s*- (\S+) \(", nets.group(0), re.M)
         if not net.startswith("spare_") and "\\" not in net][:len(pins)]
if not pins or len(logic) < len(pins):
    sys.exit(f"spares_bad: no pins of {master} or too few logic nets in {source}")
for (pin, direction), net in zip(pins, logic):
    net = net if direction == "INPUT" else f"{name}_{pin}"
    table.append("\t".join((name, str(int(group)), role, master, pin, net)))

folder.mkdir(parents=True, exist_ok=True)
(folder / "spare_removed.def").write_text(removed)
(folder / "input_open.def").write_text(opened)
(folder / "taken_tied.tsv").write_text("\n".join(table) + "\n")
print(f"spares_bad: {name} removed with {cut} connections; {name} input {first.group(1)} taken off {tie}; "
      f"{name} listed as taken with {len(pins)} pins")
