Release 1.3
===========

Release 1.3 is commit ``6778ab7``. Its layouts are the tile T12 and the top P17
(``base_1.rst``). Against release 1.2 both levels carry spare cells for changes in the
metal layers alone, the tile keeps 30 ps of setup in hand and has a strap of each net at
every rail end, and the top's counter box, tree-stage gate buffers and the ECO stage's
clock-slew swap make P17 sign off.

The commit was cloned into a fresh folder with no build outputs, and one command built
both levels and judged them with the release bars::

    make signoff THREADS=8 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--release

It exited 2 after 10,679 s. Both sign-off runs passed, and the project's scan shift of
the top failed on its time limit::

    scan shift: FAIL, the simulation took over 3600 s, see build/simchecks/scan_top/sim.log

The clean run started at 20:35 and used the machine alongside other work, so its times
are longer than release 1.2's:

+---------------------------------------------+-----------+-------------------------------+
| Part                                        | Time      | Result                        |
+=============================================+===========+===============================+
| memory views, tile and top from RTL to GDS  | 19 min    | DEFs and databases equal byte |
| with the ECO stages' partial sign-off runs, |           | for byte to those of T12 and  |
| tile views                                  |           | P17                           |
+---------------------------------------------+-----------+-------------------------------+
| sign-off, tile, ``--release`` (``-j 10``)   | 35 min    | SIGNOFF PASS, 29 passed       |
+---------------------------------------------+-----------+-------------------------------+
| sign-off, top, ``--release`` (``-j 10``)    | 53 min    | SIGNOFF PASS, 30 passed       |
+---------------------------------------------+-----------+-------------------------------+
| target scripts                              | 3 min     | all pass                      |
+---------------------------------------------+-----------+-------------------------------+
| scan shift, tile                            | 7 min     | PASS                          |
+---------------------------------------------+-----------+-------------------------------+
| scan shift, top                             | 60 min    | FAIL on the check's 3600 s    |
|                                             |           | limit, with 186,390 of        |
|                                             |           | 216,391 bytes of the result   |
|                                             |           | written                       |
+---------------------------------------------+-----------+-------------------------------+
| four-state, flat timing                     | \-        | not run, since make stopped   |
|                                             |           | at the failed scan shift      |
+---------------------------------------------+-----------+-------------------------------+

The simulator took 7 minutes for the tile's scan shift, where release 1.2's took 3 s, and
over an hour for the top's (7 s), which the check stops at 3600 s. Afterwards, with the
same harness, pattern and command, T11's tile netlist shifted in 3 s on the same
machine, while T12's ran as slowly with its 735 spare instances taken out (about 6
minutes) and with its two ICGx5 clock gates, the one clock-gate type new in T12, swapped
for ICGx4 (still running after 200 s). So the spares are not the cause, and the cause
was not found. Release 1.3 has no scan shift result for the top's 18 chains. This is
open. (Later found: the cell models' zero-delay specify blocks, with those of two
line clock gates enough alone; the check now runs without them, and the second clean run
in ``release_5.rst`` passed both levels' shift in 3 s and 7 s.)

The verdict lines::

    SIGNOFF PASS tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

A release run allows no open item, and the pending list is empty. At each level the
record check compared the recorded figures with ``runs/signoff.csv``, which holds runs
T12 and P17.

Rebuilt files
-------------

The clean folder's final databases and DEFs of both levels equal those of T12 and P17
byte for byte. Its GDS files differed from the working folder's only in the write
times that the GDS writer put into the library and cell headers (1,740 bytes of the
tile's 99 MB). Commit ``b811696`` writes the GDS of both levels without those times,
and two writes of each level's GDS from the same DEF then gave the same file. That
commit changes nothing else, so a clean rebuild from it gives the release's databases
and DEFs and a GDS that repeats byte for byte. The release run itself was not repeated
at that commit.

The project's own checks
------------------------

::

    tile outline: die 210.384 x 140.940 um, aspect 1.4927, core 208.22 x 138.78 um, utilization 53.41%, PASS
    channels: 6 between tiles, 10.032 to 10.032 um, limit 12 um, spine 29.970 um, PASS
    slvt share: build/tile/final.def 64375 cells, SLVT 12.88%, ...; build/top/final.def 40240 cells, SLVT 21.44%, ..., limit 28%, PASS
    gated flops: ... 105 spare flops left out (spare, no clock, in no chain); ... design 101949 of 104608 (97.46%), limit 92%, PASS
    sram enables: 72 macros, 104 enable pins, lowest share low 100.00% ..., limit 98%, PASS
    latency: run workload, 1200 packets timed, worst 26.8 core cycles against 16 + 14, 0 assertion failures, PASS
    power: standard cells idle 8.2% (limit 15%), partial 30.9% (limit 40%) of full load, PASS
    scan shift: arb_tile, 2 chains, 11389 shifts, ... PASS

The sign-off figures of the release runs equal those recorded for T12 and P17: setup at
SS +49.2 ps and +5.5 ps, hold at FF +6.9 ps and +4.6 ps, drop 0.18% and 0.17% in the
tile and 1.46% and 1.19% at the top. CI passed in 677 s from a clean checkout of
``3500d2b`` with an empty HOME.

In the working folder, on the same layouts, four-state passed on the RTL and the netlist
(6 s), and flat timing passed (run F11). The top's scan shift did not finish there
either: its make call was stopped by a time limit of 50 minutes. Not run from the clean folder: ``make views``, ``make power-reports``, ``make
spares-check``, ``make timer-compare`` and ``make top-ir-own``. They ran in the working
folder on the same layouts (``base_1.rst``, ``power_*.txt``).
