import argparse
import re
import sys


def read_saif(path, prefix):
    nets = {}
    duration = None
    scale = None
    stack = []
    entry = re.compile(r"\((\S+) \(T0 (\d+)\) \(T1 (\d+)\).*\(TC (\d+)\)")
    for line in open(path):
        text = line.strip()
        if text.startswith("(INSTANCE "):
            stack.append(text[10:].strip())
        elif text == "(NET":
            stack.append(None)
        elif text == ")":
            if stack:
                stack.pop()
        elif text.startswith("(DURATION"):
            duration = int(text.split()[1].rstrip(")"))
        elif text.startswith("(TIMESCALE"):
            scale = text.split()[1].rstrip(")")
        elif text.startswith("(") and "(T0 " in text:
            match = entry.match(text)
            if not match:
                raise ValueError("%s: unparsed line: %s" % (path, text))
            scope = ".".join(name for name in stack if name)
            if not scope.startswith(prefix):
                continue
            name = match.group(1).replace("\\", "")
            nets[(scope[len(prefix):] + "." + name).lstrip(".")] = (int(match.group(3)), int(match.group(4)))
    if duration is None or scale != "1ps":
        raise ValueError("%s: no duration or a time scale other than 1ps" % path)
    return duration, nets


def read_window(log):
    lines = open(log).read().splitlines()
    if "BENCH PASS" not in lines or any("BENCH FAIL" in line for line in lines):
        raise ValueError("%s: the run did not pass" % log)
    for line in lines:
        match = re.match(r"(\S+) window from ([\d.]+) ns to ([\d.]+) ns", line)
        if match:
            return float(match.group(2)), float(match.group(3))
    raise ValueError("%s: the run prints no window" % log)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="activity from time zero to the window's start")
    parser.add_argument("--end", required=True, help="activity from time zero to the window's end")
    parser.add_argument("--log", required=True, help="the traced run's own output")
    parser.add_argument("--scope", default="TOP.arb_tb.dut")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        window = read_window(args.log)
        start_ps, start = read_saif(args.start, args.scope)
        end_ps, end = read_saif(args.end, args.scope)
    except (OSError, ValueError) as error:
        print("activity: FAIL %s" % error)
        return 1

    # both traces start at time zero, so the window is their difference
    if abs(start_ps - window[0] * 1000) > 1000 or abs(end_ps - window[1] * 1000) > 1000:
        print("activity: FAIL traces end at %d and %d ps, the window is %s to %s ns" % (start_ps, end_ps, *window))
        return 1
    if not end:
        print("activity: FAIL no nets under %s" % args.scope)
        return 1
    length = end_ps - start_ps
    with open(args.out, "w") as out:
        out.write("window %.3f %.3f\n" % (start_ps / 1000.0, end_ps / 1000.0))
        for name, (high, toggles) in end.items():
            high0, toggles0 = start.get(name, (0, 0))
            out.write("%s %.6f %d\n" % (name, (high - high0) / length, toggles - toggles0))
    print("activity: %d nets over %.0f ns" % (len(end), length / 1000.0))
    return 0


if __name__ == "__main__":
    sys.exit(main())
