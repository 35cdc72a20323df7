import argparse
import glob
import math
import os
import sys

import klayout.db as db
import klayout.lay as lay

from spares_check import NOT_LOGIC, PLACED, SPARE, Unreadable, read_def, read_lefs, size_of

# layer, fill colour, dither pattern (0 solid, 1 hollow) and frame colour
STYLES = {
    "die": (1, 0xffffff, 1, 0x000000),
    "blocks": (2, 0xd8d8d8, 0, 0x808080),
    "logic": (3, 0x9db4c8, 0, 0x9db4c8),
    "reach": (4, 0xffffff, 1, 0x1f6fb2),
    "spares": (5, 0xd00000, 0, 0xd00000),
    "beyond": (6, 0xff00ff, 0, 0xff00ff),
    "labels": (7, 0x000000, 0, 0x000000),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--limit", type=float, required=True, help="reach of a group, um")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    try:
        macros = read_lefs(sorted(glob.glob(os.path.join(args.lef_dir, "*.lef"))) + args.lef)
        layout = read_def(args.def_file)
    except Unreadable as error:
        sys.exit(f"spares picture: {error}")
    units = layout["units"]

    drawing = db.Layout()
    drawing.dbu = 1.0 / units
    top = drawing.create_cell(layout["design"])
    shapes = {name: top.shapes(drawing.layer(style[0], 0)) for name, style in STYLES.items()}
    x0, y0, x1, y1 = layout["die"][:4]
    shapes["die"].insert(db.Box(x0, y0, x1, y1))

    # cells by kind, each group's box from its own cells
    boxes = {}
    logic = []
    for name, (master, status, x, y, orient) in layout["components"].items():
        if master not in macros:
            sys.exit(f"spares picture: no LEF for {master}")
        if status not in PLACED or x is None:
            continue
        width, height = size_of(macros, master, orient)
        box = db.Box(x, y, x + round(width * units), y + round(height * units))
        spare = SPARE.match(name)
        if spare:
            shapes["spares"].insert(box)
            group = "g" + spare.group(1)
            boxes[group] = boxes.get(group, db.Box()) + box
        elif not macros[master]["class"].startswith("CORE"):
            shapes["blocks"].insert(box)
        elif not master.startswith(NOT_LOGIC):
            shapes["logic"].insert(box)
            logic.append(box.center())
    if not boxes:
        sys.exit(f"spares picture: no spare groups in {args.def_file}")

    # each group's reach, and the logic beyond every reach drawn larger so that it shows
    reach = round(args.limit * units)
    centres = [box.center() for box in boxes.values()]
    pad = round(0.004 * (x1 - x0))
    for group, box in sorted(boxes.items()):
        centre = box.center()
        shapes["spares"].insert(box.enlarged(pad, pad))
        shapes["reach"].insert(db.Polygon.ellipse(db.Box(centre.x - reach, centre.y - reach,
                                                         centre.x + reach, centre.y + reach), 96))
        shapes["labels"].insert(db.Text(group, db.Trans(centre.x + round(2 * units), centre.y)))
    mark = round(1.0 * units)
    beyond = 0
    for point in logic:
        if min(math.hypot(point.x - centre.x, point.y - centre.y) for centre in centres) > reach:
            shapes["beyond"].insert(db.Box(point.x - mark, point.y - mark, point.x + mark, point.y + mark))
            beyond += 1

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-color", "#000000")
    view.set_config("cell-box-visible", "false")
    index = view.create_layout(False)
    view.cellview(index).layout().assign(drawing)
    view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
    for name, (number, fill, dither, frame) in STYLES.items():
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@{index + 1}"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = dither
        node.name = name
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    margin = 0.02 * (x1 - x0)
    frame = db.DBox(x0 - margin, y0 - margin, x1 + margin, y1 + margin) * drawing.dbu
    view.zoom_box(frame)

    width_um = (x1 - x0) / units
    height = int(args.width * frame.height() / frame.width())
    view.save_image(args.out, args.width, height)
    print(f"spares picture: {layout['design']} {width_um:.1f} um wide, {len(boxes)} groups with a reach of "
          f"{args.limit:g} um, {beyond} logic cell{'s' if beyond != 1 else ''} beyond every reach, drawn to {args.out} ({args.width} x {height})")


if __name__ == "__main__":
    main()
