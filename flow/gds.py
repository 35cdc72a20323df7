import os
import re
import sys

import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_file = os.environ["IN"]
gds_file = os.environ["OUT"]
top_name = os.environ["TOP"]
macros = os.environ["MACROS"].split()

# The kit has no layout for its fake memories, so they stay as the pins and outline of their LEF.
abstract_only = re.compile(r"fake(ram|regfile)")
kit_cell = re.compile(r"_ASAP7_75t_(R|L|SL)$")

technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config

# LEF paths given in full, because the technology file counts them from the DEF's folder and
# a stream from elsewhere would lose its vias with only a warning
lef_dir = os.path.join(platform, "lef")
lefdef.lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")] + [
    os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")
] + [os.path.join(lef_dir, f"{macro}.lef") for macro in macros]
lefdef.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"gds: {def_file} has no cell {top_name}")

# cell layouts replace the LEF views of the standard cells
cells = db.Layout()
for vt in ("R", "L", "SL"):
    cells.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))

replaced = 0
missing = []
for cell_index in top.called_cells():
    cell = layout.cell(cell_index)
    if abstract_only.match(cell.name):
        continue
    source = cells.cell(cell.name)
    if source is None:
        if kit_cell.search(cell.name):
            missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)
    replaced += 1
if missing:
    sys.exit("gds: no layout for " + " ".join(sorted(missing)))

# keep only the design's own tree
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.delete_cell_rec(cell.cell_index())

empty = [layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_empty()]
print(f"gds: {replaced} cell layouts merged, {len(empty)} empty cells {' '.join(sorted(empty))}")
# no write time in the library and cell headers, so that a rebuild gives the same file byte for byte
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(gds_file, options)
