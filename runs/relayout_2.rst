Release 1.6 layout: T15 and P20
===============================

Release 1.6 times every end report from a line time that crosses into ``clk_core`` once for
the whole tile (design review F5), sizes the tile at 53% again inside the limits that now
allow a 31,800 um2 tile and a 301,700 um2 top, and lays out the top on that tile. Every run
below ran at eight threads on this machine. Figures marked flow are the ECO stage's own timer
on sign-off's parasitics of the routed database. The sign-off figures are in
``release_8.rst``.

End reports (F5)
----------------

``report_crossing_skew`` makes one line's write-pointer crossing resolve a core cycle late by
a deposit on the first synchronizer stage of the pointer bit that the end record's write
changes. On release 1.5's RTL it failed:

::

   report_crossing_skew: 8 of 9 rounds with path 1's crossing late counted the mismatch on the wrong line
   report_crossing_skew: 0 of 9 rounds with path 3's crossing late counted the mismatch on the wrong line
   report_crossing_skew: 8 of 9 rounds with the first copy's crossing late counted the mismatch on the wrong line
   BENCH FAIL 16 checks failed in run report_crossing_skew

The round in each variant that came out right ran without a deposit, because a core edge
fell within 50 ps of the end record's write. On the mended RTL all three variants read 0
rounds wrong, and the 23 earlier directed runs and the main testbench's 12 runs still pass.
The RTL assertion ``end_in_reach``, which bounds the two crossings to a core cycle apart,
was seen to fail once on a copy of the RTL whose line-time synchronizer had five stages
(``Assertion failed in arb_tb.dut.u_tile0.u_ingress0.end_in_reach``, in 12 directed runs).
Sign-off's ``crossings`` check passes with the new synchronizer and the qualified read of
``end_cycle`` listed (8 items).

Tile (T15)
----------

The RTL synthesizes to 60,860 cells, 12,622 of them registers (T14: 60,790 and 12,595). The
floorplan sizes the core at 53% of the cell area again: 213.68 by 142.29 um, a die of 215.838
by 144.450 um (31,178 um2). The routed tile fills its core to 53.12% by the target script's
count, and its clock tree runs 215.3 to 255.5 ps from the tile pin at SS (placement
estimate).

+----------------------+-------------------+-------------------+
| Tile                 | T14               | T15               |
+======================+===================+===================+
| core                 | 208.224 x 138.78  | 213.68 x 142.29   |
+----------------------+-------------------+-------------------+
| die                  | 29,652 um2        | 31,178 um2        |
+----------------------+-------------------+-------------------+
| utilization          | 55.86%            | 53.12%            |
+----------------------+-------------------+-------------------+
| after ECO (flow)     | +48.9, +7.8 ps    | +48.8, +6.5 ps    |
+----------------------+-------------------+-------------------+

Top (P20)
---------

On the T15 views the die is 895.590 by 330.750 um (296,216 um2) with 10.00 um channels. The
trials:

+------+--------------------------------------------+----------------------------------------+
| Run  | Change                                     | Result                                 |
+======+============================================+========================================+
| P20a | release 1.5's top flow on T15              | tree stage stopped (DPL-0033): a trunk |
|      |                                            | buffer on a tap; with that mended,     |
|      |                                            | -196.6 ps after the tree stage, a      |
|      |                                            | clock-gate repeater in a channel       |
|      |                                            | legalized 154 um into the north strip  |
+------+--------------------------------------------+----------------------------------------+
| P20b | trunk buffers past taps, repeaters on the  | -37.9 ps (flow), the tiles' cfg        |
|      | nearest spine or strip row and out of the  | replies into the host's entries        |
|      | counters' boxes, lag capped 40 ps past the |                                        |
|      | top registers' mean                        |                                        |
+------+--------------------------------------------+----------------------------------------+
| P20c | the host's reply entries clocked up to     | +16.9 ps (flow); flat timing -13.3 ps  |
|      | 30 ps later                                | on the vote's window counter, clk_core |
|      |                                            | skew 98.4 ps at FF; the ECO stage's    |
|      |                                            | split driver read 101.8 ps at its      |
|      |                                            | input until moved halfway              |
+------+--------------------------------------------+----------------------------------------+
| P20d | blockages over the channels, register tree | -11.7 ps (flow) on a packer after the  |
|      | aimed 15 ps past the tiles' mean           | ECO stage (-5.9 ps before it)          |
+------+--------------------------------------------+----------------------------------------+
| P20  | ECO setup aim 12 ps, a BUFx24 where the    | +5.3 ps, hold +7.7 ps (flow); flat     |
|      | spine ends for a clock run that is its     | timing passes                          |
|      | driver's only load                         |                                        |
+------+--------------------------------------------+----------------------------------------+

Three causes lay outside the output stage. T15 drives ``cfg_rdata`` and ``cfg_ack`` 27 ps
later than T14 into its larger load, and the wider die adds about 20 um to the replies of
tiles 3 and 7, which reach the host's entries from up to 600 um. The host's entry registers
sat among the top's earliest leaves, so one BUFx12 on their leaf nets (mean 509.0 to 537.8
ps at SS) took the misses without raising the latest register. The global placer put cells
of the vote unit into the channel between columns 1 and 2, which has no rows, and the
legalizer took them into both edge strips:

::

   _32749_          INVx11_ASAP7_75t_SL    at  458.9  326.2
   _32750_          NOR2x2_ASAP7_75t_SL    at  459.0  152.3
   _32751_          AND3x4_ASAP7_75t_SL    at  459.4    3.5

Hard blockages over the six channels keep the placer out. The clk_line tree ran from a
buffer in the spine's bottom row to one in the north strip, 187 um with no other load, and
read 113.8 ps at SS. The ECO stage counted only nets with other loads, so this run went
unreported until flat timing. It now gets a BUFx24 in the spine's top row (95.1 ps is the
worst clock-path slew in flat timing after it).

The output stage keeps its lag, now at most 40 ps past the mean of the top's registers:
four of 62 leaf nets lost their buffer to the cap (group mean 509.7 to 532.2 ps at the
tree stage, latest 547.7 ps).

Flat timing
-----------

Flat timing of T15 and P20 on sign-off's parasitics of each level (run F14):

+------------------------------+-----------------+-----------------+
| Figure                       | F13 (T14, P19)  | F14 (T15, P20)  |
+==============================+=================+=================+
| setup, SS                    | +6.2 ps         | +23.7 ps        |
+------------------------------+-----------------+-----------------+
| hold, FF                     | +7.8 ps         | +6.5 ps         |
+------------------------------+-----------------+-----------------+
| clk_core insertion, skew, SS | 570.6, 102.5 ps | 555.6, 74.4 ps  |
+------------------------------+-----------------+-----------------+
| clk_core insertion, skew, FF | 352.1, 52.0 ps  | 364.2, 61.7 ps  |
+------------------------------+-----------------+-----------------+
| clk_line insertion, skew, SS | 499.2, 92.8 ps  | 511.0, 93.2 ps  |
+------------------------------+-----------------+-----------------+
| clock-path slew              | 83.4 ps         | 95.1 ps         |
+------------------------------+-----------------+-----------------+

Not done
--------

clk_line's skew (93.2 ps at SS) and its clock-path slew (95.1 ps, the south strip's run)
keep less than 7 ps to their limits. The output stage still sits about 300 um from the west
edge, and ``out_ready`` still needs its lag.
