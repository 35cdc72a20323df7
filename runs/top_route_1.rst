Top routing, line port hold
===========================

The top was taken through scan (chain 16), clock trees from the spine centre, routing on
M2 to M7 and a GDS with the tile's layout merged, on the routed tile's views. The router
reported no violations and the flow's extracted timing had setup +13.6 ps and hold
+8.4 ps. Sign-off timing (``--only slack,clocks,electrical``) passed clocks and
electrical but failed slack on all 2,272 line inputs::

    hold, line_data[*] to u_tileN line pins: -0.41 ns at SS, -0.30 ns at FF

The line ports went straight to the tiles' pins and the top had no register on
clk_line. Sign-off counts a port budget from the mean clock arrival at the level's own
registers, so with none on clk_line the locked 0 ps minimum input delay counted from the
clock port, while the tiles' capture flops are clocked about 600 ps later. The first
clock tree run spent 5,711 hold buffers on these ports without closing them.

Delay cells of 300 to 410 ps on every line input would have cost thousands of cells. The
chosen fix is a capture register for every line bit at the die edge (``line_edge``, one
per line) behind one clock gate per line whose enable is the ``line_valid`` port itself,
the captured valid or the line reset, as the tile's own line root. The top again has
clk_line registers, a line reset synchronizer and scan chain 17. This is finding L1 of
the design review table. The second top pass checks it.

Other figures of this run: die 840.6 by 312.9 um, channels 10.04 um, spine 29.97 um;
top registers' latency 619 ps at SS with 22 ps of skew; clk_core at the tile pins 310
to 347 ps (SS), clk_line 289 to 302 ps, so insertion through both levels reached about
580 to 650 ps against 595 ps. The static drop estimate at 1.6 W/mm2 over the tiles was
1.95% on VDD and 1.89% on VSS against the top's 2.0% share.
