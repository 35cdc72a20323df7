import argparse
import pathlib
import subprocess
import sys
import time

# each mutant as a text edit of one file, with the signals it changes left unmatched
MUTANTS = {
    '0': ('body_release', 'body_release.sv', "      match_valid <= 1'b0;\n",
          "      match_valid <= 1'b0;\n      match_count[1] <= 1'b0;\n", ['match_count']),
    '3': ('seq_table', 'seq_table.sv', "    if (issue_valid) begin\n",
          "    if (!issue_valid)\n      access_line[1] <= !access_line[1];\n    if (issue_valid) begin\n",
          ['access_line']),
    '5': ('line_stats', 'line_stats.sv', "loss_waiting[l] = loss_pending[l] != '0;",
          "loss_waiting[l] = loss_pending[l == 1 ? 3 : l] != '0;", ['loss_waiting']),
    '14': ('line_framer', 'line_framer.sv', "      for (int lane = 0; lane < 8; lane++) begin\n",
           "      body_data[57] = 1'b1;\n      for (int lane = 0; lane < 8; lane++) begin\n", []),
    # bad inputs: the same bits inverted where they are read
    '0-read': ('body_release', 'body_release.sv', "(DESC_BITS + 1)'(match_count);",
               "(DESC_BITS + 1)'(match_count ^ (LANE_BITS + 1)'(2));", []),
    '14-read': ('line_framer', 'line_framer.sv', "    body_data = word_data;\n",
                "    body_data = word_data ^ (64'd1 << 57);\n", []),
}

SOURCES = {
    'seq_table': ['seq_table_queue.sv', 'sram_256x64.sv', '../sim/fakeram_256x64.v'],
}


def side(name, top, files):
    return (f"read_slang {' '.join(str(f) for f in files)} --top {top}\n"
            f"proc\nchformal -remove\nflatten\nmemory\nopt_clean\nrename {top} {name}\n"
            f"design -stash {name}\n")


def prove(number, rtl, work, depth, limit):
    top, name, old, new, unmatched = MUTANTS[number]
    work.mkdir(parents=True, exist_ok=True)
    source = (rtl / name).read_text()
    if source.count(old) != 1:
        return 'FAIL', f'the change does not apply to {name}'
    mutated = work / name
    mutated.write_text(source.replace(old, new))
    (work / 'unmatched.txt').write_text(''.join(f'{signal}\n' for signal in unmatched))

    files = [rtl / 'arb_pkg.sv'] + [(rtl / f).resolve() for f in SOURCES.get(top, [])]
    designs = side('gold', top, files + [rtl / name]) + side('gate', top, files + [mutated])
    designs += 'design -copy-from gold -as gold gold\ndesign -copy-from gate -as gate gate\n'

    # both copies from the same power-up state through reset, then equal for good once equal for depth cycles
    (work / 'base.ys').write_text(designs + f"equiv_make -make_assert -blacklist {work}/unmatched.txt gold gate equiv\n"
                                  f"hierarchy -top equiv\nflatten\nsat -seq {depth} -set-at 1 rst 1 -set-init-zero "
                                  f"-prove-asserts -verify equiv\n")
    (work / 'step.ys').write_text(designs + f"equiv_make -blacklist {work}/unmatched.txt gold gate equiv\n"
                                  f"hierarchy -top equiv\nequiv_simple -seq {depth}\nequiv_induct -seq {depth}\n"
                                  f"equiv_status -assert\n")
    for step in ('base', 'step'):
        try:
            run = subprocess.run(['yosys', '-q', '-l', f'{work}/{step}.log', f'{work}/{step}.ys'],
                                 capture_output=True, text=True, timeout=limit)
        except subprocess.TimeoutExpired:
            return 'FAIL', f'{step} undecided after {limit} s'
        log = (work / f'{step}.log').read_text()
        if run.returncode != 0:
            if step == 'base' and 'SAT proof finished - model found: FAIL!' in log:
                return 'FAIL', f'an output differs within {depth} cycles of reset'
            if step == 'step' and 'unproven $equiv cells' in log:
                return 'FAIL', 'outputs not proven equal: ' + next(
                    line.strip() for line in log.splitlines() if 'unproven' in line)
            return 'FAIL', f'{step} ended without a result (see {work}/{step}.log)'
        if step == 'base' and 'SAT proof finished - no model found: SUCCESS!' not in log:
            return 'FAIL', f'{step} result not found'
        if step == 'step' and 'Equivalence successfully proven!' not in log:
            return 'FAIL', f'{step} result not found'
    return 'PASS', f'{top} outputs equal from reset on'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('mutants', nargs='+', choices=MUTANTS)
    parser.add_argument('--rtl', type=pathlib.Path, default=pathlib.Path('rtl'))
    parser.add_argument('--work', type=pathlib.Path, required=True)
    parser.add_argument('--depth', type=int, default=4)
    parser.add_argument('--limit', type=int, default=600)
    args = parser.parse_args()

    failed = False
    for number in args.mutants:
        start = time.monotonic()
        verdict, reason = prove(number, args.rtl.resolve(), args.work.resolve() / number, args.depth, args.limit)
        print(f'mutant {number}: {verdict} {reason} ({time.monotonic() - start:.0f} s)', flush=True)
        failed |= verdict != 'PASS'
    sys.exit(1 if failed else 0)


if __name__ == '__main__':
    main()
