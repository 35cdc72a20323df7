Tile, static drop at rail ends
==============================

The tile's M1 and M2 rails are 18 nm wide and take their current from M5 straps in pairs
at a 2.7 um pitch, VSS centred 0.3 um from the core's west edge and VDD 0.288 um east of
it.
A rail piece starts and ends where its row meets a macro's halo or the core edge, and the
grid placed its straps without regard to those ends. At run T11 sign-off's drop on VSS
was 0.39% against the tile's share of 0.4%, at a clock buffer at the start of a row
piece::

    drop/VDD 0.23371 % (at most 0.4), 1.64 mV at memory_clock_buffer_8 (125.388, 137.97)
    drop/VSS 0.39314 % (at most 0.4), 2.75 mV at clkbuf_3_3__f__012636_ (123.93, 70.74)

Cause
-----

Sequence-table bank 1 (``fakeram_256x64``, mirrored) spans x 105.192 to 121.912 um and
y 49.488 to 91.488 um. With its 1.08 um halo the rows to its east start at x 123.012 um.
The strap pair at that edge lies across the halo: its VSS strap (x 122.772 to 122.988) is
cut over the memory's height, while its VDD strap (123.060 to 123.276) stays and has a
via stack on every VDD rail. The next VSS strap is at 125.472. Each of the 82 VSS rails
beside the memory therefore runs 2.568 um from its west end to its first via and is fed
from the east only, while each VDD rail has a via 0.156 um from its end. The drop along
the VSS rail at y 70.74 in T11's voltage file shows the current flowing the whole way:

+-----------------+--------+--------+--------+--------+--------+--------+
| x (um)          | 123.07 | 123.93 | 124.58 | 124.90 | 125.17 | 125.85 |
+=================+========+========+========+========+========+========+
| VSS drop (mV)   | 2.71   | 2.75   | 1.73   | 1.41   | 0.78   | 0.45   |
+-----------------+--------+--------+--------+--------+--------+--------+

On VDD the same buffer reads 1.23 mV, and the row's end cap 0.39 mV.

The same happens at other rail ends, on either net. In T11's grid 368 VDD and 300 VSS
rail ends lie more than 2 um from the first strap of their net, up to 2.76 um, and
VDD's worst pin (``memory_clock_buffer_8``) sits at one of them, at the east end of the
rows west of the third line FIFO's register file.

The clock tree builder puts a buffer near the centre of its sinks. The six sinks of
``clkbuf_3_3__f__012636_`` (a BUFx24) centre at (115.13, 73.17), inside the memory, so
it went to the first free site east of it (123.120, after the end cap).
``clkbuf_leaf_4__012636_`` (a BUFx16f) sits on the first site of a row 16 um lower, and
its nine sinks centre at (127.74, 53.35). Why the builder put it 4.6 um west of them was
not traced. Both cells stand on these sites as the tree builder leaves them, before the
stage's own legalization (a rerun of the stage on T11's placement, stopped after the
tree). T9's tree had LVT BUFx12 cells at the same edge (``clkbuf_3_0_0_clk_core`` at
123.12, 77.22), where T11's tree of SLVT BUFx12, BUFx16f and BUFx24 put its larger cells.
T8 met the same drop at a tree root, and the clock-tree stage has since moved roots and
root gates at least 5.4 um from a row end. That rule does not reach the other levels of
the tree.

Fix
---

The grid now places an M5 strap of each net within 1.08 um of every rail end. For each
distinct row end and net whose nearest strap lies further in, one strap of that net is
added on the first M5 track that keeps 0.18 um from every other strap. pdngen drops a
strap of one stripe set that comes nearer to one of another set (0.132 um was dropped in
trials, 0.18 um kept). On this floorplan 10 VDD and 13 VSS straps are added, among them::

    grid: VSS strap at 123.564 um for the rail end at 123.012 um, 2.568 um from the nearest
    grid: VDD strap at 125.148 um for the rail end at 125.928 um, 2.760 um from the nearest

No rail end now lies more than 0.91 um (VDD) or 0.71 um (VSS) from a via of its net. The
straps use the grid's existing via arrays, so no new cut pattern appears. The V2 to V4
stacks on the rails rise from 31,529 to 36,839 and the V5 arrays from 9,980 to 11,052.
The M6 straps and the tile's pins are unchanged. The tile has no M6 to M7 connection, so
the cut pitches given for V6 and V8 do not apply here.

Results
-------

The tile was rebuilt (run T12b) from commit ``05cf5cc`` with ``make memory-views flow THREADS=8``
and judged by sign-off's drop check alone (``--only ir``, a partial run)::

    PASS  ir           2 of 2 items passed, 1413 s
    drop/VDD 0.18043 % (at most 0.4), 1.26 mV at clkbuf_leaf_80__012636_ (159.354, 24.57)
    drop/VSS 0.198 % (at most 0.4), 1.39 mV at clkbuf_leaf_80__012636_ (159.354, 24.3)

+-----+------------------------------------------+------------------------------------------+
| Net | T11                                      | T12b, with rail-end straps               |
+=====+==========================================+==========================================+
| VDD | 0.234% (1.64 mV) at memory_clock_buffer_8| 0.180% (1.26 mV) at clkbuf_leaf_80       |
+-----+------------------------------------------+------------------------------------------+
| VSS | 0.393% (2.75 mV) at clkbuf_3_3__f        | 0.198% (1.39 mV) at clkbuf_leaf_80       |
+-----+------------------------------------------+------------------------------------------+

The rebuilt tree again has a BUFx24 on the first site east of the memory
(``clkbuf_leaf_158__012636_`` at 123.12, 70.20). It reads 0.74 mV on VSS and 0.78 mV on
VDD, and ``memory_clock_buffer_8`` reads 0.50 mV on VDD. The worst pin of both nets now
lies mid-row, 32 um from the nearest row end.

The drop maps below are drawn from sign-off's voltage files at a full scale of 3 mV,
VDD above VSS, with ``python3 checks/ir_spread.py --dir OUT/ir --limit-pct 0.4 --def
build/tile/final.def --picture FILE --full-scale-mv 3``. ``tile_ir_1.png`` is T11 (the
release run's folder) and ``tile_ir_2.png`` the rebuilt tile.

.. image:: tile_ir_1.png

.. image:: tile_ir_2.png

Sign-off's grid, routing, DRC and slack checks passed on the rebuilt tile in a second
partial run (``--only grid,routing,drc,slack``). Worst slack at each stage:

+---------------------------------------------+----------------+----------------+
| Stage (worst of both clocks)                | T11            | T12b           |
+=============================================+================+================+
| clock tree, setup / hold (flow)             | 16.3 / 5.9 ps  | 2.2 / 6.1 ps   |
+---------------------------------------------+----------------+----------------+
| routing, setup / hold (flow)                | 13.1 / 7.5 ps  | 15.8 / 8.3 ps  |
+---------------------------------------------+----------------+----------------+
| ECO stage on sign-off's parasitics, SS      | 20.8 / 6.9 ps  | 25.5 / 8.2 ps  |
| setup / FF hold (flow)                      |                |                |
+---------------------------------------------+----------------+----------------+
| sign-off, SS setup / FF hold                | 20.9 / 7.0 ps  | 26.6 / 8.2 ps  |
+---------------------------------------------+----------------+----------------+
| sign-off, SS hold / TT hold                 | 26.8 / 16.0 ps | 20.1 / 11.9 ps |
+---------------------------------------------+----------------+----------------+

The placement moved with the new grid, so the tree and the paths differ. Setup of
``clk_line`` fell to 2.2 ps after the tree (30.4 ps in T11), the stage's worst, and was
20.2 ps after routing (46.1 ps). Hold at SS and TT fell too, and stays above the FF hold
that binds. The
router ended with no violations, and sign-off found no open, short or marker in a judged
rule. Markers in the deck's rules that stock blocks also break rose from 55,880 to 59,801,
mostly V2.M3.AUX.2 (31,966 to 36,126) at the added via stacks. Signal wire grew from
482,884 to 483,972 um, and on M5 from 83,497 to 85,478 um.

Not checked
-----------

No whole sign-off run was made. Of sign-off's checks only ir, grid, routing, drc and
slack ran on the rebuilt tile, and DRC ran on 66 of the die's 330 windows. The tile's
views, the top, its drop and flat timing were not rebuilt or run again. The added straps
run the full height of the core, so they also cross rows that did not need them.
