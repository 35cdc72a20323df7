Clock trees through both levels
===============================

Flat timing of the first full pass (F1, runs T7 and P4) put clk_core's latest register
at 620.4 ps from the port at SS, against 595 ps, with 98.3 ps of skew. The records
showed three causes. The top took 303 to 327 ps from the north-edge port to the tile
pins, the tile took 219 to 298 ps from its pin to its leaves, and the top's own
registers were balanced to the tiles' latest leaves (560 to 620 ps) instead of their
mean. The budget was split again (specification, Clock structure): at most 280 ps from
the port to every tile pin, matched within 15 ps, at most 280 ps from a tile pin to its
leaves with at most 60 ps of spread, and the top's registers at the tiles' mean leaf.

Tile
----

One memory clock set both the latest leaf and the spread. Each memory's clock buffer
was hung on the net above the register leaf nearest the memory, measured to that leaf's
driver, whose own driver could be 100 um away, so the FIFO read clock of line 3 arrived
at 334.6 ps while every register was at or below 294.5 ps. The tree was also LVT
``BUFx12`` throughout, eight levels of 30 to 55 ps each. Each memory's buffer now takes
whichever of the eight nearest nets of its own branch brings it closest to that branch's
median register, and the tree cells are SLVT ``BUFx12``, ``BUFx16f`` and ``BUFx24``.

The SLVT root buffer then sat at a row end beside a memory, where the rails are fed from
one side only, and the tile's own static drop rose to 0.421% on VSS (run T8, limit 0.4%).
The roots of the trees and the root gates are now moved at least 5.4 um into their rows
after the tree is built (run T9), and the drop check passes at both nets.

+-------------------------------------+----------------------+----------------------+
| Tile, pin to leaf at SS (ps)        | T7                   | T9                   |
+=====================================+======================+======================+
| clk_core, placement wires           | 254.6 to 334.6 (80.0)| 219.0 to 253.4 (34.4)|
+-------------------------------------+----------------------+----------------------+
| clk_line, placement wires           | 166.8 to 198.8 (32.1)| 163.5 to 179.0 (15.5)|
+-------------------------------------+----------------------+----------------------+
| clk_core, view min/max clock path   | 219.0 / 297.8        | 184.5 / 229.9        |
+-------------------------------------+----------------------+----------------------+
| clk_line, view min/max clock path   | 128.9 / 170.8        | 138.1 / 155.6        |
+-------------------------------------+----------------------+----------------------+
| Root-gate enable setup slack        | 364.3 (tile root)    | 431 to 472           |
+-------------------------------------+----------------------+----------------------+
| Worst routed setup, core / line     | +4.2 / -5.3          | +42.6 / +29.5        |
+-------------------------------------+----------------------+----------------------+

The view figures are the timing views' ``min_clock_tree_path`` and
``max_clock_tree_path`` at the lowest pin slew. The enable slack of T9 comes from the
clock-tree stage's report (``clock: enable of ...``), on placement wires.

Top
---

The tree builder treated each tile pin as one more register sink and hung it six levels
deep, interleaved with the register tree, and the channel from the port to the spine has
no rows, so no buffer stood on its 147 um. Each clock now has a trunk of its own: an
H-tree of fixed ``BUFx24`` cells (port buffer in the north strip, spine centre, a
repeater, a half point, and a column buffer between an R0 and an MX tile pin), built
with the tile pins off the clock net, so that the register trees are balanced among
themselves. A chain of ``BUFx4`` cells then delays each register tree towards the tiles'
mean leaf at the slow corner, read from the tile views at the slew seen at the pins.

Routed, the west half of the spine came 30 to 44 ps after the east (P5). The trunk's
double-width rule has no legal width in the width tables of M4 to M7, so the router drew
it at the least width without the double spacing, and the west net beside the merge logic
carried 48.0 fF against 30.6 fF. The rule now keeps the least width with double spacing,
and a trim after detailed routing puts a delay cell ahead of the early half buffer,
chosen at both corners on extracted parasitics and routed again. The chain's aim then
had to allow for what routing adds to the register tree against the tiles, which was
28 ps in P6 and 63 ps in P7, so it aims 60 ps early (P8). Sign-off's SPEF reader took the
inner nodes of trunk nets that were named like their cells for pins of those cells and
timed the trunks without wire, so every trunk and chain net is now named apart (P9).

+-----------------------------------+------------------+------------------+------------------+
| Top, routed, SS midpoints (ps)    | P4               | P6               | P9               |
+===================================+==================+==================+==================+
| clk_core tile pins                | 307.8 to 331.3   | 271.2 to 276.8   | 269.9 to 274.6   |
|                                   | (late, derated)  |                  |                  |
+-----------------------------------+------------------+------------------+------------------+
| clk_core top registers' mean      | \-               | +57.1            | -15.4            |
| against the tiles' mean leaf      |                  |                  |                  |
+-----------------------------------+------------------+------------------+------------------+
| clk_line tile pins                | 378.5 to 425.5   | 275.0 to 283.6   | 275.2 to 278.3   |
|                                   | (late, derated)  |                  |                  |
+-----------------------------------+------------------+------------------+------------------+
| Hold buffers                      | 7,828            | \-               | \-               |
+-----------------------------------+------------------+------------------+------------------+

Flat timing
-----------

``make flat-timing`` on the final layouts (F5: T9 and P12, one session for each corner
and mode). F4 ran on P11, before the ECO stage gave eleven of the top's clock gates a
buffer for their far sinks, which moved a few packer registers 34 ps later:

+----------------------+--------------+--------------+--------------+--------------+
| Figure (ps)          | F1, SS       | F5, SS       | F5, FF       | Limit        |
+======================+==============+==============+==============+==============+
| clk_core insertion   | 620.4        | 534.9        | 349.3        | 595          |
+----------------------+--------------+--------------+--------------+--------------+
| clk_core skew        | 98.3         | 77.6         | 64.1         | 100          |
+----------------------+--------------+--------------+--------------+--------------+
| clk_line insertion   | 573.7        | 489.2        | 349.8        | 595          |
+----------------------+--------------+--------------+--------------+--------------+
| clk_line skew        | 79.6         | 72.2         | 62.6         | 100          |
+----------------------+--------------+--------------+--------------+--------------+

Every setup and hold check of F5 passes at both corners in both modes (worst setup
+12.3 ps at SS, worst hold +7.7 ps at FF). On P11 (F4) clk_core read 500.6 ps and
43.6 ps of skew. Memory clock pins count among the leaves
since F2, and a reset path through both levels is bounded by two core periods, the sum
of the levels' own bounds, since F3. The clk_line skew is set by the line
capture registers at the die edges, which come 30 ps after the tiles' mean leaf at SS
(the chain only delays a register tree, and it is not used where the registers are the
later ones).

Not checked: the 280 ps and 15 ps budgets of the trunk are measured by the route stage's
own extraction (``route: trim`` lines), not by a project check with a bad case.

scan_en (F6)
------------

Neither of sign-off's modes times ``scan_en`` (design review row C5), so the flat
runs of the shift mode now take its case value off after every other figure and read
its latest arrival at each scan flip-flop's and clock gate's SE pin, with the port
driven as the top's constraints drive every input. F6 is F5's layouts (T9 and P13) at
commit ``4bc9753``::

    scan_en reaches 119766 test enables of scan flops and clock gates (0 tied off), latest at u_tile3/u_ingress2.sequence_word[39]$_DFFE_PP_/SE
    flat: slow shift scan_en_arrival 2609.5 ps limit 9900 pass
    flat: fast shift scan_en_arrival 1409.0 ps limit 9900 pass

The limit is the 10 ns shift period less 100 ps for setup, without the clock's insertion
in its favour. ``make flat-scan-en-bad`` runs the slow shift case with 50 ps allowed and
sees it fail. F6 does not measure hold on ``scan_en`` after an edge, which F7 adds.

scan_en hold (F7)
-----------------

F7 is F6's layouts with the shift runs also checking hold at the same SE pins. The port
is given a minimum delay of ``SCAN_EN_AFTER`` (300 ps) from the edge at the clock ports
on both clocks, and the hold false paths between the clocks leave each pin checked
against its own clock only. The clock gates' test enables are judged by the gates' own
hold checks. A pin with no hold check fails the run. The fast shift run reads::

    scan_en changes 300 ps after the edge of each pin's own clock at its port
    clk_core clock gates: hold checked at 14006 test enables, worst 402.6 ps at clockgate$_461/SE, earliest change -102.6 ps
    clk_core scan flops: hold checked at 95661 test enables, worst 352.2 ps at u_arbiter.out_data[178]$_DFFE_PP_/SE, earliest change -52.2 ps
    clk_line clock gates: hold checked at 1152 test enables, worst 169.8 ps at clockgate$_1248/SE, earliest change 130.2 ps
    clk_line scan flops: hold checked at 8947 test enables, worst 147.3 ps at gen_edge[25].u_edge.word_empty[1]$_DFFE_PP_/SE, earliest change 152.7 ps
    flat: fast shift scan_en_hold_pins 119766 of 119766 test enables checked (0 tied off)
    flat: fast shift scan_en_earliest_change 152.7 ps after the edge, at gen_edge[25].u_edge.word_empty[1]$_DFFE_PP_/SE
    flat: fast shift scan_en_hold_slack 147.3 ps limit 0 pass

The line-edge flip-flops of the top bind. ``scan_en`` reaches them through 180 ps of
buffers at FF, while their clock comes through two gates at 333 ps. The ``clk_core``
pins would hold even with a change at the edge. The least time is 152.7 ps at FF and
128.7 ps at SS, so 300 ps was taken, a round figure with about as much again in hand.

+--------------------------------------+-------------+------------------+
| Figure                               | F6          | F7               |
+======================================+=============+==================+
| ``scan_en`` latest arrival, SS       | 2,609.5 ps  | 2,609.5 ps       |
+--------------------------------------+-------------+------------------+
| least change after the edge, FF / SS | not checked | 152.7 / 128.7 ps |
+--------------------------------------+-------------+------------------+
| hold slack at 300 ps, FF / SS        | not checked | +147.3/+171.3 ps |
+--------------------------------------+-------------+------------------+

Every other figure of F7 equals F6's. ``make flat-scan-en-hold-bad`` runs the fast shift
case with the change at the edge and sees it fail::

    flat scan_en hold: caught: flat: fast shift scan_en_hold_slack -152.7 ps limit 0 FAIL

Not checked: the typical corner, and any skew between ``scan_en`` and the clock ports
outside the block, which the 147.3 ps in hand must cover.
