Heeler-ARB integration
======================

``arb_top`` is one hard block for the chip. It takes the 32 MAC receive interfaces of
eight feeds on ``clk_line`` and a host configuration stream on ``clk_core``, and gives
one 256-bit valid/ready stream to the book builder on ``clk_core``. It contains eight
placed copies of the hardened ``arb_tile``, one for each feed, and the top's own logic:
a capture register for every line signal at the die edge, the merge onto ``out_``, the
timestamp, the health vote and the configuration decoder. Port meanings, stream rules
and register formats are given in the interface document.


Outline and pins
----------------

The block is 895.590 by 330.750 um. Two rows of four tiles, each 215.838 by 144.450 um,
sit about a horizontal spine of 29.97 um, with 10.00 um channels between the columns.
The upper row (``u_tile0`` to ``u_tile3``, west to east) is placed R0 and the lower row
(``u_tile4`` to ``u_tile7``) MX, so every tile has its line pins at the die edge.

The block routes signals on M1 to M7 and carries its supply on M8 and M9. The abstract
closes every layer from M1 to M9 over the whole outline, so chip wiring must not cross
the block.

+--------------------------------+-------+-------+-------------------------------------------+
| Ports                          | Edge  | Layer | Position (um)                             |
+================================+=======+=======+===========================================+
| ``line_`` ports of feeds 0     | north | M5    | each bit straight across from its tile    |
| to 3                           |       |       | pin, over its own feed's tile, x from     |
|                                |       |       | 17.7 to 859.9                             |
+--------------------------------+-------+-------+-------------------------------------------+
| ``line_`` ports of feeds 4     | south | M5    | as for feeds 0 to 3, under feeds 4 to 7   |
| to 7                           |       |       |                                           |
+--------------------------------+-------+-------+-------------------------------------------+
| ``clk_core``, ``clk_line``     | north | M7    | channel between columns 1 and 2, x about  |
|                                |       |       | 447.1 and 448.4                           |
+--------------------------------+-------+-------+-------------------------------------------+
| ``rst_core_n``, ``rst_line_n`` | north | M5    | same channel, x about 445.4 and 450.2     |
+--------------------------------+-------+-------+-------------------------------------------+
| ``scan_en``, ``scan_in``,      | south | M5,   | same channel, x from 443.8 to 451.7       |
| ``scan_out``                   |       | M7    |                                           |
+--------------------------------+-------+-------+-------------------------------------------+
| ``out_``, ``host_``            | west  | M4,   | within the spine, y from 152.3 to 176.7   |
|                                |       | M6    |                                           |
+--------------------------------+-------+-------+-------------------------------------------+
| ``VDD``, ``VSS``               | face  | M9    | the vertical straps of the supply mesh    |
+--------------------------------+-------+-------+-------------------------------------------+

Line ``l`` of feed ``f`` is line ``4f + l`` of the ``line_`` ports, and its capture
registers sit in the edge strip next to its ports. The clock ports are in the middle of the north edge
because both trees start from the channel between columns 1 and 2.


Supply and bumps
----------------

The top's grid is a mesh of 1.5 um straps on M8 (horizontal) and M9 (vertical) at a
5 um pitch, one strap of each net in every pitch, so each net has 3.0 um of metal in
every 10 um. M7 straps at 10.8 um join it to the tiles' M6 supply pins.

The mesh is sized for bumps over the block on a 50 um grid centred on the die: 17
columns by 6 rows, the first at (47.795, 40.375), with VDD and VSS in a checkerboard and
VDD at the south-west corner. Bumps of one net are then 70.7 um apart. Each bump feeds
the three M9 straps of its own net under its footprint, which gives 153 feed points per
net. Every static-drop figure below uses these feed points, which are listed in the
``[power]`` section of ``signoff/top.toml``.

The static-drop limit is 3% at 1.25 times full-load power, which is 2.4% at the
full-load workload (all 32 lines at line rate with minimum frames). The top's grid has
2.0% of it and the tile's grid 0.4%.

Power at the workload comes from the power reports of runs T11 and P16 (``make
power-reports``) on the routed netlists with extracted parasitics at the typical
corner:

+------------------------------------------+---------+
| Part                                     | mW      |
+==========================================+=========+
| standard cells, eight tiles              | 144.2   |
+------------------------------------------+---------+
| standard cells, top                      | 12.9    |
+------------------------------------------+---------+
| SRAM, 72 macros at the per-macro         | 108.8   |
| estimate                                 |         |
+------------------------------------------+---------+
| Total                                    | 265.9   |
+------------------------------------------+---------+

With no traffic the standard cells draw 8.4% of their full-load power, and with two
feeds at line rate 31.0%. The memories' own Liberty power (32.6 mW a tile) is listed
beside the estimate in the reports and is not part of this total.

Sign-off's power and drop runs count each memory once, at the same estimate, since they
read the memories' timing from copies of the kit's views with the power groups removed.
They put a tile at 29.8 mW (run T11) and the block at 251.2 mW (run P16), and the
top's drop runs take every tile at that figure.

+----------------------------------------+-----------+----------+----------+
| Static drop at the workload            | Run       | VDD      | VSS      |
+========================================+===========+==========+==========+
| top, sign-off's model with each tile's | P16       | 1.45%    | 1.18%    |
| current on its centre line             |           |          |          |
+----------------------------------------+-----------+----------+----------+
| top, own check (``make top-ir-own``)   | P16       | 0.86%    | 0.88%    |
| with each tile's current over its M6   |           |          |          |
| stripes                                |           |          |          |
+----------------------------------------+-----------+----------+----------+
| tile                                   | T11       | 0.23%    | 0.39%    |
+----------------------------------------+-----------+----------+----------+

Up to run P13 sign-off counted each memory at its Liberty power plus the estimate
(61.5 mW a tile), and read 2.97% and 2.43% at the top. At that power the first mesh
(1.6 um of each net in every 10 um on M8 and M9) read 4.05% and 2.70% by sign-off's
model and 2.39% and 2.17% by the own check in run P4, which set the current mesh.


Clocks
------

+--------------+--------------------------+--------------------+------------------------+
| Port         | Functional mode          | Uncertainty, setup | Shift mode             |
|              |                          | and hold           |                        |
+==============+==========================+====================+========================+
| ``clk_core`` | 1.171875 GHz (853.3 ps)  | 26 ps, 8 ps        | 100 MHz (10 ns)        |
+--------------+--------------------------+--------------------+------------------------+
| ``clk_line`` | 390.625 MHz (2,560 ps),  | 77 ps, 8 ps        | 100 MHz (10 ns)        |
|              | asynchronous to          |                    |                        |
|              | ``clk_core``             |                    |                        |
+--------------+--------------------------+--------------------+------------------------+

Each clock drives an H-tree of fixed BUFx24 cells from a port buffer in the north strip,
down the channel on M7 to the spine centre and along the spine on M6 to the eight tile
clock pins, so every tile pin sees the same buffers and the same wire. The top's
own registers hang from the same port buffer on trees that a buffer chain balances
against the tiles' mean leaf arrival at the slow corner. On ``clk_line`` the register
tree is the later one, and the chain delays the tiles' trunk instead. Every line port
goes to a capture register at the die edge on the block's own ``clk_line`` tree.

Insertion is counted from the block's clock port at the slow corner, as the midpoint of
the early and late arrival. A leaf is every flip-flop, every enable register of a root
gate and every memory clock pin in both levels. The figures below are from flat timing
of both levels on sign-off's parasitics (run F11, on the tile of T12 and the top of
P17).

+------------------------------------------+------------+--------------+--------------+
| At the slow corner                       | Budget     | ``clk_core`` | ``clk_line`` |
+==========================================+============+==============+==============+
| insertion to the latest leaf             | 595 ps     | 542.0 ps     | 553.4 ps     |
+------------------------------------------+------------+--------------+--------------+
| skew over every leaf                     | 100 ps     | 82.3 ps      | 58.2 ps      |
+------------------------------------------+------------+--------------+--------------+
| mean arrival at the top's own registers, |            | 490.5 ps     | 533.8 ps     |
| from which the port budgets count        |            |              |              |
+------------------------------------------+------------+--------------+--------------+


Port budgets
------------

Every port budget counts from the mean clock arrival at the top's own registers on its
clock, not from the clock port. The constraints take as reference the register whose
arrival lies nearest that mean over all corners. At the chip level the block's ports
must therefore be timed with its Liberty views, whose arcs include that arrival. The
project's flat timing takes the same register, found from the top alone, and reports
how far the top's mean lies from the mean of every register of the chip (7.2 ps on
``clk_core`` and 10.6 ps on ``clk_line`` at SS in run F11).

+--------------------------------+--------------+----------------+---------------+
| Ports                          | Clock        | Latest (setup) | Earliest      |
|                                |              |                | (hold)        |
+================================+==============+================+===============+
| ``line_valid``, ``line_sop``,  | ``clk_line`` | 1,020 ps in    | 1,020 ps in   |
| ``line_eop``, ``line_error``,  |              |                |               |
| ``line_empty``, ``line_data``  |              |                |               |
+--------------------------------+--------------+----------------+---------------+
| ``host_valid``, ``host_last``, | ``clk_core`` | 430 ps in      | 430 ps in     |
| ``host_data``                  |              |                |               |
+--------------------------------+--------------+----------------+---------------+
| ``out_ready``                  | ``clk_core`` | 380 ps in      | 380 ps in     |
+--------------------------------+--------------+----------------+---------------+
| ``out_valid``, ``out_data``,   | ``clk_core`` | 380 ps out     | 0 ps out      |
| ``out_words``, ``out_last``,   |              |                |               |
| ``out_empty``, ``out_error``,  |              |                |               |
| ``out_feed``, ``out_session``, |              |                |               |
| ``out_reply``                  |              |                |               |
+--------------------------------+--------------+----------------+---------------+
| ``scan_in``                    | chain's      | 400 ps in      | 0 ps in       |
|                                | clock, shift |                |               |
+--------------------------------+--------------+----------------+---------------+
| ``scan_out``                   | chain's      | 500 ps out     | 0 ps out      |
|                                | clock, shift |                |               |
+--------------------------------+--------------+----------------+---------------+
| ``rst_core_n``, ``rst_line_n`` | none         | asynchronous   |               |
+--------------------------------+--------------+----------------+---------------+

An input interface has one delay for both checks, so its inputs are taken to change at
that time after the reference edge, no later for setup and no earlier for hold. The
shift mode keeps the functional budgets of the line, host and output ports. In the
functional mode ``scan_en`` is held at 0 and the scan ports are not timed. Inside the
block the resets reach the first synchronizer stages within one core period.

Every input, the clocks included, is taken to be driven by ``BUFx8_ASAP7_75t_R`` (the
strongest RVT buffer with a drive of 8 at most), and every output to carry 10 fF. The
chip must not drive a port more weakly or load it more heavily than this.

``host_`` has no ready, and the block takes one host word every cycle. ``out_valid`` and
every other ``out_`` output come from registers, and ``out_ready`` reaches only register
D pins, so the book builder may form ``out_ready`` from ``out_valid``. At full load with
minimum frames ``out_`` carries 0.67 beats per core cycle. While ``out_ready`` is low the
tiles' body buffers fill, and a tile then refuses copies that it has no room for, as the
specification describes under Reserve rule.


Resets
------

``rst_core_n`` and ``rst_line_n`` are active low and asynchronous. Either may be
asserted and released at any time, alone or together. Both clocks must run while
either reset is asserted, because the block synchronizes the resets and resets its
registers synchronously. Each reset must stay low for at least 24 ns, which is derived
in the specification, section Resets.

A core reset restarts the whole core side, including the output stream, so the book
builder should be reset with it or must discard a packet cut off without ``out_last``.
During a core reset ``out_valid`` and the other ``out_`` control outputs are 0, and they
stay 0 until the first beat. ``out_data`` is not reset. A line reset alone drops the
frames in progress on all 32 lines, closes any packet being released from them with
``out_error``, and keeps the configuration, the counters and the sequence state.

A start from power-up is:

1. Start both clocks and assert both resets.
2. Hold both resets low for at least 24 ns.
3. Release both resets.
4. Wait at least 8 core cycles before the first host word.
5. Configure every feed, then start traffic.


Configuring a feed
------------------

After a core reset every session is disabled, so every frame is dropped until its
session is configured. For feed ``f``, send write commands with target ``f`` to:

1. ``CONTROL``: the feed's UDP destination port in bits 31 to 16 and the line enables
   in bits 3 to 0 (0xF for all four paths).
2. ``GAP_LIMIT``: the time in core cycles that a gap may stay open before its numbers
   are declared lost. The reset value 4096 is 3.5 us.
3. ``SESSION_ID[s]``: the session identifier in bits 31 to 0 and 1 in bit 32, for every
   session ``s`` that the feed carries, at most ``SESSIONS`` (8) per feed.

Each write is answered on ``out_`` with ``out_reply`` high. The first arrival of a
session after its identifier write sets its expected sequence number, so the feed may
be running already. Writing a session's identifier again restarts that session and
discards the packets it holds. The host should keep at most four commands unanswered.


Scan
----

The block has full scan in 18 chains. Each chain runs within one clock and one level.
Flop counts are those of the scan shift check on runs T9 and P11.

+------------+--------------+----------------------+--------+--------------------+
| Chain      | Clock        | Registers            | Flops  | Data at            |
|            |              |                      |        | ``scan_out``       |
+============+==============+======================+========+====================+
| ``2t``     | ``clk_core`` | tile ``t`` core side | 11,133 | inverted           |
+------------+--------------+----------------------+--------+--------------------+
| ``2t + 1`` | ``clk_line`` | tile ``t`` line side | 834    | as shifted in      |
+------------+--------------+----------------------+--------+--------------------+
| 16         | ``clk_core`` | top core side        | 6,597  | inverted           |
+------------+--------------+----------------------+--------+--------------------+
| 17         | ``clk_line`` | top line capture     | 2,275  | inverted           |
+------------+--------------+----------------------+--------+--------------------+

``scan_en`` at 1 selects the scan input of every flip-flop and opens every clock gate.
There is no test-mode pin. The reset ports have no effect during shift, because every
synchronizer stage then takes its scan input. A load and unload runs as follows:

1. Set ``scan_en`` to 1 while both clocks are stopped, or at least 300 ps after the last
   edge of either clock and at least 10 ns before the next. The two edges around the
   change are then at least 10.3 ns apart.
2. Run both clocks at 100 MHz in phase. Change ``scan_in`` and sample ``scan_out`` at the
   falling edge, half a period from every capture.
3. Shift 11,133 cycles, the length of the longest chain, to load or unload every chain.
4. Set ``scan_en`` to 0 under the same rule as in step 1, and capture with the
   functional clocks.

The rule for ``scan_en`` is needed because it reaches the test enables of 1,732 clock
gates in each tile (run T9) and 1,302 at the top (run P12), and every scan flip-flop,
and neither mode times it. Flat timing measures its latest arrival at all 119,766 test
enables of the block: 3,107.5 ps at SS and 1,693.8 ps at FF (run F11), well inside the
10 ns. It also checks the hold of every test enable for a change 300 ps after the edge
of the pin's own clock, with 135.4 ps to spare at FF and 140.8 ps at SS (run F11). The
least time after the edge is 164.6 ps at FF, set by the line-edge flip-flops of the top
on ``clk_line``. ``make scan-shift``
shifts a pattern through all 18 chains of the routed netlists in simulation and
compares every bit.


Spare cells
-----------

Both levels hold groups of 21 spare cells for changes in the metal layers alone: 40
groups in each tile and 38 at the top, 7,518 cells in the block (runs T15 and P20). The
specification lists a group's cells and where the groups stand. Every spare is named
``spare_gNN_ROLE``, its inputs lie on its group's tie nets ``spare_gNN_lo`` and
``spare_gNN_hi``, and its outputs are open. The gates, tie cells and tie nets are
dont_touch, so a later change must lift that on the cells that it wires in. The spare
flip-flops take no clock and sit in no scan chain, so a change that clocks one also
decides whether it joins a chain. ``make spares-check`` lists each group's cells, ties
and the farthest logic cell from a group. ``make spares-picture`` draws where the groups
stand, and ``runs/tile_spares_1.png`` and ``runs/top_spares_1.png`` show them for runs
T12 and P17.


Hand-off views
--------------

``make views`` brings the tile and then the top up to date and writes the views of both
levels into ``build/release/views/arb_top`` and ``build/release/views/arb_tile``. With
``RELEASE_FROM`` set to another build folder it takes the layouts found there as they
are. The views are written from each level's final layout, after the ECO stage that
follows routing. None of them is committed to the repository.

+---------+-----------------------------+------------------------------------------------+
| View    | File                        | Contents                                       |
+=========+=============================+================================================+
| GDS     | ``arb_top.gds``             | the block with the tiles' layouts merged       |
+---------+-----------------------------+------------------------------------------------+
| LEF     | ``arb_top.lef``             | abstract with pins on their edges, supply pins |
|         |                             | on M9 and every layer from M1 to M9 closed     |
+---------+-----------------------------+------------------------------------------------+
| Liberty | ``arb_top_CORNER.lib``      | timing model of the functional mode at the     |
|         | (slow, typical, fast)       | corner, written in a session of its own with   |
|         |                             | no driving cell on the inputs, so that the     |
|         |                             | chip's drivers are not counted twice           |
+---------+-----------------------------+------------------------------------------------+
| Netlist | ``arb_top.v``               | the final netlist without fill cells, with     |
|         |                             | ``arb_tile`` instances                         |
+---------+-----------------------------+------------------------------------------------+
| SPEF    | ``arb_top_CORNER.spef``     | parasitics of the top                          |
|         | (slow, typical, fast)       |                                                |
+---------+-----------------------------+------------------------------------------------+
| SDC     | ``arb_top_MODE.sdc``        | the constraints of the mode as they resolve on |
|         | (func, shift)               | the layout, with the port budgets' reference   |
|         |                             | registers named                                |
+---------+-----------------------------+------------------------------------------------+

The tile's folder holds the same set for ``arb_tile``, with the LEF, Liberty and netlist
that the top was built with. The Liberty views cover the functional mode only, so shift
timing must be taken from the shift SDC with the netlist and SPEF. The kit's extraction
rules hold one model, so the three SPEF files of a level are the same extraction.

``make views-check`` confirms that every view of both levels is present, not empty, and
names its level's cell and no other. It does not check their contents. ``make
views-check-bad`` shows it failing on a missing SPEF.


Known limitations
-----------------

Release 1.0 (commit ``8af8b04``) is signed off at the tile (runs T9 and release 1.0)
and not at the top, whose static drop failed while sign-off counted each memory twice.
With each memory counted once, runs T10 and P14 sign off both levels on the same
layouts, and release 1.1 (commit ``2d66c86``) is signed off at both levels. Release 1.2
(commit ``ea47101``, layouts T11 and P16) is signed off at both levels and passes flat
timing through both. Release 1.3 (commit ``28d7edb``, layouts T12 and P17) adds the spare
cells. Release 1.4 is release 1.3 with three of the design review's findings fixed in the
metal layers alone (runs T13 and P18). Release 1.5 (layouts T14 and P19) mends the
design review's findings in the RTL and lays out both levels again. Release 1.6 (layouts
T15 and P20) mends F5, sizes the tile at 53% again and passes flat timing through both
levels (run F14). The top's sign-off stays open on its mutant draw alone, where the
sign-off command does not try its no-output-difference proof at the top. The open items
are:

* A ``VOTE_WINDOW`` write is taken at the next reload, one window later when it arrives in
  a window's last cycle. A host that needs a vote at once after a length change must wait
  out the open window, up to 2^24 cycles.
* A first copy that ends bad when no spare was taken reaches the book builder only
  closed with ``out_error``. This happens when the other lines lag by more than one
  frame, when the first copy released a run, and when the reserve rule left no room.
  The book builder must then recover the number by other means.
* Sign-off's static-drop model puts each tile's whole current on the one vertical line
  through the tile's centre, which no tile draws. The project's own check
  (``make top-ir-own``) spreads each tile's current over its M6 stripes by the tile's
  power map.
* The tile passes DRC rule M4.S.2 only because none of sign-off's sampled windows covers
  a memory's signal pin beside a supply pin of its own abstract. A real memory's layout
  replaces the abstract there.
* ``scan_en`` is timed into no clock-gate test enable or scan flip-flop in either mode.
  It must change only while both clocks are stopped, or at least 300 ps after the last
  edge and at least one shift period before the next edge. Only the project's flat
  timing checks the two times.

These figures are estimates:

* SRAM power is the requirements' per-macro estimate (13.6 mW a tile, 108.8 mW in all),
  in the power reports and in sign-off's power and drop runs.
* The memories have a typical timing view only, so the slow and fast corners time them
  from it with 10% derates. The tile's Liberty views and every timing figure through a
  memory rest on that.
* The static drop rests on those SRAM powers.

The memories are the kit's placeholder macros, whose layout cells are empty. The top's
GDS draws their LEF supply pins on M4 in the top cell, so that the tile's M4 supply vias
land on a pin. Real memories must replace both the cells and these shapes. In the
abstracts of fakeram_256x128 and fakeram_256x64, 102 signal pins share an M4 track with a
supply pin that starts 24 nm further in, closer than the 40 nm of rule M4.S.2. The
stand-in shapes start 40 nm from such a pin, inside the LEF's pin. The tile's own
sign-off draws the abstracts as they are, and passes M4.S.2 only because none of its
windows covers such a pair (run record of P13).
