Release 1.1
===========

Release 1.1 is commit ``2d66c86``. It differs from release 1.0 in what sign-off counts
for the memories' power (each memory once, at the requirements' estimate,
``signoff_power_1.rst``) and in the flat timing check of ``scan_en``'s hold (run F7).
The layouts are those of release 1.0.

The commit was cloned into a fresh folder with no build outputs, and one command built
both levels and judged them with the release bars::

    make signoff THREADS=8 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--release

``SIGNOFF_FLAGS`` passes ``--release`` to the sign-off command at each level, so each
level's whole run is the release run (``signoff run signoff/NAME.toml --release``),
made after both layouts and the tile's views were built. The command exited 0 after
4,964 s, while other work used up to six of the machine's 15 cores:

+---------------------------------------------+-----------+-------------------------------+
| Part                                        | Time      | Result                        |
+=============================================+===========+===============================+
| tile and top from RTL to GDS, tile views,   | 7.1 min   | DEFs equal byte for byte to   |
| memory views                                |           | those of T9 and P13           |
+---------------------------------------------+-----------+-------------------------------+
| sign-off, tile, ``--release`` (``-j 10``)   | 27.1 min  | SIGNOFF PASS, 29 passed       |
+---------------------------------------------+-----------+-------------------------------+
| sign-off, top, ``--release`` (``-j 10``)    | 43.8 min  | SIGNOFF PASS, 30 passed       |
+---------------------------------------------+-----------+-------------------------------+
| target scripts, scan shift, four-state,     | 4.8 min   | all pass                      |
| flat timing                                 |           |                               |
+---------------------------------------------+-----------+-------------------------------+

The verdict lines::

    SIGNOFF PASS tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both levels are signed off in release 1.1. A release run allows no open item, and the
pending list is empty. At each level the record check compared the 17 recorded figures
with ``runs/signoff.csv`` and passed, which holds the power of runs T10 (29.9 mW a tile)
and P14 (251.7 mW). The top's static drop reads 1.45% on VDD and 1.18% on VSS against
2.0%, as in P14::

    PASS  power        4 of 4 items passed, 578 s
    PASS  ir           2 of 2 items passed, 896 s

The project's own checks
------------------------

::

    tile outline: die 210.384 x 140.940 um, aspect 1.4927, core 208.22 x 138.78 um, utilization 52.98%, PASS
    channels: 6 between tiles, 10.032 to 10.032 um, limit 12 um, spine 29.970 um, PASS
    slvt share: ... 63057 cells, SLVT 11.42% ...; ... 42502 cells, SLVT 22.23% ..., limit 28%, PASS
    sram enables: 72 macros, 104 enable pins, lowest share low 100.00% ..., limit 98%, PASS
    latency: run workload, 1200 packets timed, worst 26.8 core cycles against 16 + 14, 0 assertion failures, PASS
    power: standard cells idle 8.2% (limit 15%), partial 30.8% (limit 40%) of full load, PASS
    scan shift: PASS (tile and top)
    four state: PASS (RTL and netlist)
    flat: slow func setup_slack 12.3 ps limit 0 pass
    flat: slow func clk_core_skew 77.6 ps limit 100 pass
    flat: fast func hold_slack 7.7 ps limit 0 pass
    flat: fast shift scan_en_hold_slack 147.3 ps limit 0 pass
    flat timing: pass

Flat timing in this release reads the router's extraction of the top and the tile's view
SPEF. On sign-off's own parasitics of both levels the same layouts read clk_line skew of
101.3 ps at SS and clock-path slews up to 199.2 ps (probe F8), which the README lists as
open.

Not run at this commit: ``make views``, ``make power-reports`` and ``make top-ir-own``
from the clean folder. The layouts are those of release 1.0, whose views and power
reports stand, and the own drop check on them reads 0.81% at the new power (P14).
Sign-off's DRC on other windows (``--seed``) was not run either.
