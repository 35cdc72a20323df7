Heeler-ARB integration
======================

``arb_top`` is one hard block for the chip. It takes the 32 MAC receive interfaces on
``clk_line``, a host configuration stream on ``clk_core``, and gives one 256-bit
valid/ready stream to the book builder on ``clk_core``. It contains eight placed
copies of the hardened ``arb_tile`` and is delivered as one set of views.


Clocks
------

+--------------+-------------------+----------------------------------------+
| Port         | Clock             | Requirement                            |
+==============+===================+========================================+
| ``clk_core`` | 1.171875 GHz      | functional mode, 26 ps setup and 8 ps  |
|              | (853.3 ps)        | hold uncertainty                       |
+--------------+-------------------+----------------------------------------+
| ``clk_line`` | 390.625 MHz (2560 | the clock of all 32 MAC receive ports, |
|              | ps)               | asynchronous to ``clk_core``, 77 ps    |
|              |                   | setup and 8 ps hold uncertainty        |
+--------------+-------------------+----------------------------------------+
| both         | 100 MHz (10 ns)   | scan shift, with ``scan_en`` at 1      |
+--------------+-------------------+----------------------------------------+

The block's tree starts at the clock ports in the north channel between tile columns 1
and 2 and reaches every register within 595 ps, with at most 100 ps of skew. Port
budgets are given against the mean clock arrival at the registers. Every line port
goes to a capture register at the die edge on the block's own ``clk_line`` tree.


Resets
------

``rst_core_n`` and ``rst_line_n`` are active low and asynchronous. Either may be
asserted and released at any time, alone or together. Both clocks must run while
either reset is asserted, because the block synchronizes the resets and resets its
registers synchronously. Each reset must stay low for at least 24 ns, which is derived
in the specification, section Resets.

A core reset restarts the whole core side, including the output stream, so the book
builder should be reset with it or must discard a packet cut off without ``out_last``.
A line reset alone drops the frames in progress on all 32 lines, closes any packet
being released from them with ``out_error``, and keeps the configuration, the counters
and the sequence state.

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
Register and reply formats are in the interface document.


Port budgets
------------

+--------------------------------+--------------+----------------+-------------------------------+
| Ports                          | Clock        | Budget         | Note                          |
+================================+==============+================+===============================+
| ``line_valid``, ``line_sop``,  | ``clk_line`` | 1,020 ps input | MAC receive ports             |
| ``line_eop``, ``line_error``,  |              | delay          |                               |
| ``line_empty``, ``line_data``  |              |                |                               |
+--------------------------------+--------------+----------------+-------------------------------+
| ``host_valid``, ``host_last``, | ``clk_core`` | 430 ps input   |                               |
| ``host_data``                  |              | delay          |                               |
+--------------------------------+--------------+----------------+-------------------------------+
| ``out_valid``, ``out_data``,   | ``clk_core`` | 380 ps output  |                               |
| ``out_words``, ``out_last``,   |              | delay          |                               |
| ``out_empty``, ``out_error``,  |              |                |                               |
| ``out_feed``, ``out_session``, |              |                |                               |
| ``out_reply``                  |              |                |                               |
+--------------------------------+--------------+----------------+-------------------------------+
| ``out_ready``                  | ``clk_core`` | 380 ps input   |                               |
|                                |              | delay          |                               |
+--------------------------------+--------------+----------------+-------------------------------+
| ``scan_in``, ``scan_en``       | chain's      | 4.0 ns input   | shift mode only               |
|                                | clock        | delay          |                               |
+--------------------------------+--------------+----------------+-------------------------------+
| ``scan_out``                   | chain's      | 4.0 ns output  | shift mode only               |
|                                | clock        | delay          |                               |
+--------------------------------+--------------+----------------+-------------------------------+
| ``rst_core_n``, ``rst_line_n`` | none         | asynchronous   | first synchronizer stage only |
+--------------------------------+--------------+----------------+-------------------------------+

The specification chooses the drivers and loads at every port. Every input, the
clocks included, is driven by ``BUFx8_ASAP7_75t_R`` from the kit's RVT INVBUF
library, the strongest buffer with a drive of 8 at most. Every output carries a load of
10 fF. The chip must not drive a port more weakly or load it more heavily than this.

``host_`` has no ready. The block takes one host word every cycle, so the host may send
back to back. ``out_`` carries at most 0.67 beats per core cycle at full load with
minimum frames, so ``out_ready`` may be low for part of the time. While it is low, the
tiles' buffers fill and the arbiter drops packets that it cannot store, as the
specification describes under Reserve rule.


Scan
----

+---------------+--------------+----------------------+
| Chain         | Clock        | Registers            |
+===============+==============+======================+
| ``2t`` (0 to  | ``clk_core`` | tile ``t`` core side |
| 14 even)      |              |                      |
+---------------+--------------+----------------------+
| ``2t + 1`` (1 | ``clk_line`` | tile ``t`` line side |
| to 15 odd)    |              |                      |
+---------------+--------------+----------------------+
| 16            | ``clk_core`` | top core side        |
+---------------+--------------+----------------------+
| 17            | ``clk_line`` | top line capture     |
+---------------+--------------+----------------------+

``scan_en`` at 1 selects the scan inputs of every flip-flop and opens every clock gate.
Shift runs both clocks at 100 MHz. Capture uses the functional clocks with ``scan_en``
at 0. There is no test-mode pin, and the resets are not controlled during shift.


Hand-off views
--------------

+---------+--------------------------------------------------------------+
| View    | Contents                                                     |
+=========+==============================================================+
| GDS     | the block with its eight tiles merged                        |
+---------+--------------------------------------------------------------+
| LEF     | abstract of ``arb_top`` with pins on their die edges,        |
|         | obstructions on M1 to M7, supply on M8 and M9                |
+---------+--------------------------------------------------------------+
| Liberty | timing of ``arb_top`` at the slow and fast corners, for each |
|         | mode                                                         |
+---------+--------------------------------------------------------------+
| Netlist | the final Verilog netlist of ``arb_top`` and ``arb_tile``    |
+---------+--------------------------------------------------------------+
| SPEF    | parasitics of the top and of the tile                        |
+---------+--------------------------------------------------------------+
| SDC     | the functional and shift constraints of ``arb_top``          |
+---------+--------------------------------------------------------------+

The Makefile builds every view from the checkout. Until the block signs off, the views
come from the best routed database, and the README says so.
