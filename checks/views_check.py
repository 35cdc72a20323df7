import argparse
import os
import re
import sys


def first_match(path, pattern, limit=None):
    """The first group of the first line that matches, reading at most limit lines."""
    with open(path, errors="replace") as stream:
        for number, line in enumerate(stream):
            if limit is not None and number >= limit:
                break
            match = re.search(pattern, line)
            if match:
                return match.group(1)
    return None


def lef_cells(path):
    with open(path, errors="replace") as stream:
        return re.findall(r"^MACRO\s+(\S+)", stream.read(), re.M)


def liberty_cells(path):
    with open(path, errors="replace") as stream:
        return [name.strip('"') for name in re.findall(r"^\s*cell\s*\(\s*(\S+?)\s*\)", stream.read(), re.M)]


def verilog_modules(path):
    with open(path, errors="replace") as stream:
        return re.findall(r"^\s*module\s+(\S+?)\s*[(;]", stream.read(), re.M)


def gds_top_cells(path):
    import klayout.db as db

    layout = db.Layout()
    layout.read(path)
    return [cell.name for cell in layout.top_cells()]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="the level's views, CELL.gds, CELL_CORNER.lib and so on")
    parser.add_argument("--cell", required=True)
    parser.add_argument("--corners", required=True, help="corner names, separated by spaces")
    parser.add_argument("--modes", required=True, help="mode names, separated by spaces")
    args = parser.parse_args()

    cell = args.cell
    views = {
        cell + ".gds": gds_top_cells,
        cell + ".lef": lef_cells,
        cell + ".v": verilog_modules,
    }
    for corner in args.corners.split():
        views["%s_%s.lib" % (cell, corner)] = liberty_cells
        views["%s_%s.spef" % (cell, corner)] = lambda path: [first_match(path, r'^\*DESIGN\s+"?([^"\s]+)"?', 20)]
    for mode in args.modes.split():
        views["%s_%s.sdc" % (cell, mode)] = lambda path: [first_match(path, r"^current_design\s+(\S+)", 50)]

    failures = []
    for name, read_cells in views.items():
        path = os.path.join(args.dir, name)
        if not os.path.isfile(path):
            failures.append("%s: missing" % name)
            continue
        if os.path.getsize(path) == 0:
            failures.append("%s: empty" % name)
            continue
        try:
            cells = read_cells(path)
        except Exception as error:
            failures.append("%s: unreadable (%s)" % (name, error))
            continue
        if cells != [cell]:
            failures.append("%s: names %s, not %s alone" % (name, ", ".join(map(str, cells)) or "no cell", cell))
            continue
        print("views: %s names %s, %d bytes" % (name, cell, os.path.getsize(path)))

    # a Liberty file that the wrong session wrote carries another corner's library name
    for corner in args.corners.split():
        path = os.path.join(args.dir, "%s_%s.lib" % (cell, corner))
        if os.path.isfile(path):
            library = first_match(path, r"^\s*library\s*\(\s*\"?([^\s\")]+)", 20)
            if library != "%s_%s" % (cell, corner):
                failures.append("%s_%s.lib: library %s, not %s_%s" % (cell, corner, library, cell, corner))

    for failure in failures:
        print("views: FAIL " + failure)
    print("views: %s, %d views, %s" % (cell, len(views), "FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
