Release 1.2
===========

Release 1.2 is commit ``ea47101``. Its layouts are the tile T11 and the top P16. Against
release 1.1 it has the ECO stage timing on sign-off's parasitics at both levels, the
100 ps clock-path slew limit in both levels' constraints with the top's trees rebuilt
to it, the top's ECO aims at 4 ps, the ``clk_line`` balance chain on the tiles' trunk,
and flat timing on sign-off's parasitics with the top's own port reference
(``eco_correlation_1.rst``, ``eco_correlation_2.rst``).

The commit was cloned into a fresh folder with no build outputs, and one command built
both levels and judged them with the release bars::

    make signoff THREADS=8 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--release

The command exited 0 after 5,583 s, with no other heavy work on the machine:

+---------------------------------------------+-----------+-------------------------------+
| Part                                        | Time      | Result                        |
+=============================================+===========+===============================+
| memory views, tile and top from RTL to GDS  | 12.6 min  | DEFs equal byte for byte to   |
| with the ECO stages' partial sign-off runs, |           | those of T11 and P16          |
| tile views                                  |           |                               |
+---------------------------------------------+-----------+-------------------------------+
| sign-off, tile, ``--release`` (``-j 10``)   | 27.8 min  | SIGNOFF PASS, 29 passed       |
+---------------------------------------------+-----------+-------------------------------+
| sign-off, top, ``--release`` (``-j 10``)    | 47.7 min  | SIGNOFF PASS, 30 passed       |
+---------------------------------------------+-----------+-------------------------------+
| target scripts, scan shift, four-state,     | 4.9 min   | all pass                      |
| flat timing                                 |           |                               |
+---------------------------------------------+-----------+-------------------------------+

A first clone, of ``ad3ff29``, stopped after two minutes. The tile's ECO stage asks for
sign-off's parasitics of the routed tile, and that partial run found no memory views,
which ``make signoff`` built only after the flow::

    ERROR parasitics   0 of 1 items passed, 9 s
            error run: corner SS: there is no file build/memory_views/fakeram_256x128.lib

The rule for those parasitics now waits for the memory views (``ea47101``), and the
second clone is the release.

The verdict lines::

    SIGNOFF PASS tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

A release run allows no open item, and the pending list is empty. At each level the
record check compared the 17 recorded figures with ``runs/signoff.csv`` and passed,
which holds runs T11 and P16. Slack, power and drop, from the release runs:

+-------------------------------+--------------------------+--------------------------+
| Figure                        | Tile                     | Top                      |
+===============================+==========================+==========================+
| setup at SS, func             | +20.9 ps                 | +5.5 ps                  |
+-------------------------------+--------------------------+--------------------------+
| hold at FF, func              | +7.0 ps                  | +7.9 ps                  |
+-------------------------------+--------------------------+--------------------------+
| power, workload               | 29.8 mW                  | 251.2 mW                 |
+-------------------------------+--------------------------+--------------------------+
| static drop, VDD / VSS        | 0.23% / 0.39% (limit     | 1.45% / 1.18% (limit     |
|                               | 0.4%)                    | 2.0%)                    |
+-------------------------------+--------------------------+--------------------------+
| mutants caught, all / control | 26 of 30, 16 of 20       | 26 of 30, 16 of 20       |
+-------------------------------+--------------------------+--------------------------+

The tile's VSS drop lies 0.007 points under its share, at one clock buffer::

    drop/VSS 0.39314 % (at most 0.4), 2.75 mV at clkbuf_3_3__f__012636_ (123.93, 70.74)

The project's own checks
------------------------

::

    tile outline: die 210.384 x 140.940 um, aspect 1.4927, core 208.22 x 138.78 um, utilization 52.67%, PASS
    channels: 6 between tiles, 10.032 to 10.032 um, limit 12 um, spine 29.970 um, PASS
    slvt share: build/tile/final.def 62390 cells, SLVT 8.56%, ...; build/top/final.def 40654 cells, SLVT 25.44%, ..., limit 28%, PASS
    gated flops: ... design 101949 of 104608 (97.46%), limit 92%, PASS
    sram enables: 72 macros, 104 enable pins, lowest share low 100.00% ..., limit 98%, PASS
    latency: run workload, 1200 packets timed, worst 26.8 core cycles against 16 + 14, 0 assertion failures, PASS
    power: standard cells idle 8.1% (limit 15%), partial 30.8% (limit 40%) of full load, PASS
    scan shift: PASS (tile and top)
    four state: PASS (RTL and netlist)
    flat: slow func setup_slack 6.1 ps limit 0 pass
    flat: slow func clk_line_skew 71.9 ps limit 100 pass
    flat: fast func hold_slack 6.9 ps limit 0 pass
    flat: fast shift scan_en_hold_slack 132.1 ps limit 0 pass
    flat timing: pass

Flat timing in this release reads sign-off's own parasitics of both levels from the
release runs, and its figures equal those of run F10.

``make top-ir-own`` ran afterwards in the same folder and passed at 0.86% on VDD and
0.88% on VSS, against 2.0%. Not run from the clean folder: ``make views`` and ``make
power-reports``. The power reports in ``runs/power_*.txt`` were made on the same
layouts at ``f5d00a0``. Sign-off's DRC on other windows (``--seed``) was not run
either.
