Top sign-off, third pass (P11 and P12)
======================================

The top of the third pass (top_route_3.rst) was run whole on the tile of T9, which had
signed off (tile_signoff_3.rst), so the check ``levels`` could pass.

P11
---

The first whole run on P11 was stopped after its drop check, which read 2.97% on VDD and
2.43% on VSS at the tiles' centres with the tiles' 61.5 mW on their centre lines, while
the pending rows for that check had just been removed on the strength of a partial run
that had given the tiles no power. The rows were restored as a fault of sign-off's tile
model (top_ir_1.rst), and the run was repeated with ``--record`` at commit ``d564979``
(33 minutes at ``-j 14``)::

    PASS  slack        36 of 36 items passed, 121 s
    OPEN  ir           0 of 2 items passed, 692 s
    PASS  lvs          7 of 7 items passed, 807 s
    PASS  mutants      2 of 2 items passed, 865 s
    FAIL  clocks       14 of 16 items passed, 1313 s
            fail slew/func/TT: 100.34 ps (at most 60), gen_merge[0].u_packer.beat_data[116]$_DFFE_PP_/CLK; 4 of 8872 pins over
    FAIL  drc          3 of 4 items passed, 1958 s
            fail rule/M4.S.2: 462 of 'Min. horizontal spacing between M4 : 40nm' at (680.10, 137.65) in arb_top, ...
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF FAIL top (not signed off): 26 passed; failed: drc, clocks; open: ir

The clock slew came from a clock gate of the packer that the tree builder had left
driving seven registers over 150 um of wire, four of them placed in the south strip. The
ECO stage now gives the far sinks of such a gate a buffer of their own (eleven gates on
P11), which made P12. By the flow's extraction the worst clock pin of the top's registers
at the typical corner fell from 77.0 to 39.5 ps.

The M4.S.2 markers all lie at memory edges inside the tiles. The top's GDS draws the
memories' M4 supply pins from their LEF (top_drc_1.rst), and the tile's router ended M4
signal wires 24 nm from the ends of those pin stripes, where the rule asks 40 nm (at
(680.10, 137.65) a pin stripe ends at 680.104 um and a tile wire starts at 680.128 um on
the same track). The tile's own run passes its sampled windows. The fix belongs to the
tile's routing, a keep-out for M4 wires along the memories' pin ends, and needs a new
tile and a new top, which this pass did not make. The item stood in
``signoff/pending`` until P13, when the cause was found in the memories' abstracts and
the stand-in supply shapes were changed instead (top_drc_2.rst).

P12
---

The whole run on P12 at commit ``8a84bc7`` (32 minutes at ``-j 14``, with ``--record``)
ended open, every check that is not on the pending list passing::

    PASS  slack        36 of 36 items passed
    PASS  mutants      2 of 2 items passed, 728 s
    OPEN  ir           0 of 2 items passed, 837 s
            fail drop/VDD: 2.9701 % (at most 2), 20.8 mV at u_tile4 (106.296, 76.053) [open: tool: ...]
            fail drop/VSS: 2.4254 % (at most 2), 17 mV at u_tile0 (106.312, 247.293) [open: tool: ...]
    PASS  lvs          7 of 7 items passed, 852 s
    PASS  clocks       16 of 16 items passed, 1274 s
    OPEN  drc          3 of 4 items passed, 1895 s
            fail rule/M4.S.2: 462 of 'Min. horizontal spacing between M4 : 40nm' at (680.10, 137.65) in arb_top, ...
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF OPEN top (not signed off): 27 passed; open: ir, drc

+-----------------------------+--------------------+--------------------+
| Figure                      | P4                 | P12                |
+=============================+====================+====================+
| setup slack, SS             | +0.2 ps            | +21.5 ps           |
+-----------------------------+--------------------+--------------------+
| hold slack, FF              | +5.6 ps            | +11.3 ps           |
+-----------------------------+--------------------+--------------------+
| worst clock-pin slew, TT    | \-                 | 38.9 ps            |
+-----------------------------+--------------------+--------------------+
| placed cells                | 46,542             | 42,502             |
+-----------------------------+--------------------+--------------------+
| cells of both levels        | \-                 | 459,625            |
+-----------------------------+--------------------+--------------------+
| power, workload, both       | 393.5 mW           | 504.5 mW           |
| levels                      |                    |                    |
+-----------------------------+--------------------+--------------------+
| static drop, sign-off model | 4.05%              | 2.97% (open)       |
+-----------------------------+--------------------+--------------------+
| mutants caught              | 24 of 30           | 26 of 30           |
+-----------------------------+--------------------+--------------------+

The power of P12 counts each tile at the 61.5 mW of its own run, which includes the
requirements' SRAM estimates, and P4's did not, so the two are not comparable. Flat timing
of T9 and P12 (F5) passes (clock_tree_1.rst). The run's figures are in
``runs/signoff.csv``. Not run: a whole run with ``--release``.
