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

# Draw the memories' LEF supply pins in the top cell, over every memory of every tile. Without them
# the M4 landings of the tile's memory grid vias stand alone and break M4.W.3. The tile's sign-off
# adds the pins of its own black boxes, the top's does not reach two levels down, and the tile cell
# must stay as its GDS draws it.
#
# The kit has no layout for the memories, so these shapes stand in for theirs. In the abstracts of
# fakeram_256x128 and fakeram_256x64, a signal pin (x 0 to 0.024) shares its track with a supply pin
# that starts 24 nm further in (x 0.048), and the wire that lands on the signal pin ends where the
# pin does; M4.S.2 asks 40 nm between the two ends. The stand-in supply shape therefore starts
# 40 nm from a signal pin on its track, inside the LEF pin. It still holds every via that the tile's
# memory grid lands on it, which the deck and the drop analysis see.
M4_END_SPACING = 0.040

def memory_pins_of(name):
    supplies, signals = [], []
    pin = None
    with open(os.path.join(platform, "lef", f"{name}.lef")) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "PIN":
                pin, supply, layer = words[1], False, None
            elif pin and words[0] == "USE":
                supply = words[1] in ("POWER", "GROUND")
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT":
                x0, y0, x1, y1 = map(float, words[1:5])
                (supplies if supply else signals).append((layer, db.DBox(x0, y0, x1, y1)))
            elif pin and words[0] == "END" and words[1:2] == [pin]:
                pin = None
    return supplies, signals

def supply_pins(name):
    global shortened
    supplies, signals = memory_pins_of(name)
    rectangles = []
    for layer, box in supplies:
        left, right = box.left, box.right
        for signal_layer, signal in signals:
            if signal_layer != layer or signal.top <= box.bottom or signal.bottom >= box.top:
                continue
            if signal.right <= box.left and box.left - signal.right < M4_END_SPACING:
                left = max(left, round(signal.right + M4_END_SPACING, 3))
            if signal.left >= box.right and signal.left - box.right < M4_END_SPACING:
                right = min(right, round(signal.left - M4_END_SPACING, 3))
        if left != box.left or right != box.right:
            shortened += 1
        rectangles.append((layer, db.DBox(left, box.bottom, right, box.top)))
    return rectangles

shortened = 0
layer_numbers = {"M4": 40, "M5": 50, "M6": 60}
memory_pins = {}
drawn = 0
tiles = [instance for instance in top.each_inst() if instance.cell.name == "arb_tile"]
for tile in tiles:
    for memory in tile.cell.each_inst():
        name = memory.cell.name
        if not name.startswith("fake"):
            continue
        if name not in memory_pins:
            memory_pins[name] = supply_pins(name)
            if not memory_pins[name]:
                sys.exit(f"gds: no supply pins in the LEF of {name}")
        placement = tile.dcplx_trans * memory.dcplx_trans
        for layer, box in memory_pins[name]:
            top.shapes(layout.layer(layer_numbers[layer], 0)).insert(box.transformed(placement))
            drawn += 1
print(f"gds: {drawn} supply pin shapes of the memories in {len(tiles)} tiles drawn in {top.name}; "
      f"{shortened} shapes of the memory abstracts start 40 nm from a signal pin on their track")

empty = sorted(cell.name for cell in layout.each_cell()
               if cell.cell_index() != top.cell_index() and is_empty(cell) and not cell.name.startswith("fake"))
if empty:
    sys.exit("gds: cells without layout: " + " ".join(empty))

# no write time in the library and cell headers, so that a rebuild gives the same file byte for byte
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(os.environ["OUT"], options)
print(f"gds: {top.name} written to {os.environ['OUT']} with {layout.cells()} cells")
