Top placement, output ready path
================================

The first top placement with the eight tile abstracts (placed-tile views) missed
clk_core by 76 ps at the slow corner. Every failing endpoint was on one path:
``out_ready`` arrives 380 ps after the clock, passed through the arbiter's take and
reached every packer's read pointer and clock-gate enable without a register, up to
about 450 um away along the spine. With that input cut in a check session the top had
+114 ps. Pin swapping in repair gained about 50 ps. Fencing the packers and the arbiter
at the west end made it far worse (-1.7 ns, not routable) because the fence kept repair
buffers out, so it was dropped.

The fix was in the RTL. The arbiter's take is a register and the output register has
one skid entry, so ``out_ready`` steers only the output stage. Each tile's egress is
captured once beside the tile and goes straight into the packer's beat when its FIFO is
empty, with three credits for the three-cycle loop. Host commands run one at a time
from a four-entry queue whose entries become the replies.

+----------------------------+--------+--------+----------+----------+------------------+
| Run                        | Cells  | Flops  | clk_core | clk_line | Word 6, 8 tiles  |
+============================+========+========+==========+==========+==================+
| first merge                | 27,319 | 11,925 | -76.0 ps | +1187 ps | 14 cycles        |
+----------------------------+--------+--------+----------+----------+------------------+
| registered take and skid   | 17,662 | 6,597  | +57.7 ps | +1195 ps | 11 cycles        |
+----------------------------+--------+--------+----------+----------+------------------+

The last column is the worst top latency of word 6 with all eight tiles releasing in the
same cycle, from the top's unit testbench (bound 14). The top's own cells stay above the
planned 14,000.
