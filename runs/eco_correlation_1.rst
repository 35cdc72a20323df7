Flow and sign-off timing on the same layout
===========================================

Up to release 1.1 the top's ECO stage aimed 16 ps of hold and 25 ps of setup past zero,
because sign-off had read some paths worse than the stage did (P5, P9 and F3 in
``top_route_3.rst``). The released top (P13) and tile (T9) were timed in the ECO
stage's own session and compared endpoint by endpoint with sign-off's timing of the same
database, on the worst 100 setup ends at SS and the worst 100 hold ends at FF. A
one-corner session on sign-off's SPEF and mode constraints reproduced sign-off's
per-endpoint table to 0.00 ps on all 22,140 setup and 22,122 hold ends of the top, and
served to break each path down.

Causes
------

The parasitics. The ECO stage timed on the router's extraction of the routed database.
It uses the same rules file as sign-off's extraction but gives other numbers: short
signal nets carry 1.16 times sign-off's capacitance, and the long clock nets have the
same totals, spread differently. On ``clknet_0_clk_line`` (4,705 against 4,679 ohm,
70.7 against 69.1 fF) the wire delay to ``clkbuf_2_0_0_clk_line/A`` is 73.6 ps in
sign-off's SPEF and 54.3 ps in the router's extraction. Six other extraction settings
came no closer. Two paths at SS and FF show the effect (sign-off's SPEF | router's)::

    u_tile7/clk_core arrival (SS)                  298.46 | 289.86   u_host.entry_data[3][34] setup 21.42 | 31.73
    clkbuf_2_0_0_clk_line/A wire (FF)               63.15 |  49.10   gen_edge[4]...word_data[29]/SI hold 11.41 | 43.81

The second path was 32 ps optimistic in the flow, more than the 16 ps aim covered.

Gates with one signal on several inputs. The router's timer takes such inputs as
switching together, and sign-off's takes them one by one. On the same SPEF and
constraints at one corner, ``_28206_/Y`` (AO32x1, A2 and A3 on one net) reads 51.13 ps
in sign-off's timer and 60.12 ps in the router's, and ``_26796_/Y`` (OA332x2) 101.22
against 114.67. This is up to 14 ps of setup at SS and 9 ps of hold at FF.

The order of constraints and parasitics. The ECO stage read its constraints before the
parasitics, so the port budgets chose their reference registers on a layout without
wires. The flow chose ``u_line_reset.stage[0]/CLK`` for clk_line where sign-off chose a
line-edge register, which moved port paths by +12 ps at SS and -10 ps at FF.

The P5 hold miss that set the 16 ps aim had a cause of its own. Sign-off's P5 log holds
1,001 warnings ``STA-1652 ... pin clk_core_trunk_port:30 not found``: the trunk nets had
their cells' names, so their parasitics were dropped and ``u_tile5/clk_core`` arrived at
74.5 ps at FF. The nets were renamed in P9, and no such warning remains. F3's 10 ps on
``out_error`` is not a timer difference either: flat timing takes port budgets from the
mean of all registers of the chip, 9.9 ps later than the top's own.

The tile's ECO stage had the same parasitics difference. On T9 the router's extraction
read setup at SS 3.6 to 16.1 ps worse than sign-off on every one of the worst 100 ends.

Fix
---

* The ECO stage of both levels reads sign-off's own parasitics of the routed layout.
  ``make`` runs the sign-off command with ``--only parasitics`` on ``route.def``
  (``-D layout=route``, the DEF path being an entry of ``[vars]`` in each level's
  configuration) and hands its folder to the stage, which reads each corner's SPEF.
* The stage reads the constraints after the parasitics.
* A hook of the router (``timer_inputs``, listed under tools/) makes its timer take such
  inputs one by one, in the ECO stage and in the top's routing stage.

Agreement on the worst 100 ends, flow minus sign-off, with the count within 2 ps:

+----------------------------+-------------------------+-------------------------+
| Layout and flow            | setup at SS             | hold at FF              |
+============================+=========================+=========================+
| top P13, flow as released  | 0 of 100, -12.9..+10.7  | 99, up to +32.9         |
+----------------------------+-------------------------+-------------------------+
| top P13, flow fixed        | 90, -3.7..0.0           | 100, -0.01..+0.07       |
+----------------------------+-------------------------+-------------------------+
| top rebuilt, flow fixed    | 79, -2.14..+0.13        | 100, -0.09..+0.06       |
+----------------------------+-------------------------+-------------------------+
| tile T9, flow as released  | 0, -16.1..-3.6          | 95, -1.03..+4.18        |
+----------------------------+-------------------------+-------------------------+
| tile T9, flow fixed        | 100, -1.60..+0.14       | 100, -0.30..+0.05       |
+----------------------------+-------------------------+-------------------------+
| tile rebuilt, flow fixed   | 89, -2.22..+0.06        | 100, -0.07..+0.22       |
+----------------------------+-------------------------+-------------------------+

Every end that a register or a tile launches agrees within 0.42 ps at the top and 0.61
ps in the tile. The ends left over 2 ps start at input ports (``out_ready`` and
``host_valid`` at the top, ``ts_value`` in the tile) and read up to 2.22 ps worse in the
flow. The two-corner session gets one reference register for both corners from the
constraints' port budget, where sign-off, one corner at a time, gets one for each. A
reference for each corner put the other corners 150 ps off and was not kept. Output
ports at FF setup read 15 to 20 ps worse in the flow, because the router's timer
credits clock reconvergence on an output's reference pin; those ends have over 150 ps.

ECO aims
--------

With the two timers agreeing, the top's ECO stage aims 4 ps of setup and hold past zero
in place of 25 and 16 (``flow/top.mk``). The margin covers the nets that the stage's own
edits change, whose wires the stage times on estimates until the router has run.

Clock-path slew
---------------

The constraints of both levels now set ``set_max_transition 100 -clock_path
[all_clocks]`` (``tile_common.sdc``, ``top_common.sdc``), which every mode and the flow
read. The kit's clock buffers have delay and slew tables indexed up to 320 ps, and
100 ps keeps every clock pin between the 80 ps and 160 ps points with room for the slow
corner. On sign-off's parasitics the released top had ten clock pins over 100 ps at
SS, all on the top: ``clkbuf_2_0_0_clk_line/A`` at 199.1 ps, the other clk_line tree
buffers at 103.9 to 170.8 ps, one line-edge clock gate at 109.4 ps and two of the ECO
stage's clock buffers on clk_core at 102.2 and 112.4 ps. The clk_line register tree ran
along the spine on M6 in long branches (``clknet_0_clk_line`` 345 um to three sinks,
``clknet_2_0_0_clk_line`` 175 um carrying 41 fF against 22 fF on a like net elsewhere),
and one port buffer drove both the trunk centre and the register tree across the
channel.

The top's tree builder now keeps its buffers at most 80 um apart, a repeater halves
every longer run of the register trees along the spine or an edge strip, register-tree
nets that reach over 60 um get the trunks' double spacing, and the trunk centre and the
register trees each get their own port buffer. The tile met the limit unchanged.

+---------------------------------+------------------+------------------+
| Worst clock pin, SS / FF (ps),  | Before (T9, P13) | After (T11, P15) |
| sign-off's parasitics           |                  |                  |
+=================================+==================+==================+
| top, clk_core                   | 112.4 / 101.2    | 78.7 / 76.3      |
+---------------------------------+------------------+------------------+
| top, clk_line                   | 199.1 / 190.4    | 73.7 / 71.1      |
+---------------------------------+------------------+------------------+
| tile, clk_core                  | 74.8 / 71.1      | 63.4 / 52.8      |
+---------------------------------+------------------+------------------+
| tile, clk_line                  | 54.8 / 44.1      | 37.6 / 35.3      |
+---------------------------------+------------------+------------------+

Flat timing now reads sign-off's own parasitics of both levels in place of the router's
extraction, takes the clock-path limit from the constraints and judges it at every pin
of both trees (130,262 on clk_core and 12,934 on clk_line, through both levels), and
fails on a missing limit, on a pin without a slew and on a clock input of a register,
gate or memory that lies on no judged tree. On T9 and P13 ``make flat-clock-slew-bad``
replaces the limit by 50 ps and fails both clocks::

    flat: slow func clk_core_clock_slew 112.4 ps limit 50 FAIL
    flat: slow func clk_line_clock_slew 199.2 ps limit 50 FAIL

``make flat-parasitics-bad`` fails when sign-off's copy of a level's layout differs from
that level's own DEF. Sign-off's own clock checks judge the SDC's limit as well.

Results
-------

T11 is the tile rebuilt from synthesis with the new constraints and its ECO stage on
sign-off's parasitics. P15 is the top rebuilt on T11 with the new trees and ECO aims,
and its balance chain allowing, for each clock, what routing moves its register tree
(7 ps later on clk_core, 28 ps earlier on clk_line). Both were judged by whole sign-off
runs with ``--record``: T11 SIGNOFF PASS with 28 checks and P15 SIGNOFF PASS with 29.
P15's first whole run stopped when the machine ran out of memory while another job
ran, and the second completed. Slack is setup / hold in ps, from sign-off. The cells
are counted from the DEFs, without the eight tiles at the top.

+------------------------------+------------------+------------------+------------------+------------------+
| Figure                       | Tile T9          | Tile T11         | Top P13          | Top P15          |
+==============================+==================+==================+==================+==================+
| routed cells                 | 63,057           | 62,390           | 42,502           | 38,352           |
+------------------------------+------------------+------------------+------------------+------------------+
| hold buffers                 | 2,985            | 2,907            | 4,628            | 1,031            |
+------------------------------+------------------+------------------+------------------+------------------+
| delay cells (HB)             | 0                | 0                | 4,380            | 671              |
+------------------------------+------------------+------------------+------------------+------------------+
| signal wire (um)             | 479,130          | 482,884          | 846,839          | 820,826          |
+------------------------------+------------------+------------------+------------------+------------------+
| func SS                      | +58.8 / +21.4    | +20.9 / +26.8    | +21.5 / +40.5    | +2.8 / +23.3     |
+------------------------------+------------------+------------------+------------------+------------------+
| func TT                      | +123.9 / +14.2   | +104.1 / +16.0   | +119.2 / +26.0   | +113.8 / +15.2   |
+------------------------------+------------------+------------------+------------------+------------------+
| func FF                      | +158.5 / +7.6    | +145.7 / +7.0    | +171.9 / +11.3   | +166.3 / +8.5    |
+------------------------------+------------------+------------------+------------------+------------------+
| sign-off power, workload     | 29.9 mW          | 29.8 mW          | 251.7 mW         | 250.8 mW         |
+------------------------------+------------------+------------------+------------------+------------------+

The shift mode keeps over 8 ns of setup at every corner and the same hold as the
functional mode. The top's ECO stage added 9 cells and resized one, where P13's added
2,709 and resized 321.

Power of the standard cells from the power reports, whole design:

+--------------------------+-------------------+-------------------+
| Run                      | T9 and P13        | T11 and P15       |
+==========================+===================+===================+
| full load                | 157.9 mW          | 156.6 mW          |
+--------------------------+-------------------+-------------------+
| top's own cells          | 12.8 mW           | 12.4 mW           |
+--------------------------+-------------------+-------------------+
| idle, share of full load | 13.4 mW, 8.5%     | 12.9 mW, 8.2%     |
+--------------------------+-------------------+-------------------+
| partial, share           | 49.0 mW, 31.1%    | 48.3 mW, 30.9%    |
+--------------------------+-------------------+-------------------+

The tile's setup slack at SS fell from +58.8 to +20.9 ps. Synthesis and the floorplan
are the same, and global placement already differs: the new slew limit in the
constraints changes what placement and repair see. It was not traced further.

Flat timing, F9
---------------

Flat timing of T11 and P15 on sign-off's parasitics passes hold at both corners and
every clock-slew, insertion and clk_core skew figure, and fails two at SS::

    flat: slow func setup_slack -26.6 ps limit 0 FAIL
    flat: slow func register_setup_slack 19.3 ps limit 0 pass
    flat: slow func clk_core_skew 59.3 ps limit 100 pass
    flat: slow func clk_core_reference_offset -3.3 ps (top registers' mean 476.1, chip mean 479.4)
    flat: slow func clk_line_skew 140.0 ps limit 100 FAIL
    flat: slow func clk_line_reference_offset 75.5 ps (top registers' mean 537.3, chip mean 461.8)
    flat: slow func clk_line_clock_slew 73.7 ps limit 100 pass
    flat: fast func hold_slack 6.9 ps limit 0 pass
    flat: fast func clk_line_skew 81.4 ps limit 100 pass

The clk_line register tree serves the 2,275 line-edge registers in the north and south
edge strips from a root at the die's centre. Before any balance chain it already arrives
111 ps after the tiles' mean leaf at the placement estimate, so the chain, which can only
delay, adds nothing. A trial that split the registers by strip gave tree latencies of
340 to 392 ps in the north and 428 to 486 ps in the south, which a chain on each strip's
root could balance. That structure is not built.

The setup miss is the port path to ``out_data[194]``. Flat timing counts the port budget
from a tile register, which shares only the clock port with the top's tree, while the
top's own timing counts it from a top register and gains 36.5 ps of reconvergence
credit on the shared tree: the ECO stage reads +6.9 ps on that path and sign-off +43.1
ps. The old 25 ps setup aim had covered it.

Not done
--------

* clk_line skew through both levels and the flat port path above, so the layouts are
  not released and release 1.2 is not made.
* Ends launched at input ports still read up to 2.22 ps worse in the flow than in
  sign-off, since the two-corner session takes one reference register for both corners.
* Whole sign-off runs with ``--seed`` windows, and the tile's ECO at a margin other
  than zero, were not run.
