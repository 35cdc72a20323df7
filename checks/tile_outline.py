import argparse
import glob
import os
import re
import sys

from floorplan_check import read_sizes, sections


def read_site_height(lef_dir, site):
    for path in glob.glob(os.path.join(lef_dir, "*.lef")):
        match = re.search(r"^SITE %s\s.*?SIZE\s+\S+\s+BY\s+(\S+)\s*;" % re.escape(site), open(path).read(), re.S | re.M)
        if match:
            return float(match.group(1))
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--utilization", type=float, default=53.0, help="percent")
    parser.add_argument("--tolerance", type=float, default=2.0, help="percentage points either side")
    parser.add_argument("--aspect", type=float, default=1.5, help="width over height")
    parser.add_argument("--aspect-tolerance", type=float, default=0.01, help="share of the aspect")
    args = parser.parse_args()

    failures = []
    try:
        text = open(args.def_file).read()
    except OSError as error:
        print("tile outline: FAIL %s" % error)
        return 1
    sizes = read_sizes(args.lef_dir)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    components = sections(text, "COMPONENTS")
    if not units or not die or not rows or not components:
        print("tile outline: FAIL %s lacks units, die area, rows or components" % args.def_file)
        return 1
    units = float(units.group(1))
    x0, y0, x1, y1 = (int(v) / units for v in die.groups())

    # outline
    aspect = (x1 - x0) / (y1 - y0)
    if abs(aspect / args.aspect - 1.0) > args.aspect_tolerance:
        failures.append("aspect %.4f, not %.2f within %.0f%%" % (aspect, args.aspect, 100 * args.aspect_tolerance))

    # core from the rows, whose height is the site's
    height = read_site_height(args.lef_dir, rows[0][0])
    if height is None:
        print("tile outline: FAIL site %s has no size" % rows[0][0])
        return 1
    core_x0 = min(int(r[1]) for r in rows) / units
    core_x1 = max(int(r[1]) + int(r[3]) * int(r[5]) for r in rows) / units
    core_y0 = min(int(r[2]) for r in rows) / units
    core_y1 = max(int(r[2]) for r in rows) / units + height
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0)

    # cells, taps and macros; fill and decap add no function
    area = 0.0
    for item in filter(None, components):
        match = re.match(r"-\s+(\S+)\s+(\S+)", item)
        if not match:
            failures.append("unparsed component: %s" % item[:80])
            continue
        master = match.group(2)
        if master.startswith(("FILLER", "DECAP")):
            continue
        if master not in sizes:
            failures.append("no size for %s" % master)
            continue
        area += sizes[master][0] * sizes[master][1]
    utilization = 100.0 * area / core_area if core_area > 0 else 0.0
    if abs(utilization - args.utilization) > args.tolerance:
        failures.append("utilization %.1f%%, not %.0f +/- %.0f%%" % (utilization, args.utilization, args.tolerance))

    for failure in failures:
        print("tile outline: FAIL " + failure)
    print("tile outline: die %.3f x %.3f um, aspect %.4f, core %.2f x %.2f um, utilization %.2f%%, %s"
          % (x1 - x0, y1 - y0, aspect, core_x1 - core_x0, core_y1 - core_y0, utilization,
             "FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
