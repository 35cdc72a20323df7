#!/usr/bin/env python3
"""Copy a memory view with the first delay value of its first timing table raised by 0.1 ns."""
import re
import sys
from pathlib import Path

source, target = Path(sys.argv[1]), Path(sys.argv[2])
text = source.read_text()
table = re.search(r"cell_rise\([^)]*\)\s*\{.*?values\s*\(\s*\\?\s*\"([0-9.]+)", text, re.S)
if not table:
    sys.exit("%s: no cell_rise table" % source)
raised = "%.3f" % (float(table.group(1)) + 0.1)
target.parent.mkdir(parents=True, exist_ok=True)
target.write_text(text[:table.start(1)] + raised + text[table.end(1):])
print("%s: first cell_rise value %s changed to %s" % (target.name, table.group(1), raised))
