#!/usr/bin/env python3
import re
import sys
from pathlib import Path

# Two copies of a level's final DEF: one without the first spare gate of the file, with its
# connections gone too, and one where that gate's first tied input is taken off its tie net.
source, folder = Path(sys.argv[1]), Path(sys.argv[2])
text = source.read_text()
components = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS\n", text, re.S | re.M)
nets = re.search(r"^NETS \d+ ;\n.*?^END NETS\n", text, re.S | re.M)
if not components or not nets:
    sys.exit(f"spares_bad: no COMPONENTS or NETS in {source}")

spare = re.search(r"^\s*- (spare_g\d+_(?!tie)\w+) .*?;\n", components.group(2), re.S | re.M)
if not spare:
    sys.exit(f"spares_bad: no spare gate in {source}")
name = spare.group(1)
connection = re.compile(r"\( %s (\w+) \) ?" % re.escape(name))

# the gate taken out, with every connection of it
body = components.group(2).replace(spare.group(0), "", 1)
count = int(components.group(1)) - 1
removed_nets, taken = connection.subn("", nets.group(0))
removed = (text[:components.start()] + f"COMPONENTS {count} ;\n" + body + "END COMPONENTS\n"
           + text[components.end():nets.start()] + removed_nets + text[nets.end():])

# one input off its tie net
first = connection.search(nets.group(0))
tie = re.findall(r"^\s*- (\S+)", nets.group(0)[:first.start()], re.M)[-1] if first else ""
if not re.match(r"spare_g\d+_(lo|hi)\d*$", tie):
    sys.exit(f"spares_bad: {name} has no input on a tie net in {source}")
start = nets.start() + first.start()
opened = text[:start] + text[start + len(first.group(0)):]

folder.mkdir(parents=True, exist_ok=True)
(folder / "spare_removed.def").write_text(removed)
(folder / "input_open.def").write_text(opened)
print(f"spares_bad: {name} removed with {taken} connections; {name} input {first.group(1)} taken off {tie}")
