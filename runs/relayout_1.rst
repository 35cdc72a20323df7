Release 1.5 layout: T14 and P19
===============================

Release 1.5 mends the design review's F1 to F4 and the listed E2, E4, E5, E6, E8 and E9 in
the RTL, and both levels are laid out again from that RTL with the full flow. Release 1.4's
change in metal is no longer used. Every run below ran at eight threads on this machine.
Figures marked flow are the ECO stage's own timer on sign-off's parasitics of the routed
database; the sign-off figures are in ``release_7.rst``.

Tile (T14)
----------

The mended RTL synthesizes to 60,790 cells (release 1.4: 54,434), 12,595 of them registers.
The floorplan sized the core at 53% of the cell area and gave a 213.46 by 142.29 um core,
whose die of 31,147 um2 failed sign-off's locked ``die_area_um2`` of 29,652 um2 in the first
whole run (``goals``, FAIL). The core is now held at the outline fixed at RTL freeze,
208.224 by 138.78 um, which the routed tile fills to 55.86% by the target script's count
(53% +/- 2 asked), so the outline target fails.

+----------------------+-----------------+------------------+
| Tile                 | core at 53%     | locked outline   |
+======================+=================+==================+
| die                  | 31,147 um2      | 29,652 um2       |
+----------------------+-----------------+------------------+
| placed, worst clk_core | +11.7 ps      | +10.7 ps         |
+----------------------+-----------------+------------------+
| routed, setup SS     | +33.1 ps        | +50.0 ps         |
+----------------------+-----------------+------------------+
| after ECO (flow)     | +25.3, +7.6 ps  | +48.9, +7.8 ps   |
+----------------------+-----------------+------------------+

Top (P19)
---------

On the new tile views the top's flow of release 1.3 closed at -10.8 ps at SS after the ECO
stage (trial P19a), all on ``out_ready`` into the output stage:

::

   380.00  924.27 v input external delay
  ...
  1306.51   data arrival time
  1295.74   data required time
   -10.76   slack (VIOLATED)

``out_ready``'s budget counts from the late clock of the reference register near the mean
arrival (544 ps, behind a clock gate), while the stage's registers have no gate and take
their early clock at 481 ps. The eight packers' beat buses hold the stage 260 to 370 um from
the west edge, so ``out_ready`` runs that far and back through the take logic, and the
stage's outputs to the pins kept only +5.6 ps. The packers' paths into the stage kept 98 ps
or more.

+------+--------------------------------------------+----------------------------------------+
| Run  | Change                                     | Result                                 |
+======+============================================+========================================+
| P19a | release 1.3's top flow                     | -10.8 ps (flow), ``out_ready``         |
+------+--------------------------------------------+----------------------------------------+
| P19b | output stage boxed at the west edge        | 142% routing demand in the box, tile 7 |
|      |                                            | replies -87.5 ps after the tree;       |
|      |                                            | stopped                                |
+------+--------------------------------------------+----------------------------------------+
| P19c | the box 40 um from the edge                | -5.1 ps (flow); the reply queue and    |
|      |                                            | packers followed the stage west        |
+------+--------------------------------------------+----------------------------------------+
| P19d | P19c, a box for the reply queue, and a box | take to the stage -486 ps at placement |
|      | for each feed's merge beside its tile      | (the take reaches every packer);       |
|      |                                            | stopped                                |
+------+--------------------------------------------+----------------------------------------+
| P19e | no box; the stage's leaf nets three BUFx12 | +5.9 ps, hold +8.2 ps (flow); one      |
|      | levels later                               | clock buffer input 108.4 ps; latest    |
|      |                                            | register 597.9 ps                      |
+------+--------------------------------------------+----------------------------------------+
| P19f | P19e and a driver of its own for that      | 102.8 ps beside the root, under 98 ps  |
|      | input in the ECO stage                     | level with the driver                  |
+------+--------------------------------------------+----------------------------------------+
| P19g | repeaters at the channels' mouths          | 125 ps at the repeaters, -19.5 ps;     |
|      |                                            | reverted                               |
+------+--------------------------------------------+----------------------------------------+
| P19h | each leaf net to the target on its own     | -14.7 ps after hold repair on          |
|      |                                            | ``ts_value``; reverted                 |
+------+--------------------------------------------+----------------------------------------+
| P19i | two levels, on T14 at the locked outline   | +14.7 ps, +6.0 ps (flow); latest       |
|      |                                            | register 593.0 ps, 121 ps over both    |
|      |                                            | levels                                 |
+------+--------------------------------------------+----------------------------------------+
| P19j | the box 150 um from the edge, one level    | global routing overflow; stopped       |
+------+--------------------------------------------+----------------------------------------+
| P19  | one level                                  | +16.1 ps, hold +8.6 ps (flow), no      |
|      |                                            | slew over the limits                   |
+------+--------------------------------------------+----------------------------------------+

P19 keeps one BUFx12 on each of the stage's 69 leaf nets, about 22 ps, and the ECO stage's
repair then works on the stage's outputs. The ECO stage also gives the clk_line run from the
spine over tile 1 to the north strip a BUFx24 of its own, level with the root.

The route stage's estimate puts the top's registers at 489.2 to 567.4 ps and the tiles'
leaves at 454.5 to 502.8 ps at SS, 113 ps apart, against the 100 ps of skew through both
levels. Flat timing on sign-off's parasitics gives the figure that counts (run F13).

Not done
--------

The stage's placement was not boxed in the end: a box near the edge moves the reply queue
and the packers, and one further in overflowed. Sizing the take logic for the far packers
was not tried.
