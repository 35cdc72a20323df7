Heeler-ARB specification
========================

Heeler-ARB is a quorum arbiter for sequenced market-data feeds. Each of eight feeds
arrives as identical UDP packets on four redundant 25GbE lines. The arbiter releases
every sequence number of a session once, in order, on its first arrival from any line,
and delivers the eight deduplicated feeds on one 256-bit stream to the book builder.
It is built in ASAP7 for a 1.171875 GHz core clock as eight copies of one hardened
tile and a top level that holds the shared logic.

Port lists, stream rules and register fields are given in the interface document.


Levels and names
----------------

+-------+--------------+----------------------------+---------------+------------------+------------------+
| Level | Module       | Instances                  | Sign-off name | Planned cells    | First estimate   |
+=======+==============+============================+===============+==================+==================+
| Tile  | ``arb_tile`` | ``u_tile0`` to ``u_tile7`` | ``tile``      | 55,000           | 26,000           |
+-------+--------------+----------------------------+---------------+------------------+------------------+
| Top   | ``arb_top``  | design top                 | ``top``       | 23,000 own cells | 14,000 own cells |
+-------+--------------+----------------------------+---------------+------------------+------------------+

The first synthesis gave 54,689 cells for the tile at 8 sessions and 22,775 for the
top's own logic, about twice the first estimates, so the planned sizes follow the
synthesized counts. The size check of the sign-off command allows 1.5 times a planned
count of 52,000 for the tile and 28,000 for the top.

Feed ``f`` is served by ``u_tile<f>``. Line ``l`` of every feed arrives over physical
network path ``l`` (0 to 3), so the top line index is ``4f + l``. The tile is hardened
once and placed eight times with no parameter override.

The package ``arb_pkg`` holds the sizes. ``SESSIONS`` is 8, the lowest of the
accepted 8 to 16, because the first synthesis of the tile at 12 sessions gave 56,371
cells against the first estimate of 26,000 and 8 sessions come nearest. ``WINDOW`` is
32 sequence numbers, the body buffer has 64 descriptors and 64 blocks of 16 words, and
``RESERVE_BLOCKS`` is 12.

The cells of each unit come from a synthesis that keeps every unit whole (``make
unit-cells``). Unit borders stop some optimization, so the sums lie 3% (tile) and 10% (top) above the
flat synthesis that the layout uses.

+-------------------------+-----------+--------+
| Tile unit               | Instances | Cells  |
+=========================+===========+========+
| ``line_ingress``        | 4         | 14,307 |
+-------------------------+-----------+--------+
| ``seq_engine``          | 1         | 8,214  |
+-------------------------+-----------+--------+
| ``seq_table``           | 1         | 3,132  |
+-------------------------+-----------+--------+
| ``body_buffer``         | 1         | 23,630 |
+-------------------------+-----------+--------+
| ``line_stats``          | 1         | 4,962  |
+-------------------------+-----------+--------+
| ``tile_config``         | 1         | 1,827  |
+-------------------------+-----------+--------+
| gates and synchronizers |           | 102    |
+-------------------------+-----------+--------+
| Total                   |           | 56,174 |
+-------------------------+-----------+--------+

+-------------------+-----------+--------+
| Top unit          | Instances | Cells  |
+===================+===========+========+
| ``line_edge``     | 32        | 5,056  |
+-------------------+-----------+--------+
| ``merge_spine``   | 8         | 1,890  |
+-------------------+-----------+--------+
| ``merge_packer``  | 8         | 8,855  |
+-------------------+-----------+--------+
| ``merge_arbiter`` | 1         | 2,633  |
+-------------------+-----------+--------+
| ``host_decoder``  | 1         | 3,217  |
+-------------------+-----------+--------+
| ``health_vote``   | 1         | 2,982  |
+-------------------+-----------+--------+
| ``timestamp``     | 1         | 308    |
+-------------------+-----------+--------+
| resets and gates  |           | 21     |
+-------------------+-----------+--------+
| Total             |           | 24,962 |
+-------------------+-----------+--------+

Each tile contains, in pipeline order:

+-------------------+-------------------+----------------------------------------+--------------------------+
| Unit              | Instance          | Function                               | Memory                   |
+===================+===================+========================================+==========================+
| Line ingress (x4) | ``u_ingress0..3`` | capture, clock crossing, header parse, | ``fakeregfile_64x64``    |
|                   |                   | CRC-32C                                |                          |
+-------------------+-------------------+----------------------------------------+--------------------------+
| Sequence engine   | ``u_seq``         | expected value, held bitmap and gap    | flip-flops               |
|                   |                   | timer per session, release decisions   |                          |
+-------------------+-------------------+----------------------------------------+--------------------------+
| Sequence table    | ``u_seqtab``      | first-copy hash, arrival mask, first   | 2 x ``fakeram_256x64``   |
|                   |                   | line and first-arrival time per slot   |                          |
+-------------------+-------------------+----------------------------------------+--------------------------+
| Body buffer       | ``u_body``        | first-copy words, release list, egress | 2 x ``fakeram_256x128``, |
|                   |                   |                                        | ``fakeram7_64x28``       |
+-------------------+-------------------+----------------------------------------+--------------------------+
| Statistics        | ``u_stats``       | per-line counters and vote events      | flip-flops               |
+-------------------+-------------------+----------------------------------------+--------------------------+
| Configuration     | ``u_cfg``         | registers and the ``cfg_`` bus         | flip-flops               |
+-------------------+-------------------+----------------------------------------+--------------------------+

There are nine macros per tile and 72 in all. Every macro, clock gate and synchronizer
is instantiated through a wrapper (``sram_*``, ``clock_gate``, ``sync_bit``,
``sync_reset``). The kit has no usable model for ``fakeram7_64x28`` or
``fakeregfile_64x64``, so the project keeps its own simulation models of all four
macros.

The top contains a capture register for every line signal at the die edge, the merge
of the eight egress streams onto ``out_``, the 64-bit timestamp, the health vote and
the configuration decoder.


Clocks and modes
----------------

+--------------+--------------+----------+--------------------------+-----------------------------+
| Clock        | Frequency    | Period   | Setup / hold uncertainty | Use                         |
+==============+==============+==========+==========================+=============================+
| ``clk_core`` | 1.171875 GHz | 853.3 ps | 26 / 8 ps                | everything but line capture |
+--------------+--------------+----------+--------------------------+-----------------------------+
| ``clk_line`` | 390.625 MHz  | 2560 ps  | 77 / 8 ps                | the 32 MAC receive ports    |
+--------------+--------------+----------+--------------------------+-----------------------------+

The core clock is three times the line word rate. The two clocks are asynchronous.
Every crossing is a Gray-coded FIFO pointer, the tile's two-bit Gray line time or a flag
through a two-stage ``sync_bit``, or a reset through a three-stage ``sync_reset``.

The functional mode is ``func``. In the ``shift`` mode both clock ports run at 100 MHz
(10 ns) under the same clock names and ``scan_en`` is 1. Capture uses the functional
clocks and constraints. There is no test-mode pin. ``scan_en`` drives the test
enable of every clock gate, so every gate is open while the chains shift.


Resets
------

``rst_core_n`` and ``rst_line_n`` are active low and asynchronous at the ports. Every
tile synchronizes each of them into both clock domains through three stages. The top
synchronizes ``rst_core_n`` into ``clk_core`` and ``rst_line_n`` into ``clk_line``, also
through three stages. ASAP7 has no scan flip-flop with an asynchronous reset, so the
port reset enters only the D input of the first synchronizer stage and every other
register is reset synchronously. Assertion therefore needs both clocks running, and every
root clock gate is held open while a synchronized reset is asserted. Each level bounds its
own reset wires by one core period (853.3 ps), the top from the port to a tile pin and the
tile from its pin to the first stages, so a reset reaches every first stage within two
core periods, which the margin of the minimum length covers.

While either reset is asserted, both halves of every clock crossing are held in
reset: the FIFO write and read pointers, the capture stage, and the parse and CRC
state. Line words are dropped until the next ``line_sop`` after both resets have
ended.

Effect of each reset
~~~~~~~~~~~~~~~~~~~~

+---------------------------------------+----------------------+----------------------+---------------+
| State                                 | ``rst_core_n`` alone | ``rst_line_n`` alone | both          |
+=======================================+======================+======================+===============+
| Capture, FIFOs, parse and CRC         | reset                | reset                | reset         |
+---------------------------------------+----------------------+----------------------+---------------+
| Line capture at the die edge          | kept                 | reset                | reset         |
+---------------------------------------+----------------------+----------------------+---------------+
| Open copies on the lines              | abandoned            | end bad              | abandoned     |
+---------------------------------------+----------------------+----------------------+---------------+
| Engine state, held packets, timers    | reset                | kept                 | reset         |
+---------------------------------------+----------------------+----------------------+---------------+
| Sequence table slots                  | all unused           | kept                 | all unused    |
+---------------------------------------+----------------------+----------------------+---------------+
| Body buffer and egress                | emptied              | kept                 | emptied       |
+---------------------------------------+----------------------+----------------------+---------------+
| Counters and configuration registers  | reset values         | kept                 | reset values  |
+---------------------------------------+----------------------+----------------------+---------------+
| Top merge, reply queue, vote, decoder | reset                | kept                 | reset         |
+---------------------------------------+----------------------+----------------------+---------------+
| Timestamp                             | restarts at 0        | kept                 | restarts at 0 |
+---------------------------------------+----------------------+----------------------+---------------+

A core reset restarts the core side of the whole block. A packet partly sent on
``out_`` is cut off without ``out_last``, so the book builder must restart its own
stream state with the arbiter's core reset. After a core reset every session is
disabled and every frame is a header drop until the host writes the session
identifiers. Sequence-table slots written before a core reset are never read as
valid afterwards, so they give no loss, mismatch or latency event.

A line reset alone drops the frames in progress on all 32 lines and keeps everything
behind the engine. Every copy whose words were being written to the body buffer ends
bad, and its packet is closed with ``egr_error`` as described under Error closing. Every
copy answered FIRST, SPARE or LATE whose end was not yet reported, one answered during
the reset included, reports a bad end, which counts on its line.
The gap timers keep running, so numbers that no line delivers during the reset are
declared lost in the normal way.

Minimum length
~~~~~~~~~~~~~~

A reset must be held long enough to pass both synchronizers, to open the clock gates
and to reach every register behind them. The parts are added without overlap:

+---------------------------------------+----------------+-----------+
| Part                                  | Cycles         | Time (ns) |
+=======================================+================+===========+
| line-domain synchronizer              | 3 line         | 7.68      |
+---------------------------------------+----------------+-----------+
| core-domain synchronizer              | 3 core         | 2.56      |
+---------------------------------------+----------------+-----------+
| gate wake (tile-root enable flop and  | 4 core         | 3.41      |
| latch, line core root below it)       |                |           |
+---------------------------------------+----------------+-----------+
| port edge just after a clock edge     | 1 line, 1 core | 3.41      |
+---------------------------------------+----------------+-----------+
| first edge behind the open gates with | 1 line, 1 core | 3.41      |
| reset applied                         |                |           |
+---------------------------------------+----------------+-----------+
| Total                                 |                | 20.48     |
+---------------------------------------+----------------+-----------+

The minimum length of each reset, alone or together, is 24 ns, which leaves 3.5 ns of
margin. Both clocks must run for the whole reset.

Ports during and after reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No port accepts a transfer while the logic behind it is in reset.

+------------+------------------------------------------+
| Port group | While in reset, and after the reset ends |
+============+==========================================+
| ``line_``  | Words are dropped and not counted. A     |
|            | frame whose ``line_sop`` comes in the    |
|            | first three line cycles after the later  |
|            | reset rises is dropped whole, and one    |
|            | whose ``line_sop`` comes from the fifth  |
|            | line cycle on is taken. The fourth cycle |
|            | may go either way, and so may the third  |
|            | when ``rst_core_n`` rises last.          |
+------------+------------------------------------------+
| ``host_``  | Words are ignored during a core reset    |
|            | and in the first three core cycles after |
|            | ``rst_core_n`` rises, and taken from the |
|            | eighth cycle on. The host must not send  |
|            | in cycles 4 to 7 and must not resume a   |
|            | packet that a reset cut.                 |
+------------+------------------------------------------+
| ``out_``   | ``out_valid`` is low. ``out_ready`` is   |
|            | ignored.                                 |
+------------+------------------------------------------+
| ``egr_``   | ``egr_valid`` is low. ``egr_ready`` is   |
|            | ignored.                                 |
+------------+------------------------------------------+
| ``cfg_``   | ``cfg_ack`` stays low. A request held    |
|            | through a reset is served after the      |
|            | reset ends.                              |
+------------+------------------------------------------+
| ``stat_``  | No pulses.                               |
+------------+------------------------------------------+


Packet format
-------------

The MAC delivers a frame without FCS as one 64-bit word per line cycle while
``line_valid`` is high, with ``line_sop`` on word 0, ``line_eop`` on the last word,
and ``line_empty`` and ``line_error`` meaningful only with ``line_eop``. The MAC never
waits, so the line interface has no ready. The top registers every line signal once
at the die edge, so each word reaches the tile's line pins one line cycle after it is
at the top's ports. The latency bounds start at the tile's FIFO and are not changed by
this cycle. Byte lanes are little-endian: frame byte ``8k + i`` is
``line_data[8i+7:8i]`` of word ``k``, and the unused bytes of the last word are the
highest lanes. Multi-byte header fields are big-endian in the frame.

+-------+-------------+------------------------------+-----------------------------+
| Bytes | Word, lanes | Field                        | Check                       |
+=======+=============+==============================+=============================+
| 12-13 | 1, 4-5      | ethertype                    | 0x0800                      |
+-------+-------------+------------------------------+-----------------------------+
| 14    | 1, 6        | IP version and header length | 0x45                        |
+-------+-------------+------------------------------+-----------------------------+
| 23    | 2, 7        | IP protocol                  | 17 (UDP)                    |
+-------+-------------+------------------------------+-----------------------------+
| 36-37 | 4, 4-5      | UDP destination port         | equals the tile's port      |
+-------+-------------+------------------------------+-----------------------------+
| 38-39 | 4, 6-7      | UDP length ``U``             | 26 <= ``U`` <= 1480         |
+-------+-------------+------------------------------+-----------------------------+
| 42-45 | 5, 2-5      | session identifier           | enabled in a ``SESSION_ID`` |
+-------+-------------+------------------------------+-----------------------------+
| 46-47 | 5, 6-7      | message count                | ignored                     |
+-------+-------------+------------------------------+-----------------------------+
| 48-55 | 6           | sequence number, 64 bits     | none; a session's numbers   |
|       |             |                              | must stay below             |
|       |             |                              | 2\ :sup:`64` - 1            |
+-------+-------------+------------------------------+-----------------------------+

The frame holds ``34 + U`` bytes. The body is frame bytes 48 to ``33 + U``, which is
``U - 14`` bytes in ``ceil((U - 14) / 8)`` words, starting with word 6. A minimum frame
(``U`` = 26) is 60 bytes in 8 words with a 2-word body and 4 empty bytes. A maximum
frame (``U`` = 1480) is 1514 bytes in 190 words with a 184-word body and 6 empty bytes.

A frame is a header drop when any check above fails, when its session identifier
matches no enabled ``SESSION_ID``, when its line is disabled in ``CONTROL``, or when
the frame ends before word 6, by ``line_eop`` or by a new ``line_sop``. Nothing of a header drop reaches the engine, and the
line's header-drop counter counts it. When two enabled sessions have the same
identifier, the lower session index is taken.

A copy ends clean when ``line_eop`` comes exactly at byte ``34 + U`` with
``line_error`` low. It ends bad on ``line_error``, on ``line_eop`` early (truncated) or
late (length mismatch, in which case words past the body are not stored), on a
``line_sop`` before ``line_eop`` (the open copy ends bad and the new frame starts), and
on a reset in mid-frame.

The hash of a copy is the CRC-32C (polynomial 0x1EDC6F41, reflected, initial value and
final XOR 0xFFFFFFFF) over the body words in frame byte order, with the unused bytes of
the last word set to zero, and with the body length in bytes (``U - 14``) then XORed
into bits 15 to 0. Only equality of hashes is used.


Sequence rules
--------------

Each session ``s`` keeps an expected value (the next number to release), an adopted
flag, a held bitmap of ``WINDOW`` bits in which bit ``i`` marks number
``expected + 1 + i`` as held in the body buffer, a gap timer and a beyond-window flag.

Answers
~~~~~~~

A request carries the session and the sequence number ``n`` of a copy once its word 6
is readable. The engine answers FIRST (the copy is stored and will be released), LATE
(the number was taken already, and only the hash is checked), SPARE (the copy is stored
in case the first copy ends bad, as described under Spare copies) or DROP (the rest of
the frame is discarded and the line's arrival is not recorded).

+-----------------------------------------+-----------------------------------------+
| Case                                    | Answer                                  |
+=========================================+=========================================+
| session not adopted, ``n`` >= expected  | FIRST, released at once. ``n`` is       |
|                                         | adopted and expected becomes ``n + 1``. |
+-----------------------------------------+-----------------------------------------+
| ``n`` = expected                        | FIRST, released at once. Expected moves |
|                                         | past ``n`` and past the whole run of    |
|                                         | held numbers that follows, and that run |
|                                         | is released as one list in order.       |
+-----------------------------------------+-----------------------------------------+
| expected < ``n`` <= expected + 32, held | LATE                                    |
+-----------------------------------------+-----------------------------------------+
| expected < ``n`` <= expected + 32, not  | FIRST and held, if the reserve rule     |
| held                                    | allows, otherwise DROP                  |
+-----------------------------------------+-----------------------------------------+
| ``n`` > expected + 32                   | DROP, and the beyond-window flag is set |
+-----------------------------------------+-----------------------------------------+
| ``n`` = expected - 1, the session armed | SPARE, if the reserve rule for a held   |
| for a spare                             | FIRST allows, otherwise LATE            |
+-----------------------------------------+-----------------------------------------+
| ``n`` < expected otherwise, adopted or  | LATE                                    |
| not                                     |                                         |
+-----------------------------------------+-----------------------------------------+

A held FIRST, a held request refused by the reserve rule and a beyond-window DROP
start the gap timer if it is not running. After an in-order FIRST or an expiry, the timer
restarts if held bits remain, or after an expiry if an arrival beyond the window was seen,
and stops otherwise. A SPARE answer leaves it as it is.

The expected value never decreases except when a core reset or an identifier write
sets it to 0. Each ingress compares ``n`` with the session's expected value when word 6
arrives and flags the request as late when ``n`` is below it and as in order when
``n`` equals it. The request reaches the engine two cycles later and keeps its flags
while it waits. A late request never enters the compare and update loop and is
answered LATE in the cycle after the request. A stale comparison can only make a late
copy look like a candidate, which the loop then answers LATE. There are two exceptions.
A late flag taken before an identifier write of the session is not trusted, and a late
request of a session armed for a spare whose number has the low six bits of the armed
number may be that spare. Both are taken as candidates. The compare and update loop takes two
cycles through the session select, so the engine takes at most one candidate every two
cycles.

Adoption
~~~~~~~~

A session is not adopted after a core reset and after any write of its
``SESSION_ID`` register, and both set its expected value to 0. The first arrival after
either is therefore adopted whatever its number, so a feed can start at any number. A
write of ``SESSION_ID`` also clears the session's held bitmap and stops its timer. Its
held packets are discarded without release and their space returns to the free pool
once their copies have ended, except those of a run that the engine released before the
write took effect, which is sent whole. Discarded numbers are not counted as lost.

When all lines lose more than a window of packets, every arrival is beyond the window.
The first of them starts the gap timer. When the timer expires with nothing held, the
session leaves the adopted state but keeps its expected value. The next arrival at or
above the expected value is adopted, and an arrival below it is answered LATE. A copy
that a slow line delivers after the outage can thus never release a number a second
time.

Gap timer
~~~~~~~~~

The timer expires ``GAP_LIMIT`` core cycles after it starts or restarts. At expiry with
numbers held, the numbers from the expected value up to the lowest held number are
declared lost, expected moves to the lowest held number, and the run from there is
released as for an in-order arrival. An expiry that declares numbers lost is one loss
event on every line, however many numbers it skips. The gap expiry counter of the tile
counts every expiry, with or without numbers held. At expiry with nothing held, the session leaves the adopted state with
its expected value unchanged, and no loss is counted, because the number of missing
packets is unknown.

Reserve rule
~~~~~~~~~~~~

A FIRST answer allocates one descriptor and ``ceil(words / 16)`` blocks, counting every
earlier allocation. An in-order FIRST needs that much free. A held FIRST needs in
addition ``RESERVE_BLOCKS`` (12) blocks and one descriptor left free afterwards. Twelve
blocks hold 192 words, so an in-order maximum frame (184 words) always fits behind
held packets. A request that does not fit is answered DROP and counted as refused, and
its number is not marked, so a later line can still deliver it. The engine never waits
for space, so the pause of the ingress after word 6 stays bounded. Space returns when a
packet has left the egress.

Engine priority
~~~~~~~~~~~~~~~

Candidates flagged in order are served before candidates above the expected value,
and those before candidates with an untrusted late flag. All requests for the same
session and number that are pending in the same cycle are answered in one pass, with
FIRST to the lowest line and LATE to the others. Among other candidates of the same
class the order is free. With late copies bypassing the loop and equal copies merged,
an in-order candidate waits behind at most the one pass already in the loop, and is
selected at most two cycles after it reaches the engine, or three when a gap expiry took
the select stage in the cycle before. The release list looks up a run eight numbers a
cycle, and no pass starts while a released run waits for it. Every request is therefore
answered at most 24 core cycles after its word 6 becomes readable. A packet released
ahead of an in-order arrival moves the start of its latency bound, as Latency bounds
describes.

An in-order flag goes stale when the loop moves its session's expected value after the
flag was taken. A copy of the number that the loop has just passed would then compete
as in order and could take the next pass from an in-order request of another session.
A request whose session's expected value has moved since its flags were taken
therefore gets no in-order priority.

A request stays valid in the cycle in which its answer is valid, because the ingress
drops it at the next clock edge. The arbiter and the late path ignore a line in that
cycle, so no request is answered twice.

A write of ``SESSION_ID`` takes effect before any request of that session that the
engine has not yet answered. A request that is in the loop when the write takes effect
is decided as the first arrival after the write. It is adopted, answered FIRST and
released at once (or answered DROP when the in-order room is missing), and expected
becomes ``n + 1``. No held packet and no run release is made from the state that the
write cleared.


Release and egress
------------------

Packets are released in the order of the engine's in-order FIRST answers, SPARE
answers and run releases. The egress sends released packets whole, one after another, each from word 6
to its last word. Words leave cut-through, as soon as they are written, so
``egr_valid`` can drop between the words of a packet. The sequence number thus leaves
in the first word of every packet, and ``egr_session`` gives the session index.

Error closing
~~~~~~~~~~~~~

A first copy that ends bad after part of it has left is closed with ``egr_error`` on
its last word. It carries every body word that arrived up to the word with ``line_eop``
(the last body word on a late ``line_eop``), or up to the last word before the
``line_sop`` that cut it. The egress sends word 6 as soon as it is written. From word 7
on, it holds back the most recent word of an open copy until the next word or the end
arrives, so the error sits on a real word. A copy that ends bad after word 6 alone has
left is closed by one more word that carries ``egr_last`` and ``egr_error``, whose data
carry no meaning. When the end is known before word 6 leaves, word 6 carries them. Word 6
of a copy answered FIRST is always written, so only a line reset can close a first copy
with nothing sent. A bad end counts on the copy's line as a bad end, never
as a mismatch, and the session's hash for that number is taken from the next copy that
ends clean.

Spare copies
~~~~~~~~~~~~

A first copy released cut-through can still end bad, and later copies of its number are
normally answered LATE, so their bodies are not stored. To give the book builder a clean
packet in that case, one later copy of the number is kept as a spare.

An in-order FIRST answer (including an adoption) that releases no run arms its session
for a spare. The next candidate of the same session whose number is expected - 1 is
answered SPARE if the reserve rule for a held FIRST allows, and LATE otherwise. A SPARE
answer, a later in-order FIRST, a timer expiry and an identifier write disarm the
session, so a number has at most one spare. When copies of the number meet the
in-order FIRST in one pass, the lowest of the other lines is left unanswered and the
others are answered LATE. The unanswered copy comes back in a following pass and is the
spare, unless a copy that reached the engine in the next cycle was answered SPARE first.
Each line's word 6 becomes readable when that line's own pointer crossing resolves, so
copies whose words reach the ports in one line cycle can reach the engine one core cycle
apart, and which of them is FIRST and which is the spare is free.

The ingress writes a spare's body like that of a first copy and reports its end as a
later copy. The spare takes its place in the release list when it is answered, so it
follows its first copy and precedes every later number of its session. Packets of other
sessions can lie between the two. The egress does not fetch a spare until every packet
ahead of it has left, and then looks at the last packet of the session, which is the
first copy:

* If the first copy ended clean, the spare is dropped without sending any word, and its
  space returns once its own copy has ended.
* If the first copy ended bad, the spare is sent as a packet of its own, cut-through. If
  it ends bad too, it is closed with ``egr_error`` in the same way. There is no second
  spare.

The book builder thus sees the number twice, first closed with ``out_error`` and then
clean, before the next number of the session.

Known limitation: corrupt first copy without a spare
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When no spare was taken, a first copy that ends bad is still delivered only closed with
``out_error``. This happens when the other lines lag by more than one frame, so that the
next number is answered before any later copy of the bad one arrives, when the first
copy released a run, and when the reserve rule left no room. The book builder must then
recover the number by its own means. This is open.


Sequence table
--------------

The table has one slot per session and number modulo 32 (512 slots). A slot holds the
first copy's hash and a hash-valid bit, the arrival mask of the four lines, the first
line, a tag (bits 14 to 5 of the number) and the first-arrival time (bits 14 to 0 of
``ts_value`` when word 6 of the earliest copy answered in the FIRST pass became
readable). A spare is a later copy to
the table.

A FIRST answer initializes the number's slot. If the old slot is valid, every line
missing from its arrival mask gets a loss event. Each copy answered FIRST, SPARE or
LATE reports its end. If the slot's tag differs, the copy is too late for its slot and is
counted only as late, with no compare and no change to the mask. Otherwise the line's
mask bit is set, a late copy's latency is recorded, and a clean copy either writes the
hash (when none is valid) or is compared with it. A difference is a mismatch event on
the compared copy's line.

End reports reach the table in the order in which the copies end on their lines. The
tile counts line cycles in a two-bit Gray line time on ``clk_line``, which crosses into
``clk_core`` once for all four lines. Each ingress records the line time of the edge that
writes an end record into its FIFO, and the report reaches the table 32 core cycles after
the crossed line time first shows that value. Copies that end in the same line cycle
therefore reach the table in the same cycle, whichever core cycle each line's own pointer
crossing resolves in. The two crossings resolve at most one core cycle apart, so a report
leaves 31 to 33 core cycles after its end record becomes readable. With the engine's
answer bound, an ingress reads an end record at most 20 core cycles after it becomes
readable, within the 27 that the delay absorbs. Operations on one slot are served in
order of arrival.
A slot initialization is served before any end report of the same cycle. End reports of
the same slot in the same cycle are served first copy first, then in increasing line
order, and a hash write is
served before any later read of the slot. Copies that end in the same cycle are
compared directly with the hash being written, so aligned copies never read an old
hash. When the first copy ends bad in the same cycle, the lowest line that ends clean
writes the hash.

A copy answered DROP leaves its line's bit clear, so it counts as a loss event on that
line when the slot is reused unless the line delivers the number again.


Statistics
----------

Every line has eight counters (the ``LINE_COUNT`` registers) and every tile one set of
refusal counters (``TILE_COUNT``). The events are:

+---------------+-----------------------------------------+
| Event         | Counted when                            |
+===============+=========================================+
| first copy    | the engine answers FIRST                |
+---------------+-----------------------------------------+
| late copy     | the engine answers LATE or SPARE,       |
|               | including copies too late for their     |
|               | slot                                    |
+---------------+-----------------------------------------+
| loss          | a line is missing from a valid slot's   |
|               | mask when the slot is reused, and once  |
|               | on every line for every timer expiry    |
|               | that declares numbers lost              |
+---------------+-----------------------------------------+
| mismatch      | a clean late copy's hash differs from   |
|               | the slot's hash                         |
+---------------+-----------------------------------------+
| bad end       | a copy answered FIRST, SPARE or LATE    |
|               | ends bad                                |
+---------------+-----------------------------------------+
| header drop   | a frame is dropped at the header        |
+---------------+-----------------------------------------+
| latency       | a late copy within its slot adds its    |
|               | word-6 time minus the first copy's, in  |
|               | core cycles modulo 2\ :sup:`15`, to the |
|               | sum and the maximum                     |
+---------------+-----------------------------------------+
| refused       | a request is answered DROP for lack of  |
|               | space                                   |
+---------------+-----------------------------------------+
| beyond window | an arrival is above the window          |
+---------------+-----------------------------------------+
| gap expiry    | the gap timer expires                   |
+---------------+-----------------------------------------+

``stat_loss`` and ``stat_mismatch`` pulse once per event and line, and ``stat_active``
pulses once per FIRST answer. A second loss event of a line in the same cycle pulses in a
following cycle. A SPARE answer counts as a late copy and never as a first
copy, a spare refused for lack of room is answered LATE and not counted as refused, and a
dropped spare counts nowhere else.


Health vote
-----------

The top counts every tile's loss and mismatch pulses per line over a window of
``VOTE_WINDOW`` core cycles. At the end of each window every tile that pulsed
``stat_active`` in it votes. A voting tile calls line ``l`` bad when its loss and
mismatch events on that line in the window exceed ``VOTE_THRESHOLD``, and good
otherwise. Path ``l`` is healthy when strictly more voting tiles call it good than bad,
so a tie is unhealthy. With no voting tile the previous result stays. The result
resets to all healthy (0xF), is readable in ``VOTE_RESULT``, and is sent to every tile
as ``vote_healthy``. Quiet tiles thus never outvote the tiles that carry traffic.


Configuration
-------------

The host sends configuration packets on ``host_`` and the replies come back on
``out_`` with ``out_reply`` high. A packet reads or writes one 64-bit register of a tile
or of the top. The decoder accepts one host word every cycle. Commands are carried out
one at a time in the order received, and each reply carries the command's header word
with a status. A command takes an entry of the four-entry reply queue when its last
word arrives. When all four are taken, the command is neither carried out nor answered,
and ``REPLY_DROPS`` counts it. An entry is free again when its reply moves to the output
stage, which holds two beats, so with ``out_`` stalled up to six commands are carried out
and answered. The top reaches a tile over the ``cfg_`` bus and holds
``cfg_req`` until the tile acknowledges. Packet, reply and register formats are in the
interface document.

A feed is configured by writing its UDP destination port and line enables in
``CONTROL``, the gap limit in ``GAP_LIMIT``, and one ``SESSION_ID`` register with the
enable bit for every session that the feed carries.


Output stream
-------------

Each tile's egress is captured beside the tile, where a three-entry FIFO and a packer
form its beats, and the beats run along the spine to the output arbiter at the west end.
A beat of ``out_`` carries words of one packet only, filled from ``out_data[63:0]``
upwards. The beat that holds word 6 is sent as soon as it can be, partly filled if need
be, and the later beats of the packet are filled to four words, except the last. Every
beat of a packet carries ``out_feed`` (the tile) and ``out_session`` (the session
index within the feed), so the book builder can keep sequence numbers per session.
Packets of one feed never interleave. Beats of different feeds do.

The output arbiter serves the feeds round robin, one beat per feed per turn. Which
feed goes first is free, but a ready beat waits for at most seven beats of other feeds.
Replies are served only when no feed beat is ready. A minimum frame takes two beats,
so eight feeds at full load need 0.67 beats per core cycle.


Latency bounds
--------------

+-------+---------------------------------------+------------------------------------------+-----------+
| Level | From                                  | To                                       | Bound     |
+=======+=======================================+==========================================+===========+
| Tile  | the core cycle in which the FIFO word | the cycle in which that word is valid at | 16 cycles |
|       | holding word 6 becomes readable (the  | the egress (``egr_valid`` and            |           |
|       | synchronized write pointer covers it) | ``egr_first``)                           |           |
+-------+---------------------------------------+------------------------------------------+-----------+
| Top   | ``egr_valid`` and ``egr_first`` at a  | ``out_valid`` with that word             | 14 cycles |
|       | tile port                             |                                          |           |
+-------+---------------------------------------+------------------------------------------+-----------+

The tile bound holds for an in-order first arrival, an adoption included, with
``egr_ready`` high. When a packet released before it is still leaving the tile (spares
included, whether sent or dropped), the bound runs from the cycle after that packet has
left. Word 6 does not wait for word 7 or for the end, so a pause of the line after word 6
does not delay it. Word 6 is readable at most two line cycles and three core cycles after
the line edge at which the top's ports sample it. The top bound holds with ``out_ready`` high once every earlier beat of the same feed has
left.

Cut-through never holds a packet's tail back for a later packet. Two more rules bound
the rest of a packet, both with ``out_ready`` high:

* The last word of a released packet whose copy has ended reaches ``out_`` within 64
  core cycles of the line cycle in which its ``line_eop`` is sampled at the ports,
  whatever the feed's next packet does, once the feed's earlier packets have left
  ``out_`` when its word 6 becomes readable. The pipeline needs about 33 cycles at full load
  on all 32 lines and 47 in the errors run, so 64 leaves margin for contention.
* Words that are already in the body buffer when a packet starts on the egress (a held
  packet released with its run, or a spare) leave the tile at one word per core cycle
  while ``egr_ready`` is high. When no other feed has a beat ready, the beats after the
  first of such a packet reach ``out_`` at most five core cycles apart: the packer takes
  no word into a full beat until the arbiter's registered take frees it, so four words
  take five cycles. That is 0.8 words per core cycle for one feed, well above the
  line's 1/3.

Tile pipeline
~~~~~~~~~~~~~

+---------------------------------------+--------+
| Step                                  | Cycles |
+=======================================+========+
| FIFO read                             | 2      |
+---------------------------------------+--------+
| parse and session lookup              | 2      |
+---------------------------------------+--------+
| arbitration                           | 1      |
+---------------------------------------+--------+
| wait behind the pass in the loop      | 3      |
+---------------------------------------+--------+
| engine compare and update             | 2      |
+---------------------------------------+--------+
| answer to the ingress                 | 1      |
+---------------------------------------+--------+
| word-6 write and commit               | 1      |
+---------------------------------------+--------+
| body-buffer read                      | 2      |
+---------------------------------------+--------+
| egress register                       | 1      |
+---------------------------------------+--------+
| Worst case                            | 15     |
+---------------------------------------+--------+

Only words from word 6 on are written to the body buffer, so no word waits while the
engine decides. Word 6 is written alone as soon as the answer reaches the ingress, ahead
of other lines' writes at its bank, and is written again with word 7 in the full row.
The release and the descriptor fetch run beside the write. The ingress stops reading its FIFO after word 6 until the answer
arrives, and the FIFO absorbs the pause. The FIFO read port runs at one word per core
cycle against 4/3 words per core cycle into the tile at full line rate, and first
copies are at most one line's rate in the long run.

Top pipeline
~~~~~~~~~~~~

The fixed path is 4 cycles: egress capture 1, packer 1, registered take 1 and output
register 1. The take is a register, so that ``out_ready`` reaches only the output stage
at the west end: the output register, the valid bit of its one skid entry, the take
registers and the round-robin pointer. The skid entry loads on every take, because a
take always finds it free, and the output register has no clock gate. ``out_ready``
thus reaches only register D pins and never a gate enable, which is checked a clock
tree stage ahead of its registers. All eight tiles can release word 6 in
the same cycle because every line shares ``clk_line``, and the round robin then adds at
most 7 cycles, which gives 11 against the bound of 14.


Clock gating
------------

With no traffic the standard-cell power must fall to 15% of full load, so no large
tree runs free. Root gates sit at the top of each tile's tree and in front of each
line's capture registers at the die edge.

+---------------------+------------------------------+------------------------------------------+
| Gate                | Clock                        | Enable                                   |
+=====================+==============================+==========================================+
| Tile root           | ``clk_core`` at the tile pin | any line busy, engine, table or buffer   |
|                     |                              | work pending, egress valid, ``cfg_req``, |
|                     |                              | or a synchronized reset                  |
+---------------------+------------------------------+------------------------------------------+
| Line core root (x4) | tile-root output             | that line's FIFO not empty or frame in   |
|                     |                              | progress, or reset                       |
+---------------------+------------------------------+------------------------------------------+
| Line root (x4)      | ``clk_line`` at the tile pin | that line's ``line_valid`` port, data in |
|                     |                              | the capture stage, or the line-domain    |
|                     |                              | reset                                    |
+---------------------+------------------------------+------------------------------------------+
| Line edge (x32)     | ``clk_line`` in the top      | that line's ``line_valid`` port, the     |
|                     |                              | captured valid, or the top's             |
|                     |                              | line-domain reset                        |
+---------------------+------------------------------+------------------------------------------+

The line-edge and line-root enables are taken from ``line_valid`` without a register,
so the first word after an idle line is captured at its own edge at the die edge and
again one line cycle later in the tile. The top holds ``cfg_req`` until the tile
acknowledges, so a request to a gated tile is never lost. Every enable includes the
synchronized reset, so the gates are open while a reset is asserted.

The tile-root and line-core enables come from flip-flops on the ungated branch,
clocked at the leaves' insertion delay and never from an early branch, with at most a
few gates before the clock gate. Their timing at the budgeted insertion is given under
Clock structure.

Only the reset, pointer and line-time synchronizers, the enable flip-flops, the line
activity flags and the line time on ``clk_line``, the tile's hold counter and the line
time's tick counter run on ungated clocks. Synthesis adds
register-level gates below the roots, so that at least 92% of
flip-flops sit behind a gate. Every SRAM enable is low whenever its unit has no work.
A quiet line wakes in about six core cycles, against the 192 core cycles that its
64-word FIFO takes to fill at line rate.


Floorplan
---------

The die holds two rows of four tiles about a horizontal spine. The upper row is placed
R0 and the lower row MX, so every tile has its line edge at the die edge and its spine
edge on the spine.

Tile outline
~~~~~~~~~~~~

The first estimate takes 26,000 cells at about 0.1 um\ :sup:`2` each and the nine
macros, at 53% utilization and a 3:2 aspect ratio (width to height):

+-----------------------+----------------+---------------------+
| Item                  | Arithmetic     | Area (um\ :sup:`2`) |
+=======================+================+=====================+
| standard cells        | 26,000 x 0.1   | 2,600               |
+-----------------------+----------------+---------------------+
| FIFO macros           | 4 x 8.36 x 28  | 936                 |
+-----------------------+----------------+---------------------+
| sequence-table macros | 2 x 16.72 x 42 | 1,404               |
+-----------------------+----------------+---------------------+
| body-buffer macros    | 2 x 16.72 x 84 | 2,809               |
+-----------------------+----------------+---------------------+
| descriptor store      | 14.63 x 6      | 88                  |
+-----------------------+----------------+---------------------+
| Total                 |                | 7,838               |
+-----------------------+----------------+---------------------+
| Core at 53%           | 7,838 / 0.53   | 14,788              |
+-----------------------+----------------+---------------------+

A 3:2 core of 14,788 um\ :sup:`2` is 148.9 by 99.3 um. Rounded up to the placement
grid (0.054 um sites, 0.27 um rows) the tile core would be 149.04 by 99.36 um.

The synthesized tile is far larger than the estimate, so the floorplan takes its size
from the netlist. The scan flops' extra area is counted ahead of the swap, and the clock
tree, hold buffers, repair and taps add about 11% to the cell area by the routed layout:

+-----------------------------+------------------------------+---------------------+
| Item                        | Arithmetic                   | Area (um\ :sup:`2`) |
+=============================+==============================+=====================+
| synthesized cells           | 60,860 cells, 9 macros (T15) | 8,880               |
+-----------------------------+------------------------------+---------------------+
| scan flops' extra area      |                              | 920                 |
+-----------------------------+------------------------------+---------------------+
| growth to the routed layout | 9,800 x 0.11                 | 1,078               |
+-----------------------------+------------------------------+---------------------+
| macros                      | as above                     | 5,238               |
+-----------------------------+------------------------------+---------------------+
| Core at 53%                 | 16,116 / 0.53                | 30,407              |
+-----------------------------+------------------------------+---------------------+

A 3:2 core of 30,407 um\ :sup:`2` is 213.68 by 142.29 um. The routed tile of run T15
fills it to 53.12%.

Inside the tile (R0, lines on the north edge, spine on the south edge):

* The four FIFO macros stand along the north edge, each under its own line's pins.
* The body-buffer macros stand against the west and east core edges from the south
  edge up, the western one flipped MY, so both pin edges face inward. At 84 um they
  leave 58 um at the north edge, so the FIFO macros stand clear of them.
* The sequence-table macros are at the centre, beside the sequence engine.
* The descriptor store is at the south edge next to the egress pins.
* Macro halos leave room for hold buffers on the macro pins, and narrow channels get
  soft blockages.

Egress, ``cfg_``, ``ts_value``, ``stat_`` and ``vote_healthy`` pins are on the south
edge and line pins on the north edge, with the clock pins at the middle of the south
edge.

Die
~~~

Channels between tiles are 10 um (at most 12 um), the spine is 30 um, a 6 um strip at
the north and south edges holds the line ports' buffers and capture registers, and
a margin is kept at the west and east edges. With the first estimate the die would be
about 646 by 241 um. With the routed tile's outline of 215.838 by 144.450 um the die
is 895.590 by 330.750 um (0.296 mm\ :sup:`2`), with channels of 10.00 um and a spine of
29.97 um. The channels have no rows, and hard placement blockages keep the placer out of
them. The ``out_`` and ``host_`` ports are on the west
edge at the spine. ``clk_core``, ``clk_line`` and both resets enter on the north edge in
the channel between columns 1 and 2, so the top's tree starts at the die centre and
reaches the eight tile clock pins over equal paths.

The spine's logic stands in boxes where a placement left alone could stretch one path.
The timestamp counter has a 20 um box at the spine centre, so that its fan-out reaches
every tile equally. The configuration decoder's ``reply_drops`` counter has a box at the
mean place of its 32 registers after a first global placement, sized so that the
registers fill 15% of it, and placement then runs again. Its reads pull each bit toward
the reply word that carries it, and in one placement the counter spread over 140 um of
the spine and its increment missed setup by 100 ps.


Clock structure
---------------

Both clocks enter on the north die edge in the channel between columns 1 and 2. Each
clock has an H-tree of its own to the eight tile clock pins, which sit at the middle of
each tile's spine edge. A port buffer in the north strip drives the channel on M7 down to
the spine centre. From there the trunk runs along the spine on M6 through a centre
buffer, and on each side a repeater and a half point, to a column buffer between the
R0 and MX tile pins of each column. These are fixed BUFx24 cells, so each tile pin sees the same four buffers
below the port buffer and the same wire. The trunk wires keep the least width with
double spacing, because the width tables of M4 to M7 hold no double width. After
detailed routing, a delay cell between the repeater and the half point of the earlier
side evens out the routed sides, chosen at both corners on extracted parasitics. The
top's own registers take their trees from the same channel net, and a chain of BUFx4
cells balances each register tree against the mean arrival of the tiles' leaves: on the
register tree where it comes earlier (``clk_core``), on the trunk ahead of its port buffer
where it comes later (``clk_line``).

Insertion is counted from the top's clock port at the slow corner, as the midpoint of
the early and late arrival, so the 5% derates are taken out. Both clocks and both
corners keep to these budgets:

+-------------------------------+--------------------+--------------------------------+
| Part                          | Budget             | Aim                            |
+===============================+====================+================================+
| top port to every tile pin    | at most 280 ps on  | matched within 15 ps           |
|                               | ``clk_core``, 360  |                                |
|                               | ps on ``clk_line`` |                                |
+-------------------------------+--------------------+--------------------------------+
| tile pin to every tile leaf   | at most 280 ps     | at most 60 ps between earliest |
|                               |                    | and latest leaf                |
+-------------------------------+--------------------+--------------------------------+
| top port to the top's own     | the tiles' mean    | within the tiles' leaf spread  |
| registers                     | leaf arrival       |                                |
+-------------------------------+--------------------+--------------------------------+
| top port to any register      | at most 595 ps     | 560 ps                         |
+-------------------------------+--------------------+--------------------------------+
| skew over every register      | at most 100 ps     |                                |
+-------------------------------+--------------------+--------------------------------+

Every pin of both trees, buffers, gates and leaves at both levels, keeps its slew at or
below 100 ps at every corner and in every mode. The constraints of both levels state it
(``set_max_transition -clock_path``). The kit's clock buffers are characterized for
input slews up to 320 ps, and 100 ps keeps each clock pin between the 80 ps and 160 ps
points of their tables with room for the slow corner.

A leaf is every flip-flop, every enable register of a root gate and every memory clock
pin. The first routed pass did not hold the earlier split of 200 ps at the top and 350
ps in the tile: the top took 303 to 327 ps to the tile pins and the tile 219 to 298 ps,
and the top's registers were balanced to the tiles' latest leaves, 620 ps in all (flat
timing run F1).

The top's tree builder learns each tile's insertion from the tile's timing views, whose
clock pins carry the tile's earliest and latest pin-to-leaf delay (``min_clock_tree_path``
and ``max_clock_tree_path``). The tile pins are driven by the matched trunk, not
balanced against the top's registers. The BUFx4 chain aims the mean of the top's
registers at the tile pins' arrival plus the mean of those two figures at the slow
corner, corrected for the amount by which routing moves each register tree against the
tiles (7 ps later on ``clk_core`` and 28 ps earlier on ``clk_line`` in run P15). On
``clk_core`` the register tree comes earlier, the chain delays it, and the fast corner
then lands earlier than the tiles, which costs no budget.

The ``clk_line`` register tree serves the 2,275 line-edge registers in the north and
south edge strips, two levels of clock gates deep, and arrives about 110 ps after the
tiles' mean leaf at the placement estimate. A tree for each strip from its own root came
no earlier (north 515 to 565 ps, south 475 to 570 ps, against 502 to 579 ps for the
single tree). Its chain therefore delays the tiles' trunk instead, three BUFx4 cells
between the port and the trunk's port buffer, and the tiles' leaves fall inside the
registers' range. Flat timing reads the tile pins at 340 to 352 ps, the tiles' leaves at 496 to 518 ps and the top's
line registers at 505 to 568 ps at SS, 71.9 ps of skew (run F10). That is why the tile
pins of ``clk_line`` have 360 ps and not 280. The insertion to the latest leaf stays
within 595 ps (568.2 ps), and the skew through both levels is then the register tree's
own spread. The root-gate enables that the tile's registers launch are launched and
captured below the tile pin, so the later pin takes nothing from their cycle, and the
line roots' enable from ``line_valid`` is captured later, which adds to its setup.

The tree builder leaves a clock gate with few sinks unbuffered, and some of the top's
gates drive registers spread along the spine. Sinks more than 40 um from their gate
therefore get a BUFx12 of their own on each side, placed toward them but within 20 um
of the gate, in the clock-tree stage before balancing and hold repair (14 buffers on
run P17). The ECO stage still buffers any sink that is beyond that reach on the routed
layout, but then after its own repair.

The output stage takes ``out_ready`` with 380 ps counted from the late clock of the
reference register, and captures it on its own early clock, which comes before the mean
because the stage has no clock gate. The host's reply entries take the tiles' ``cfg_ack``
and ``cfg_rdata`` from up to 600 um away. Each leaf net of either group therefore gets one
BUFx12 in the clock-tree stage, ahead of repair, about 22 ps at the slow corner, unless it
would take that net's latest register more than 40 ps past the mean of the top's
registers. The late leaf nets bound the skew through both levels and the early ones bound
the setup that the lag is for, so the cap costs the setup nothing. A clock buffer input
that reads over 98 ps of slew on the routed layout gets a BUFx24 of its own in the ECO
stage. Where its driver has other loads, the BUFx24 stands in the driver's row halfway to
the input. Where the input is the driver's only load, it stands where the driver's rows
end toward the input, so that the rowless run across a channel to an edge strip is all
that it drives.

Inside the tile, each clock pin feeds a short ungated trunk to the root gates at the
middle of the spine edge. The stack of gates on ``clk_core`` is the tile root, one line
core root for each line, and the register-level gates that synthesis adds, so a leaf
sits behind at most three gates. The tree builder balances the gated branches against
the ungated one, which carries the synchronizers, the root-gate enable registers, the
line activity flags and the hold counter.
Memory clock pins take a buffer of their own from the net ahead of the nearest register
leaf, so they arrive with the registers and not ahead of them. The tile's tree is built
of SLVT buffers (BUFx12, BUFx16f and BUFx24). Its roots and root gates are placed at
least 5.4 um (two strap pitches) from a row end, because at a row end beside a memory
the rails are fed from one side only and the drop under these cells broke the tile's
0.4% share.

Root-gate enables
~~~~~~~~~~~~~~~~~

With the tile pin at about 250 ps and the tile's leaves 220 to 280 ps below it, an
enable register launches at about 500 ps. The tile root gate's clock pin lies about
30 ps below the tile pin, so the enable is captured at about 853.3 + 280 = 1,133 ps,
which leaves 1,133 - 500 - 26 = 607 ps before variation. The enable register is a scan
flip-flop whose only output is inverted (92 ps clock-to-output), its inverter adds
about 60 ps and the gate's setup is about 90 ps. After 5% on both clock paths about
320 ps remain, and the enable register drives the gate with no other logic. A line core
root sits about 40 ps lower and gains that much. The routed tile of run T7 had 364 ps
of slack on the tile root's enable and 403 ps on the line core roots'.

A register-level gate is driven from leaf registers and loses its lead on the leaves
(about 100 ps) and the difference between its setup and a flip-flop's. The ports
``cfg_req`` (tile) and ``host_valid`` (top) qualify such gates, so their paths have the
period less the input delay, the gate's lead and the gate's setup (185 ps of slack on
``cfg_req`` in run T7). ``out_ready`` must reach no gate enable, because its 380 ps
input delay leaves too little (run P4 closed such a path at +0.2 ps).

The line-edge gates at the top and the line roots in the tile take ``line_valid``
without a register. The port's delay of 1,020 ps is counted from the mean arrival of
the line capture registers, so the enable reaches a line-edge gate about 1,500 ps after
the port clock's edge and has about 1,000 ps to the next edge at 2,560 ps. The same
delay is the hold budget, since the requirements give one delay for both checks.

Registers on port paths lie within 5% of the period of their level's mean arrival
(43 ps on ``clk_core`` and 128 ps on ``clk_line``), because the port budgets count from
that mean.

In the ``shift`` mode ``scan_en`` opens every gate, and each chain runs within one
clock and one level. Shift hold paths between neighbouring leaves see at most the tile's
60 ps of spread. The flow repairs hold in that mode, and sign-off times it at every
corner (hold in the shift mode passes in runs T9 and P13). ``scan_en`` must change only
while both clocks are stopped, or at least 300 ps after the last edge and at least one
shift period (10 ns) before the next edge, because it reaches the test enables of 1,732
clock gates in each tile (run T9) and every scan flip-flop, and neither mode times it.
The project's flat timing checks its latest arrival at every test enable against that
period less 100 ps for setup, and its hold at every test enable for a change 300 ps
after the edge of the pin's own clock at its port. The line-edge flip-flops of the top
set the least time, 164.6 ps at FF (run F11), and 300 ps leaves 135 ps of it for
margin. The fake SRAMs need about 50 ps of
hold on every input at every corner, so room is left for about five hold buffers per
macro input. The project's own script measures insertion and skew on flat timing through
both levels, with the memory clock pins among the leaves.


Tile port budgets
-----------------

The tile's budgets come from the top's timing and are stated against the mean clock
arrival at the tile's registers. Every core-side port of the tile goes to or comes from
a flip-flop. The top captures the egress in one register beside the tile and returns
``egr_ready`` from one credit register, with three credits for the three-cycle loop.

+---------------------------------------+-----------------------+------------------------------------------+
| Ports                                 | Budget                | Derivation                               |
+=======================================+=======================+==========================================+
| ``line_`` inputs                      | 1,080 ps in           | clock-to-output of the capture register  |
|                                       |                       | at the die edge and the wire to the      |
|                                       |                       | tile, held at the ports' 1,020 ps plus   |
|                                       |                       | 60 ps so that the tile's views stand     |
+---------------------------------------+-----------------------+------------------------------------------+
| ``cfg_`` inputs, ``egr_ready``,       | 400 ps in             | spine register, clock-to-output and wire |
| ``vote_healthy``                      |                       |                                          |
+---------------------------------------+-----------------------+------------------------------------------+
| ``ts_value``                          | 550 ps in             | unregistered fan-out from the counter at |
|                                       |                       | the spine centre to the farthest tile    |
+---------------------------------------+-----------------------+------------------------------------------+
| ``egr_``, ``cfg_``, ``stat_`` outputs | 500 ps out            | wire to the first spine register and its |
|                                       |                       | setup                                    |
+---------------------------------------+-----------------------+------------------------------------------+
| ``scan_in``, ``scan_out``             | 400 ps in, 500 ps out | in ``shift`` on the chain's clock        |
+---------------------------------------+-----------------------+------------------------------------------+

A core output thus has 853.3 - 500 = 353 ps from its flip-flop's clock and a core input
453 ps to its first flip-flop, both before uncertainty. Every input is driven by
``BUFx8_ASAP7_75t_R`` and every output carries 10 fF at both levels.


Power grid and IR drop
----------------------

Tiles route signals on M1 to M6 and carry power on M1 rails and M5 and M6 straps, with
their supply pins on M6. The top routes signals up to M7, joins the tiles' M6 pins with
M7 straps, and carries power on M8 and M9. Bumps sit on M9 on a 50 um grid with VDD and
VSS in a checkerboard, so bumps of one rail are 70.7 um apart. The top's supply sources
are the bumps' footprints on the M9 straps.

The tile's M5 and M6 straps run at a 2.7 um pitch. Where a row ends at a memory's halo or
at the core's edge, its M1 and M2 rails can run up to a pitch past the last strap of one
net, and where a strap pair straddles the halo's edge only the strap outside it is kept.
A large cell at such a row end then draws its current along the 18 nm rails from one
side. Every row end therefore gets an M5 strap of each net within 1.08 um, 23 in all
(``runs/tile_ir_1.rst``). On run T12 the tile's drop is 0.18% on VDD and 0.17% on VSS,
under a third of its 0.4% share (T11: 0.23% and 0.39%).

The static-drop limit is 3% at 1.25 times full-load power. Drop scales with current, so
at the full-load workload (all 32 lines at line rate with minimum frames) the limit is
3 / 1.25 = 2.4%. The drops of the two levels add, so the limit is split 2.0% to the top
and 0.4% to the tile. The kit allows M8 and M9 straps of at most 2.0 um, so the top's
mesh has more straps instead of wider ones. Its 1.5 um straps at a 5 um pitch give each
net 3.0 um of metal in every 10 um, with three straps of each net under every bump's
footprint. Sign-off's model puts each tile's whole current on the tile's centre line.
The project's own static drop check (``make top-ir-own``) draws it over the tile's M6
supply stripes by the tile's power map instead, as a second view of the same grid.

SRAM power is the requirements' estimate per macro: 2.5 mW per 256x128, 1.6 mW per
256x64, 1.2 mW per 64x64 and 0.6 mW per 64x28. That is 13.6 mW per tile and 108.8 mW for
the block, in the power reports and in sign-off's power and drop runs alike. Sign-off
reads the memories' timing from copies of the kit's Liberty views with the power groups
removed (``make memory-views``), so it counts each memory once, at the estimate. Figures
that rest on these values or on the typical-only SRAM views are estimates.


Scan
----

The design has full scan with 18 chains. Tile ``t`` has chain ``2t`` on ``clk_core``
and chain ``2t + 1`` on ``clk_line``. The top's own registers form chain 16 on
``clk_core`` and chain 17 on ``clk_line``, which holds the line capture registers.
``scan_en`` is shared. The RTL ties every ``scan_out`` to 0, and the chains are
stitched by placement after the first global placement. Spare flip-flops are in no
chain.


Spare cells
-----------

Both levels carry groups of spare cells, so that a later change can be made in the
metal layers alone. Every group holds the same 21 cells with tie cells of its own, and
takes 2.92 um\ :sup:`2`. The cells are RVT unless the table names another flavour.

+--------------------------+-----------------------------+-------+------------------------------------------+
| Roles                    | Cell                        | Cells | Use                                      |
+==========================+=============================+=======+==========================================+
| ``tielo``, ``tiehi``     | ``TIELOx1``, ``TIEHIx1``,   | 2     | the group's constants, in the flavour of |
|                          | LVT                         |       | the design's own ties                    |
+--------------------------+-----------------------------+-------+------------------------------------------+
| ``inv0``, ``inv1``,      | ``INVx1`` (2), ``INVx2``    | 3     | inversion                                |
| ``inv2``                 |                             |       |                                          |
+--------------------------+-----------------------------+-------+------------------------------------------+
| ``buf0``, ``buf1``,      | ``BUFx2`` (2), ``BUFx4``    | 3     | buffering and delay                      |
| ``buf2``                 |                             |       |                                          |
+--------------------------+-----------------------------+-------+------------------------------------------+
| ``nand2``, ``nor2``,     | ``NAND2x1``, ``NOR2x1``,    | 4     | two-input functions                      |
| ``and2``, ``or2``        | ``AND2x2``, ``OR2x2``       |       |                                          |
+--------------------------+-----------------------------+-------+------------------------------------------+
| ``aoi22``, ``oai22``     | ``AOI22x1``, ``OAI22x1``    | 2     | four-input and-or functions              |
+--------------------------+-----------------------------+-------+------------------------------------------+
| ``xor2``                 | ``XOR2x2``                  | 1     | parity and comparison                    |
+--------------------------+-----------------------------+-------+------------------------------------------+
| ``ao22``                 | ``AO22x1``                  | 1     | with an inverter, the 2:1 multiplexer    |
|                          |                             |       | that the kit lacks                       |
+--------------------------+-----------------------------+-------+------------------------------------------+
| ``ao32``                 | ``AO32x1``                  | 1     | the design's most used complex gate      |
+--------------------------+-----------------------------+-------+------------------------------------------+
| ``dff0``, ``dff1``       | ``SDFHx1``                  | 2     | the design's flip-flop, a plain one with |
|                          |                             |       | ``SE`` and ``SI`` low                    |
+--------------------------+-----------------------------+-------+------------------------------------------+
| ``dffr``                 | ``DFFASRHQNx1``             | 1     | the kit's flip-flop with asynchronous    |
|                          |                             |       | set and reset                            |
+--------------------------+-----------------------------+-------+------------------------------------------+
| ``icg``                  | ``ICGx2``, LVT              | 1     | the design's clock gate                  |
+--------------------------+-----------------------------+-------+------------------------------------------+

A spare is named ``spare_gNN_ROLE``, where ``NN`` numbers the groups of a level from
``00``, by rows of slots from the south and from the west within a row. Its pins are
connected as follows:

+------------------------------------------+------------------------------------------------+
| Pins                                     | Net                                            |
+==========================================+================================================+
| every input, clock pins included         | ``spare_gNN_lo``, driven by                    |
|                                          | ``spare_gNN_tielo``                            |
+------------------------------------------+------------------------------------------------+
| ``SETN`` and ``RESETN`` of ``dffr``      | ``spare_gNN_hi``, driven by                    |
|                                          | ``spare_gNN_tiehi``                            |
+------------------------------------------+------------------------------------------------+
| every output but those of the tie cells  | none                                           |
+------------------------------------------+------------------------------------------------+

No spare output is loaded, so no spare switches and no path through a spare is timed.
The gates, the tie cells and both tie nets are dont_touch, so that repair neither
buffers a tie net nor resizes or removes a spare. The three flip-flops are left free,
because the tree builder stops on a dont_touch flip-flop. Spares take no clock and are
in no scan chain.

The flow places the groups in a stage of its own between the scan stitch and placement.
Each group goes as a cluster of four rows, about 3 by 1.1 um, to a point on free
standard-cell area, clear of memories, tiles, their halos and placement blockages, and
placement's legalization fits its cells into the rows. The points are chosen as follows:

* Each band of rows is cut into slots at about the level's pitch. In the tile's core a
  point goes to the centroid of its slot's logic, or to the centroid of the slot's rows
  where the slot holds fewer logic cells than a group. Along the top's spine and edge
  strips the points stand evenly spaced at the band's middle height, so the strip
  groups lie among the line-edge registers.
* At the top, the merge arbiter (``u_arbiter``), the vote (``u_vote``) and the
  configuration decoder (``u_host``) each take the point within a quarter pitch of
  their cells' centroid, or one more point there.
* A group whose centre falls in a fence (the top's line-edge capture stages and the
  timestamp box) joins the fence, so that legalization keeps it there.
* Every logic cell, and every fourth row sampled each 2 um, must lie within the level's
  reach of a point, and a point is added where they do not. The rows count as well as
  the logic because repair and the clock tree add cells after this stage.

The tile's pitch equals its reach. Its core is cut into slots of 26.7 by 28.5 um, so a
slot's corner lies 19.5 um from the slot's centre and the rest of the reach covers the
move onto the logic and off the memories. The top's slots are 74.5 um long in the 30 um
spine, so a corner lies 40 um from the slot's centre.

+-------+-------+-------+--------+-----------------------+----------------------------+------------+-----+
| Level | Reach | Pitch | Groups | Spare cells           | Spare area (um\ :sup:`2`)  | Farthest   | Run |
|       |       |       |        |                       |                            | logic cell |     |
+=======+=======+=======+========+=======================+============================+============+=====+
| Tile  | 30 um | 30 um | 40     | 840 of 70,359 (1.19%) | 116.6 of 10,805 (1.08%)    | 22.3 um    | T15 |
+-------+-------+-------+--------+-----------------------+----------------------------+------------+-----+
| Top   | 45 um | 80 um | 38     | 798 of 43,018 (1.86%) | 110.8 of 6,889 (1.61%)     | 40.0 um    | P20 |
+-------+-------+-------+--------+-----------------------+----------------------------+------------+-----+

Cells and area are those of the level's standard cells less taps, fillers and decaps,
spares included. The farthest logic cell is measured in the final layout, in a straight
line from a cell's centre to the centre of the nearest group (``make spares-check``).
Between the spare stage and the final layout no spare moved more than 1.7 um in the
tile and 3.9 um at the top (Manhattan distance).

The project's checks that count flip-flops or clock inputs (gated flops, scan shift,
the floorplan check, the activity annotation of the power reports and flat timing)
take a cell named ``spare_gNN_ROLE`` whose clock pin lies on a tie net for an idle
spare. They leave it out, print how many they left out with the reason (spare, no
clock, in no chain), and judge the rest as before, so the share of flip-flops behind
clock gates excludes the idle spares. A spare that a change has clocked counts as
logic again. On T12 and P17 gated flops left out 105 spare flip-flops a tile and 99 at
the top, and flat timing (run F11) left out 1,252 clock inputs.

Sign-off needs no entry for the spares. Its whole runs passed on the tile of run T12
and the top of run P17, with the same timed endpoints as before the spares (53,128 and
44,316), and the clocks check counted the top's 8,872 register clock pins without the
spares.


Verification
------------

The reference model in ``model/`` is written from this document. It gives the egress
packets of a tile in release order with their error flags and session index, the
per-line counters and the health vote, and it leaves the order between feeds free. The
self-checking testbench is written from this document, not from the RTL, and asserts
both latency bounds in every run. Its runs are:

+---------------+------------------------------------------+
| Run           | Covers                                   |
+===============+==========================================+
| workload      | one word per line cycle on all 32 lines  |
|               | with minimum frames, all lines starting  |
|               | in one cycle, throughput and full-load   |
|               | activity                                 |
+---------------+------------------------------------------+
| idle          | no traffic, activity for the idle power  |
|               | ratio                                    |
+---------------+------------------------------------------+
| partial       | two feeds at line rate and six quiet,    |
|               | quiet lines waking after short and long  |
|               | idle gaps                                |
+---------------+------------------------------------------+
| resets        | each reset alone and both, in            |
|               | mid-traffic, at the minimum length, from |
|               | a random start, in each cycle of a       |
|               | crossing, and an access in the first     |
|               | cycle after each reset                   |
+---------------+------------------------------------------+
| errors        | MAC error, truncated frame and length    |
|               | mismatch on the first copy, each         |
|               | followed by its spare, header drops      |
+---------------+------------------------------------------+
| corrupt_first | a first copy with a MAC error and clean  |
|               | copies on the other lines in step, which |
|               | must reach ``out_`` clean after it       |
+---------------+------------------------------------------+
| gaps          | gaps filled by a lagging line, runs of   |
|               | held packets, gap expiry, the reserve    |
|               | rule                                     |
+---------------+------------------------------------------+
| lag           | lines lagging by exactly one frame and   |
|               | by more than a window                    |
+---------------+------------------------------------------+
| aligned       | copies ending in the same cycle on all   |
|               | four lines                               |
+---------------+------------------------------------------+
| config        | every register, reply status codes, the  |
|               | reply queue, reads of idle tiles         |
+---------------+------------------------------------------+
| vote          | the health vote with quiet tiles, ties   |
|               | and threshold crossings                  |
+---------------+------------------------------------------+
| sessions      | interleaved sessions, ``out_session``,   |
|               | adoption and identifier writes           |
+---------------+------------------------------------------+

The design review's findings E1 to E9 and F1 to F4 have directed runs of their own in
``tests/review``, built with the same testbench and drivers. They watch the tiles' ports
and preload counters, which the main runs do not, and they also run on the final
netlists of both levels. The latency runs take the cycle in which word 6 becomes
readable from the line FIFO on the RTL, and on a netlist the latest cycle that the ports
allow. A run that shows a fault not yet fixed is listed as a miss and must keep failing
until the fix.
