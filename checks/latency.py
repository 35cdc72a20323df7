import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, help="output of the workload run, built with assertions on")
    parser.add_argument("--tile", type=int, default=16, help="core cycles")
    parser.add_argument("--top", type=int, default=14, help="core cycles")
    args = parser.parse_args()

    try:
        lines = open(args.log).read().splitlines()
    except OSError as error:
        print("latency: FAIL %s" % error)
        return 1
    failures = []
    summary = None
    for line in lines:
        if re.search(r"assert", line, re.I) and re.search(r"fail|error", line, re.I) or line.startswith("%Error"):
            failures.append("assertion: %s" % line.strip()[:160])
        match = re.match(r"run (\S+): \d+ packets delivered .*, (\d+) timed, worst word-6 latency ([\d.]+) core cycles, (\d+) failures", line)
        if match:
            summary = match
    if "BENCH PASS" not in lines:
        failures.append("the run did not pass")
    if not summary:
        print("latency: FAIL %s has no run summary" % args.log)
        return 1
    timed = int(summary.group(2))
    worst = float(summary.group(3))
    bound = args.tile + args.top

    # the bench times the whole path, while the tile and top bounds are assertions in the RTL
    if timed == 0:
        failures.append("no packet was timed")
    if worst > bound:
        failures.append("worst word-6 latency %.1f core cycles, over %d" % (worst, bound))

    for failure in failures:
        print("latency: FAIL " + failure)
    print("latency: run %s, %d packets timed, worst %.1f core cycles against %d + %d, %d assertion failures, %s"
          % (summary.group(1), timed, worst, args.tile, args.top, sum(f.startswith("assertion") for f in failures),
             "FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
