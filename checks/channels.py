import argparse
import re
import sys

from floorplan_check import sections


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="the top's layout")
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--max-width", type=float, default=12.0, help="um")
    args = parser.parse_args()

    try:
        text = open(args.def_file).read()
        size = re.search(r"^MACRO arb_tile\s.*?SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", open(args.tile_lef).read(), re.S | re.M)
    except OSError as error:
        print("channels: FAIL %s" % error)
        return 1
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units or not size:
        print("channels: FAIL no units in the layout or no tile size in its abstract")
        return 1
    units = float(units.group(1))
    width, height = float(size.group(1)), float(size.group(2))

    tiles = []
    for item in sections(text, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+arb_tile\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", item, re.S)
        if match:
            name, x, y, orient = match.groups()
            if orient not in ("N", "S", "FN", "FS"):
                print("channels: FAIL %s is turned (%s)" % (name, orient))
                return 1
            tiles.append((int(y) / units, int(x) / units, name))
    failures = []
    if len(tiles) != 8:
        print("channels: FAIL %d placed tiles, not 8" % len(tiles))
        return 1

    # channels between neighbours in each row; the spine between the rows is not a plain channel
    rows = {}
    for y, x, name in tiles:
        rows.setdefault(round(y, 3), []).append((x, name))
    if sorted(len(row) for row in rows.values()) != [4, 4]:
        failures.append("tiles stand in %d rows, not two rows of four" % len(rows))
    channels = []
    for y, row in sorted(rows.items()):
        row.sort()
        for (left, left_name), (right, right_name) in zip(row, row[1:]):
            gap = right - (left + width)
            channels.append((gap, left_name, right_name))
            if gap > args.max_width:
                failures.append("channel between %s and %s is %.3f um wide" % (left_name, right_name, gap))
            if gap < 0:
                failures.append("%s and %s overlap" % (left_name, right_name))
    spine = max(rows) - (min(rows) + height) if len(rows) == 2 else 0.0

    for failure in failures:
        print("channels: FAIL " + failure)
    print("channels: %d between tiles, %.3f to %.3f um, limit %.0f um, spine %.3f um, %s"
          % (len(channels), min(c[0] for c in channels) if channels else 0, max(c[0] for c in channels) if channels else 0,
             args.max_width, spine, "FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
