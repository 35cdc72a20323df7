Heeler-ARB interface
====================

``arb_top`` has the line, host, output and scan ports of the block. Each ``arb_tile``
has four lines, a 64-bit egress stream to the top, a configuration bus, the timestamp,
and the vote events. Every port on ``clk_core`` or ``clk_line`` is sampled and driven on
the rising edge. Widths are in bits, and an array of per-line or per-feed fields puts
element ``i`` of width ``W`` in bits ``[W*i+W-1:W*i]``.


Top ports
---------

+-----------------+-----+-------+--------------+---------------------------------------------------------+
| Port            | Dir | Width | Clock        | Meaning                                                 |
+=================+=====+=======+==============+=========================================================+
| ``clk_core``    | in  | 1     |              | core clock, 1.171875 GHz                                |
+-----------------+-----+-------+--------------+---------------------------------------------------------+
| ``clk_line``    | in  | 1     |              | line clock, 390.625 MHz, asynchronous to ``clk_core``   |
+-----------------+-----+-------+--------------+---------------------------------------------------------+
| ``rst_core_n``  | in  | 1     | async        | core reset, active low                                  |
+-----------------+-----+-------+--------------+---------------------------------------------------------+
| ``rst_line_n``  | in  | 1     | async        | line reset, active low                                  |
+-----------------+-----+-------+--------------+---------------------------------------------------------+
| ``line_valid``  | in  | 32    | ``clk_line`` | word valid on line ``i = 4f + l`` (feed ``f``, path     |
|                 |     |       |              | ``l``)                                                  |
+-----------------+-----+-------+--------------+---------------------------------------------------------+
| ``line_sop``    | in  | 32    | ``clk_line`` | first word of a frame                                   |
+-----------------+-----+-------+--------------+---------------------------------------------------------+
| ``line_eop``    | in  | 32    | ``clk_line`` | last word of a frame                                    |
+-----------------+-----+-------+--------------+---------------------------------------------------------+
| ``line_error``  | in  | 32    | ``clk_line`` | MAC error, meaningful with ``line_eop``                 |
+-----------------+-----+-------+--------------+---------------------------------------------------------+
| ``line_empty``  | in  | 96    | ``clk_line`` | unused bytes of the last word (0 to 7), meaningful with |
|                 |     |       |              | ``line_eop``, line ``i`` in ``[3i+2:3i]``               |
+-----------------+-----+-------+--------------+---------------------------------------------------------+
| ``line_data``   | in  | 2048  | ``clk_line`` | frame word, line ``i`` in ``[64i+63:64i]``              |
+-----------------+-----+-------+--------------+---------------------------------------------------------+
| ``host_valid``  | in  | 1     | ``clk_core`` | host word valid                                         |
+-----------------+-----+-------+--------------+---------------------------------------------------------+
| ``host_last``   | in  | 1     | ``clk_core`` | last word of a configuration packet                     |
+-----------------+-----+-------+--------------+---------------------------------------------------------+
| ``host_data``   | in  | 64    | ``clk_core`` | host word                                               |
+-----------------+-----+-------+--------------+---------------------------------------------------------+
| ``out_valid``   | out | 1     | ``clk_core`` | beat valid                                              |
+-----------------+-----+-------+--------------+---------------------------------------------------------+
| ``out_ready``   | in  | 1     | ``clk_core`` | beat taken when high with ``out_valid``                 |
+-----------------+-----+-------+--------------+---------------------------------------------------------+
| ``out_data``    | out | 256   | ``clk_core`` | up to four words, word ``j`` in ``[64j+63:64j]``        |
+-----------------+-----+-------+--------------+---------------------------------------------------------+
| ``out_words``   | out | 2     | ``clk_core`` | valid words in the beat minus one                       |
+-----------------+-----+-------+--------------+---------------------------------------------------------+
| ``out_last``    | out | 1     | ``clk_core`` | the beat holds the last word of a packet or a reply     |
+-----------------+-----+-------+--------------+---------------------------------------------------------+
| ``out_empty``   | out | 3     | ``clk_core`` | unused bytes of the last word, with ``out_last``        |
+-----------------+-----+-------+--------------+---------------------------------------------------------+
| ``out_error``   | out | 1     | ``clk_core`` | with ``out_last``: the packet ended bad                 |
+-----------------+-----+-------+--------------+---------------------------------------------------------+
| ``out_feed``    | out | 3     | ``clk_core`` | feed of a packet beat, target of a reply                |
+-----------------+-----+-------+--------------+---------------------------------------------------------+
| ``out_session`` | out | 4     | ``clk_core`` | session index of a packet beat, 0 for a reply           |
+-----------------+-----+-------+--------------+---------------------------------------------------------+
| ``out_reply``   | out | 1     | ``clk_core`` | the beat is a configuration reply                       |
+-----------------+-----+-------+--------------+---------------------------------------------------------+
| ``scan_en``     | in  | 1     |              | shift enable, 0 in the functional mode                  |
+-----------------+-----+-------+--------------+---------------------------------------------------------+
| ``scan_in``     | in  | 18    | chain's      | chain inputs                                            |
|                 |     |       | clock        |                                                         |
+-----------------+-----+-------+--------------+---------------------------------------------------------+
| ``scan_out``    | out | 18    | chain's      | chain outputs                                           |
|                 |     |       | clock        |                                                         |
+-----------------+-----+-------+--------------+---------------------------------------------------------+

Chain ``2t`` runs on ``clk_core`` and chain ``2t + 1`` on ``clk_line`` in tile ``t``.
Chains 16 and 17 are the top's own, on ``clk_core`` and ``clk_line``.


Tile ports
----------

+-------------------+-----+-------+--------------+--------------------------------------------------+
| Port              | Dir | Width | Clock        | Meaning                                          |
+===================+=====+=======+==============+==================================================+
| ``clk_core``,     | in  | 1     |              | clocks                                           |
| ``clk_line``      |     |       |              |                                                  |
+-------------------+-----+-------+--------------+--------------------------------------------------+
| ``rst_core_n``,   | in  | 1     | async        | resets, active low                               |
| ``rst_line_n``    |     |       |              |                                                  |
+-------------------+-----+-------+--------------+--------------------------------------------------+
| ``line_valid``,   | in  | 4     | ``clk_line`` | as at the top, line ``l`` in bit ``l``           |
| ``line_sop``,     |     |       |              |                                                  |
| ``line_eop``,     |     |       |              |                                                  |
| ``line_error``    |     |       |              |                                                  |
+-------------------+-----+-------+--------------+--------------------------------------------------+
| ``line_empty``    | in  | 12    | ``clk_line`` | line ``l`` in ``[3l+2:3l]``                      |
+-------------------+-----+-------+--------------+--------------------------------------------------+
| ``line_data``     | in  | 256   | ``clk_line`` | line ``l`` in ``[64l+63:64l]``                   |
+-------------------+-----+-------+--------------+--------------------------------------------------+
| ``egr_valid``     | out | 1     | ``clk_core`` | egress word valid                                |
+-------------------+-----+-------+--------------+--------------------------------------------------+
| ``egr_ready``     | in  | 1     | ``clk_core`` | egress word taken when high with ``egr_valid``   |
+-------------------+-----+-------+--------------+--------------------------------------------------+
| ``egr_data``      | out | 64    | ``clk_core`` | body word                                        |
+-------------------+-----+-------+--------------+--------------------------------------------------+
| ``egr_first``     | out | 1     | ``clk_core`` | first body word (frame word 6) of a packet       |
+-------------------+-----+-------+--------------+--------------------------------------------------+
| ``egr_last``      | out | 1     | ``clk_core`` | last word of a packet                            |
+-------------------+-----+-------+--------------+--------------------------------------------------+
| ``egr_empty``     | out | 3     | ``clk_core`` | unused bytes of the last word, with ``egr_last`` |
+-------------------+-----+-------+--------------+--------------------------------------------------+
| ``egr_error``     | out | 1     | ``clk_core`` | with ``egr_last``: the copy ended bad            |
+-------------------+-----+-------+--------------+--------------------------------------------------+
| ``egr_session``   | out | 4     | ``clk_core`` | session index, on every word                     |
+-------------------+-----+-------+--------------+--------------------------------------------------+
| ``cfg_req``       | in  | 1     | ``clk_core`` | register request                                 |
+-------------------+-----+-------+--------------+--------------------------------------------------+
| ``cfg_write``     | in  | 1     | ``clk_core`` | 1 write, 0 read                                  |
+-------------------+-----+-------+--------------+--------------------------------------------------+
| ``cfg_addr``      | in  | 12    | ``clk_core`` | register word address                            |
+-------------------+-----+-------+--------------+--------------------------------------------------+
| ``cfg_wdata``     | in  | 64    | ``clk_core`` | write data                                       |
+-------------------+-----+-------+--------------+--------------------------------------------------+
| ``cfg_ack``       | out | 1     | ``clk_core`` | one-cycle acknowledge                            |
+-------------------+-----+-------+--------------+--------------------------------------------------+
| ``cfg_rdata``     | out | 64    | ``clk_core`` | read data, with ``cfg_ack``                      |
+-------------------+-----+-------+--------------+--------------------------------------------------+
| ``cfg_error``     | out | 1     | ``clk_core`` | with ``cfg_ack``: no register at that address    |
+-------------------+-----+-------+--------------+--------------------------------------------------+
| ``ts_value``      | in  | 64    | ``clk_core`` | core cycles since the core reset ended           |
+-------------------+-----+-------+--------------+--------------------------------------------------+
| ``stat_loss``     | out | 4     | ``clk_core`` | one pulse per loss event, per line               |
+-------------------+-----+-------+--------------+--------------------------------------------------+
| ``stat_mismatch`` | out | 4     | ``clk_core`` | one pulse per mismatch event, per line           |
+-------------------+-----+-------+--------------+--------------------------------------------------+
| ``stat_active``   | out | 1     | ``clk_core`` | one pulse per FIRST answer                       |
+-------------------+-----+-------+--------------+--------------------------------------------------+
| ``vote_healthy``  | in  | 4     | ``clk_core`` | vote result per path, readable in ``STATUS``     |
+-------------------+-----+-------+--------------+--------------------------------------------------+
| ``scan_en``       | in  | 1     |              | shift enable                                     |
+-------------------+-----+-------+--------------+--------------------------------------------------+
| ``scan_in``,      | in, | 2     | chain's      | chain 0 on ``clk_core``, chain 1 on ``clk_line`` |
| ``scan_out``      | out |       | clock        |                                                  |
+-------------------+-----+-------+--------------+--------------------------------------------------+

Every tile output comes straight from a flip-flop, and every core-side input goes into
a flip-flop with little logic in front. ``ts_value`` is not registered at the top. The
tile's line inputs are driven by the top's capture registers at the die edge and carry
each word one line cycle after the top's ports.


Line interface
--------------

A frame is a run of words with ``line_valid`` high, from the word with ``line_sop`` to
the word with ``line_eop``. ``line_valid`` may be low between words of a frame. There
is no ready, so every valid word must be taken. Words with ``line_valid`` high outside
a frame are dropped. While ``line_valid`` is low the other line inputs carry no meaning. The frame format, header checks and end conditions are given in
the specification, section Packet format.


Egress stream
-------------

A word moves when ``egr_valid`` and ``egr_ready`` are both high at a clock edge. Once
``egr_valid`` is high it stays high, with every ``egr_`` output stable, until the word
moves. Packets leave whole and one after another, from the word with ``egr_first`` to
the word with ``egr_last``. ``egr_valid`` can be low between words of a packet while
the copy is still arriving. ``egr_session`` is the same on every word of a packet.
``egr_empty`` is meaningful only with ``egr_last`` and ``egr_error`` low. The unused
bytes of a last word carry no meaning. A copy that ends bad after word 6 alone has left is
closed by one more word with ``egr_last`` and ``egr_error``, whose data carry no meaning.

The sequence numbers of a session increase from packet to packet with one exception. A
packet closed with ``egr_error`` can be followed by a second packet with the same number,
the spare, which is clean unless it ended bad too. A number never comes a third time.


Output stream
-------------

A beat moves when ``out_valid`` and ``out_ready`` are both high at a clock edge. Once
``out_valid`` is high it stays high, with every ``out_`` output stable, until the beat
moves. Every ``out_`` output comes from a register and ``out_ready`` reaches only
register inputs, so ``out_ready`` may be formed from ``out_valid``. From a core reset
until the first beat, ``out_valid`` and the other control outputs are 0, and
``out_data`` is not reset. Words fill a beat from ``out_data[63:0]`` upwards, and words
above ``out_words`` carry no meaning.

A beat carries words of one packet or one reply. The first beat of a packet holds its
first word, and the beat with ``out_last`` holds its last. Every beat except the first
and the last of a packet holds four words. Beats of one feed come in order and packets
of one feed never interleave, so a feed's next beat after ``out_last`` starts a new
packet. Beats of different feeds interleave freely.

A number can reach ``out_`` twice in a session, first in a packet closed with
``out_error`` and then, before any higher number of the session, in a clean packet taken
from another line. The book builder should drop the errored packet and take the second.
When the second packet is also closed with ``out_error``, or does not come, the number
must be recovered by other means.

A reply is one beat:

+----------------------+------------------------------------------------------------+
| Field                | Value                                                      |
+======================+============================================================+
| ``out_reply``,       | 1                                                          |
| ``out_last``         |                                                            |
+----------------------+------------------------------------------------------------+
| ``out_words``        | 1 (two words)                                              |
+----------------------+------------------------------------------------------------+
| ``out_data[63:0]``   | the command's header word with the status in bits 43 to 40 |
+----------------------+------------------------------------------------------------+
| ``out_data[127:64]`` | read data, 0 for a write or a status other than 0          |
+----------------------+------------------------------------------------------------+
| ``out_feed``         | target bits 2 to 0                                         |
+----------------------+------------------------------------------------------------+
| ``out_session``,     | 0                                                          |
| ``out_error``,       |                                                            |
| ``out_empty``        |                                                            |
+----------------------+------------------------------------------------------------+


Configuration packets
---------------------

A command is one host packet, a run of words with ``host_valid`` high that ends with
``host_last``. The host stream has no ready, and ``host_valid`` may be low between
words.

+-------------+-------------------------------+
| Word 0 bits | Field                         |
+=============+===============================+
| 63-56       | opcode: 0x01 read, 0x02 write |
+-------------+-------------------------------+
| 55-48       | tag, returned in the reply    |
+-------------+-------------------------------+
| 47-44       | target: 0 to 7 tile, 8 top    |
+-------------+-------------------------------+
| 43-12       | ignored                       |
+-------------+-------------------------------+
| 11-0        | register word address         |
+-------------+-------------------------------+

A read is one word. A write is two words, the second being the data.

+--------+----------------------------------------------------------+
| Status | Meaning                                                  |
+========+==========================================================+
| 0      | done                                                     |
+--------+----------------------------------------------------------+
| 1      | opcode other than 0x01 or 0x02, or a packet of the wrong |
|        | length, whatever the target and address                  |
+--------+----------------------------------------------------------+
| 2      | no register at that address, or a target above 8         |
+--------+----------------------------------------------------------+

Commands are carried out one at a time in the order received, and replies leave in
the same order. A command takes an entry of the four-entry reply queue when its last
word arrives. When all four entries are taken, the command is neither carried out nor
answered and ``REPLY_DROPS`` counts it. An entry is free again when its reply moves to the
output stage, which holds two beats, so with ``out_`` stalled up to six commands are carried
out and answered. The host should therefore keep at most four
commands unanswered. A write to a read-only register is done with status 0 and
changes nothing, except for the counters that a write clears.


Configuration bus
-----------------

The top raises ``cfg_req`` with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata``, and holds
all four stable until ``cfg_ack``. It then drops ``cfg_req`` for at least one cycle
before the next request. The tile raises ``cfg_ack`` for exactly one cycle per request,
with ``cfg_rdata`` and ``cfg_error``, within 16 core cycles of the first cycle of
``cfg_req``, the wake of its clock gate included. A write takes effect in the cycle
of ``cfg_ack``. ``cfg_rdata`` is 0 for a write and for an error. The top sends one
request at a time.


Tile registers
--------------

Registers are 64 bits wide at word addresses. Bits not listed read as 0 and are
ignored on write. ``s`` is a session index below ``SESSIONS`` and ``l`` a line.

+---------------+----------------------+-------------+--------------------------------------------------------------+
| Address       | Name                 | Access      | Fields                                                       |
+===============+======================+=============+==============================================================+
| 0x000 + ``s`` | ``SESSION_ID[s]``    | RW          | [31:0] identifier, [32] enable, reset 0. A write makes the   |
|               |                      |             | session not adopted.                                         |
+---------------+----------------------+-------------+--------------------------------------------------------------+
| 0x020         | ``GAP_LIMIT``        | RW          | [19:0] gap timer limit in core cycles, reset 4096 (3.5 us).  |
|               |                      |             | 0 expires the timer at once.                                 |
+---------------+----------------------+-------------+--------------------------------------------------------------+
| 0x021         | ``CONTROL``          | RW          | [3:0] line enables, reset 0xF. [31:16] UDP destination port, |
|               |                      |             | reset 30000.                                                 |
+---------------+----------------------+-------------+--------------------------------------------------------------+
| 0x022         | ``STATUS``           | RO          | [3:0] ``vote_healthy``, [10:4] free blocks, [18:12] free     |
|               |                      |             | descriptors                                                  |
+---------------+----------------------+-------------+--------------------------------------------------------------+
| 0x040 + ``s`` | ``EXPECTED[s]``      | RO          | [63:0] the session's expected value                          |
+---------------+----------------------+-------------+--------------------------------------------------------------+
| 0x080 + 8     | ``LINE_COUNT[l][k]`` | RO, a write | counter ``k`` of line ``l``, below                           |
| ``l`` + ``k`` |                      | clears      |                                                              |
+---------------+----------------------+-------------+--------------------------------------------------------------+
| 0x0A0         | ``TILE_COUNT``       | RO, a write | [15:0] refused for lack of space, [31:16] beyond window,     |
|               |                      | clears      | [47:32] gap expiries                                         |
+---------------+----------------------+-------------+--------------------------------------------------------------+

+-------+------------------------------+--------+
| ``k`` | Counter                      | Width  |
+=======+==============================+========+
| 0     | first copies                 | [31:0] |
+-------+------------------------------+--------+
| 1     | late copies                  | [31:0] |
+-------+------------------------------+--------+
| 2     | loss events                  | [31:0] |
+-------+------------------------------+--------+
| 3     | mismatches                   | [31:0] |
+-------+------------------------------+--------+
| 4     | bad ends                     | [31:0] |
+-------+------------------------------+--------+
| 5     | header drops                 | [31:0] |
+-------+------------------------------+--------+
| 6     | latency sum, core cycles     | [47:0] |
+-------+------------------------------+--------+
| 7     | latency maximum, core cycles | [15:0] |
+-------+------------------------------+--------+

Every counter wraps. Every other address has no register and gives ``cfg_error``.
The events behind the counters are defined in the specification, section Statistics.


Top registers
-------------

+---------+--------------------+--------+------------------------------------------------------------+
| Address | Name               | Access | Fields                                                     |
+=========+====================+========+============================================================+
| 0x00    | ``VOTE_WINDOW``    | RW     | [23:0] window in core cycles, reset 65536. A write takes   |
|         |                    |        | effect from the next window, so the open window closes     |
|         |                    |        | with its vote. A write that arrives in a window's last     |
|         |                    |        | cycle takes effect one window later. 0 counts as 2^24.     |
+---------+--------------------+--------+------------------------------------------------------------+
| 0x01    | ``VOTE_THRESHOLD`` | RW     | [15:0], reset 0. A tile calls a line bad when its loss and |
|         |                    |        | mismatch events in the window exceed this. A write takes   |
|         |                    |        | effect from the next window.                               |
+---------+--------------------+--------+------------------------------------------------------------+
| 0x02    | ``VOTE_RESULT``    | RO     | [3:0] healthy paths, reset 0xF                             |
+---------+--------------------+--------+------------------------------------------------------------+
| 0x03    | ``REPLY_DROPS``    | RO     | [31:0] commands dropped with the reply queue full, wraps   |
+---------+--------------------+--------+------------------------------------------------------------+
| 0x04    | ``TIMESTAMP``      | RO     | [63:0] ``ts_value``                                        |
+---------+--------------------+--------+------------------------------------------------------------+


Contention
----------

+--------------------------------+--------------------------------------------------------------+
| Requests that meet             | Outcome                                                      |
+================================+==============================================================+
| copies of one session and      | FIRST to the lowest line, LATE to the others, in one pass.   |
| number at the engine in one    | After an in-order FIRST that can take a spare, the next      |
| cycle                          | lowest line comes back in a following pass and is answered   |
|                                | SPARE unless a copy that reached the engine in the next      |
|                                | cycle was answered SPARE first. Copies whose words reach the |
|                                | ports in one line cycle can reach the engine one core cycle  |
|                                | apart, so which of them is FIRST and which is the spare is   |
|                                | free.                                                        |
+--------------------------------+--------------------------------------------------------------+
| an in-order candidate and      | the in-order candidate first                                 |
| candidates above the expected  |                                                              |
| value                          |                                                              |
+--------------------------------+--------------------------------------------------------------+
| other candidates at the engine | order free                                                   |
+--------------------------------+--------------------------------------------------------------+
| a ``SESSION_ID`` write and an  | the write first, so the request finds the session not        |
| unanswered request of that     | adopted                                                      |
| session                        |                                                              |
+--------------------------------+--------------------------------------------------------------+
| two enabled sessions with one  | the lower session index                                      |
| identifier                     |                                                              |
+--------------------------------+--------------------------------------------------------------+
| end reports of one slot        | in the order in which the copies end on their lines; copies  |
|                                | that end in one line cycle first copy first, then increasing |
|                                | line order, the hash written before any compare              |
+--------------------------------+--------------------------------------------------------------+
| a slot initialization and an   | the initialization first                                     |
| end report in one cycle        |                                                              |
+--------------------------------+--------------------------------------------------------------+
| line writes at the body-buffer | word 6 of a copy first, otherwise order free, each line's    |
| banks                          | words in order                                               |
+--------------------------------+--------------------------------------------------------------+
| feed beats at the output       | round robin, order free, at most seven other beats ahead of  |
| arbiter                        | a ready beat                                                 |
+--------------------------------+--------------------------------------------------------------+
| a reply and a feed beat        | the feed beat                                                |
+--------------------------------+--------------------------------------------------------------+
| a command with the reply queue | dropped and counted in ``REPLY_DROPS``                       |
| full                           |                                                              |
+--------------------------------+--------------------------------------------------------------+
| a counter event and a write    | the event is kept, so the counter reads its amount           |
| that clears the counter        |                                                              |
+--------------------------------+--------------------------------------------------------------+
| a ``line_sop`` inside an open  | the open copy ends bad and the new frame starts              |
| frame                          |                                                              |
+--------------------------------+--------------------------------------------------------------+
