Mutants, first rounds
=====================

Once the eleven bench runs passed, the mutant check ran at both levels
(``signoff run signoff/NAME.toml --only mutants -j 4``, 12 and 16 minutes).

+-------+-----------------------+-------------------------+-------------------------+
| Level | Bench                 | All modules (26 of 30)  | Control logic (14 of 20)|
+=======+=======================+=========================+=========================+
| tile  | first passing bench   | 18                      | 10                      |
+-------+-----------------------+-------------------------+-------------------------+
| top   | first passing bench   | 14                      | 6                       |
+-------+-----------------------+-------------------------+-------------------------+
| tile  | survivors answered    | 24                      | 16                      |
+-------+-----------------------+-------------------------+-------------------------+
| top   | survivors answered    | 24                      | 15                      |
+-------+-----------------------+-------------------------+-------------------------+

Most survivors sat in one instance (line 3's ingress, one tile's body buffer), because
the bench let line 0 of feed 0 lead nearly every case. The bench now lets every line
lead in turn on all eight feeds with short, long, odd and even frames and every count of
unused bytes, reads and clears every counter of every line, holds every window offset
from 1 to 32 with the store at its reserve, repeats identifiers on higher session
indices, discards multi-block packets in mid-write and fills the store with
``out_ready`` low. The design was not changed for any mutant.

Survivors that no port shows: clock-gate enables held open (power only), a root gate's
clock inverted (one cycle faster round trip, and the bench checks upper bounds only),
a write enable of the descriptor store held on (it writes only the entry being read),
and a counter read that needs a second request while one is pending (the top's bus
never issues one). The all-modules bar is still short at both levels and is listed as
open.
