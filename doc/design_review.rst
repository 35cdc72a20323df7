Heeler-ARB design review
========================

Before design work the plan was worked through case by case for ordinary operation,
limits, errors and mode changes, and budgets. A second pass on the fixed plan found
six more cases (R1 to R6). Model checking of the sequence rules and the engine pipeline
(``model/murphi``) found five more (M1 to M5), and the directed cases written for them
in the sequence unit bench (``tests/unit/seq``) found M6, and the top's layouts found
L1 and L2. Working the clock structure case by case against the revised budget found
C1 to C8. Each row gives the failing case, its severity, the fix or the reason for
none, and what covers it. Bench runs are named as in the specification, section
Verification, and model tests are in ``model/``. No requirement was eased.

+-----+----------+----------------------------------------------+----------------------------------------+--------------------------------+
| Id  | Severity | Failing case                                 | Fix                                    | Covered by                     |
+=====+==========+==============================================+========================================+================================+
| D1  | serious  | A line idle for two line cycles has its root | Line-root enable taken from the        | partial, config                |
|     |          | gate closed, and an enable flop sampling     | ``line_valid`` port without a          |                                |
|     |          | ``line_valid`` opens it one edge late, so    | register. The top holds ``cfg_req``    |                                |
|     |          | word 0 of every frame after an idle gap is   | until ``cfg_ack``.                     |                                |
|     |          | lost. A one-cycle ``cfg_req`` to a gated     |                                        |                                |
|     |          | tile is lost the same way.                   |                                        |                                |
+-----+----------+----------------------------------------------+----------------------------------------+--------------------------------+
| D2  | serious  | Root-gate enables reset to 0 keep the gates  | Every root enable includes the         | resets, four-state simulation  |
|     |          | closed through reset, so nothing behind them | synchronized reset. The gate wake is   | after reset                    |
|     |          | is reset and ``egr_valid`` stays unknown.    | part of the minimum reset length.      |                                |
+-----+----------+----------------------------------------------+----------------------------------------+--------------------------------+
| D3  | serious  | A reset of one domain alone returns one FIFO | Each reset is synchronized into both   | resets                         |
|     |          | pointer to 0 while the other side keeps      | domains and holds both halves of every |                                |
|     |          | running, so stale words are read into a      | crossing. Line words are dropped until |                                |
|     |          | released packet.                             | the next ``line_sop`` after both       |                                |
|     |          |                                              | resets. Minimum length 24 ns.          |                                |
+-----+----------+----------------------------------------------+----------------------------------------+--------------------------------+
| D4  | serious  | A long first copy ends with a MAC error      | ``egr_error`` and ``out_error`` on the | errors, ``test_tile`` error    |
|     |          | after most of it has left. Without an error  | last word. Counted as a bad end, and   | cases                          |
|     |          | bit the book builder takes it as good, and   | the hash is taken from the next clean  |                                |
|     |          | the clean copies count as mismatches.        | copy.                                  |                                |
+-----+----------+----------------------------------------------+----------------------------------------+--------------------------------+
| D5  | serious  | A number lost on three lines while the       | Reserve of one descriptor and 12       | gaps, ``test_tile`` reserve    |
|     |          | fourth lags: later packets take every        | blocks for an in-order arrival. Held   | case, message model            |
|     |          | descriptor, the engine waits for space,      | arrivals beyond that are refused       |                                |
|     |          | FIFOs overflow and the missing number can    | unmarked, and the engine never waits.  |                                |
|     |          | never be taken.                              |                                        |                                |
+-----+----------+----------------------------------------------+----------------------------------------+--------------------------------+
| D6  | serious  | Three lines lag the fourth by one frame, so  | Ingress compares with a registered     | lag, the 16-cycle assertion,   |
|     |          | late copies and the in-order arrival request | expected value, candidates win over    | ``test_tile`` lag case         |
|     |          | together and round robin grants it 6 cycles  | late copies, and late copies bypass    |                                |
|     |          | late (19 against 16).                        | the loop. Worst case 15 cycles.        |                                |
+-----+----------+----------------------------------------------+----------------------------------------+--------------------------------+
| D7  | serious  | All 32 lines start in one line cycle. One    | The beat with word 6 leaves at once,   | workload, the 14-cycle         |
|     |          | feed per beat puts the eighth feed's word 6  | per-tile FIFOs feed one round robin    | assertion                      |
|     |          | at 17 cycles, and a packer that waits for    | with replies below feeds. Fixed path   |                                |
|     |          | four words adds 10.                          | at most 7 cycles.                      |                                |
+-----+----------+----------------------------------------------+----------------------------------------+--------------------------------+
| D8  | moderate | Aligned copies finish together, and a        | Same-cycle ends compared directly with | aligned, ``test_tile`` aligned |
|     |          | compare can read the slot before the first   | the hash being written. A slot's hash  | case                           |
|     |          | copy's hash is written, giving a false       | write is served before any read.       |                                |
|     |          | mismatch.                                    |                                        |                                |
+-----+----------+----------------------------------------------+----------------------------------------+--------------------------------+
| D9  | moderate | With a table read and a loop pass per held   | Held bitmap per session in flip-flops, | gaps, ``test_tile`` run case   |
|     |          | packet, a filled gap with three held packets | and the whole run released in one      |                                |
|     |          | delays the next in-order arrival past 16     | pass.                                  |                                |
|     |          | cycles.                                      |                                        |                                |
+-----+----------+----------------------------------------------+----------------------------------------+--------------------------------+
| D10 | serious  | Root-gate enable flops on an early branch    | Enable flops clocked at the leaves'    | flat timing, runs F1 to F5     |
|     |          | give 330 ps of skew against 100 ps, and port | insertion delay, about 300 ps left for |                                |
|     |          | registers far from the mean arrival.         | the enable path.                       |                                |
+-----+----------+----------------------------------------------+----------------------------------------+--------------------------------+
| D11 | moderate | A VDD and VSS bump checkerboard at 50 um     | Split 2.0% top and 0.4% tile. The M8   | sign-off drop at the tile, the |
|     |          | puts same-rail bumps 70.7 um apart, and the  | and M9 mesh runs at a 5 um pitch with  | project's own drop check at    |
|     |          | top's drop reaches 2.0 to 2.6% against a     | 1.5 um straps (the kit bars straps     | the top (``make top-ir-own``)  |
|     |          | smaller share.                               | over 2.0 um), three of each net under  |                                |
|     |          |                                              | every bump.                            |                                |
+-----+----------+----------------------------------------------+----------------------------------------+--------------------------------+
| R1  | serious  | Two sessions of one feed reach the output    | ``out_session`` on every packet beat,  | sessions, ``test_tile``        |
|     |          | with the same sequence numbers and nothing   | from ``egr_session``.                  | session case                   |
|     |          | tells them apart.                            |                                        |                                |
+-----+----------+----------------------------------------------+----------------------------------------+--------------------------------+
| R2  | serious  | After a reset the expected value is 0, so a  | The first arrival after a reset or     | sessions, resets, gaps,        |
|     |          | running feed is beyond the window forever.   | identifier write is adopted. Gap-timer | ``test_tile`` adoption cases   |
|     |          | After an outage longer than the window the   | expiry with nothing held makes the     |                                |
|     |          | same happens.                                | next arrival at or above the expected  |                                |
|     |          |                                              | value adopted (M1).                    |                                |
+-----+----------+----------------------------------------------+----------------------------------------+--------------------------------+
| R3  | serious  | Line 0 delivers number 100 first with an     | One later copy of the number just      | errors, corrupt first,         |
|     |          | error found only at ``line_eop``, lines 1 to | released in order is kept as a spare   | ``test_tile`` spare cases, seq |
|     |          | 3 deliver it clean. The first copy leaves    | and sent after the first copy when     | and tile unit benches          |
|     |          | closed with ``out_error`` and the clean      | that ends bad, so 100 comes with       |                                |
|     |          | bodies are dropped, so no good 100 reaches   | ``out_error``, then clean, then 101.   |                                |
|     |          | the book builder.                            | Fixed for lines in step. Still open    |                                |
|     |          |                                              | when no spare is taken (lines lagging  |                                |
|     |          |                                              | by more than a frame, a run release,   |                                |
|     |          |                                              | no room beyond the reserve).           |                                |
+-----+----------+----------------------------------------------+----------------------------------------+--------------------------------+
| R4  | moderate | A copy more than 32 numbers late reads the   | A tag of number bits 14 to 5 per slot. | lag, ``test_tile`` slot tag    |
|     |          | slot of a newer number, gives a false        | A copy with a different tag counts     | case                           |
|     |          | mismatch and sets the wrong mask bit.        | only as late.                          |                                |
+-----+----------+----------------------------------------------+----------------------------------------+--------------------------------+
| R5  | serious  | With two feeds active and six quiet, the     | Only tiles that accepted a packet in   | vote, partial, ``test_vote``   |
|     |          | quiet tiles see no events and outvote the    | the window vote. A tie is unhealthy,   |                                |
|     |          | tiles that see a bad path.                   | and with no voter the last result      |                                |
|     |          |                                              | stays.                                 |                                |
+-----+----------+----------------------------------------------+----------------------------------------+--------------------------------+
| R6  | moderate | Copies of the expected number from several   | Requests equal to the expected value   | lag, aligned, ``test_tile``    |
|     |          | lines and an ahead-of-gap arrival meet at    | first, and all requests for one packet | priority case                  |
|     |          | the engine, and serving them one per loop    | answered in one pass.                  |                                |
|     |          | pass delays the in-order packet past its     |                                        |                                |
|     |          | bound.                                       |                                        |                                |
+-----+----------+----------------------------------------------+----------------------------------------+--------------------------------+
| M1  | serious  | Lines 2 and 3 deliver number 0 and line 2's  | An expiry keeps the expected value,    | message model, seq unit bench  |
|     |          | copy is taken. Line 0 delivers a number      | and a session that is not adopted      | (lagging copy after the        |
|     |          | beyond the window, which starts the timer,   | takes only numbers at or above it. A   | expiry), ``test_tile``         |
|     |          | and the timer expires with nothing held. The | core reset or identifier write sets it | adoption case                  |
|     |          | session is no longer adopted, so line 3's    | to 0.                                  |                                |
|     |          | delayed copy of 0 is adopted and released a  |                                        |                                |
|     |          | second time.                                 |                                        |                                |
+-----+----------+----------------------------------------------+----------------------------------------+--------------------------------+
| M2  | serious  | Lines 1 and 3 take a number of session 0     | No in-order priority for a request     | pipeline model, seq unit bench |
|     |          | into the loop. Line 0's copy of that number  | whose session's expected value moved   | (stale flag)                   |
|     |          | and line 2's in-order request of another     | since its flags were taken.            |                                |
|     |          | session arrive next. Line 0's in-order flag  |                                        |                                |
|     |          | was taken before the loop moved the expected |                                        |                                |
|     |          | value, so it wins the next pass on line      |                                        |                                |
|     |          | order and line 2 is selected three cycles    |                                        |                                |
|     |          | after it arrives.                            |                                        |                                |
+-----+----------+----------------------------------------------+----------------------------------------+--------------------------------+
| M3  | moderate | An answered request is still valid in the    | Both ignore a line whose answer is     | pipeline model, seq unit bench |
|     |          | cycle in which its answer is valid. An       | valid, because the ingress drops the   | (masking, one answer per       |
|     |          | arbiter or late path that does not ignore    | request at the next edge. The engine   | request)                       |
|     |          | the line selects it again, answers it twice  | already did so.                        |                                |
|     |          | and delays an in-order request on another    |                                        |                                |
|     |          | line.                                        |                                        |                                |
+-----+----------+----------------------------------------------+----------------------------------------+--------------------------------+
| M4  | moderate | A held request refused by the reserve rule   | A refused held request starts the      | seq unit bench (refusal starts |
|     |          | leaves the timer stopped. A later arrival    | timer like a held one.                 | the timer), ``test_tile``      |
|     |          | restarts it, but until then the session can  |                                        | reserve case                   |
|     |          | wait without bound for a number that every   |                                        |                                |
|     |          | line has passed.                             |                                        |                                |
+-----+----------+----------------------------------------------+----------------------------------------+--------------------------------+
| M5  | serious  | An identifier write meets a request in the   | The request is decided as the first    | seq unit bench (write in each  |
|     |          | engine's loop. The engine answers FIRST,     | arrival after the write. It is adopted | cycle of the loop),            |
|     |          | allocates a held descriptor or releases a    | and released at once, with no held     | ``test_tile`` adoption case    |
|     |          | run from the state that the write has        | allocation and no run.                 |                                |
|     |          | cleared, and leaves the session not adopted, |                                        |                                |
|     |          | so a second copy of the number is released   |                                        |                                |
|     |          | again.                                       |                                        |                                |
+-----+----------+----------------------------------------------+----------------------------------------+--------------------------------+
| M6  | serious  | A request flagged late against the expected  | A late flag taken before an identifier | seq unit bench (old late flag) |
|     |          | value before an identifier write waits until | write of its session is not trusted,   |                                |
|     |          | the session is adopted again. The late flag  | and the request goes through the loop. |                                |
|     |          | is then trusted, and a number above the new  |                                        |                                |
|     |          | expected value is answered LATE.             |                                        |                                |
+-----+----------+----------------------------------------------+----------------------------------------+--------------------------------+
| L1  | serious  | The line ports drive the tiles' line pins    | A gated capture register for every     | sign-off slack at the top, top |
|     |          | with no ``clk_line`` register in the top.    | line bit at the die edge, balanced     | unit bench                     |
|     |          | Their budget counts from the clock port,     | with the top's tree, whose gate enable |                                |
|     |          | while the tiles' capture flops are clocked   | is the ``line_valid`` port without a   |                                |
|     |          | about 600 ps later through the top's tree    | register. The tiles take their line    |                                |
|     |          | and the tile's, so every one of the 2,272    | pins from these registers, one line    |                                |
|     |          | line inputs fails hold, by up to 0.41 ns at  | cycle later. Chain 17 holds them.      |                                |
|     |          | the slow corner and 0.30 ns at the fast one. |                                        |                                |
+-----+----------+----------------------------------------------+----------------------------------------+--------------------------------+
| L2  | moderate | ``out_ready``, with a 380 ps input budget,   | The skid entry loads on every take,    | resets, top unit bench,        |
|     |          | drives the enables of the clock gates that   | and the output register is kept off    | sign-off slack at the top      |
|     |          | synthesis put on the output and skid         | clock gates, so ``out_ready`` reaches  |                                |
|     |          | registers. A gate checks its enable a tree   | register D pins alone, 7 cells deep    |                                |
|     |          | stage before its registers, so the routed    | after synthesis.                       |                                |
|     |          | top (P4) met setup by only 0.2 ps with       |                                        |                                |
|     |          | repair aimed 8 ps past zero.                 |                                        |                                |
+-----+----------+----------------------------------------------+----------------------------------------+--------------------------------+
| C1  | serious  | The clock structure claimed that no input    | ``out_ready`` reaches register D pins  | sign-off slack at both levels  |
|     |          | port drives a gate enable on ``clk_core``,   | alone (L2). The specification gives    |                                |
|     |          | but synthesis puts ``cfg_req`` (tile, 8      | ``cfg_req`` and ``host_valid`` the     |                                |
|     |          | gates) and ``host_valid`` (top, 11 gates)    | period less the input delay, the       |                                |
|     |          | into register-level gate enables, and        | gate's lead and its setup (185 ps of   |                                |
|     |          | ``out_ready`` into the skid gates' enable    | slack on ``cfg_req`` in T7).           |                                |
|     |          | (+0.2 ps in P4).                             |                                        |                                |
+-----+----------+----------------------------------------------+----------------------------------------+--------------------------------+
| C2  | moderate | Flat timing counts the top's port budgets    | Flat timing takes the top's own        | flat timing (reference offset, |
|     |          | from the whole chip's mean arrival, the      | reference register, found from the top | port paths), run F10           |
|     |          | top's sign-off from the mean of the top's    | alone as sign-off finds it, and        |                                |
|     |          | own registers. They were 31 ps apart at SS   | reports the offset of the top's mean   |                                |
|     |          | in F1, so ``out_`` and ``out_ready`` paths   | from the chip's in every run. With the |                                |
|     |          | move in opposite directions between the two, | chip's register, ``out_data[194]``     |                                |
|     |          | and a tile register as reference shares only | read -26.6 ps in F9 and +43.1 ps in    |                                |
|     |          | the clock port with the top's port paths.    | sign-off of P15.                       |                                |
+-----+----------+----------------------------------------------+----------------------------------------+--------------------------------+
| C3  | moderate | The specification allowed the top's          | Registers on port paths lie within 5%  | sign-off port skew at both     |
|     |          | registers anywhere within the tiles' 60 ps   | of the period of their level's mean    | levels                         |
|     |          | leaf spread, while port registers must lie   | arrival, stated under Clock structure. |                                |
|     |          | within 5% of the period of the mean (43 ps   |                                        |                                |
|     |          | on ``clk_core``), and the top's port skew    |                                        |                                |
|     |          | was already 36.6 ps.                         |                                        |                                |
+-----+----------+----------------------------------------------+----------------------------------------+--------------------------------+
| C4  | minor    | The root-gate enable was stated to keep      | The figure is corrected. The path      | sign-off slack at the tile,    |
|     |          | about 450 ps. The scan flip-flop's inverted  | passes with the enable register        | gating checks                  |
|     |          | output, its inverter and the gate's setup    | driving the gate directly (364 ps in   |                                |
|     |          | leave about 320 ps at the budgeted           | T7).                                   |                                |
|     |          | insertion, 322 ps at its extremes.           |                                        |                                |
+-----+----------+----------------------------------------------+----------------------------------------+--------------------------------+
| C5  | moderate | Neither mode times ``scan_en`` into about    | ``scan_en`` changes only with both     | flat timing, shift runs: latest|
|     |          | 1,700 gate test enables and every scan flip- | clocks stopped, or from 300 ps after   | arrival 2,923.7 ps at SS (run  |
|     |          | flop of a tile, and the tile's and top's     | an edge to one shift period before the | F10) against 9,900 ps, hold    |
|     |          | flow constraints treat it differently.       | next, stated under Clock structure.    | +132.1 ps at FF for a change   |
|     |          |                                              | Flat timing measures its latest        | 300 ps after the edge (F10)    |
|     |          |                                              | arrival and its hold at every test     |                                |
|     |          |                                              | enable.                                |                                |
+-----+----------+----------------------------------------------+----------------------------------------+--------------------------------+
| C6  | moderate | Memory clock pins are leaves, but no check   | Flat timing counts memory clock pins   | flat timing                    |
|     |          | judged them. F1 put the ``clk_core`` memory  | among the leaves for insertion and     |                                |
|     |          | clock pins at 539.5 to 607.9 ps against 595  | skew.                                  |                                |
|     |          | ps.                                          |                                        |                                |
+-----+----------+----------------------------------------------+----------------------------------------+--------------------------------+
| C7  | minor    | The clock structure put the whole trunk on   | The wording follows the built trunk,   | top clock-tree stage report    |
|     |          | M7, which runs vertically in ASAP7 and       | on M7 down the channel and M6 along    |                                |
|     |          | carries the top's power straps at 10.8 um.   | the spine.                             |                                |
+-----+----------+----------------------------------------------+----------------------------------------+--------------------------------+
| C8  | minor    | Two wording errors: the line-edge enable has | Both corrected in the specification.   | none needed                    |
|     |          | about a nanosecond to the next edge, not a   |                                        |                                |
|     |          | microsecond, and the line activity flags and |                                        |                                |
|     |          | the hold counter also run on ungated clocks. |                                        |                                |
+-----+----------+----------------------------------------------+----------------------------------------+--------------------------------+

Reading review of the release 1.3 RTL
-------------------------------------

After release 1.3 the RTL of both levels was read against the interface and the
specification, ordinary traffic and register accesses first, then limits, errors and mode
changes. It found E1 to E8. The directed runs written for E7 found E9. Each finding has a
directed run that failed on release 1.3's RTL (``tests/review``, ``make bench-review``).
Release 1.4 fixed E1, E2's order and E3 in the metal layers alone, and release 1.5 fixes
the rest in the RTL and a new layout of both levels.

+-----+----------+----------------------------------------------+----------------------------------------+--------------------------------+
| Id  | Severity | Failing case                                 | Fix                                    | Covered by                     |
+=====+==========+==============================================+========================================+================================+
| E1  | moderate | A ``VOTE_WINDOW`` write discarded the open   | The write is taken at the next reload, | window_write, window_twice,    |
|     |          | window without a vote, so a host writing     | so the open window still votes.        | window_edge, window_often      |
|     |          | more often than the window never got one,    |                                        |                                |
|     |          | and a write in the window's last cycle had   |                                        |                                |
|     |          | the next cycle vote on one cycle of events.  |                                        |                                |
+-----+----------+----------------------------------------------+----------------------------------------+--------------------------------+
| E2  | serious  | End reports of one cycle were granted round  | The first copy first, then increasing  | first_copy_order,              |
|     |          | robin, so with aligned lines one corrupting  | line order, from an order that reads   | first_copy_preference          |
|     |          | line could make the three good paths count   | only the report queues' head           |                                |
|     |          | the mismatches and be voted bad.             | flip-flops.                            |                                |
+-----+----------+----------------------------------------------+----------------------------------------+--------------------------------+
| E3  | minor    | A read of ``LINE_COUNT[l][k]``, k 0 to 5, at | Bit 32 of the read value is cleared    | counter_wrap                   |
|     |          | 0xFFFF_FFFF with one event pending returned  | unless k is 6.                         |                                |
|     |          | 0x1_0000_0000.                               |                                        |                                |
+-----+----------+----------------------------------------------+----------------------------------------+--------------------------------+
| E4  | minor    | A slot-reuse loss and a gap-expiry loss on   | A two-bit pending count a line, so     | double_loss                    |
|     |          | one line in one cycle added 2 to the counter | every event pulses, the second in a    |                                |
|     |          | and pulsed ``stat_loss`` once.               | following cycle.                       |                                |
+-----+----------+----------------------------------------------+----------------------------------------+--------------------------------+
| E5  | minor    | Copies merged into one engine pass and       | The engine gives the number of         | drop_count                     |
|     |          | answered DROP added one refused or one       | requests in a DROP pass and            |                                |
|     |          | beyond-window arrival, not one a request.    | ``TILE_COUNT`` adds it.                |                                |
+-----+----------+----------------------------------------------+----------------------------------------+--------------------------------+
| E6  | moderate | A higher line's word 6 stamped a few cycles  | The slot's first-arrival time is the   | merged_latency                 |
|     |          | before a lower line's, both in one pass:     | earliest word-6 stamp among the        |                                |
|     |          | FIRST went to the lower line, and the        | pass's copies.                         |                                |
|     |          | earlier line recorded 2^15 minus the lag     |                                        |                                |
|     |          | (32,765 for a lag of 3).                     |                                        |                                |
+-----+----------+----------------------------------------------+----------------------------------------+--------------------------------+
| E7  | none     | An in-order arrival between the two steps of | No fault. Both orders that the         | expiry_race                    |
|     |          | a gap expiry was suspected of skipping       | specification allows were seen, with   |                                |
|     |          | numbers without a loss or an expiry count.   | the crossing hit cycle by cycle in     |                                |
|     |          |                                              | three setups.                          |                                |
+-----+----------+----------------------------------------------+----------------------------------------+--------------------------------+
| E8  | moderate | A line reset in the middle of a copy dropped | Every answered copy that a line reset  | line_reset_end,                |
|     |          | the copy's end report, so no bad end was     | cuts reports a bad end, and a copy     | line_reset_waiting             |
|     |          | counted for any copy that it cut.            | that ended before it reports clean.    |                                |
|     |          | counted for any copy that it cut.            |                                        |                                |
+-----+----------+----------------------------------------------+----------------------------------------+--------------------------------+
| E9  | minor    | An in-order arrival behind an expiry pass    | Word 6 no longer waits for word 7      | expiry_bound                   |
|     |          | that won the race left the tile up to 16.7   | (F1).                                  |                                |
|     |          | core cycles after word 6, against 16.        |                                        |                                |
+-----+----------+----------------------------------------------+----------------------------------------+--------------------------------+

Faults found in release 1.4
---------------------------

Four more faults were found in release 1.4 by driving the ports cycle by cycle. Each has
directed runs that failed on release 1.4's RTL and pass on release 1.5.

+-----+----------+----------------------------------------------+----------------------------------------+--------------------------------+
| Id  | Severity | Failing case                                 | Fix                                    | Covered by                     |
+=====+==========+==============================================+========================================+================================+
| F1  | serious  | Word 6 could leave the tile only once word 7 | Word 6 is written and committed alone  | latency_filler,                |
|     |          | was written and committed, so an engine      | and sent at once, ahead of other       | latency_adoption,              |
|     |          | wait, a bank conflict or a pause of the line | lines' writes at its bank. Only words  | latency_banks, latency_pause   |
|     |          | after word 6 took it past 16 cycles (up to   | from word 7 on are held back for error |                                |
|     |          | 28).                                         | closing.                               |                                |
+-----+----------+----------------------------------------------+----------------------------------------+--------------------------------+
| F2  | serious  | A spare answered in a later pass reported    | Every end report reaches the table a   | report_order_bad_first,        |
|     |          | its end after other copies that ended in the | fixed time after its end record became | report_order_late_first,       |
|     |          | same line cycle, so a corrupting line's      | readable in the line FIFO. The release | report_lag                     |
|     |          | mismatches were counted on good lines. An    | list looks up runs eight numbers a     |                                |
|     |          | ingress held behind released runs lagged its | cycle, which bounds the engine's       |                                |
|     |          | FIFO by up to 63 cycles in the same way.     | answer wait to 24 cycles.              |                                |
+-----+----------+----------------------------------------------+----------------------------------------+--------------------------------+
| F3  | moderate | An identifier write in the cycles between a  | The release list keeps the held        | id_write_run                   |
|     |          | filler's pass and the release list's taking  | descriptors of an offered run through  |                                |
|     |          | of its run discarded the run, so a released  | the write until the run is taken.      |                                |
|     |          | number was lost.                             |                                        |                                |
+-----+----------+----------------------------------------------+----------------------------------------+--------------------------------+
| F4  | moderate | The gap timer skipped its tick in every      | A running timer counts down in every   | gap_timer_exact                |
|     |          | engine pass of its session that did not      | cycle.                                 |                                |
|     |          | reload it, so it expired up to 1.2 times     |                                        |                                |
|     |          | late.                                        |                                        |                                |
+-----+----------+----------------------------------------------+----------------------------------------+--------------------------------+

Fault found in release 1.5
--------------------------

One fault remained in release 1.5's fix of F2. Its directed run makes one line's pointer
crossing resolve a core cycle late, fails on release 1.5's RTL and passes on release 1.6.

+-----+----------+----------------------------------------------+----------------------------------------+--------------------------------+
| Id  | Severity | Failing case                                 | Fix                                    | Covered by                     |
+=====+==========+==============================================+========================================+================================+
| F5  | serious  | Each end report was timed from the cycle in  | The tile crosses a two-bit Gray line   | report_crossing_skew           |
|     |          | which its own line's synchronized write      | time once for all lines, and each      |                                |
|     |          | pointer passed the end record. Copies that   | report is timed from the cycle in      |                                |
|     |          | ended in one line cycle reached the table a  | which that crossing shows the line     |                                |
|     |          | cycle apart when their crossings resolved in | cycle of its end record's write.       |                                |
|     |          | different cycles, so a spare or the first    |                                        |                                |
|     |          | copy could count another line's mismatch.    |                                        |                                |
+-----+----------+----------------------------------------------+----------------------------------------+--------------------------------+

Noted, not a fault: hold repair on the fake SRAMs' inputs (about 50 ps at every corner)
adds several thousand buffers per tile, which count among the placed cells.
