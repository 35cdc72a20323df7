Tile sign-off, first routed layout
==================================

The first routed tile (clock tree of LVT BUFx12 on M5 with the memories' clock pins on
the register leaves, setup and hold repair at the slow and fast corners with a 6 ps hold
margin, no global-route overflow, detailed routing with no violations) went through one
whole ``signoff run signoff/tile.toml`` from 14:24 to 15:24 UTC. It ended
``SIGNOFF FAIL tile (not signed off): 20 passed; failed: mutants, gatesim, structure,
crossings, ir, clocks, electrical, record``. Equivalence, RTL match, LVS, DRC, routing,
slack (36 items), bench, coverage and power passed::

    PASS  slack        36 of 36 items passed, 1757 s
    FAIL  ir           0 of 2 items passed, 1944 s
            fail drop/VDD: 0.926 % (at most 0.4), 6.48 mV at u_ingress1.u_fifo.u_sram.u_macro
            fail drop/VSS: 0.94971 % (at most 0.4), 6.65 mV at u_body.u_store.u_macro
    FAIL  gatesim      0 of 22 items passed, 2486 s
            fail synth/test=workload: fails from seed2, seed3, ones: %Error: host_decoder.sv:279:
            Assertion failed in arb_tb.dut.u_host.single_request
    FAIL  clocks       14 of 16 items passed, 2878 s
            fail slew/func/TT: 62.779 ps (at most 60), u_body.u_egress.egr_valid$_SDFFE_PP0P_/CLK
    FAIL  mutants      1 of 2 items passed, 3521 s
            fail all: 80 % (at least 85), 24 of 30 caught
    figures: synth_cells=53232 core_area_um2=26664 power_mw=46.301 setup_slack_ns=0.042478
             hold_slack_ns=0.001165

Causes and fixes:

* structure: 80 unread inputs (upper bits of ``cfg_wdata`` and ``ts_value`` that no
  register field uses) are listed under ``[[allow]]`` with that reason.
* crossings: the 1,024 control flags beside each FIFO macro are written on clk_line
  and read on clk_core under the synchronized write pointer, so they are listed as
  qualified data. A shift-mode reset entry that matched nothing was removed.
* electrical: 12 ports met logic with no buffer. Every port is now buffered before
  repair.
* clocks: two clock pins had 62.8 ps of slew at the typical corner against 60. The tree
  is now built to a 40 ps sink slew, and each memory clock pin has its own buffer from
  the net ahead of its nearest register leaf.
* ir: the M5 straps were widened and put at half the pitch, which gave 0.405% and
  0.449% on the next layout, still above the tile's 0.4% share.
* gatesim: from random start states the synchronized reset can show for a few cycles,
  so the RTL checks fired before any reset had acted. The checks now start once a reset
  has been held for eight cycles.
* mutants: a testbench matter, see the mutant record.

After the fixes, partial runs on the next layout passed crossings, electrical and clocks,
with setup +20.4 ps at the slow corner and hold +6.3 ps at the fast corner. Not run on
it: the whole run.
