import argparse
import hashlib
import os
import re
import subprocess
import sys
import time
import tomllib

from floorplan_check import sections

RUNS = {
    "idle": "no traffic, every feed configured",
    "partial": "feeds 0 and 1 at line rate on all four lines, the other six quiet",
    "workload": "all 32 lines at line rate, minimum frames",
}
TILES = ["u_tile%d" % i for i in range(8)]
MACROS_PER_TILE = 9
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
ENABLES = ("ce_in", "wen_in", "ren_in")
NUMBER = r"[-+]?\d+\.\d+e[-+]\d+"


class InputError(Exception):
    pass


def read_power(path, spef):
    """Split one report_power table into clock tree, sequential, combinational and leakage, in mW."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(str(error))
    groups = {}
    annotation = None
    parasitics = None
    drivers = {}
    nets = None
    spares = None
    spare_rows = []
    for line in lines:
        words = line.split()
        if not words or re.fullmatch(r"-+", line.strip()):
            continue
        if words[0] == "Group" or line.strip().startswith("Power ") or re.fullmatch(r"(\d+\.\d%\s*)+", line.strip()):
            continue
        match = re.fullmatch(r"(\w+)\s+(%s)\s+(%s)\s+(%s)\s+(%s)\s+\d+\.\d%%" % ((NUMBER,) * 4), line.strip())
        if match and match.group(1) in GROUPS:
            groups[match.group(1)] = [float(value) * 1e3 for value in match.groups()[1:]]
            continue
        match = re.fullmatch(r"annotated (\d+) not found (\d+)", line.strip())
        if match:
            annotation = (int(match.group(1)), int(match.group(2)))
            continue
        match = re.fullmatch(r"parasitics (.+)", line.strip())
        if match:
            parasitics = match.group(1)
            continue
        match = re.fullmatch(r"Found (\d+) (partially )?unannotated drivers\.", line.strip())
        if match:
            drivers["partial" if match.group(2) else "none"] = int(match.group(1))
            continue
        match = re.fullmatch(r"nets (\d+)", line.strip())
        if match:
            nets = int(match.group(1))
            continue
        match = re.fullmatch(r"spare cells (\d+) area (\d+\.\d+) open outputs (\d+)", line.strip())
        if match:
            spares = (int(match.group(1)), float(match.group(2)), int(match.group(3)))
            continue
        if spares is not None and re.fullmatch(r"Internal\s+Switching\s+Leakage\s+Total", line.strip()):
            continue
        match = re.fullmatch(r"(%s)\s+(%s)\s+(%s)\s+(%s)\s+(spare_\S+)" % ((NUMBER,) * 4), line.strip())
        if spares is not None and match:
            spare_rows.append([float(value) * 1e3 for value in match.groups()[:4]])
            continue
        raise InputError("%s: unparsed line: %s" % (path, line.strip()))

    for group in GROUPS:
        if group not in groups:
            raise InputError("%s: no %s row" % (path, group))
    if annotation is None:
        raise InputError("%s: no activity annotation line" % path)
    if annotation[1] > 0.01 * sum(annotation):
        raise InputError("%s: %d of %d activities found no pin" % (path, annotation[1], sum(annotation)))
    if parasitics != spef:
        raise InputError("%s: parasitics from %s, not %s" % (path, parasitics, spef))

    # Outputs that drive nothing, such as a full adder's unused CON or a spare cell's, have no wire and
    # so no parasitics. A file from another layout leaves far more drivers bare.
    if set(drivers) != {"none", "partial"} or not nets:
        raise InputError("%s: no parasitic annotation counts" % path)
    if spares is None or spares[2] > drivers["none"]:
        raise InputError("%s: %s open spare outputs against %d drivers without parasitics"
                         % (path, spares[2] if spares else "no count of", drivers["none"]))
    if drivers["partial"] > 0 or drivers["none"] - spares[2] > 0.02 * nets:
        raise InputError("%s: %d drivers without parasitics (%d of them open spare outputs) and %d in part, of %d nets"
                         % (path, drivers["none"], spares[2], drivers["partial"], nets))

    figures = {
        "clock": sum(groups["Clock"][:2]),
        "sequential": sum(groups["Sequential"][:2]),
        "combinational": sum(groups["Combinational"][:2]),
        "leakage": sum(groups[group][2] for group in ("Clock", "Sequential", "Combinational")),
        "macro": groups["Macro"][3],
    }
    if spares is None or len(spare_rows) != spares[0]:
        raise InputError("%s: %d rows of spare-cell power, not the %s that the report counts"
                         % (path, len(spare_rows), spares[0] if spares else "line"))
    figures["spare_cells"] = spares[0]
    figures["spare_area"] = spares[1]
    figures["spare_leakage"] = sum(row[2] for row in spare_rows)
    figures["spare_power"] = sum(row[3] for row in spare_rows)
    figures["cells"] = sum(figures[key] for key in ("clock", "sequential", "combinational", "leakage"))
    expected = groups["Total"][3] - groups["Macro"][3] - groups["Pad"][3]
    if abs(figures["cells"] - expected) > 1e-3 + 1e-4 * abs(expected):
        raise InputError("%s: groups add to %.6f mW, the total row to %.6f mW" % (path, figures["cells"], expected))
    return figures


def read_activity(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(str(error))
    words = lines[0].split() if lines else []
    if len(words) != 3 or words[0] != "window":
        raise InputError("%s has no window line" % path)
    window = (float(words[1]), float(words[2]))
    enables = {}
    for line in lines[1:]:
        words = line.split()
        if len(words) != 3:
            raise InputError("%s: unparsed line: %s" % (path, line))
        match = re.fullmatch(r"(u_tile\d)\.(.*\.u_macro)\.(\w+)", words[0])
        if match and match.group(3) in ENABLES:
            enables.setdefault((match.group(1), match.group(2)), []).append(float(words[1]))
    return window, enables


def read_masters(path, estimates):
    masters = {}
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(str(error))
    for item in filter(None, sections(text, "COMPONENTS")):
        match = re.match(r"-\s+(\S+)\s+(\S+)", item)
        if not match:
            raise InputError("%s: unparsed component: %s" % (path, item[:80]))
        if match.group(2).startswith("fake"):
            if match.group(2) not in estimates:
                raise InputError("no per-macro estimate for %s in the sign-off configuration" % match.group(2))
            masters[match.group(1).replace("\\", "")] = match.group(2)
    if len(masters) != MACROS_PER_TILE:
        raise InputError("%s: %d memories, not %d" % (path, len(masters), MACROS_PER_TILE))
    return masters


def sram_power(tile, masters, enables, estimates):
    """Each memory at its estimate, and at that estimate times the share of the window with an enable high."""
    full = 0.0
    active = 0.0
    for instance, master in masters.items():
        shares = enables.get((tile, instance))
        if not shares:
            raise InputError("no enable activity for %s.%s" % (tile, instance))
        full += estimates[master]
        active += estimates[master] * sum(shares) / len(shares)
    return full, active


def read_last_line(path, pattern, what):
    try:
        lines = [line for line in open(path).read().splitlines() if line.strip()]
    except OSError as error:
        raise InputError(str(error))
    match = re.search(pattern, lines[-1]) if lines else None
    if not match:
        raise InputError("%s: no %s result in %s" % (what, what, path))
    return lines[-1], match


def describe_layout(path):
    try:
        digest = hashlib.sha256()
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 22), b""):
                digest.update(block)
        stamp = time.strftime("%Y-%m-%d %H:%M", time.localtime(os.path.getmtime(path)))
    except OSError as error:
        raise InputError(str(error))
    return "%s (written %s, sha256 %s)" % (path, stamp, digest.hexdigest()[:12])


def describe_commit():
    try:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True)
        changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                                 text=True, check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        raise InputError("git: %s" % error)
    return commit.stdout.strip() + (" with uncommitted changes" if changes.stdout.strip() else "")


def table(header, rows):
    widths = [max(len(row[i]) for row in [header] + rows) for i in range(len(header))]
    lines = ["  ".join(cell.ljust(widths[0]) if i == 0 else cell.rjust(widths[i]) for i, cell in enumerate(row))
             for row in [header] + rows]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power-dir", required=True, help="report_power tables, RUN.u_tileN.power and RUN.top.power")
    parser.add_argument("--activity-dir", required=True, help="window activity of each run, RUN.activity")
    parser.add_argument("--tile-layout", required=True)
    parser.add_argument("--top-layout", required=True)
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--tile-spef", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--gating", required=True, help="output of checks/gated_flops.py")
    parser.add_argument("--sram", required=True, help="output of checks/sram_idle.py on the idle run")
    parser.add_argument("--config", required=True, help="the tile's sign-off configuration, for [power] macro_mw")
    parser.add_argument("--run-name", default="", help="the layout run, such as T8 and P5")
    parser.add_argument("--idle-max", type=float, default=15.0, help="percent of full load")
    parser.add_argument("--partial-max", type=float, default=40.0, help="percent of full load")
    parser.add_argument("--out-dir", required=True)
    args = parser.parse_args()

    try:
        try:
            estimates = tomllib.load(open(args.config, "rb"))["power"]["macro_mw"]
        except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
            raise InputError("%s: no [power] macro_mw (%s)" % (args.config, error))
        masters = read_masters(args.tile_def, estimates)
        figures = {}
        for run in RUNS:
            window, enables = read_activity(os.path.join(args.activity_dir, run + ".activity"))
            levels = {}
            for tile in TILES:
                levels[tile] = read_power(os.path.join(args.power_dir, "%s.%s.power" % (run, tile)), args.tile_spef)
                levels[tile]["sram_full"], levels[tile]["sram_active"] = sram_power(tile, masters, enables, estimates)
            levels["top"] = read_power(os.path.join(args.power_dir, run + ".top.power"), args.top_spef)
            figures[run] = (window, levels)
        gating_line, gating = read_last_line(args.gating, r"design (\d+) of (\d+) \(([\d.]+)%\), limit ([\d.]+)%, (PASS|FAIL)$",
                                             "gated flops")
        sram_line, sram = read_last_line(args.sram, r"(\d+) macros, .* lowest share low ([\d.]+)% .*, limit ([\d.]+)%, (PASS|FAIL)$",
                                         "sram enables")
        header = [
            "generated by checks/power_summary.py (make power-reports)",
            "layout run: %s" % (args.run_name or "not named"),
            "tile layout: " + describe_layout(args.tile_layout),
            "top layout: " + describe_layout(args.top_layout),
            "commit: " + describe_commit(),
        ]
    except InputError as error:
        print("power reports: FAIL %s" % error)
        return 1

    def cells(run):
        return sum(figures[run][1][level]["cells"] for level in TILES + ["top"])

    full = cells("workload")
    if full <= 0:
        print("power reports: FAIL the workload draws no standard-cell power")
        return 1
    ratios = {run: 100.0 * cells(run) / full for run in RUNS}
    limits = {"idle": args.idle_max, "partial": args.partial_max}
    failures = ["%s standard-cell power is %.1f%% of full load, over %.0f%%" % (run, ratios[run], limits[run])
                for run in limits if ratios[run] > limits[run]]
    if gating.group(5) != "PASS":
        failures.append("flip-flops behind clock gates: " + gating_line)
    if sram.group(4) != "PASS":
        failures.append("SRAM enables in the idle run: " + sram_line)

    os.makedirs(args.out_dir, exist_ok=True)
    for run, description in RUNS.items():
        window, levels = figures[run]
        lines = ["Power, %s run" % run] + header + [
            "run: +test=%s, %s, activity from %.3f to %.3f ns" % (run, description, window[0], window[1]),
            "parasitics: routed and extracted, typical corner (%s, %s)" % (args.tile_spef, args.top_spef),
            "",
            "Standard cells (mW)",
        ]
        keys = ("clock", "sequential", "combinational", "leakage", "cells")
        rows = [[level] + ["%.3f" % levels[level][key] for key in keys] for level in TILES]
        tiles = {key: sum(levels[tile][key] for tile in TILES) for key in keys}
        rows.append(["tiles"] + ["%.3f" % tiles[key] for key in keys])
        rows.append(["top"] + ["%.3f" % levels["top"][key] for key in keys])
        rows.append(["design"] + ["%.3f" % (tiles[key] + levels["top"][key]) for key in keys])
        lines += table(["level", "clock_tree", "sequential", "combinational", "leakage", "total"], rows)

        lines += ["", "Spare cells, counted in the rows above (mW)"]
        spare_keys = ("spare_cells", "spare_area", "spare_leakage", "spare_power")
        rows = [[tile, "%d" % levels[tile]["spare_cells"], "%.3f" % levels[tile]["spare_area"],
                 "%.6f" % levels[tile]["spare_leakage"], "%.6f" % levels[tile]["spare_power"]] for tile in TILES]
        spare_sums = {key: sum(levels[tile][key] for tile in TILES) for key in spare_keys}
        rows.append(["tiles", "%d" % spare_sums["spare_cells"], "%.3f" % spare_sums["spare_area"],
                     "%.6f" % spare_sums["spare_leakage"], "%.6f" % spare_sums["spare_power"]])
        rows.append(["top", "%d" % levels["top"]["spare_cells"], "%.3f" % levels["top"]["spare_area"],
                     "%.6f" % levels["top"]["spare_leakage"], "%.6f" % levels["top"]["spare_power"]])
        rows.append(["design", "%d" % (spare_sums["spare_cells"] + levels["top"]["spare_cells"]),
                     "%.3f" % (spare_sums["spare_area"] + levels["top"]["spare_area"]),
                     "%.6f" % (spare_sums["spare_leakage"] + levels["top"]["spare_leakage"]),
                     "%.6f" % (spare_sums["spare_power"] + levels["top"]["spare_power"])])
        lines += table(["level", "cells", "area_um2", "leakage", "total"], rows)

        lines += ["", "SRAM (mW)"]
        rows = [[tile, "%d" % len(masters), "%.3f" % levels[tile]["sram_full"], "%.3f" % levels[tile]["sram_active"],
                 "%.3f" % levels[tile]["macro"]] for tile in TILES]
        rows.append(["tiles", "%d" % (len(masters) * len(TILES))]
                    + ["%.3f" % sum(levels[tile][key] for tile in TILES) for key in ("sram_full", "sram_active", "macro")])
        lines += table(["level", "macros", "estimate", "enabled_share", "liberty"], rows)
        lines += [
            "estimate: every macro at its requirements' figure (%s mW), as sign-off adds it"
            % ", ".join("%s %g" % item for item in sorted(estimates.items())),
            "enabled_share: that figure times the share of the window with an enable high, over its enables",
            "liberty: the memories' own Liberty power, from their single typical view",
            "The top holds no memory. Its tiles are timing views without power, so the top row is the top's own cells.",
            "",
            "Load against full load (standard cells)",
        ]
        rows = [[name, "%.3f" % cells(name), "%.1f%%" % ratios[name],
                 "%.0f%%" % limits[name] if name in limits else "-"] for name in ("workload", "partial", "idle")]
        lines += table(["run", "total_mw", "of_full", "limit"], rows)
        lines += [
            "",
            "clock gating: " + gating_line,
            "SRAM enables, idle run: " + sram_line,
            "",
        ]
        for failure in failures:
            lines.append("power: FAIL " + failure)
        verdict = "FAIL" if failures else "PASS"
        if run in limits:
            lines.append("power: %s standard cells %.1f%% of full load (limit %.0f%%), %s"
                         % (run, ratios[run], limits[run], verdict))
        else:
            lines.append("power: full load %.3f mW standard cells and %.3f mW SRAM at the estimate, %s"
                         % (full, sum(levels[tile]["sram_full"] for tile in TILES), verdict))
        path = os.path.join(args.out_dir, "power_%s.txt" % run)
        with open(path, "w") as out:
            out.write("\n".join(lines) + "\n")
        print("%s: %s" % (path, lines[-1]))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
