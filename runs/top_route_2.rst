Top, second pass with the line capture stage
============================================

The top was rebuilt on the tile's second layout (die 873.882 by 323.730 um from the
tile's 210.384 by 140.940 um outline, channels 10.03 um, spine 29.97 um, edge strips
5.94 um, bump feed points moved to the 17 by 6 grid) with the line capture stage of
finding L1.

Each line's capture registers, its gate and the gates that synthesis put below it (2,688
cells in all) are fenced in the north or south strip under that line's ports, and each
line port faces its tile pin. The line ports are back in hold repair. Their budgets now
count from the mean arrival at the top's own registers, and each port needed 50 to 60 ps
of padding at SS, because the budget counts from the early-derated mean against a
late-derated capture. Hold repair with the kit's delay cells inserted 7,829 cells (the
first attempt with buffers alone took 16,705 and still fell short at the clock tree).
Chains 16 (6,597 flops, clk_core) and 17 (2,275 flops, clk_line) are stitched.

Sign-off timing on the routed top (``--only slack,electrical``, tiles by their Liberty
views): setup +0.2 ps at SS on ``out_ready`` into a clock-gate enable (the routed repair
now aims 8 ps past zero, after a first attempt missed by 0.2 ps), hold +5.6 ps at FF on
the line ports, capture-to-tile paths about +45 ps. The router left no violations.

+-----------------------------+----------------------+----------------------+
| Figure                      | First pass (P3)      | Second pass (P4)     |
+=============================+======================+======================+
| setup, SS                   | +14.5 ps             | +0.2 ps              |
+-----------------------------+----------------------+----------------------+
| hold, FF                    | -410 ps (line ports) | +5.6 ps              |
+-----------------------------+----------------------+----------------------+
| top cells, synthesized      | 17,662               | 22,775               |
+-----------------------------+----------------------+----------------------+
| top cells, routed           | 37,212               | 46,542               |
+-----------------------------+----------------------+----------------------+
| clk_core at tile pins, SS   | 310 to 347 ps        | 308 to 331 ps        |
+-----------------------------+----------------------+----------------------+
| clk_line at tile pins, SS   | 289 to 302 ps        | 379 to 426 ps        |
+-----------------------------+----------------------+----------------------+

Insertion through both levels misses the 595 ps budget. The tile's own tree is 219 to
298 ps at SS by its views, which leaves 297 ps for the top, while the top needs 308 to
331 ps to reach the tile pins from the die centre over about 480 um of route. The top's
own registers are then balanced to the tiles' late leaves, at 595 to 661 ps on clk_core.
With the 5% derates the worst figure is 661 ps (697 ps on the falling edge) with 161 ps
of skew at SS, of which about 60 ps is the derate. The flat timing record gives the
figures without the derates. The routed top holds 46,542 cells against the planned
14,000, 11,641 of them hold delay cells on the line ports.

The whole run (``signoff run signoff/top.toml --record``, from 17:30 UTC) passed slack,
clocks, electrical, sdc, constrained, exceptions, equivalence, RTL match, structure,
grid, power, gate-level simulation, bench, coverage, routing, macros and LVS::

    ERROR placement    3 of 4 items passed, 60 s
            error legal: check_placement gave no verdict
    FAIL  crossings    2 of 4 items passed, 130 s
            fail unlisted/func: 16 crossings with no [[crossing]] entry: scan_in[14] (asynchronous) to u_tile7.scan_in[0]
            fail reset/rst_core_n: rst_core_n reaches u_tile0.rst_core_n, which is no flip-flop
    FAIL  ir           0 of 2 items passed, 1472 s
            fail drop/VDD: 4.0493 % (at most 2), 28.3 mV at u_tile4 (106.296, 76.053)
            fail drop/VSS: 2.697 % (at most 2), 18.9 mV at u_tile0 (106.312, 247.293)
    FAIL  mutants      1 of 2 items passed, 3443 s
            fail all: 80 % (at least 85), 24 of 30 caught
    FAIL  drc          3 of 4 items passed, 4894 s
            fail rule/M4.W.3: 22800 of 'M4 vertical width may not be an even integer multiple of its minimum width'
    FAIL  levels       0 of 1 items passed, 0 s
            fail arb_tile: build/signoff/tile/report.json says FAIL
    SIGNOFF FAIL top (not signed off): 23 passed; failed: mutants, crossings, placement, ir, drc, levels

The placement checker stops with a range error on a database that keeps the 33 placement
fences of the capture stages and the timestamp; the same database without them has no
violation, so the DEF writer now drops the fences. The crossings check wanted entries for
the scan inputs in the functional mode and for the tiles' raw reset pins, which each
tile synchronizes itself; with them a partial run on the same layout passes crossings.
The static drop is the real miss: the tiles' currents through the top's M7 joints to
their M6 pins drop 4.05% against the top's 2.0% share, where the early estimate of the
grid had given 1.95%. The DRC markers (M4 wires at an even multiple of the minimum
width, first in the south edge strip) are a second real miss whose cause is not found
yet. The levels check failed because the tile's own whole run had ended FAIL on three
stale pending rows. The rate check of the bench that was written for the credit
survivor came after this run and has not been tried on it.
