Flat timing through both levels, and the timers on the final layouts
====================================================================

Run F9 (flat timing of the tile T11 and the top P15 on sign-off's parasitics,
``eco_correlation_1.rst``) failed twice at SS: ``clk_line`` skew through both levels
was 140.0 ps against 100 ps, and the port path to ``out_data[194]`` missed setup by
26.6 ps. This record gives the cause of each, the fix, the top rebuilt with it (P16),
its flat timing (F10), and the two timers compared on the final layouts of both levels.
The tile is T11, unchanged.

``clk_line`` skew
-----------------

The top's ``clk_line`` register tree serves the 2,275 line-edge registers in the north
and south edge strips, two levels of clock gates below the tree, from a root at the
die's centre. At the placement estimate of P15 it reached them at 501.8 to 578.6 ps,
111 ps after the tiles' mean leaf at SS. The balance chain, which can only delay a
register tree, added nothing, and flat timing read the top's registers at 479.6 to
566.8 ps against the tiles' 426.8 to 445.7 ps.

A tree for each strip from its own root beside the port (the south root fed through a
repeater in the spine, each strip its own clock while the tree builder ran) came no
earlier at the same estimate: north 515.2 to 565.3 ps, south 474.5 to 569.5 ps. The
builder's tree along an 874 um strip is that deep by itself. Given its own list of
nets instead, the builder left the gated nets below the roots unbuffered (113.4 ps of
clock slew at a register), so that form was not used either.

The fix balances the other way. Where a register tree comes later than the tiles' mean
leaf, the chain of BUFx4 cells delays the tiles' trunk ahead of its port buffer
(``flow/top/clock_tree.tcl``). The clock-tree stage of P16 prints::

    clock: clk_core 6 balance buffers on the register tree for +159.9/+122.8 ps (slow aim +152.9), 4.7 ps left
    clock: clk_line 3 balance buffers on the tiles' trunk for -111.0/-59.0 ps (slow aim -83.0), 8.6 ps left

The tiles' ``clk_line`` pins then arrive at 340 to 352 ps at SS in flat timing, over
the 280 ps that the clock budget gave the top's part. The specification now gives
``clk_line`` 360 ps there, with the reason. Insertion to the latest leaf stays within
595 ps.

Port reference in flat timing
-----------------------------

Port budgets count from the register nearest the mean clock arrival at the top's own
registers. Sign-off of the top sees the tiles as timing views and finds a top register.
Flat timing reads both levels as one netlist, and the same words in the constraints
found the register nearest the whole chip's mean, inside a tile, which shares only the
clock port with the top's port paths. F9's worst path shows it: the launch clock runs
down the top's register tree and the reference down the tile's trunk, so the 5%
derates of both count in full::

    504.9 ^ u_arbiter.out_data[194]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_SL)       launch, late
   1296.4 ^ u_tile2/u_ingress1.sequence_word[54]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)   reference
      0.0     clock reconvergence pessimism
    -26.6     slack (VIOLATED)

Sign-off read +43.1 ps on that path. Flat timing now finds the top's reference
register for each corner and mode from the top alone, with the tiles as their timing
views and the top's sign-off parasitics (``checks/flat_reference.tcl``), and the
constraints take that register when flat timing names it. One slow func session of F9
rerun so (run F9r) reads::

    clk_core port budgets count from gen_merge[0].u_spine.word[49]$_DFFE_PP_/CLK, late 508.1 ps, early 444.1 ps
    flat: slow func setup_slack 7.4 ps limit 0 pass

``make flat-reference-bad`` names a register that the netlists lack, and the run stops::

    flat reference register: caught: Error: flat_timing.tcl, 36 flat timing: the reference register no_such_register/CLK of clk_core is no register of the top in the netlists

Results
-------

P16 is the top rebuilt from synthesis on T11 with both fixes, at commit ``eb16123``.
Its whole sign-off run with ``--record`` gave SIGNOFF PASS with 29 checks, and
``runs/signoff.csv`` holds its figures. Slack is setup / hold in ps from sign-off, func
mode (the shift mode keeps over 8 ns of setup and the same hold). Cells are counted
from the DEFs, without the eight tiles and without fill.

+------------------------------+------------------+------------------+------------------+
| Figure                       | Top P13          | Top P15          | Top P16          |
+==============================+==================+==================+==================+
| routed cells                 | 42,502           | 38,352           | 40,654           |
+------------------------------+------------------+------------------+------------------+
| hold buffers                 | 4,628            | 1,031            | 1,316            |
+------------------------------+------------------+------------------+------------------+
| delay cells (HB)             | 4,380            | 671              | 839              |
+------------------------------+------------------+------------------+------------------+
| signal wire (um)             | 846,839          | 820,826          | 823,621          |
+------------------------------+------------------+------------------+------------------+
| func SS                      | +21.5 / +40.5    | +2.8 / +23.3     | +5.5 / +18.6     |
+------------------------------+------------------+------------------+------------------+
| func TT                      | +119.2 / +26.0   | +113.8 / +15.2   | +116.5 / +12.4   |
+------------------------------+------------------+------------------+------------------+
| func FF                      | +171.9 / +11.3   | +166.3 / +8.5    | +171.3 / +7.9    |
+------------------------------+------------------+------------------+------------------+
| sign-off power, workload     | 251.7 mW         | 250.8 mW         | 251.2 mW         |
+------------------------------+------------------+------------------+------------------+
| sign-off drop, VDD / VSS     | 1.45% / 1.18%    | 1.45% / 1.18%    | 1.45% / 1.18%    |
+------------------------------+------------------+------------------+------------------+

P16 has 2,302 cells more than P15: 285 hold buffers, which the later tile pins ask
for on the line paths from the top's capture registers into the tiles, and about
2,000 more slew and load buffers of the routing stage's repair, whose path through
its rounds differs from P15's. The routed top still has 1,848 cells fewer than P13.

Power of the standard cells from the power reports (``runs/power_*.txt``), whole
design, on T11 and P16:

+--------------------------+-------------------+-------------------+-------------------+
| Run                      | T9 and P13        | T11 and P15       | T11 and P16       |
+==========================+===================+===================+===================+
| full load                | 157.9 mW          | 156.6 mW          | 157.1 mW          |
+--------------------------+-------------------+-------------------+-------------------+
| top's own cells          | 12.8 mW           | 12.4 mW           | 12.9 mW           |
+--------------------------+-------------------+-------------------+-------------------+
| idle, share of full load | 13.4 mW, 8.5%     | 12.9 mW, 8.2%     | 13.2 mW, 8.4%     |
+--------------------------+-------------------+-------------------+-------------------+
| partial, share           | 49.0 mW, 31.1%    | 48.3 mW, 30.9%    | 48.7 mW, 31.0%    |
+--------------------------+-------------------+-------------------+-------------------+

Flat timing of T11 and P16 on sign-off's parasitics of both levels, run F10, passes
every figure at both corners in both modes. At SS func::

    flat: slow func setup_slack 6.1 ps limit 0 pass
    flat: slow func hold_slack 18.6 ps limit 0 pass
    flat: slow func clk_core_insertion 517.9 ps limit 595 pass
    flat: slow func clk_core_skew 61.4 ps limit 100 pass
    flat: slow func clk_core_reference_offset 0.7 ps (top registers' mean 474.1, chip mean 473.3)
    flat: slow func clk_core_clock_slew 72.3 ps limit 100 pass
    flat: slow func clk_line_insertion 568.2 ps limit 595 pass
    flat: slow func clk_line_skew 71.9 ps limit 100 pass
    flat: slow func clk_line_reference_offset 30.9 ps (top registers' mean 549.1, chip mean 518.2)
    flat: slow func clk_line_clock_slew 79.6 ps limit 100 pass

At FF: hold +6.9 ps, ``clk_core`` skew 51.5 ps and ``clk_line`` skew 45.5 ps. The shift
runs give scan_en's latest arrival at 2,923.7 ps (SS) and its hold for a change 300 ps
after an edge at +132.1 ps (FF). ``clk_line`` leaves: tiles 496.3 to 518.2 ps, the
top's registers 504.6 to 568.2 ps, so the skew is now the top's register tree's own
spread.

The timers on the final layouts
-------------------------------

The ECO stage's own session (``flow/eco.tcl`` up to its first summary, on sign-off's
parasitics of the final layout) was compared endpoint by endpoint with sign-off's
timing of the same layout, the 100 worst ends of each check at each corner, flow minus
sign-off:

+----------------------+-------------------------------+-------------------------------+
| Check                | Top P16: within 2 ps, range   | Tile T11: within 2 ps, range  |
+======================+===============================+===============================+
| setup at SS          | 100, -0.65 .. +0.02           | 89, -2.22 .. +0.06            |
+----------------------+-------------------------------+-------------------------------+
| hold at FF           | 100, -0.07 .. +0.03           | 100, -0.07 .. +0.22           |
+----------------------+-------------------------------+-------------------------------+
| hold at SS           | 100, -0.02 .. +0.10           | 95, -2.30 .. +0.06            |
+----------------------+-------------------------------+-------------------------------+
| setup at FF          | 100, -0.39 .. -0.22           | 67, -15.99 .. +1.19           |
+----------------------+-------------------------------+-------------------------------+

At the top, the worst 100 of every check agree within 0.65 ps. Over all of the about
19,000 ends that registers and tiles launch, 21 to 24 of a hold check differ by more
than 2 ps (up to 4.3 ps, on line-edge gate enables with over 100 ps of hold) and 175 of
setup at FF (up to 8.6 ps, with over 465 ps of setup). The rest of the differences are
at port ends, where the flow reads worse than sign-off:

* Ends launched at the tile's ``ts_value`` inputs, up to 2.27 ps at SS. The two-corner
  session takes one reference register for both corners, and sign-off one for each.
  The constraints as each timer wrote them::

      flow:          set_input_delay 550.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_body.u_egress.egr_data[9]$_DFFE_PP_/CLK}] [get_ports {ts_value[0]}]
      sign-off, SS:  set_input_delay 0.550000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_body.u_alloc.desc_returned[19]$_SDFF_PP0_/CLK}] [get_ports {ts_value[0]}]
      sign-off, FF:  set_input_delay 0.550000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_stats.g_line[2].pending[5][3]$_SDFF_PP0_/CLK}] [get_ports {ts_value[0]}]

  Both registers sit at the same midpoint at SS, and the flow's has the wider spread
  between early and late arrival, so its late arrival, from which the input is
  launched, is 2.22 ps later (the ECO session on the same parasitics)::

      refs: slow u_body.u_egress.egr_data[9]$_DFFE_PP_/CLK early 191.31 late 229.08 mid 210.19
      refs: slow u_body.u_alloc.desc_returned[19]$_SDFF_PP0_/CLK early 193.56 late 226.86 mid 210.21

  A reference for each corner put the other corners 150 ps off and was not kept
  (``eco_correlation_1.rst``). At the top the input ends agree within 0.66 ps.
* Output ends, 13 to 34 ps at the top and 11 to 26 ps in the tile, because the router's
  timer credits no clock reconvergence between the launch register and the output's
  reference pin where sign-off's does. The worst output at the top has 94.1 ps of setup
  at SS in sign-off and 60.3 ps in the flow (``out_data[7]``), and 109.8 ps of hold at FF
  in sign-off and 94.0 ps in the flow (``out_data[21]``). In the tile they fill the worst
  100 at FF setup, over 140 ps. The ECO stage's 4 ps aim touches none of them.

``make timer-compare`` makes this table (``checks/timers.mk``). For each level it runs the
stage's set-up on the level's ``final.odb`` with the parasitics of its whole sign-off run,
lists every end's worst slack at each corner, and compares sign-off's worst 100 ends of
each check with ``timing/MODE/CORNER/sta.tsv`` of the same run. Run on T11 and P16 (the
layouts, views and sign-off runs of release 1.2, given by ``TIMER_INPUT``), it took about 20 s
for both levels and printed the figures of the table above to the hundredth of a ps::

    Level Mode   Check  Corner   Ends  Within 2 ps  Flow minus sign-off (ps)  Verdict
    tile  func   setup  SS        100           89  -2.22 .. +0.06            pass
    tile  func   hold   FF        100          100  -0.07 .. +0.22            pass
    tile  func   hold   SS        100           95  -2.30 .. +0.06            pass
    tile  func   setup  FF        100           67  -15.99 .. +1.19           pass
    tile  shift  hold   FF        100          100  -0.07 .. +0.22            pass
    tile  shift  hold   SS        100           95  -2.30 .. +0.06            pass
    top   func   setup  SS        100          100  -0.65 .. +0.02            pass
    top   func   hold   FF        100          100  -0.07 .. +0.03            pass
    top   func   hold   SS        100          100  -0.02 .. +0.10            pass
    top   func   setup  FF        100          100  -0.39 .. -0.22            pass
    top   shift  hold   FF        100          100  -0.07 .. +0.03            pass
    top   shift  hold   SS        100          100  -0.02 .. +0.10            pass

The shift mode's hold agrees as closely as the functional mode's. Shift setup is not
compared, because the flow's constraints time the scan paths at the functional period
and drop the scan ports' setup, while sign-off's shift mode times them at 10 ns.

A level fails where one of sign-off's worst 100 ends of a check is missing from the
flow's reports, or where the flow reads it more optimistic than sign-off by more than
the level's allowance. The top's allowance is its stage's aim of 4 ps, so that an end
which the stage leaves at its aim cannot miss in sign-off. The tile is allowed the 2 ps
within which the timers are said to agree, and its stage aims at 2 ps from the layouts
after T11 on (it aimed at zero before, and read setup +20.8 ps and hold +6.9 ps at worst
on T11, so it passed that layout on unchanged). The
flow's excess over sign-off was at most 0.10 ps at the top and 1.19 ps in the tile. A
report that is missing or has a line that cannot be read fails too.
``make timer-compare-bad`` shows both failures on the tile, first with the flow's report
at SS lacking sign-off's worst setup end, then with that end 10 ps worse in a copy of
sign-off's report::

    timers_missing_end: caught: timers: tile func setup SS: FAIL, u_body.u_alloc.next_block[0]$_SDFFE_PP0P_/D (20.87 ps in sign-off) is missing from the flow's reports
    timers_optimistic_end: caught: timers: tile func setup SS: FAIL, u_body.u_alloc.next_block[0]$_SDFFE_PP0P_/D reads 9.95 ps more optimistic in the flow than in sign-off (20.83 against 10.87 ps), over the allowance of 2 ps

Not done
--------

* The tile's setup at SS fell from +58.8 ps (T9) to +20.9 ps (T11) with the new
  constraints. The cause was not traced beyond global placement, which already differs.
* The line-edge registers' own tree spreads over 64 ps at SS. A shallower tree along
  the strips was not built.
