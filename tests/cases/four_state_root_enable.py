#!/usr/bin/env python3
import shutil
import sys
from pathlib import Path

# The tile root enable is cleared by the port reset as well as the synchronized one, so the gate is
# closed from the first edge. Cleared by the synchronized reset alone, the enable starts unknown, and
# the gated clock's rise from 0 to X counts as an edge that resets the tile anyway.
source, target = Path(sys.argv[1]), Path(sys.argv[2])
shutil.rmtree(target, ignore_errors=True)
shutil.copytree(source, target)

tile = target / "arb_tile.sv"
text = tile.read_text()
edits = (
    ("|| egr_valid || cfg_req || reset_core_side;", "|| egr_valid || cfg_req;"),
    ("tile_enable <= tile_wake || tile_hold != 2'd0;",
     "tile_enable <= rst_core_n && !reset_core_side && (tile_wake || tile_hold != 2'd0);"),
)
for old, new in edits:
    if text.count(old) != 1:
        sys.exit(f"four_state_root_enable: the tile root enable in {source} has changed")
    text = text.replace(old, new)
tile.write_text(text)
print(f"four_state_root_enable: {tile} with the tile root enable reset to 0")
