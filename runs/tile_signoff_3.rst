Tile sign-off, third routed layout (T9)
=======================================

The tile was rebuilt from placement on the clock tree of this pass (clock_tree_1.rst):
SLVT tree cells, each memory's clock balanced to its own branch, and the roots and root
gates kept 5.4 um from the row ends. The first whole run on the new tree (T8) was stopped
after its drop check failed on VSS at 0.421% against 0.4%, at the SLVT root buffer
beside a memory, where the rails are fed from one side only. With the roots moved, the
drop check passed on T9 in a partial run. A first whole run of T9, at commit ``aae55b4``,
passed every check and failed ``record`` alone, because its figures had moved from those
of T7 in ``runs/signoff.csv`` (setup slack +58.8 ps against +13.3 ps, and 61.5 mW against
47.6 mW now that the requirements' SRAM estimates are added). The run was repeated with
``--record`` at commit ``fdf131a`` (22:12 to 22:50 UTC, 38 minutes at ``-j 6``) and
signed off::

    PASS  slack        36 of 36 items passed, 380 s
    PASS  clocks       16 of 16 items passed, 1343 s
    PASS  power        4 of 4 items passed, 1538 s
    PASS  ir           2 of 2 items passed, 1797 s
    PASS  drc          3 of 3 items passed, 2034 s
    PASS  gatesim      24 of 24 items passed, 2085 s
    PASS  mutants      2 of 2 items passed, 2268 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

+-----------------------------+--------------------+--------------------+
| Figure                      | T7                 | T9                 |
+=============================+====================+====================+
| setup slack, SS             | +13.3 ps           | +58.8 ps           |
+-----------------------------+--------------------+--------------------+
| hold slack, FF              | +7.5 ps            | +7.6 ps            |
+-----------------------------+--------------------+--------------------+
| static drop, worst net      | 0.28%              | 0.25%              |
+-----------------------------+--------------------+--------------------+
| clk_core latency and skew   | 243.5 to 278.7 ps, | 219.4 ps mean,     |
|                             | 35.2 ps            | 33.4 ps            |
+-----------------------------+--------------------+--------------------+
| power, workload             | 47.6 mW            | 61.5 mW            |
+-----------------------------+--------------------+--------------------+
| placed cells                | 63,312             | 63,057             |
+-----------------------------+--------------------+--------------------+
| mutants caught              | 25 of 30           | 26 of 30           |
+-----------------------------+--------------------+--------------------+
| lines and branches covered  | 98.8%, 98.3%       | 100%, 99.5%        |
+-----------------------------+--------------------+--------------------+

The power of T9 includes the requirements' estimate for each memory (45.2 mW of the
61.5 mW are the macros), which T7's figure did not, so the two are not comparable. The
drop and power figures are estimates for that reason. The deck ran on 66 of the die's
330 windows, and the markers that stock blocks also break are not judged, as sign-off
reports. The flow's files changed after T9 was built only in the ECO stage's choice of
delay cells (commit ``c35bcd0``), which passes this tile's database on unchanged, since
nothing lies under its margins.

Hold padding in T9: 2,985 hold buffers, of which 322 sit in the chains that end at a
memory's input pins (counted by walking back from every memory input through the
``hold*`` buffers that drive it) and the rest on register paths.
