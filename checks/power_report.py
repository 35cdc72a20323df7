import argparse
import os
import re
import sys

from floorplan_check import sections

SRAM_MW = {"fakeram_256x128": 2.5, "fakeram_256x64": 1.6, "fakeregfile_64x64": 1.2, "fakeram7_64x28": 0.6}
CELL_GROUPS = ("Sequential", "Combinational", "Clock")
RUNS = ("workload", "partial", "idle")
TILES = ["u_tile%d" % i for i in range(8)]


def read_power(path):
    groups = {}
    annotation = None
    for line in open(path):
        words = line.split()
        if len(words) >= 5 and words[0] in CELL_GROUPS + ("Macro", "Pad", "Total"):
            groups[words[0]] = float(words[4]) * 1e3
        match = re.match(r"annotated (\d+) not found (\d+)", line)
        if match:
            annotation = (int(match.group(1)), int(match.group(2)))
    if set(groups) != set(CELL_GROUPS + ("Macro", "Pad", "Total")) or not annotation:
        raise ValueError("%s: power groups or annotation missing" % path)
    if annotation[1] > 0.01 * sum(annotation):
        raise ValueError("%s: %d of %d activities found no pin" % (path, annotation[1], sum(annotation)))
    return sum(groups[g] for g in CELL_GROUPS)


def read_sram(activity, masters):
    duty = {}
    lines = open(activity).read().splitlines()
    for line in lines[1:]:
        words = line.split()
        match = re.match(r"(u_tile\d+)\.(.*\.u_macro)\.(ce_in|wen_in|ren_in)$", words[0])
        if match:
            duty.setdefault((match.group(1), match.group(2)), []).append(float(words[1]))
    total = 0.0
    for (tile, macro), shares in duty.items():
        master = masters.get(macro)
        if master not in SRAM_MW:
            raise ValueError("no power estimate for %s (%s)" % (macro, master))
        total += SRAM_MW[master] * sum(shares) / len(shares)
    if len(duty) != 9 * len(TILES):
        raise ValueError("%s: %d macros with enables, not %d" % (activity, len(duty), 9 * len(TILES)))
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="folder of the activity and power reports")
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--idle-max", type=float, default=15.0, help="percent of full load")
    parser.add_argument("--partial-max", type=float, default=40.0, help="percent of full load")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    figures = {}
    try:
        masters = {}
        for item in filter(None, sections(open(args.tile_def).read(), "COMPONENTS")):
            match = re.match(r"-\s+(\S+)\s+(\S+)", item)
            if match and match.group(2) in SRAM_MW:
                masters[match.group(1).replace("\\", "")] = match.group(2)
        for run in RUNS:
            tiles = [read_power(os.path.join(args.dir, "%s.%s.power" % (run, tile))) for tile in TILES]
            top = read_power(os.path.join(args.dir, "%s.top.power" % run))
            sram = read_sram(os.path.join(args.dir, "%s.activity" % run), masters)
            figures[run] = (tiles, top, sram)
    except (OSError, ValueError) as error:
        print("power: FAIL %s" % error)
        return 1

    full = sum(figures["workload"][0]) + figures["workload"][1]
    lines = ["run       tiles_mw  top_mw  cells_mw  of_full  sram_mw  total_mw"]
    ratios = {}
    for run in RUNS:
        tiles, top, sram = figures[run]
        cells = sum(tiles) + top
        ratios[run] = 100.0 * cells / full if full > 0 else 0.0
        lines.append("%-9s %8.3f %7.3f %9.3f %7.1f%% %8.3f %9.3f" % (run, sum(tiles), top, cells, ratios[run], sram,
                                                                     cells + sram))
    for run in RUNS:
        lines.append("%s per tile mW: %s" % (run, " ".join("%.3f" % t for t in figures[run][0])))
    failures = []
    if ratios["idle"] > args.idle_max:
        failures.append("idle standard-cell power is %.1f%% of full load, over %.0f%%" % (ratios["idle"], args.idle_max))
    if ratios["partial"] > args.partial_max:
        failures.append("partial-load standard-cell power is %.1f%% of full load, over %.0f%%"
                        % (ratios["partial"], args.partial_max))
    # every figure here is an estimate
    lines.append("estimates: typical corner, wires estimated from placement, register activity from the RTL runs, "
                 "SRAM at the per-macro figure times the share of cycles with its enable high (half a figure for each "
                 "port of the FIFO)")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    for failure in failures:
        print("power: FAIL " + failure)
    print("power: standard cells idle %.1f%% (limit %.0f%%), partial %.1f%% (limit %.0f%%) of full load, %s"
          % (ratios["idle"], args.idle_max, ratios["partial"], args.partial_max, "FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
