Release 1.0
===========

Release 1.0 is commit ``8af8b04``. It was cloned into a fresh folder with no build
outputs, and one command built and judged both levels::

    make signoff THREADS=8 SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--record

It exited 0 after 4,379 s on the 15-core machine, which ran nothing else meanwhile:

+---------------------------------------------+-----------+-------------------------------+
| Part                                        | Time      | Result                        |
+=============================================+===========+===============================+
| tile and top from RTL to GDS, tile views    | 6.8 min   | DEFs equal byte for byte to   |
|                                             |           | those of T9 and P13           |
+---------------------------------------------+-----------+-------------------------------+
| sign-off, tile (``-j 14``)                  | 25.9 min  | SIGNOFF PASS, 28 passed       |
+---------------------------------------------+-----------+-------------------------------+
| sign-off, top (``-j 14``)                   | 36.1 min  | SIGNOFF OPEN, 28 passed, ir   |
|                                             |           | open on its two ``tool:``     |
|                                             |           | rows                          |
+---------------------------------------------+-----------+-------------------------------+
| target scripts                              | 2.3 min   | all pass                      |
+---------------------------------------------+-----------+-------------------------------+
| scan shift, four-state, flat timing         | 2.0 min   | all pass                      |
+---------------------------------------------+-----------+-------------------------------+

The verdict lines::

    SIGNOFF PASS tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna,
    rebuilt, faults, record

The top's open item is the static drop by sign-off's model of a tile, 2.97% on VDD and
2.43% on VSS against 2.0%, which the project's own check (1.69% and 1.80%) stands in for
(``top_ir_1.rst``). ``signoff run`` exits 0 on an open verdict, so ``make signoff`` does
too, and the top is not signed off.

The recorded figures equal those in ``runs/signoff.csv`` at the release commit: tile setup
+58.8 ps, hold +7.6 ps, 54,689 synthesized cells, 61.5 mW; top setup +21.5 ps, hold
+11.3 ps, 22,972 synthesized cells, 504.5 mW.

The project's own checks
------------------------

::

    tile outline: die 210.384 x 140.940 um, aspect 1.4927, core 208.22 x 138.78 um, utilization 52.98%, PASS
    channels: 6 between tiles, 10.032 to 10.032 um, limit 12 um, spine 29.970 um, PASS
    slvt share: ... 63057 cells, SLVT 11.42% ...; ... 42502 cells, SLVT 22.23% ..., limit 28%, PASS
    gated flops: ... design 101949 of 104608 (97.46%), limit 92%, PASS
    sram enables: 72 macros, 104 enable pins, lowest share low 100.00% ..., limit 98%, PASS
    latency: run workload, 1200 packets timed, worst 26.8 core cycles against 16 + 14, 0 assertion failures, PASS
    power: standard cells idle 8.2% (limit 15%), partial 30.8% (limit 40%) of full load, PASS
    scan shift: PASS (tile and top)
    four state: PASS (RTL and netlist)
    flat: slow func clk_core_insertion 534.9 ps limit 595 pass
    flat: slow func clk_core_skew 77.6 ps limit 100 pass
    flat: slow func setup_slack 12.3 ps limit 0 pass
    flat: fast func hold_slack 7.7 ps limit 0 pass
    flat timing: pass

The target script times power on wires estimated from the placement. The power reports
(``power_*.txt``) read the extracted parasitics of both levels instead.

The project's own drop check (``make top-ir-own``) on the same layouts, with the
tiles' power from the tile's run above::

    ir_spread: VDD pass worst drop 11.83 mV, 1.69% of 0.7 V (at most 2.0%) at u_tile0_VDD_1_2 (24.680, 313.827)
    ir_spread: VSS pass worst drop 12.61 mV, 1.80% of 0.7 V (at most 2.0%) at u_tile4_VSS_1_2 (25.768, 10.287)

``make views views-check`` passed with 11 views a level, and ``make power-reports``
regenerated ``power_idle.txt``, ``power_partial.txt`` and ``power_workload.txt`` at this
commit (157.9 mW of standard cells at full load, idle 8.5%, partial 31.1%). Both ran
from copies of the final layouts (``RELEASE_FROM``). A first call of ``make
power-reports`` without that setting restarted the tile's flow at four threads in the
release folder and was stopped after 34 s; synthesis had rewritten an equal netlist,
and the final DEF, GDS and netlists of both levels were unchanged (checked by MD5 before
and after the release runs).

Release runs
------------

``signoff run signoff/NAME.toml --release`` on the same folder, the tile with ``-j 11``
and the top with ``-j 14``::

    SIGNOFF PASS tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The tile's release run took 1,601 s. Its record check compared the 17 recorded figures
with ``runs/signoff.csv`` and passed.

::

    FAIL  ir           0 of 2 items passed, 938 s
            fail drop/VDD: 2.9701 % (at most 2), 20.8 mV at u_tile4 (106.296, 76.053) [open: tool: ...]
            fail drop/VSS: 2.4254 % (at most 2), 17 mV at u_tile0 (106.312, 247.293) [open: tool: ...]
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL top (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna,
    rebuilt, faults

The top's release run took 2,273 s. A release run allows no open item, so the two
``tool:`` rows of the drop fail it, while every other check passes with the same figures
as P13. Release 1.0 is therefore signed off at the tile and not at the top.

+------------------------------+------------------------+------------------------------+
| Level                        | ``make signoff``       | ``--release``                |
+==============================+========================+==============================+
| tile (T9 layout)             | SIGNOFF PASS, 28       | SIGNOFF PASS, 29             |
+------------------------------+------------------------+------------------------------+
| top (P13 layout)             | SIGNOFF OPEN, 28, ir   | SIGNOFF FAIL, 29, ir         |
|                              | open                   |                              |
+------------------------------+------------------------+------------------------------+

Not run: sign-off's DRC on other windows (``--seed``), which would show the memories'
abstracts breaking M4.S.2 in the tile (``top_drc_2.rst``).
