import argparse
import re
import sys

from floorplan_check import sections


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("defs", nargs="+", help="the final layout of each level")
    parser.add_argument("--max-share", type=float, default=28.0, help="percent of cells")
    args = parser.parse_args()

    failures = []
    figures = []
    for path in args.defs:
        try:
            components = sections(open(path).read(), "COMPONENTS")
        except OSError as error:
            failures.append(str(error))
            continue
        cells = 0
        slvt = 0
        lvt = 0
        for item in filter(None, components):
            match = re.match(r"-\s+\S+\s+(\S+)", item)
            if not match:
                failures.append("%s: unparsed component: %s" % (path, item[:80]))
                continue
            master = match.group(1)
            # taps, fill and decap carry no logic; macros and hardened blocks have no threshold
            if "_ASAP7_" not in master or master.startswith(("TAPCELL", "FILLER", "DECAP")):
                continue
            cells += 1
            slvt += master.endswith("_SL")
            lvt += master.endswith("_L")
        if not cells:
            failures.append("%s: no standard cells" % path)
            continue
        share = 100.0 * slvt / cells
        figures.append("%s %d cells, SLVT %.2f%%, LVT %.2f%%" % (path, cells, share, 100.0 * lvt / cells))
        if share > args.max_share:
            failures.append("%s: SLVT %.2f%% of cells, over %.0f%%" % (path, share, args.max_share))

    for failure in failures:
        print("slvt share: FAIL " + failure)
    print("slvt share: %s, limit %.0f%%, %s" % ("; ".join(figures), args.max_share, "FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
