import argparse
import glob
import os
import re
import sys

from spare_cells import REASON, idle_spare


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_sizes(lef_dir):
    sizes = {}
    for path in glob.glob(os.path.join(lef_dir, "*.lef")):
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def sections(text, name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
    return [item.strip() for item in match.group(1).split(";\n")] if match else []


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef-dir", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    sizes = read_sizes(args.lef_dir)
    text = open(args.def_file).read()
    failures = []

    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA\s+\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)", text).groups()]
    rows = re.findall(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M)

    # core outline and shape
    core_x0 = min(float(r[0]) for r in rows) / units
    core_y0 = min(float(r[1]) for r in rows) / units
    core_x1 = max(float(r[0]) + int(r[2]) * float(r[4]) for r in rows) / units
    core_y1 = max(float(r[1]) for r in rows) / units + 0.27
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0)
    aspect = (core_x1 - core_x0) / (core_y1 - core_y0)
    if abs(aspect - float(settings["aspect_ratio"])) > 0.03:
        failures.append("core aspect %.3f, not %s" % (aspect, settings["aspect_ratio"]))

    # components
    macros = []
    cell_area = 0.0
    cells = 0
    slvt = 0
    for item in sections(text, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", item, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        width, height = sizes.get(master, (0.0, 0.0))
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", rest)
        halo = re.search(r"\+\s+HALO\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", rest)
        if master.startswith("fake"):
            macros.append((name, master, place, halo, width, height))
        elif not master.startswith(("TAPCELL", "FILLER", "DECAP")):
            cell_area += width * height
            cells += 1
            slvt += master.endswith("_SL")
    macro_area = sum(m[4] * m[5] for m in macros)
    utilization = (cell_area + macro_area) / core_area
    if float(settings["utilization"]) != 0.53:
        failures.append("the flow sizes the core for %s, not 0.53" % settings["utilization"])
    if not 0.50 <= utilization <= 0.62:
        failures.append("utilization %.3f lies outside 0.50 to 0.62" % utilization)

    # threshold voltages
    if cells and slvt / cells > float(settings["slvt_limit"]):
        failures.append("%.1f%% of the cells are SLVT, over %.0f%%" % (100.0 * slvt / cells, 100 * float(settings["slvt_limit"])))

    # macros: keep-outs and orientation
    if len(macros) != 9:
        failures.append("%d macros, not 9" % len(macros))
    for name, master, place, halo, width, height in macros:
        if not place:
            failures.append("macro %s is not placed" % name)
            continue
        if not halo or min(float(v) for v in halo.groups()) / units < float(settings["macro_halo"]) - 1e-3:
            failures.append("macro %s has no keep-out of %s um" % (name, settings["macro_halo"]))
    bodies = sorted((float(p.group(1)), p.group(3), n) for n, m, p, h, w, _ in macros if m == "fakeram_256x128" and p)
    if len(bodies) == 2:
        if bodies[0][1] != "FN":
            failures.append("western body buffer %s is %s, not mirrored (FN)" % (bodies[0][2], bodies[0][1]))
        if bodies[1][1] != "N":
            failures.append("eastern body buffer %s is %s, not N" % (bodies[1][2], bodies[1][1]))
    for name, master, place, halo, width, height in macros:
        if master == "fakeregfile_64x64" and place:
            if abs(float(place.group(2)) / units + height - core_y1) > 1.0:
                failures.append("line FIFO %s is not on the north edge" % name)

    # pins: lines north, the rest south
    pins = {}
    for item in sections(text, "PINS"):
        match = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", item)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(\S+)\s+(\S+)\s*\)", item)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", item)
        if match and place:
            pins[match.group(1)] = (float(place.group(1)) / units, float(place.group(2)) / units,
                                    layer.group(1) if layer else "", "USE POWER" in item or "USE GROUND" in item)
    for name, (x, y, layer, supply) in pins.items():
        if supply:
            if layer != settings["supply_pin_layer"]:
                failures.append("supply pin %s on %s" % (name, layer))
            continue
        if name.startswith("line_") and abs(y - die[3]) > 0.5:
            failures.append("pin %s is not on the north edge" % name)
        if name.startswith(("egr_", "cfg_", "ts_", "stat_", "clk_")) and abs(y - die[1]) > 0.5:
            failures.append("pin %s is not on the south edge" % name)
    middle = (die[0] + die[2]) / 2
    for clock in ("clk_core", "clk_line"):
        if clock in pins and abs(pins[clock][0] - middle) > 0.05 * (die[2] - die[0]):
            failures.append("%s is not at the middle of the south edge" % clock)

    # scan chains: every scan input joined, each chain ending on a flop
    nets = sections(text, "NETS")
    joined = set()
    for net in nets:
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", net):
            if pin == "SI":
                joined.add(inst)
    flops = [m.group(1) for m in re.finditer(r"^-\s+(\S+)\s+SDFH\w+", "\n".join(sections(text, "COMPONENTS")), re.M)]
    placed = {}
    for item in sections(text, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+)", item)
        if match:
            placed[match.group(1)] = match.group(2)
    clock_pins = {}
    for net in nets:
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", net)
        for inst, pin in pins:
            if pin == "CLK":
                clock_pins[inst] = pins
    spares = [f for f in flops if idle_spare(f, clock_pins.get(f, []), placed)]
    flops = [f for f in flops if f not in spares]
    loose = [f for f in flops if f not in joined]
    if not flops:
        failures.append("no scan flops")
    if loose:
        failures.append("%d scan flops with no scan input, such as %s" % (len(loose), loose[0]))
    masters = {}
    for item in sections(text, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+)", item)
        if match:
            masters[match.group(1).replace("\\", "")] = match.group(2)
    net_of = {}
    for net in nets:
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", net):
            net_of[(inst.replace("\\", ""), pin.replace("\\", ""))] = net
    for chain in ("scan_out[0]", "scan_out[1]"):
        net = net_of.get(("PIN", chain), "")
        driver = None
        for depth in range(32):
            pins = [(i.replace("\\", ""), p) for i, p in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", net)]
            driver = next(((i, p) for i, p in pins if p in ("Y", "QN")), None)
            if not driver or driver[1] == "QN" or not masters.get(driver[0], "").startswith(("BUF", "HB", "INV")):
                break
            net = net_of.get((driver[0], "A"), "")
        if not driver or driver[1] != "QN" or not masters.get(driver[0], "").startswith("SDFH"):
            failures.append("%s is not driven by a scan flop" % chain)

    # routing layers
    top_layer = int(settings["signal_layers"].split("-")[1].lstrip("M"))
    if top_layer > 6:
        failures.append("signals route up to M%d" % top_layer)
    for section in ("PINS", "SPECIALNETS"):
        for layer in re.findall(r"\b(?:LAYER|ROUTED|NEW)\s+M(\d+)", "\n".join(sections(text, section))):
            if int(layer) > 6:
                failures.append("%s has a shape on M%s" % (section.lower(), layer))
                break

    if spares:
        print("floorplan: %d spare scan flops left out (%s)" % (len(spares), REASON))
    for failure in failures:
        print("floorplan: FAIL " + failure)
    print("floorplan: core %.2f x %.2f um, utilization %.3f, %d macros, %d scan flops, %d failures"
          % (core_x1 - core_x0, core_y1 - core_y0, utilization, len(macros), len(flops), len(failures)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
