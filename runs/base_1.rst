Spare cells and the tile's margins
==================================

Runs T12 and P17 are the layouts of release 1.3, the base for later changes in the metal
layers alone. Against release 1.2 (T11 and P16) both levels carry spare groups, the
tile's setup repair keeps 30 ps in hand, the tile's grid has a strap of each net at
every rail end, the top's ``reply_drops`` counter stands in a box, the top's clock gates
get their far sinks buffered in the tree stage, and the ECO stage upsizes a clock buffer
whose registers see too much slew. Both levels gave SIGNOFF PASS in whole runs with
``--record``, and flat timing passed on sign-off's parasitics (run F11).

Spare cells
-----------

The spare stage runs after the scan stitch at both levels (``flow/spares.tcl``, group
table ``flow/spare_group.txt``, specification section Spare cells). ``make
spares-check`` on the final layouts::

    spares: tile 35 groups, 735 spare cells, farthest logic cell input5612 (BUFx2_ASAP7_75t_R) 25.54 um from g30, limit 30 um, PASS
    spares: top 33 groups, 693 spare cells, farthest logic cell rebuffer7228 (BUFx3_ASAP7_75t_SL) 42.04 um from g15, limit 45 um, PASS

That is 1.14% of the tile's cells and 1.01% of its cell area, and 1.73% and 1.47% at
the top. ``make spares-check-bad`` fails on a copy of the tile's DEF without
``spare_g00_and2`` and on one with its input ``A`` off the tie net. Sign-off took the
spares with no entry: every check passed at both levels, with the same timed endpoints
as before (53,128 and 44,316). ``tile_spares_1.png`` and ``top_spares_1.png`` show the
groups with a circle of each level's reach.

Tile
----

The setup loss from T9 to T11 came from the clock-tree stage's repair, which aimed at
zero and had been lifted in T9 by the failing at-speed scan-enable paths that only the
flow times (``tile_setup_1.rst``, trial run T12a). Setup repair in the clock-tree and
routing stages now keeps 30 ps in hand. T11's VSS drop came from a strap that fell
inside a memory's halo, which left 82 VSS rails fed from 2.57 um in; every rail end now
has a strap of each net within 1.08 um (``tile_ir_1.rst``, trial run T12b). T12 carries
both with the spares::

    drop/VDD 0.18429 % (at most 0.4), 1.29 mV at clkbuf_leaf_95__012636_ (177.876, 63.99)
    drop/VSS 0.16714 % (at most 0.4), 1.17 mV at clkbuf_leaf_24__012636_ (105.192, 115.56)

Top
---

Three builds of the top on T12 failed before P17.

P17a, the first, missed setup by 100.9 ps after routing and by 100.1 ps after the ECO
stage, on the increment of the configuration decoder's 32-bit ``reply_drops`` counter.
Global placement had spread its registers over x 306 to 447 um of the spine, where P16
had them within x 363 to 424 um, because the reads pull each bit toward the reply word
that carries it. The registers now get an inclusive box at their mean place after a
first global placement, and placement runs again
(``global_place: 32 registers of reply_drops in a 8.8 um box at 380.16 150.12``). The
counter then met setup with room.

P17b, with the box, left the ECO stage at setup -2.9 ps and hold -12.1 ps at FF. The
stage had buffered a clock gate's far sinks after its own hold repair, and the buffer
made ``u_host.entry_header[0][30]`` clock 52 ps later::

    14.25  318.53 ^ clockgate$_478/GCLK (ICGx8DC_ASAP7_75t_SL)
    27.54  346.06 ^ eco_clock_441141/Y (BUFx12_ASAP7_75t_L)
    23.95  370.01 ^ u_host.entry_header[0][30]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
   -12.06   slack (VIOLATED)

A trial that put the ECO stage's buffers ahead of its repair read hold -32.3 ps, since a
buffer at the centroid of sinks spread along the spine drove 57 ps of wire to one of
them, and was not kept. The clock-tree stage now gives a gate's sinks beyond 40 um a
BUFx12 on each side, within 20 um of the gate, before balancing and hold repair (14 on
P17).

P17c reached setup +2.2 ps and hold +5.3 ps in the ECO stage, and its whole sign-off run
failed one check::

    FAIL  clocks       14 of 16 items passed, 1689 s
            fail slew/func/TT: 61.785 ps (at most 60), gen_merge[5].u_spine.word[55]$_DFFE_PP_/CLK; 8 of 8872 pins over

The pins hang on ``clkbuf_leaf_33_clk_core``, a BUFx12 with 47 sinks that the flow read
at 71.4 ps at SS. The flow loads SS and FF only, and its clock-path limit of 100 ps at
SS let it pass. The ECO stage now swaps a clock buffer whose flip-flops or clock gates
pass 65 ps at SS for the next larger one, and repairs timing after it. On P17 it took
that leaf to a BUFx16f and left no register clock pin over 65 ps at SS, and sign-off's
worst clock pin at TT reads 44.4 ps.

Results
-------

Release 1.2 is runs T11 and P16 with F10, and release 1.3 runs T12 and P17 with F11.
Slack, power and drop are sign-off's unless marked. Power reports are at TT on the
routed netlists (``power_*.txt``).

+---------------------------------------+-------------------------+-------------------------+
| Figure                                | Release 1.2             | Release 1.3             |
+=======================================+=========================+=========================+
| tile cells, of them spares            | 62,390, none            | 64,375, 735             |
+---------------------------------------+-------------------------+-------------------------+
| tile cell area, utilization           | 9,878 um2, 52.67%       | 10,091 um2, 53.41%      |
+---------------------------------------+-------------------------+-------------------------+
| tile wire                             | 482,884 um              | 479,571 um              |
+---------------------------------------+-------------------------+-------------------------+
| tile setup, func SS / TT / FF         | +20.9 / +104.1 /        | +49.2 / +128.5 /        |
|                                       | +145.7 ps               | +161.1 ps               |
+---------------------------------------+-------------------------+-------------------------+
| tile hold, func SS / TT / FF          | +26.8 / +16.0 / +7.0 ps | +22.6 / +12.0 / +6.9 ps |
+---------------------------------------+-------------------------+-------------------------+
| tile drop, VDD / VSS                  | 0.23% / 0.39%           | 0.18% / 0.17%           |
+---------------------------------------+-------------------------+-------------------------+
| tile power, sign-off workload         | 29.8 mW                 | 30.1 mW                 |
+---------------------------------------+-------------------------+-------------------------+
| tile SLVT share                       | 8.56%                   | 12.88%                  |
+---------------------------------------+-------------------------+-------------------------+
| top cells, of them spares             | 40,654, none            | 40,240, 693             |
+---------------------------------------+-------------------------+-------------------------+
| top cell area, utilization            | 6,757 um2, 87.06%       | 6,562 um2, 86.99%       |
+---------------------------------------+-------------------------+-------------------------+
| top wire                              | 823,621 um              | 842,836 um              |
+---------------------------------------+-------------------------+-------------------------+
| top setup, func SS / TT / FF          | +5.5 / +116.5 /         | +5.5 / +126.1 /         |
|                                       | +171.3 ps               | +178.6 ps               |
+---------------------------------------+-------------------------+-------------------------+
| top hold, func SS / TT / FF           | +18.6 / +12.4 / +7.9 ps | +18.1 / +13.1 / +4.6 ps |
+---------------------------------------+-------------------------+-------------------------+
| top drop, VDD / VSS, sign-off         | 1.45% / 1.18%           | 1.46% / 1.19%           |
+---------------------------------------+-------------------------+-------------------------+
| top drop, VDD / VSS, own check        | 0.86% / 0.88%           | 0.81% / 0.82%           |
+---------------------------------------+-------------------------+-------------------------+
| top SLVT share                        | 25.44%                  | 21.44%                  |
+---------------------------------------+-------------------------+-------------------------+
| flat setup SS, hold FF                | +6.1 ps, +6.9 ps        | +3.7 ps, +4.7 ps        |
+---------------------------------------+-------------------------+-------------------------+
| flat skew SS, clk_core / clk_line     | 61.4 ps / 71.9 ps       | 82.3 ps / 58.2 ps       |
+---------------------------------------+-------------------------+-------------------------+
| standard cells at full load, TT       | 157.1 mW                | 153.8 mW                |
+---------------------------------------+-------------------------+-------------------------+
| idle and partial, of full load        | 8.4%, 31.0%             | 8.5%, 31.1%             |
+---------------------------------------+-------------------------+-------------------------+
| spare cells, area and leakage at TT   | none                    | 6,573 cells, 913 um2,   |
|                                       |                         | 0.002 mW                |
+---------------------------------------+-------------------------+-------------------------+

Figures that fell, with their causes:

* Top hold at FF, +7.9 to +4.6 ps. The ECO stage repairs hold to its aim of 4 ps. The
  worst end, ``u_host.request_data[47]/SI``, is launched from a register on the leaf
  that the stage upsized for slew, which now clocks earlier.
* Flat ``clk_core`` skew, 61.4 to 82.3 ps (limit 100 ps). It is the spread of the top's
  own registers, 459.7 to 542.0 ps at SS. The earliest, ``u_host.entry_data[2][19]``,
  sits on that upsized leaf, and the latest, ``u_arbiter.skid_data[27]``, behind one of
  the tree stage's new gate buffers. Flat setup and hold fell with it, to +3.7 ps and
  +4.7 ps.
* Top wire, up 2.3%, mostly on M6 (+12,353 um) and M7 (+6,940 um). Traced afterwards in
  the section Top wire below: the top's logic sits further east in the spine, so the
  repair's slew buffers strung from the west tiles' pins and the west edge's ports have
  longer segments, which the router lays on M6 and M7.
* Tile power, 29.8 to 30.1 mW, and tile leakage, 0.128 to 0.167 mW. The 30 ps setup
  margin took the tile's SLVT share from 8.56% to 12.88%. The top's sign-off power and
  drop follow the tiles' (251.2 to 252.8 mW, drop up by 0.01 points).
* Idle and partial, 8.4% and 31.0% to 8.5% and 31.1% of full load. Full load fell more
  (157.1 to 153.8 mW) than the idle and partial runs did, mostly in the top's own clock
  tree and sequential cells, so the ratios rose by 0.1 points. The split of that change
  was not traced further.
* Tile hold at SS and TT, by 4 ps each, with more setup repair ahead of it. Hold at FF,
  the binding corner, stays at +6.9 ps.

Timers
------

``make timer-compare`` on T12 and P17, the worst 100 ends of each check against
sign-off's timing of the same layouts:

+-------+-------+-------+--------+-------------+-------------------------+
| Level | Mode  | Check | Corner | Within 2 ps | Flow minus sign-off     |
+=======+=======+=======+========+=============+=========================+
| tile  | func  | setup | SS     | 100         | -0.39 to +1.20 ps       |
+-------+-------+-------+--------+-------------+-------------------------+
| tile  | func  | hold  | FF     | 100         | -1.04 to +0.05 ps       |
+-------+-------+-------+--------+-------------+-------------------------+
| tile  | func  | hold  | SS     | 100         | -0.06 to +1.33 ps       |
+-------+-------+-------+--------+-------------+-------------------------+
| tile  | func  | setup | FF     | 63          | -14.69 to -0.89 ps      |
+-------+-------+-------+--------+-------------+-------------------------+
| tile  | shift | hold  | FF, SS | 100, 100    | as func                 |
+-------+-------+-------+--------+-------------+-------------------------+
| top   | func  | setup | SS     | 100         | -0.28 to +0.25 ps       |
+-------+-------+-------+--------+-------------+-------------------------+
| top   | func  | hold  | FF     | 100         | -0.09 to +0.08 ps       |
+-------+-------+-------+--------+-------------+-------------------------+
| top   | func  | hold  | SS     | 100         | -0.06 to +0.05 ps       |
+-------+-------+-------+--------+-------------+-------------------------+
| top   | func  | setup | FF     | 100         | +0.02 to +0.18 ps       |
+-------+-------+-------+--------+-------------+-------------------------+
| top   | shift | hold  | FF, SS | 100, 100    | as func                 |
+-------+-------+-------+--------+-------------+-------------------------+

Both levels pass: no end of sign-off's worst 100 is missing in the flow or read more
optimistic than the level's allowance.

Top wire
--------

P16 and P17 were compared from their global-placement and final DEFs: placement
wirelength from the router's log, register places by module, and each net's span over its
cells' places, nets on a tile's pins left out (a tile's origin is no pin place).

* The top's netlist is not the same. Synthesis maps the top against the tile's slow view,
  and on T12's view it gave 22,870 cells against 22,916 on T11's, with other gate names.
* Global placement's wirelength rose from 638,859 um (P16) to 644,647 um in P17's first
  pass (+0.9%) and 646,650 um after the counter box's second pass (+1.2% in all).
* The top's registers sit further east: the configuration decoder's (``u_host``) first
  register at x 213 um against 110 um (159 um after the first pass), the merges' last at
  549 um against 540 um. The host and output ports stand on the west edge of the spine.
* In the final layouts, the standard-cell nets that span 80 to 130 um went from 226 to
  786, all horizontal and all in the spine (y 140 to 180 um), 470 of them west of x 200 um
  against 108. Most are segments between the repair's slew buffers (``load_slew*``, 96 to
  538), which are fewer (17,653 to 16,729 buffers) and further apart. Nets that long go
  to M6 and M7, and M4 carries less (-4,514 um in the final DEF's segments).

So the growth follows the placement of the rebuilt netlist and the counter box, not the
spares: the 66 spare tie nets hold 227 um in all, none over 16 um or above M4. It costs
no target; no fix was made for it.

Not done
--------

* The top's setup at SS is +5.5 ps and its hold at FF +4.6 ps, and flat timing reads
  +3.7 ps and +4.7 ps. A metal-only change has that much to spend at the top. Trial
  P18a (commit ``9f7c7a8``, reverted) gave the vote's window counter a box like
  reply_drops', let the tree and routing repairs keep 15 ps of setup in hand and set the
  ECO stage's aims to 8 ps. The counter left the worst ends, and the tree stage read
  +5.9 ps (P17 -9.6 ps), but routing ended at -3.3 ps, the ECO stage started from
  -28.9 ps with 127 ends under its aim and added 666 cells (P17 169), and sign-off's
  partial run (slack and electrical passed; clocks stopped unfinished) read setup
  +1.8 ps at SS and hold +6.5 ps at FF. The worst ends were then the tiles'
  ``cfg_ack`` and ``cfg_rdata`` into the decoder's ``entry_data`` registers: the tile
  gives them 360 to 412 ps after its clock pin, and the wire from the east tiles across
  the spine takes about 560 ps more. The ECO stage had timed them at +10.2 ps on its
  estimates of the nets that it changed. Release 1.3 keeps P17; more setup at the top
  needs those paths shorter, in the decoder's place or in the tile's output timing.
* The ECO stage still buffers a gate's far sinks after its own repair where the tree
  stage left any (two on P17, with no hold miss).
