import os
import sys

import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
tile_views = os.environ["TILE_VIEWS"]
tile_gds = os.environ["TILE_GDS"]

technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
)] + [os.path.abspath(os.path.join(tile_views, "arb_tile.lef"))]
# cells come in empty from the DEF and take their layout from the GDS files below
lefdef.macro_resolution_mode = 2

layout = db.Layout()
layout.read(os.environ["IN"], options)
top = layout.top_cell()

# the routed tile first, which brings the kit cells that it uses
if not os.path.exists(tile_gds):
    sys.exit(f"gds: no tile layout at {tile_gds}")
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.AddToCell
layout.read(tile_gds, merge)

# then the kit's layouts, only into cells that are still empty
def is_empty(cell):
    return cell.child_instances() == 0 and all(cell.shapes(layer).is_empty() for layer in layout.layer_indexes())

for flavour in ("R", "L", "SL"):
    library = db.Layout()
    library.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds"))
    mapping = db.LayerMapping()
    mapping.create_full(layout, library)
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or not is_empty(cell):
            continue
        source = library.cell(cell.name)
        if source is not None:
            cell.copy_shapes(source, mapping)

# Draw the memories' LEF pins as metal in their empty cells. Without them the M4 landings of the
# tile's memory grid vias stand alone and break M4.W.3. The tile's own sign-off puts in the pins of
# its black boxes, so it passes there, but a memory two levels down gets no such pins at the top.
pin_options = technology.load_layout_options
pin_options.lefdef_config.lef_files = lefdef.lef_files[:1]
pin_suffix = pin_options.lefdef_config.lef_pins_suffix
memories = [cell for cell in layout.each_cell() if cell.name.startswith("fake") and is_empty(cell)]
for cell in memories:
    abstract = db.Layout()
    abstract.read(os.path.join(platform, "lef", f"{cell.name}.lef"), pin_options)
    source = abstract.cell(cell.name)
    for index in abstract.layer_indexes():
        info = abstract.get_info(index)
        if not info.name.endswith(pin_suffix) or source.shapes(index).is_empty():
            continue
        metal = layout.layer(info.layer, 0)
        for shape in source.shapes(index).each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                cell.shapes(metal).insert(shape.dpolygon)
    print(f"gds: {cell.name} pins drawn from its LEF")

empty = sorted(cell.name for cell in layout.each_cell()
               if cell.cell_index() != top.cell_index() and is_empty(cell))
if empty:
    sys.exit("gds: cells without layout: " + " ".join(empty))

layout.write(os.environ["OUT"])
print(f"gds: {top.name} written to {os.environ['OUT']} with {layout.cells()} cells")
