#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

# Shift setup is left out: the flow's constraints time the scan paths at the functional period and
# drop the setup of the scan ports, while sign-off's shift mode times them at 10 ns.
CHECKS = [
    ("func", "setup", "SS"),
    ("func", "hold", "FF"),
    ("func", "hold", "SS"),
    ("func", "setup", "FF"),
    ("shift", "hold", "FF"),
    ("shift", "hold", "SS"),
]
DELAY = {"setup": "max", "hold": "min"}
SCENE = {"SS": "slow", "FF": "fast"}


class Unreadable(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def keep_worst(ends, end, slack, start):
    if end not in ends or slack < ends[end][0]:
        ends[end] = (slack, start)


# sign-off's slack lines: kind, side, check, port flag, slack in ns, end, start
def signoff_ends(path, delay):
    if not path.is_file():
        raise Unreadable(f"no sign-off timing report {path}")
    ends = {}
    with path.open() as report:
        for number, line in enumerate(report, 1):
            if not line.startswith("slack\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7 or fields[1] not in ("max", "min"):
                raise Unreadable(f"{path}:{number}: unparsed slack line: {line.strip()}")
            try:
                slack = float(fields[4]) * 1000.0
            except ValueError:
                raise Unreadable(f"{path}:{number}: slack is no number: {line.strip()}")
            if fields[1] == delay:
                keep_worst(ends, plain(fields[5]), slack, plain(fields[6]))
    if not ends:
        raise Unreadable(f"{path}: no {delay} slack lines")
    return ends


# the flow's ends: end, start, slack in ps
def flow_ends(path):
    if not path.is_file():
        raise Unreadable(f"no flow report {path}")
    ends = {}
    with path.open() as report:
        for number, line in enumerate(report, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 3:
                    raise ValueError
                slack = float(fields[2])
            except ValueError:
                raise Unreadable(f"{path}:{number}: unparsed line: {line.strip()}")
            keep_worst(ends, plain(fields[0]), slack, plain(fields[1]))
    if not ends:
        raise Unreadable(f"{path}: no ends")
    return ends


def compare(args, mode, check, corner, out):
    signoff = signoff_ends(args.signoff / mode / corner / "sta.tsv", DELAY[check])
    flow = flow_ends(args.flow / f"{SCENE[corner]}.{DELAY[check]}.tsv")
    if len(signoff) < args.count:
        raise Unreadable(f"sign-off reports {len(signoff)} {check} ends at {corner} in {mode} mode, fewer than {args.count}")
    worst = sorted(signoff, key=lambda end: (signoff[end][0], end))[:args.count]

    failures = []
    differences = []
    table = out / f"{mode}_{check}_{corner}.tsv"
    with table.open("w") as rows:
        rows.write("end\tsignoff_start\tflow_start\tsignoff_slack_ps\tflow_slack_ps\tflow_minus_signoff_ps\n")
        for end in worst:
            slack, start = signoff[end]
            if end not in flow:
                failures.append(f"{end} ({slack:.2f} ps in sign-off) is missing from the flow's reports")
                rows.write(f"{end}\t{start}\t-\t{slack:.2f}\t-\t-\n")
                continue
            difference = flow[end][0] - slack
            differences.append(difference)
            rows.write(f"{end}\t{start}\t{flow[end][1]}\t{slack:.2f}\t{flow[end][0]:.2f}\t{difference:+.2f}\n")
            if difference > args.allowance:
                failures.append(f"{end} reads {difference:.2f} ps more optimistic in the flow than in sign-off "
                                f"({flow[end][0]:.2f} against {slack:.2f} ps), over the allowance of {args.allowance:g} ps")

    within = sum(1 for difference in differences if abs(difference) <= args.within)
    spread = f"{min(differences):+.2f} .. {max(differences):+.2f}" if differences else "-"
    return len(differences), within, spread, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--signoff", type=Path, required=True, help="sign-off's timing folder of the level")
    parser.add_argument("--flow", type=Path, required=True, help="the flow session's ends")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--allowance", type=float, required=True, help="ps the flow may read an end above sign-off")
    parser.add_argument("--count", type=int, default=100)
    parser.add_argument("--within", type=float, default=2.0)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    lines = [f"{'Level':6}{'Mode':7}{'Check':7}{'Corner':8}{'Ends':>5}{'Within %g ps' % args.within:>13}"
             f"  {'Flow minus sign-off (ps)':26}Verdict"]
    messages = []
    failed = False
    for mode, check, corner in CHECKS:
        name = f"{args.level} {mode} {check} {corner}"
        try:
            compared, within, spread, failures = compare(args, mode, check, corner, args.out)
        except (Unreadable, OSError) as problem:
            lines.append(f"{args.level:6}{mode:7}{check:7}{corner:8}{'-':>5}{'-':>13}  {'-':26}FAIL")
            messages.append(f"timers: {name}: FAIL, {problem}")
            failed = True
            continue
        verdict = "FAIL" if failures else "pass"
        lines.append(f"{args.level:6}{mode:7}{check:7}{corner:8}{compared:5}{within:13}  {spread:26}{verdict}")
        messages.extend(f"timers: {name}: FAIL, {failure}" for failure in failures)
        failed = failed or bool(failures)

    lines.extend(messages)
    lines.append(f"timers: {args.level} {'FAIL' if failed else 'pass'}")
    text = "\n".join(lines) + "\n"
    (args.out / "compare.txt").write_text(text)
    print(text, end="")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
