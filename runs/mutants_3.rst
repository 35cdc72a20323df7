Mutants, third round
====================

The draw did not move since the later rounds: the same 30 and 20 mutants were taken at
each level with the default seed. M1 read the top's RTL just before the output stage was
changed to keep ``out_ready`` off clock-gate enables, and M3 read it after that change,
which left the draw as it was. Every figure below comes from one of
these runs of ``signoff run signoff/LEVEL.toml``, each with ``-j 2`` or ``-j 4`` and its own
output folder:

+-----+-------+-------------------------------------------------------------+
| Run | Level | Command and bench                                           |
+=====+=======+=============================================================+
| M1  | top   | ``--only mutants``, bench before this round                 |
+-----+-------+-------------------------------------------------------------+
| M2  | tile  | ``--only mutants``, bench with the paced feeds in gaps      |
+-----+-------+-------------------------------------------------------------+
| M3  | top   | ``--only mutants``, bench with both changes below           |
+-----+-------+-------------------------------------------------------------+
| M4  | tile  | ``--only mutants``, bench with both changes below           |
+-----+-------+-------------------------------------------------------------+
| B1  | tile  | ``--only bench,coverage``, bench with both changes          |
+-----+-------+-------------------------------------------------------------+
| B2  | top   | ``--only bench,coverage``, bench with both changes          |
+-----+-------+-------------------------------------------------------------+
| C0  | tile  | the continuous-integration function run, earlier bench      |
+-----+-------+-------------------------------------------------------------+

+-------+-------------+------------------------+-------------------------+
| Level | Run         | All modules (26 of 30) | Control logic (14 of 20)|
+=======+=============+========================+=========================+
| top   | M1 (before) | 24                     | 16                      |
+-------+-------------+------------------------+-------------------------+
| top   | M3 (after)  | 26                     | 16                      |
+-------+-------------+------------------------+-------------------------+
| tile  | M2 (before) | 26                     | 16                      |
+-------+-------------+------------------------+-------------------------+
| tile  | M4 (after)  | 26                     | 16                      |
+-------+-------------+------------------------+-------------------------+

M3 meets both bars at the top. Its only failure is the pending row for the top's mutants,
under which nothing fails any more, so that row must go. M4 repeats M2's survivors, and the
tile passes as before. B1 and B2 passed every run, 100% of lines at both levels and
99.5% (tile) and 99.6% (top) of branches, with the same three branches unreached as before.

Bench changes
-------------

Feed 7's spine started with two credits instead of three (top mutant 16). The egress of
that tile then moves two words every three cycles, so a stored packet leaves at 2/3 of a
word per cycle. The pace check (beats of a stored packet at most five core cycles apart
while no other feed has a beat ready) only watched feed 3, the one feed whose run of three
maximum frames it followed. The gaps run now ends with one held 40-word packet on every
feed, released by the number that line 3 brings late, 30 line cycles after the feed
before, so each leaves alone on ``out_`` and every spine and packer is paced. With the
mutant the run fails at once::

    BENCH FAIL at 32554.907 ns: feed 7: a beat of a stored packet came 7 core cycles after the one before
    BENCH FAIL at 32560.031 ns: feed 7: a beat of a stored packet came 6 core cycles after the one before
    run gaps: beats of stored packets at most 7 core cycles apart over 218 beats

Without it the widest gap stays at 5 over the same 218 beats.

Feed 5's packer kept its read index through the core reset (top mutant 22). That index
only matters when a core reset finds it away from zero and the queue is then used again.
The resets run took its core resets with traffic on feeds 0 to 3 only, because the resync
after each phase wrote the session identifiers of those four tiles, and feeds 4 to 7 saw
nothing but header drops until the last phase. Every phase now resynchronizes all eight
feeds, so every packer queues words on each side of five core resets. The first packet
that feed 5 queues after the resync then comes out wrong::

    BENCH FAIL at 6011.733 ns: feed 5 session 0 number 5497558141101 from line 0: 5 words delivered, 6 to 6 sent
    BENCH FAIL at 6045.893 ns: feed 5 session 0: number 2013510526300871562 delivered, 5497558141102 expected

Both failures were taken from the bench built on the mutated netlist that M1 wrote, with
the mutant selected by number. The same build with no mutant selected passes both runs.
In M3 the gaps run catches mutant 16 and the resets run catches mutant 22.

Survivors
---------

+-------+----+--------------------------------------------+--------------------------------------------+
| Level | No | Mutant                                     | Reason it survives                         |
+=======+====+============================================+============================================+
| top   | 2  | line writer (tile 7, line 1): the choice   | see below                                  |
|       |    | between the committed count and the item   |                                            |
|       |    | count inverted after a line reset          |                                            |
+-------+----+--------------------------------------------+--------------------------------------------+
| top   | 3  | sequence table (tile 2): bit 1 of          | The line is read only when the access is   |
|       |    | ``access_line`` inverted in the cycles     | valid, which is exactly the cycle after an |
|       |    | that issue nothing                         | issue loaded it, so no output can differ.  |
+-------+----+--------------------------------------------+--------------------------------------------+
| top   | 12 | framer (tile 3, line 1): bit 57 stuck at 1 | Lane 7 is cleared for every non-zero       |
|       |    | where a lane of the last body word is      | ``body_empty``, so that input of the lane  |
|       |    | kept                                       | 7 select is never taken.                   |
+-------+----+--------------------------------------------+--------------------------------------------+
| top   | 15 | done queue (tile 7, line 1): the write     | It differs only when a full queue is       |
|       |    | ignores ``full``                           | pushed without a pop, which the RTL        |
|       |    |                                            | asserts never happens and no run reaches.  |
+-------+----+--------------------------------------------+--------------------------------------------+
| tile  | 13 | tile wake held on by ``core_busy``         | Power only: the tile root gate stays open. |
+-------+----+--------------------------------------------+--------------------------------------------+
| tile  | 16 | block 24 left out of the candidates while  | The free map offers block 24 a cycle later |
|       |    | another block is on offer                  | when nothing else is free. No run has      |
|       |    |                                            | allocated in that cycle.                   |
+-------+----+--------------------------------------------+--------------------------------------------+
| tile  | 24 | tile root gate on the inverted clock       | The core runs half a cycle earlier, which  |
|       |    |                                            | the bench's upper bounds do not see.       |
+-------+----+--------------------------------------------+--------------------------------------------+
| tile  | 28 | line 0 core root held on by the FIFO flag  | Power only: the line's core gate stays     |
|       |    |                                            | open.                                      |
+-------+----+--------------------------------------------+--------------------------------------------+

Mutants 3 and 12 were not proved equivalent. Sign-off does not try its proof at the top
("the design is too large") and neither was drawn at the tile, so the reasons above are
from reading the RTL.

Mutant 2 is open. The line reset sweep reaches it: a simulation of the RTL with the change
placed on that one writer showed the first item of the second block still waiting for its
bank when the line reset arrived, on line 1 in two of the twelve steps. The writer then
keeps that block out of the free map, and after the sweep the map of tile 7 held 62
blocks while ``STATUS`` read 64 free. Only an allocation that finds the map empty would
put a port on it, and the fill that follows the sweep never got there, so the loss stayed
inside the tile. A trial fill with one-block packets behind ``out_ready`` low, which needs
no refill, did not reach an empty map either and was not kept.

Bench time
----------

Simulated time grew by 1 us in the gaps run (32 to 33 us) and in the resets run (19 to
20 us). In B1 the twelve runs took 14.8 s of wall time together, and 17.6 s in B2, on a
loaded machine (C0 in parentheses where the simulated time differs):

+---------------+---------------+---------------+---------------+
| Run           | Simulated     | Wall, B1 (s)  | Wall, C0 (s)  |
+===============+===============+===============+===============+
| workload      | 3 us          | 0.47          | 0.67          |
+---------------+---------------+---------------+---------------+
| idle          | 3 us          | 0.13          | 0.18          |
+---------------+---------------+---------------+---------------+
| partial       | 4 us          | 0.34          | 0.38          |
+---------------+---------------+---------------+---------------+
| resets        | 20 us (19)    | 1.74          | 2.24          |
+---------------+---------------+---------------+---------------+
| errors        | 3 us          | 0.11          | 0.12          |
+---------------+---------------+---------------+---------------+
| gaps          | 33 us (32)    | 2.20          | 3.45          |
+---------------+---------------+---------------+---------------+
| lag           | 5 us          | 0.59          | 0.60          |
+---------------+---------------+---------------+---------------+
| aligned       | 5 us          | 0.61          | 0.51          |
+---------------+---------------+---------------+---------------+
| config        | 15 us         | 1.20          | 1.25          |
+---------------+---------------+---------------+---------------+
| vote          | 18 us         | 2.72          | 2.68          |
+---------------+---------------+---------------+---------------+
| sessions      | 36 us         | 4.61          | 4.17          |
+---------------+---------------+---------------+---------------+
| corrupt_first | 0.7 us        | 0.05          | 0.04          |
+---------------+---------------+---------------+---------------+
| all twelve    | 146 us        | 14.8          | 16.3          |
+---------------+---------------+---------------+---------------+

Wall times vary by about a third from run to run with the load on the machine, so only
the simulated times compare exactly.

Not checked
-----------

The four-state runs and the project's own ``make bench`` were not repeated, only the
sign-off bench in Verilator. No equivalence proof was run for any survivor. The top's RTL
may still change in the output stage, which would move the draw of mutants there.
