Mutants, later rounds
=====================

After the first rounds (mutants_1.rst) the RTL changed (spare copies, the line capture
stage at the top, checks armed after reset), so the draw moved. The reruns and the bench
changes that followed:

+-------+--------------------------------------------+------------------------+-------------------------+
| Level | Bench                                      | All modules (26 of 30) | Control logic (14 of 20)|
+=======+============================================+========================+=========================+
| tile  | current RTL, bench of mutants_1            | 25                     | 16                      |
+-------+--------------------------------------------+------------------------+-------------------------+
| top   | current RTL, bench of mutants_1            | 23                     | 15                      |
+-------+--------------------------------------------+------------------------+-------------------------+
| top   | out_ held under ``out_ready`` low, line    | 24                     | 16                      |
|       | resets swept across block boundaries       |                        |                         |
+-------+--------------------------------------------+------------------------+-------------------------+
| tile  | tail bound of 64 cycles with frames paused | 26                     | 16                      |
|       | in mid-frame                               |                        |                         |
+-------+--------------------------------------------+------------------------+-------------------------+
| top   | tail bound and stored-packet rate          | 24                     | 16                      |
+-------+--------------------------------------------+------------------------+-------------------------+

The output monitor now fails when any ``out_`` output changes, or ``out_valid`` falls,
while a valid beat waits on ``out_ready`` low, as the interface requires. Two rules
were added to the specification's latency section because the design must keep them
and a surviving mutant broke them: the last word of a packet reaches ``out_`` within 64
core cycles of its eop (the worst seen is 63.7 in the sessions run), and the beats of a
stored packet come at most five core cycles apart for one feed. The rate rule was first
drafted as four cycles. The bench showed five on the current merge, because the packer
waits for the arbiter's registered take, so the rule states five and the design was not
changed.

Survivors left at the tile, with the reason that no port shows them: clock-gate enables
held open (13, 28, power only), the tile's root gate on the inverted clock (24, the whole
core half a cycle earlier), and block 24 skipped while another block is on offer (16, a
one-cycle refill delay).
