Release 1.3, second clean run
=============================

Release 1.3 is commit ``28d7edb``. Its layouts are the tile T12 and the top P17
(``base_1.rst``), as in the first clean run at ``6778ab7`` (``release_4.rst``), which
exited 2 on the top's scan shift. Since then the scan shift runs the simulator with the
cell models' specify blocks off (``ac48447``; ``tools/README.rst``), the GDS is written
without time stamps (``b811696``), and a trial of the top (P18a) was made and reverted,
so the flow's scripts and settings equal those of ``6778ab7``.

The commit was cloned into a fresh folder with no build outputs, and one command built
both levels and judged them with the release bars::

    make signoff THREADS=8 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--release

It exited 0 after 7,430 s, with nothing else running on the machine:

+---------------------------------------------+-----------+-------------------------------+
| Part                                        | Time      | Result                        |
+=============================================+===========+===============================+
| memory views, tile from RTL to GDS with the | 11 min    | databases, DEFs and GDS equal |
| ECO stage's partial sign-off run, tile      |           | byte for byte to T12's        |
| views                                       |           |                               |
+---------------------------------------------+-----------+-------------------------------+
| top from RTL to GDS with the ECO stage's    | 10 min    | databases, DEFs and GDS equal |
| partial sign-off run                        |           | byte for byte to P17's        |
+---------------------------------------------+-----------+-------------------------------+
| sign-off, tile, ``--release`` (``-j 10``)   | 35 min    | SIGNOFF PASS, 29 passed       |
+---------------------------------------------+-----------+-------------------------------+
| sign-off, top, ``--release`` (``-j 10``)    | 60 min    | SIGNOFF PASS, 30 passed       |
+---------------------------------------------+-----------+-------------------------------+
| target scripts                              | 5 min     | all pass                      |
+---------------------------------------------+-----------+-------------------------------+
| scan shift, tile and top                    | under 1   | PASS, 2 and 18 chains, 3 s    |
|                                             | min       | and 7 s in the simulator      |
+---------------------------------------------+-----------+-------------------------------+
| four-state, RTL and netlist                 | under 1   | PASS                          |
|                                             | min       |                               |
+---------------------------------------------+-----------+-------------------------------+
| flat timing, both corners and modes         | 3 min     | pass, 0 failures              |
+---------------------------------------------+-----------+-------------------------------+

The verdict lines::

    SIGNOFF PASS tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

A release run allows no open item, and the pending list is empty. At each level the
record check compared the recorded figures with ``runs/signoff.csv``, which holds runs
T12 and P17.

Rebuilt files
-------------

The final databases, DEFs and GDS files of both levels in the clean folder equal those
of the working folder's T12 and P17 byte for byte (``cmp``), so the GDS, now written
without time stamps, repeats as well. They are the start of the next job.

Sign-off figures
----------------

Read from each run's ``report.json``; they equal those recorded for T12 and P17:

+-------------------------------+----------------------------+----------------------------+
| Figure                        | Tile                       | Top                        |
+===============================+============================+============================+
| setup, func SS / TT / FF      | +49.2 / +128.5 / +161.1 ps | +5.5 / +126.1 / +178.6 ps  |
+-------------------------------+----------------------------+----------------------------+
| hold, func SS / TT / FF       | +22.6 / +12.0 / +6.9 ps    | +18.1 / +13.1 / +4.6 ps    |
+-------------------------------+----------------------------+----------------------------+
| setup, shift SS               | +8,430.5 ps                | +8,124.8 ps                |
+-------------------------------+----------------------------+----------------------------+
| drop (worst rail)             | 0.18%                      | 1.46%                      |
+-------------------------------+----------------------------+----------------------------+
| wire                          | 479,571 um                 | 842,836 um                 |
+-------------------------------+----------------------------+----------------------------+

The project's own checks
------------------------

From the run's log::

    tile outline: die 210.384 x 140.940 um, aspect 1.4927, core 208.22 x 138.78 um, utilization 53.41%, PASS
    channels: 6 between tiles, 10.032 to 10.032 um, limit 12 um, spine 29.970 um, PASS
    slvt share: build/tile/final.def 64375 cells, SLVT 12.88%, ...; build/top/final.def 40240 cells, SLVT 21.44%, ..., limit 28%, PASS
    gated flops: ... 105 spare flops left out (spare, no clock, in no chain); ... design 101949 of 104608 (97.46%), limit 92%, PASS
    sram enables: 72 macros, 104 enable pins, lowest share low 100.00% ..., limit 98%, PASS
    latency: run workload, 1200 packets timed, worst 26.8 core cycles against 16 + 14, 0 assertion failures, PASS
    power: standard cells idle 8.2% (limit 15%), partial 30.9% (limit 40%) of full load, PASS
    scan shift: arb_tile, 2 chains, 11389 shifts, 3 s ... scan shift: PASS
    scan shift: arb_top, 18 chains, 11389 shifts, 7 s ... scan shift: PASS
    four state: PASS in 0 s (exit 0, 0 errors), see build/simchecks/four_state_rtl/sim.log
    four state: PASS in 7 s (exit 0, 0 errors), see build/simchecks/four_state_netlist/sim.log
    flat: slow func setup_slack 3.7 ps limit 0 pass
    flat: fast func hold_slack 4.7 ps limit 0 pass
    flat timing: pass

The scan shift lists 105 spare flops in a tile and 99 at the top on no chain, left out by
name. The power line is the target script's placement estimate; the routed power reports
(``power_*.txt``) read 8.5% and 31.1% on the same layouts.

Not run from the clean folder: ``make views``, ``make power-reports``, ``make
spares-check``, ``make timer-compare`` and ``make top-ir-own``. They ran in the working
folder on the same layouts (``base_1.rst``, ``power_*.txt``).

CI passed in 820 s from a clean checkout of ``b16d0ed`` (this record's commit) with an
empty HOME.
