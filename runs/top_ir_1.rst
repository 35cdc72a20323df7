Top, static drop with the tiles' current spread
===============================================

Sign-off's static drop on the routed top of run P4 was 4.05% on VDD at u_tile4 and 2.70%
on VSS at u_tile0, against the top's 2.0% share of 0.7 V. Its own output shows how it
feeds a hardened tile. Each tile instance has one terminal node, reported at the tile's
centre (u_tile4 at 106.296, 76.053), and every one of the tile's 52 M6 supply stripes
joins that node at the vertical line through the centre. In the current file of the
same run, the 104 M6 pieces that touch that line in any tile (one on each side, on each
stripe) carry 68.06 mA together, on both nets and in all eight tiles. This is the whole
tile, 47.64 mW at 0.7 V, and no other piece or cut ends on the line. Per stripe the share
ranges from 0.71 to 4.56 mA. The top's grid must then carry every tile's current
sideways along the M6 stripes to the V6 cuts under the M7 straps, which no tile draws
in that way, since its own cells take their current over its whole area.

Own check
---------

``make top-ir-own`` stands in. It bins the tile's per-instance power at the workload
(47.64 mW a tile, the same as sign-off used, from the tile's last sign-off drop run) onto the tile's M6 stripes, each cell to the stripe band it sits in and each
memory over its footprint, in bins of 1.08 um along the stripe. Each tile of the routed
top is then replaced by one sink for each stripe piece between two V6 cuts (16,120
sinks in all), split halfway between the cuts, with the power of the bins under it. The
top's own cells keep the 12.365 mW that sign-off gave them. The solver runs with the same
sheet and cut resistances as sign-off, fed at the same 102 feed points per net from the
sign-off configuration, and the check fails above the limit that the top's limits file
gives.

The spread current lowers the worst drop by 41% on VDD and 19% on VSS, and the worst
point moves from the tiles' centres to the die's corners, which are the farthest from a
bump of their own net::

    ir_spread: VDD FAIL worst drop 16.71 mV, 2.39% of 0.7 V (at most 2.0%) at u_tile0_VDD_3_2 (24.680, 308.427), mean 5.62 mV over 168102 pins
    ir_spread: VSS FAIL worst drop 15.22 mV, 2.17% of 0.7 V (at most 2.0%) at u_tile7_VSS_2_16 (846.568, 12.987), mean 5.04 mV over 167998 pins

+-----+------------------------------+--------------------------------+-------------------------------+
| Net | Sign-off, centre-line feed   | Own check, centre-line map     | Own check, spread map         |
+=====+==============================+================================+===============================+
| VDD | 4.05% (28.3 mV) at u_tile4   | 4.20% (29.37 mV) at u_tile2    | 2.39% (16.71 mV) at u_tile0   |
+-----+------------------------------+--------------------------------+-------------------------------+
| VSS | 2.70% (18.9 mV) at u_tile0   | 4.04% (28.31 mV) at u_tile5    | 2.17% (15.22 mV) at u_tile7   |
+-----+------------------------------+--------------------------------+-------------------------------+

The centre-line map is the bad case (``make top-ir-own-bad``), which must fail and does.
It puts each stripe's power on the sink nearest the tile's centre. It reads higher than
sign-off on VSS because each stripe keeps its own share there, up to 2.1 mW on the
stripes over the memories, while sign-off lets the 52 stripes share one node.

The drop map (``top_ir_1.png``) shows VDD above VSS, each 3 um cell at the worst drop of
the pins in it, from blue at 0 to red at 20 mV and above. The dark spots are the bumps.

Where the drop accrues
----------------------

``make top-ir-layers`` repeats the solve with one group of layers made less resistive.
At 1% the group is taken as ideal, and at 50% it stands for twice the width.

+-------------------------------------+-------------+-------------+
| Resistance changed                  | VDD         | VSS         |
+=====================================+=============+=============+
| none                                | 2.39%       | 2.17%       |
+-------------------------------------+-------------+-------------+
| M8, V8 and M9 at 1%                 | 0.62%       | 0.68%       |
+-------------------------------------+-------------+-------------+
| M9 at 1%                            | 0.77%       | 0.81%       |
+-------------------------------------+-------------+-------------+
| M7 at 1%                            | 1.02%       | 0.83%       |
+-------------------------------------+-------------+-------------+
| V7 at 1%                            | 2.36%       | 2.15%       |
+-------------------------------------+-------------+-------------+
| V6 at 1%                            | 2.35%       | 2.13%       |
+-------------------------------------+-------------+-------------+
| M9 at 50%                           | 1.71%       | 1.61%       |
+-------------------------------------+-------------+-------------+
| M8, V8 and M9 at 50%                | 1.44%       | 1.34%       |
+-------------------------------------+-------------+-------------+
| M7 at 50%                           | 2.15%       | 1.94%       |
+-------------------------------------+-------------+-------------+
| M7, M8, V8 and M9 at 50%            | 1.33%       | 1.23%       |
+-------------------------------------+-------------+-------------+

The V6 joints with their {0.34 0.08} cut pitch and the V7 cuts add less than 0.05%. The
drop accrues on the way from the bumps across the mesh, mostly on the vertical M9 straps
(1.6 um at a 10 um pitch for each net), which carry the corners' current more than
60 um from the nearest bump of the net. M7 at 1% helps only because an ideal M7 spreads the
current vertically as well. Twice the M9 width alone brings both nets under the limit
with 0.29% to spare on VDD, and twice the M8 and M9 widths leave 0.56%.

Not checked
-----------

The grid has not been rebuilt, so the widened-mesh figures come from scaled resistances,
not from a layout, and leave out the cuts that wider straps would add. The feed points
would also move with the strap centres. Within a sink the M6 stripe is not modelled.
Its drop from the cut to the ends of the piece is about 0.76 mV at the worst VDD point,
and up to 2.9 mV on the heaviest piece, under a memory. Neither level counts it, since
the tile's own run feeds its M6 pins as ideal sources. The tile's own drop (0.21% and
0.28% in its last run, against its 0.4% share) is not added here. The top's cells take their
power from sign-off's drop run of P4, and sign-off has not been run again.

Denser mesh (P11)
-----------------

The kit bars M8 and M9 straps over 2.0 um wide, so the mesh doubled its straps instead
of their width: a 5 um pitch with 1.5 um straps, 3.0 um of each net in every 10 um where
there had been 1.6 um, and three straps of each net under every bump's footprint (153
feed points a net where there had been 102). Since then the requirements' SRAM estimates
count in each tile's power, 61.5 mW a tile (87.9 mA at 0.7 V) where it had been
47.64 mW. On the routed top of run P11:

+-----+--------------------------------------+-------------------------------------+
| Net | Sign-off, centre-line feed           | Own check, spread map               |
+=====+======================================+=====================================+
| VDD | 2.97% (20.8 mV) at u_tile4 (106.296, | 1.69% (11.83 mV) at u_tile0, by the |
|     | 76.053), the tile's centre           | die's north-west corner             |
+-----+--------------------------------------+-------------------------------------+
| VSS | 2.43% (17.0 mV) at u_tile0 (106.312, | 1.80% (12.61 mV) at u_tile4, by the |
|     | 247.293), the tile's centre          | die's south-west corner             |
+-----+--------------------------------------+-------------------------------------+

Sign-off's figures come from the top's first whole run on P11, which was stopped after
this check. Its worst points lie at the tiles' centres again, where its model feeds each
tile's whole current, so the two pending rows stay with the new figures and the own check
stands in, as before. A partial run of the drop check alone (``--only ir``) had read
0.53% on the same layout, but it gave every tile no power, because no tile run stood
beside it at the time, and its figure is not used. The own check ran with the tile's
power of its partial drop run on T9 (61.5 mW, the same as the tile's whole run) and the
top's power of that partial run on P11. ``top_ir_2.png`` is its drop map, on the same
scale as ``top_ir_1.png``.

The grid was made denser because the own check failed on the first mesh (2.39% and
2.17%), not to suit sign-off's model, which still fails.
