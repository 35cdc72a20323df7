import argparse
import re
import sys

ENABLES = ("ce_in", "wen_in", "ren_in")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--activity", required=True, help="the idle run's window activity")
    parser.add_argument("--macros", type=int, default=72)
    parser.add_argument("--min-low", type=float, default=98.0, help="percent of cycles")
    args = parser.parse_args()

    failures = []
    macros = {}
    try:
        lines = open(args.activity).read().splitlines()
    except OSError as error:
        print("sram enables: FAIL %s" % error)
        return 1
    if not lines or not lines[0].startswith("window "):
        print("sram enables: FAIL %s has no window line" % args.activity)
        return 1
    for line in lines[1:]:
        words = line.split()
        if len(words) != 3:
            failures.append("unparsed line: %s" % line)
            continue
        match = re.match(r"(.*\.u_macro)\.(\w+)$", words[0])
        if match and match.group(2) in ENABLES:
            macros.setdefault(match.group(1), {})[match.group(2)] = 100.0 * (1.0 - float(words[1]))

    # a signal that changes only at its clock's edges is high for the same share of time as of cycles
    if len(macros) != args.macros:
        failures.append("%d macros with enables, not %d" % (len(macros), args.macros))
    worst = None
    for macro, pins in sorted(macros.items()):
        for pin, low in sorted(pins.items()):
            if worst is None or low < worst[0]:
                worst = (low, macro, pin)
            if low < args.min_low:
                failures.append("%s.%s low on %.2f%% of the idle window" % (macro, pin, low))

    for failure in failures:
        print("sram enables: FAIL " + failure)
    if worst:
        print("sram enables: %d macros, %d enable pins, lowest share low %.2f%% (%s.%s), limit %.0f%%, %s"
              % (len(macros), sum(len(p) for p in macros.values()), worst[0], worst[1], worst[2], args.min_low,
                 "FAIL" if failures else "PASS"))
    else:
        print("sram enables: no enable pins found, FAIL")
        failures.append("none")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
