Release 1.4: the change in metal (T13a, T13, P18)
==================================================

Release 1.4 fixes E1, E2's order and E3 of the design review's reading of release 1.3 in the
metal layers alone. The base is release 1.3's own layouts, T12 and P17, rebuilt from commit
``28d7edb`` by ``make base``, which exports that commit and runs its make at eight threads, so
the base databases equal T12 and P17 byte for byte. The change stage (``flow/change.tcl``) reads
the base's final database, applies the net edits that ``flow/change_patch.py`` derives from the
level's change description (``flow/change/tile.txt``, ``flow/change/top.txt``), destroys the
wires of every net whose pins moved, and routes them again with ``global_route
-end_incremental`` and ``detailed_route``. It adds, moves and resizes no cell, and fill stays.

The generator finds the points of the old logic by their function of the registers. Every
register, input port and macro output of release 1.3's netlist takes 4,096 random values, the
netlist is evaluated, and a point is the net whose values equal its expression, checked on a
second draw. A register held at a constant has every functional load of its outputs, through
buffers and inverters, moved onto the nearest group's tie net, while the scan path through
those buffers stays. A new gate takes the nearest free spare of its role, or one of a named
group.

Changes
-------

+-------+----------------------------------------------+-----------------------------------+-------------------------------+
| Level | Fix                                          | Spares                            | Pins rewired                  |
+=======+==============================================+===================================+===============================+
| tile  | E2's order: the round-robin pointer          | the tie cells of g09              | 19 logic pins onto g09's ties |
|       | ``rotate_q`` held at 0, so end reports of    |                                   |                               |
|       | one cycle go lowest line first               |                                   |                               |
+-------+----------------------------------------------+-----------------------------------+-------------------------------+
| tile  | E3: bit 32 of a counter read cleared unless  | ``spare_g01_and2`` beside the     | its 3 pins and the register's |
|       | the slot is 6 (``slot == 6`` from            | read register                     | D                             |
|       | ``u_stats.slot``)                            |                                   |                               |
+-------+----------------------------------------------+-----------------------------------+-------------------------------+
| top   | E1: ``u_host.window_write`` held at 0, so a  | the tie cells of g16 and g17      | 6 logic pins onto the ties    |
|       | write is taken at the next reload            |                                   |                               |
+-------+----------------------------------------------+-----------------------------------+-------------------------------+

``runs/change_tile_spares.tsv`` and ``runs/change_top_spares.tsv`` give every spare taken with
the net on each pin, and ``runs/change_tile_nets.tsv`` and ``runs/change_top_nets.tsv`` every
pin rewired with its old and new net, as the stage wrote them. ``make spares-check`` reads the
same tables and checks the spares taken as logic:

::

    spares: tile taken: 1 spare cell taken as logic (1 and2) and 2 tie cells feeding logic
    spares: top taken: 0 spare cells taken as logic (none) and 3 tie cells feeding logic

The stage rerouted 10 nets in the tile and 6 at the top, and the router changed the wires of 3
more in the tile and 2 more at the top. Sign-off's ``frozen`` check, with ``base_layers``,
``pins``, ``outline`` and the layers above the change held, gave:

+-------+-------+---------+---------+---------+-------+----------+-------------------------------------+
| Level | Added | Removed | Resized | Moved   | Nets  | Layers   | Masks that change                   |
|       |       |         |         |         | rerou | held     |                                     |
|       |       |         |         |         | ted   |          |                                     |
+=======+=======+=========+=========+=========+=======+==========+=====================================+
| tile  | 0     | 0       | 0       | 0       | 13    | V6 to M9 | M1 to M6 and V1 to V5 (6 metal, 5   |
|       |       |         |         |         |       |          | via)                                |
+-------+-------+---------+---------+---------+-------+----------+-------------------------------------+
| top   | 0     | 0       | 0       | 0       | 8     | V7 to M9 | M1 to M7 and V1 to V6 (7 metal, 6   |
|       |       |         |         |         |       |          | via)                                |
+-------+-------+---------+---------+---------+-------+----------+-------------------------------------+

M1 changes through the enclosures of the new V1 vias on the cells' pins. The router routes the
changed nets on the level's signal layers (M2 to M6, M2 to M7 at the top). Limiting it to M2 to
M4 (a trial on T13a's edits) rerouted 352 nets instead of 89 and still changed M5 and M6, so the stage
keeps the level's range.

The first-copy preference (T13a)
--------------------------------

E2's fix in full serves the first copy's report ahead of a lower line's. Mapped onto 14 spares
from groups g09, g10 and g17 (a first flag per queue head from its two entries, the OR of ready
lines with their first copy, and a new ready per line), the tile's partial sign-off read:

::

    fail setup/func/SS: -0.25835 ns (at least 0), u_seqtab.g_queue[1].u_done_queue.entry[1][16]$_DFFE_PP_/QN
      to u_seqtab.g_bank[0].u_sram.u_macro/addr_in[5]; 227 of 26412 endpoints miss, by 33.6 ns in all

The grant feeds the sequence table's memory addresses and the access registers, which had 80 to
97 ps of setup slack at SS in release 1.3 (``clockgate$_1018/ENA`` +80.3 ps,
``g_bank[1]`` ``addr_in[7]`` +84.8 ps). Any mapping puts at least three gate levels between a
ready line and the grant, about 90 ps for the spares' x1 cells before their wires, so the
preference cannot close in metal. Release 1.4 carries the fixed order alone, and the RTL says
so. The preference waits for a change of every mask (design review, row E2), and its run
``first_copy_preference`` is a listed miss.

Timing
------

Sign-off, release 1.3 (T12, P17) against release 1.4 (T13, P18), worst slack in ps:

+-------+-------------+------------+------------+----------------------------------------------+
| Level | Check       | T12 / P17  | T13 / P18  | End that moved                               |
+=======+=============+============+============+==============================================+
| tile  | setup SS    | +49.2      | +49.2      |                                              |
+-------+-------------+------------+------------+----------------------------------------------+
| tile  | setup TT    | +128.5     | +127.7     | ``u_ingress2.stamp[10]``, as at FF           |
+-------+-------------+------------+------------+----------------------------------------------+
| tile  | setup FF    | +161.1     | +158.9     | ``u_ingress2.stamp[10]`` from ``ts_value``:  |
|       |             |            |            | its port budget's reference register is now  |
|       |             |            |            | ``u_seq.timer_q[5][18]`` at 0.1647 ns in     |
|       |             |            |            | place of ``u_seq.expected_q[7][9]`` at       |
|       |             |            |            | 0.1624 ns                                    |
+-------+-------------+------------+------------+----------------------------------------------+
| tile  | hold SS, TT | +22.6,     | +22.6,     |                                              |
|       |             | +12.0      | +12.0      |                                              |
+-------+-------------+------------+------------+----------------------------------------------+
| tile  | hold FF     | +6.9       | +5.6       | ``u_ingress2.u_fifo.pop_control`` SI from    |
|       |             |            |            | ``rotate_q[0]``: the scan path's inverter    |
|       |             |            |            | ``rebuffer4548`` lost its 8 functional loads |
|       |             |            |            | to the ties and is 1.3 ps faster             |
+-------+-------------+------------+------------+----------------------------------------------+
| top   | setup SS    | +5.5       | +6.0       | ``u_vote.window_count[23]``                  |
+-------+-------------+------------+------------+----------------------------------------------+
| top   | hold FF     | +4.6       | +4.6       |                                              |
+-------+-------------+------------+------------+----------------------------------------------+

The hold path of the new minimum reads, in T13's report::

    0.1370 ^ u_seqtab.rotate_q[0]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
    0.1658 v u_seqtab.rotate_q[0]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
    0.1708 ^ rebuffer4548/Y (INVx2_ASAP7_75t_L)
    0.1751 v _059338_/Y (INVx1_ASAP7_75t_SL)
    0.1753 v u_ingress2.u_fifo.pop_control$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)
             0.0056   slack (MET)

A first placement of E3's gate took g02, 20 um from the read register, by the centre of both
its nets' pins, and read +26.2 ps at ``u_stats.read_value[32]/D``. The gate now sits in g01 beside
the register, with the early ``slot == 6`` net carrying the distance, and the tile's worst setup
is release 1.3's again.

Flat timing of T13 and P18 on sign-off's parasitics (run F12, ``make flat-timing``) reads as
F11 did on T12 and P17: setup +3.7 ps at SS, hold +4.7 ps at FF, ``clk_core`` 542.0 ps of
insertion and 82.3 ps of skew at SS, ``scan_en`` at the latest 3,107.3 ps at SS, 0 failures.
``make timer-compare`` passes at both levels: every one of sign-off's worst 100 ends of each
check is in the flow's session, none beyond the allowance.

Not done
--------

E4 to E9 are not changed (design review). T13 and P18 are the working folder's whole sign-off
runs with ``--record`` (SIGNOFF PASS, 29 and 30 checks). The top's remaining corners did not
move: setup +126.1 ps at TT and +178.3 ps at FF (P17 +178.6), hold +18.1 ps at SS and +13.1 ps
at TT. The top's window counter paths gained from the tie (``u_vote.window_count[2]``, P17's
worst end at +5.5 ps, reads +6.1 ps), and ``window_count[23]``, P17's second at +6.0 ps, is now
the worst. The release record gives the clean run of these layouts.
