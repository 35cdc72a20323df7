import argparse
import re
import sys

from floorplan_check import sections
from spare_cells import REASON, idle_spare

PASS_THROUGH = ("BUF", "HB", "INV")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("defs", nargs="+", help="the final layout of each level, as PATH or PATH:COPIES")
    parser.add_argument("--min-share", type=float, default=92.0, help="percent of flip-flops")
    args = parser.parse_args()

    failures = []
    figures = []
    total = [0, 0]
    for argument in args.defs:
        path, _, copies = argument.partition(":")
        copies = int(copies or 1)
        try:
            text = open(path).read()
        except OSError as error:
            failures.append(str(error))
            continue
        masters = {}
        for item in filter(None, sections(text, "COMPONENTS")):
            match = re.match(r"-\s+(\S+)\s+(\S+)", item)
            if not match:
                failures.append("%s: unparsed component: %s" % (path, item[:80]))
                continue
            masters[match.group(1)] = match.group(2)
        net_of = {}
        pins_of = {}
        for item in filter(None, sections(text, "NETS")):
            match = re.match(r"-\s+(\S+)", item)
            if not match:
                failures.append("%s: unparsed net: %s" % (path, item[:80]))
                continue
            pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item)
            pins_of[match.group(1)] = pins
            for pin in pins:
                net_of[pin] = match.group(1)
        flops = [name for name, master in masters.items() if master.startswith(("DFF", "SDF", "ASYNC_DFF"))]
        spares = {name for name in flops if idle_spare(name, pins_of.get(net_of.get((name, "CLK")), []), masters)}
        flops = [name for name in flops if name not in spares]
        if not flops or not net_of:
            failures.append("%s: no flip-flops or no nets" % path)
            continue

        # walk back from each clock pin through buffers and inverters to a gate's output or a port
        gated = 0
        ungated = []
        for flop in flops:
            net = net_of.get((flop, "CLK"))
            verdict = None
            for depth in range(64):
                if net is None:
                    break
                drivers = [(i, p) for i, p in pins_of[net] if i == "PIN" or p in ("Y", "GCLK")]
                if len(drivers) != 1 or drivers[0][0] == "PIN":
                    break
                instance, pin = drivers[0]
                if pin == "GCLK" and masters.get(instance, "").startswith("ICG"):
                    verdict = instance
                    break
                if not masters.get(instance, "").startswith(PASS_THROUGH):
                    break
                net = net_of.get((instance, "A"))
            if verdict:
                gated += 1
            else:
                ungated.append(flop)
        total[0] += copies * gated
        total[1] += copies * len(flops)
        figures.append("%s %d of %d gated (%.2f%%)%s" % (path, gated, len(flops), 100.0 * gated / len(flops),
                                                       " x %d" % copies if copies > 1 else ""))
        if ungated:
            figures[-1] += ", such as not %s" % ungated[0].replace("\\", "")
        if spares:
            figures[-1] += ", %d spare flops left out (%s)" % (len(spares), REASON)

    # the limit holds for the whole design
    share = 100.0 * total[0] / total[1] if total[1] else 0.0
    if share < args.min_share:
        failures.append("%.2f%% of all flip-flops behind a clock gate" % share)

    for failure in failures:
        print("gated flops: FAIL " + failure)
    print("gated flops: %s; design %d of %d (%.2f%%), limit %.0f%%, %s"
          % ("; ".join(figures), total[0], total[1], share, args.min_share, "FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
