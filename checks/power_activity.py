import argparse
import re
import sys

from floorplan_check import sections
from spare_cells import REASON, idle_spare


def read_activity(path):
    lines = open(path).read().splitlines()
    words = lines[0].split() if lines else []
    if len(words) != 3 or words[0] != "window":
        raise ValueError("%s has no window line" % path)
    length = float(words[2]) - float(words[1])
    nets = {}
    for line in lines[1:]:
        words = line.split()
        if len(words) != 3:
            raise ValueError("%s: unparsed line: %s" % (path, line))
        nets[words[0]] = (float(words[1]), int(words[2]) / length)
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--activity", required=True, help="window activity of the whole design")
    parser.add_argument("--scope", default="", help="instance of this netlist in the design, such as u_tile3")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        nets = read_activity(args.activity)
        text = open(args.def_file).read()
    except (OSError, ValueError) as error:
        print("power activity: FAIL %s" % error)
        return 1
    prefix = args.scope + "." if args.scope else ""
    components = sections(text, "COMPONENTS")
    pins = sections(text, "PINS")
    if not components or not pins:
        print("power activity: FAIL %s has no components or pins" % args.def_file)
        return 1

    # clock nets of the idle spare flops, which the runs cannot reach
    masters = {}
    for item in components:
        match = re.match(r"-\s+(\S+)\s+(\S+)", item)
        if match:
            masters[match.group(1)] = match.group(2)
    clock_pins = {}
    for net in sections(text, "NETS"):
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", net)
        for inst, pin in pins:
            if pin == "CLK":
                clock_pins[inst] = pins

    # register outputs by the register's name, gate outputs by the wrapper's clock
    rows = []
    flops = 0
    spares = 0
    missing = []
    for item in components:
        match = re.match(r"-\s+(\S+)\s+(\S+)", item)
        if not match:
            continue
        name, master = match.groups()
        plain = name.replace("\\", "")
        if master.startswith(("DFF", "SDF", "ASYNC_DFF")) and idle_spare(name, clock_pins.get(name, []), masters):
            spares += 1
        elif master.startswith(("DFF", "SDF", "ASYNC_DFF")):
            flops += 1
            signal = re.sub(r"\$_\w+_$", "", plain)
            found = nets.get(prefix + signal)
            if found:
                rows.append(("pin", name + "/QN", 1.0 - found[0], found[1]))
            else:
                missing.append(plain)
        elif master.startswith("ICG") and plain.endswith(".u_icg"):
            found = nets.get(prefix + plain[:-len("u_icg")] + "clk_gated")
            if found:
                rows.append(("pin", name + "/GCLK", found[0], found[1]))

    # inputs, clocks aside
    ports = 0
    for item in pins:
        match = re.match(r"-\s+(\S+)\s+\+\s+NET\s+\S+.*DIRECTION INPUT", item, re.S)
        if not match or match.group(1).startswith("clk_"):
            continue
        port = match.group(1)
        found = nets.get(prefix + port.replace("\\", ""))
        if found:
            ports += 1
            rows.append(("port", port, found[0], found[1]))

    if not flops or len(missing) > 0.05 * flops:
        print("power activity: FAIL %d of %d registers have no activity, such as %s"
              % (len(missing), flops, ", ".join(missing[:3])))
        return 1
    with open(args.out, "w") as out:
        for kind, name, duty, density in rows:
            out.write("%s %s %.6f %.6g\n" % (kind, name, duty, density))
    print("power activity: %s %d of %d registers and %d input ports annotated%s"
          % (args.scope or "top", flops - len(missing), flops, ports,
             ", %d spare flops left out (%s)" % (spares, REASON) if spares else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
