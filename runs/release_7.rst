Release 1.5: sign-off of T14 and P19
====================================

Release 1.5 is the mended RTL of both levels laid out again with the full flow (runs T14
and P19, ``runs/relayout_1.rst``). The sign-off command ran once on each level in the
working folder, with ``--record``, after ``make flow tile-views top-flow`` at eight threads.
The project's own checks ran on the same layouts. No clean clone of the release was built
and signed off this time.

Verdicts
--------

+-------+-------------------------------------------+----------+
| Level | Verdict                                   | Time     |
+=======+===========================================+==========+
| tile  | SIGNOFF PASS, 28 checks passed            | 2,799 s  |
+-------+-------------------------------------------+----------+
| top   | SIGNOFF OPEN, 28 checks passed, mutants   | 3,010 s  |
|       | open on a ``tool:`` row                   |          |
+-------+-------------------------------------------+----------+

The tile's first whole run, on the core sized at 53%, failed ``goals``
(``die_area_um2: 31147 (at most 29652)``) and ``structure`` (an unread-input entry for
``ts_value[15]``, which the new RTL reads). The core now keeps the locked outline, the entry
is gone, and the second run passed.

The top's run gave SIGNOFF OPEN, exit 0. Every check passed but ``mutants``, whose
"all" item read::

   fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent) [open: tool: ...]
   note: survivors were not tried for differences that no output uses: the design is too large

The row in ``signoff/pending`` gives the reason. The own check that stands in,
``make mutants-top-proof``, proves survivors 5 and 14 and fails on 0 (undecided) and 3 (its
bounded case also compares internal signals); it was run by hand on the script before it
joined the make files, and ``make mutants-top-proof-bad`` passed (the bad input caught). The
run read the pending row as first written, which named 0 and 3 as proven as well; the row
now states the proof as it stands. The top's setup at SS reads +4.3 ps against the ECO
stage's own +16.1 ps on the same layout.

Figures
-------

+--------------------------------+----------------+----------------+
| Figure                         | Tile (T14)     | Top (P19)      |
+================================+================+================+
| setup at SS                    | +48.7 ps       | +4.3 ps        |
+--------------------------------+----------------+----------------+
| hold at FF                     | +7.8 ps        | +8.1 ps        |
+--------------------------------+----------------+----------------+
| synthesized cells              | 60,781         | 22,925         |
+--------------------------------+----------------+----------------+
| power on the workload, TT      | 31.09 mW       | 262.4 mW       |
+--------------------------------+----------------+----------------+
| static drop, VDD and VSS       | 0.20%, 0.21%   | 1.51%, 1.23%   |
+--------------------------------+----------------+----------------+
| mutants, all and control       | 27 of 30, 15   | 25 of 30 (26   |
|                                | of 20          | asked), 14 of  |
|                                |                | 20             |
+--------------------------------+----------------+----------------+

Project checks
--------------

+----------------------------------+---------------------------------------------------+
| Check                            | Result                                            |
+==================================+===================================================+
| scan shift                       | tile 2 chains, top 18 chains, PASS                |
+----------------------------------+---------------------------------------------------+
| four-state                       | RTL and netlist, PASS                             |
+----------------------------------+---------------------------------------------------+
| directed runs on the netlists    | 23 of 23 pass                                     |
+----------------------------------+---------------------------------------------------+
| spare check                      | tile 36 groups, farthest 24.3 um; top 33 groups,  |
|                                  | farthest 42.3 um; PASS                            |
+----------------------------------+---------------------------------------------------+
| targets                          | outline FAIL (utilization 55.86%, 53 +/- 2),      |
|                                  | channels, SLVT, gating, SRAM enables, latency and |
|                                  | power PASS                                        |
+----------------------------------+---------------------------------------------------+
| flat timing                      | setup +6.2 ps, hold +7.8 ps; clk_core skew at SS  |
|                                  | 102.5 ps against 100 ps, FAIL (run F13)           |
+----------------------------------+---------------------------------------------------+

Not run
-------

The clean-clone release build with ``--release``, the views and their check, the power
reports and the timers' comparison were not run on these layouts. The tile's whole run
came before the last stimulus of the main testbench (``60d4384``, a store filled to its
last block after the reset sweep); the function checks of both levels ran with it in
continuous integration (below), and the tile's mutants passed there too.

Continuous integration
----------------------

``.ci/run`` on a clean checkout of ``9e459aa`` passed in 1,191 s, while the top's sign-off
shared the machine.
