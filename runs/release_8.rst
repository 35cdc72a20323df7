Release 1.6: sign-off of T15 and P20
====================================

Release 1.6 is the RTL with F5 mended, laid out at both levels with the full flow (runs T15
and P20, ``runs/relayout_2.rst``). The sign-off command ran once on each level in the
working folder, with ``--record``, after ``make flow tile-views top-flow`` at eight threads,
and the project's own checks ran on the same layouts. A clone of the release commit in a
fresh folder then built both levels and ran ``make signoff SIGNOFF_FLAGS=--release``.

Working folder
--------------

+-------+-------------------------------------------+----------+
| Level | Verdict                                   | Time     |
+=======+===========================================+==========+
| tile  | SIGNOFF PASS, 28 checks passed            | 2,213 s  |
+-------+-------------------------------------------+----------+
| top   | SIGNOFF OPEN, 28 checks passed, mutants   | 3,773 s  |
|       | open on its ``tool:`` row                 |          |
+-------+-------------------------------------------+----------+

The top's ``mutants`` check read as in release 1.5, with the same six survivors of the
"all" draw::

   fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent) [open: tool: ...]
   note: survivors were not tried for differences that no output uses: the design is too large

``make mutants-top-proof`` proves survivors 5 and 14 (14 s and 1 s) and fails on 0 ("Found
3020 unproven $equiv cells", 377 s) and 3 ("an output differs within 4 cycles of reset",
59 s). ``make mutants-top-proof-bad`` passed (the inverted read caught). The tile's draw
keeps its survivors of release 1.5 (14, 17 and 24 of "all", 92, 94, 103, 109 and 110 of
"control").

+--------------------------------+----------------+----------------+
| Figure                         | Tile (T15)     | Top (P20)      |
+================================+================+================+
| setup at SS                    | +48.8 ps       | +28.9 ps       |
+--------------------------------+----------------+----------------+
| hold at FF                     | +6.5 ps        | +7.5 ps        |
+--------------------------------+----------------+----------------+
| synthesized cells              | 60,851         | 22,923         |
+--------------------------------+----------------+----------------+
| die                            | 31,178 um2     | 296,216 um2    |
+--------------------------------+----------------+----------------+
| power on the workload, TT      | 31.12 mW       | 262.37 mW      |
+--------------------------------+----------------+----------------+
| static drop, VDD and VSS       | 0.16%, 0.15%   | 1.43%, 1.21%   |
+--------------------------------+----------------+----------------+
| mutants, all and control       | 27 of 30, 15   | 25 of 30 (26   |
|                                | of 20          | asked), 14 of  |
|                                |                | 20             |
+--------------------------------+----------------+----------------+

The top's setup at SS reads +28.9 ps in sign-off against the ECO stage's +5.3 ps, which
timed the nets that it routed again on estimates. On the final layouts the router's timer
and sign-off agree within 0.4 ps on sign-off's worst 100 setup ends at SS at the top and
within 0.7 ps at the tile (``make timer-compare``, both levels pass).

+----------------------------------+---------------------------------------------------+
| Check (working folder)           | Result                                            |
+==================================+===================================================+
| targets                          | outline (53.12%), channels (10.002 um), SLVT,     |
|                                  | gating, SRAM enables, latency (22.8 of 30) and    |
|                                  | power (idle 8.0%, partial 30.9%) PASS             |
+----------------------------------+---------------------------------------------------+
| directed runs on the netlists    | 24 of 24 pass                                     |
+----------------------------------+---------------------------------------------------+
| flat timing (F14)                | setup +23.7 ps, hold +6.5 ps, clk_core skew 74.4  |
|                                  | ps and clk_line 93.2 ps at SS, PASS               |
+----------------------------------+---------------------------------------------------+
| timers' comparison               | tile and top PASS                                 |
+----------------------------------+---------------------------------------------------+

Release
-------

Release 1.6 is commit ``39cb7f6``. It was cloned into a fresh folder beside the working
one, and ``make memory-views flow tile-views top-flow`` at eight threads built both levels
from RTL there while the working folder's top sign-off ran. The clone's final DEFs equal the
working folder's T15 and P20 byte for byte. ``make signoff SIGNOFF_FLAGS=--release`` then ran
in the clone on nine cores (``taskset -c 0-8``):

+-------+-------------------------------------------+----------+
| Level | Verdict with ``--release``                | Time     |
+=======+===========================================+==========+
| tile  | SIGNOFF PASS, 29 checks passed            | 2,819 s  |
|       | (``record`` among them)                   |          |
+-------+-------------------------------------------+----------+
| top   | SIGNOFF FAIL, 29 checks passed, mutants   | 4,202 s  |
|       | failed                                    |          |
+-------+-------------------------------------------+----------+

A release allows no open item, so the top's ``mutants`` check, open in the working folder
on its ``tool:`` row, fails there::

   FAIL  mutants      1 of 2 items passed, 2642 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent) [open: tool: ...]

+----------------------------------+---------------------------------------------------+
| Check (clean clone)              | Result                                            |
+==================================+===================================================+
| targets                          | outline, channels, SLVT, gating, SRAM enables,    |
|                                  | latency and power PASS, as in the working folder  |
+----------------------------------+---------------------------------------------------+
| scan shift                       | tile 2 chains, top 18 chains, PASS                |
+----------------------------------+---------------------------------------------------+
| four-state                       | RTL and netlist, PASS                             |
+----------------------------------+---------------------------------------------------+
| flat timing                      | PASS, every figure equal to F14                   |
+----------------------------------+---------------------------------------------------+
| directed runs on the netlists    | 24 of 24 pass                                     |
+----------------------------------+---------------------------------------------------+
| spare check                      | tile 40 groups, farthest 22.3 um; top 38 groups,  |
|                                  | farthest 40.0 um; PASS                            |
+----------------------------------+---------------------------------------------------+

Every project check passed. ``make signoff`` exited 2 after 8,181 s, because the top's
sign-off failed.

``make views views-check power-reports`` ran in the same clone on cores 9 to 14 while the
top's sign-off ran: 11 views a level passed their check, and the power reports read 164.3
mW of standard cells and 108.8 mW of SRAM at full load, idle 8.3% and partial 31.1% of full
load (``runs/power_*.txt``; the target script's own estimate reads 8.0% and 30.9%).

Continuous integration
----------------------

``.ci/run`` on a clean checkout of ``39cb7f6``, with an empty home folder and pinned to six
cores beside the release's sign-off, passed in 1,477 s. ``report_crossing_skew`` passed
there among the 24 directed runs.

Not run
-------

``make top-ir-own`` was not run on these layouts, and no picture of the clock nets was
drawn for P20.
