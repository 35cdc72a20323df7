Top, M4.W.3 markers
===================

The whole sign-off run of the top (P4) failed DRC on one judged rule::

    FAIL  drc          3 of 4 items passed, 4894 s
            fail rule/M4.W.3: 22800 of 'M4 vertical width may not be an even integer multiple of its minimum width'
            at (128.84, 8.06) in arb_top, (128.62, 8.06) in arb_top, (128.55, 8.83) in arb_top and 22797 more
    note: the deck ran on 581 of the die's 2904 windows

The deck flags the vertical edges of an M4 shape that is narrower than 481 nm along x when
the edge is 48, 96 and so on up to 480 nm long. Every one of the 22,800 markers lies inside
one of the eight tile outlines, none in the edge strips or the spine. The first lies in
u_tile4 (placed FS at 1.104, 5.94), over the register file of u_ingress2. Each marker pair
is the M4 landing of via4_5_216_96_2_1_250_58 (rule M5_M4widePWR0p864, two 216 by 24 nm
cuts), a shape of 0.216 by 0.096 um that stands alone on M4::

    M4  VIA_via4_5_216_96_2_1_250_58  (128.624,8.016;128.84,8.112)  0.216 x 0.096
    V4  VIA_via4_5_216_96_2_1_250_58  (128.624,8.023;128.84,8.047)
    V4  VIA_via4_5_216_96_2_1_250_58  (128.624,8.081;128.84,8.105)
    M5  arb_tile                      (128.624,7.059;128.84,34.347)

These vias belong to the tile's memory grid, which joins the memories' M4 supply pins to
M5 straps at 1.08 um. The tile holds 11,380 of them, and the top's grid draws none.

Cause
-----

The kit has no layout for the memories, so their cells in the tile's GDS are empty and the
pins that the vias land on are missing. Each landing then measures 96 nm on its own, where
on the 8.168 um pin it would merge into a wide shape with no flagged edge. The tile's own
run passes because sign-off draws a black box's LEF pins into the layout it checks ("black
boxes with no layout, taken as their LEF pins"). At the top the memories sit inside
arb_tile, and the top's run adds no pins for them.

Fix
---

The top's GDS writer now reads the VDD and VSS pins from each memory's LEF and draws them
on M4 in the top cell, over every memory of every tile (6,576 shapes). The tile cell is left
as the tile's GDS draws it, because sign-off holds it to that file. A first try that drew
the pins into the memory cells inside the tile failed the LVS check::

    fail gds/cells: 1 cells differ between the GDS and the database: arb_tile is not drawn as in its library

No layout stage changes. The top's power grid is not involved and was left as it was.
The writer stops if a memory's LEF gives no supply pins.

Results
-------

The GDS was written again from build/top/final.def and build/tile/final.gds into
build/drc. Sign-off's own DRC takes 4,894 s on many cores for this die, so it was not rerun.
The rule alone was run instead with KLayout over the whole die, and the flow's ASAP7 deck
(flat, one thread) on four 10 um windows clipped from both GDS files, over each kind of
memory. The windows are plain clips, so cells cut at their edges add markers that
sign-off's windows do not count. Those are the same in both files.

+---------------------------------------------------+--------------+--------------+
| Check                                             | P4 GDS       | New GDS      |
+===================================================+==============+==============+
| sign-off DRC, M4.W.3, 581 of 2904 windows         | 22,800       | not run      |
+---------------------------------------------------+--------------+--------------+
| M4.W.3 alone (KLayout), whole die                 | 182,080      | 0            |
+---------------------------------------------------+--------------+--------------+
| flow deck, four windows, M4.W.3                   | 1,406        | 0            |
+---------------------------------------------------+--------------+--------------+
| flow deck, four windows, M4.W.5                   | 34           | 8            |
+---------------------------------------------------+--------------+--------------+
| flow deck, four windows, every other rule         | 3,434        | 3,434        |
+---------------------------------------------------+--------------+--------------+
| sign-off LVS (``--only lvs``), shorts and opens   | pass, 0, 0   | pass, 0, 0   |
+---------------------------------------------------+--------------+--------------+

The windows are (124, 3), (5, 200), (120, 175) and (92, 240) um at their lower left
corner, over the register file of u_tile4 and the 256x128, 64x28 and 256x64 memories of
u_tile0. The LVS run (``signoff run --only lvs -j 2`` on a copy of the top's configuration
that names the new GDS) passed all seven items in 558 s, with gds/cells holding arb_tile
to the tile's GDS, 0 shorts and 0 of 50,231 nets open.

Not checked
-----------

Sign-off's DRC was not run on the new GDS, so its other 502,472 stock markers and the
windows it draws were not compared. The clipped windows cover 400 um2 of the die. The
tile's own GDS still has empty memory cells, and it passes only because sign-off adds
the pins there. Drawing them in the tile's GDS writer would make the tile's layout complete
on its own, but it would change the tile's GDS and call for a new run of the tile.
