import os
import sys

import klayout.db as db
import klayout.lay as lay

gds = os.environ["IN"]
picture = os.environ["OUT"]
width = int(os.environ.get("WIDTH", "1600"))
layers = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/KLayout/asap7.lyp")

if not os.path.exists(gds):
    sys.exit(f"picture: no {gds}")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("cell-box-visible", "false")
view.load_layout(gds, True)
view.load_layer_props(layers)
view.max_hier()
view.zoom_fit()

# M3 and M4 carry most of the signal wires, and the straps above them would hide the tiles
colours = {"M3": 0x1f6fb2, "M4": 0xd35400, "Die": 0x000000}
for layer in view.each_layer():
    words = layer.name.split()
    name = words[3] if len(words) > 4 and words[4] in ("drawing", "Area") else None
    layer.visible = name in colours
    if layer.visible:
        layer.fill_color = colours[name]
        layer.frame_color = colours[name]
        layer.dither_pattern = {"M3": 0, "M4": 2, "Die": 1}[name]

top = view.active_cellview().layout().top_cell()
box = top.dbbox()
height = int(width * box.height() / box.width())
view.save_image(picture, width, height)
print(f"picture: {top.name} {box.width():.1f} x {box.height():.1f} um drawn to {picture} ({width} x {height})")
