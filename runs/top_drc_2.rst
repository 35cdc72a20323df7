Top, M4.S.2 markers at the memories' pin edges
===============================================

The whole sign-off run of the top on P11 failed one judged DRC rule, which P12 left open::

    rule/M4.S.2: 462 of 'Min. horizontal spacing between M4 : 40nm' at (680.10, 137.65)
    in arb_top, (680.13, 137.65) in arb_top, (680.10, 138.80) in arb_top and 459 more;
    stock blocks have none
    note: the deck ran on 581 of the die's 2904 windows

Cause
-----

The first marker lies at the east edge of u_body.u_bank1.u_macro (fakeram_256x128, N) in a
tile placed FN, which puts the memory's pin edge at x 680.152. The two edges face each
other on one M4 track, 24 nm apart:

* 680.104 is the end of a supply pin stripe, which the top's GDS draws from the memory's
  LEF (``RECT 0.048 ... 16.672``, mirrored);
* 680.128 is the end of the tile's wire that lands on a signal pin of the same memory
  (``RECT 0.000 ... 0.024``, mirrored), on the same track.

The tile's router ends such a wire where the pin ends, as the tile's DEF shows for
``rd_out[4]`` of u_bank1 (``ROUTED M4 ( 154809 2316 ) ( 192596 * )``: the wire's end,
with its 12 nm extension, is the pin's inner edge at 192.608, and the stripe starts at
192.632). The gap is therefore set by the memory's abstract, not by the router: in the
LEFs of fakeram_256x128 and fakeram_256x64, 67 and 35 signal pins share an M4 track with
a supply pin that starts 24 nm further in. fakeram7_64x28 (60 nm) and fakeregfile_64x64
(72 nm) keep the rule. The earlier reading, that the router could keep its wires clear
of the pin ends, does not hold: any metal on those signal pins sits 24 nm from the stripe.

Fix
---

The kit has no layout for the memories, and the top's GDS draws their LEF supply pins as
stand-ins (``runs/top_drc_1.rst``). On a track that also holds a signal pin within
40 nm, the stand-in stripe now starts 40 nm from that pin, 16 nm inside the LEF's pin
(``flow/top/gds.py``, 102 of the four abstracts' supply shapes). The stripes still hold
every via that the tile's memory grid lands on them. Neither the tile nor the top's DEF
changed: only the top's GDS was written again.

Results
-------

A probe in KLayout (not part of the project, written only for this change) ran the M4
spacing and width rules over the whole die of P12, on both GDS files:

+------------------------------------------------+------------------+------------------+
| Rule (whole die, KLayout probe)                | GDS of P12       | New GDS          |
+================================================+==================+==================+
| M4.S.2, horizontal spacing 40 nm               | 3,264 edges      | 0                |
+------------------------------------------------+------------------+------------------+
| M4.S.3, tip to tip on adjacent tracks          | 6,626            | 3,634            |
+------------------------------------------------+------------------+------------------+
| M4.S.4, tip to tip notch                       | 798              | 782              |
+------------------------------------------------+------------------+------------------+
| M4.W.3, even multiples of the width            | 0                | 0                |
+------------------------------------------------+------------------+------------------+

M4.S.3 and M4.S.4 are among the rules that sign-off counts as stock markers and does not
judge (1,091 and 145 in P12's windows). Sign-off's whole run on the new GDS is P13 below.

P13
---

The top's whole run on the new GDS, at commit ``2515577`` (P12's layout, the tile of T9)::

    PASS  drc          3 of 3 items passed, 2334 s
            note: the deck ran on 581 of the die's 2904 windows; --seed draws others
            note: 622572 markers lie in 14 rules that stock blocks break too, and are not judged
    OPEN  ir           0 of 2 items passed, 901 s
    SIGNOFF OPEN top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna,
    rebuilt, faults, record

M4.S.2 no longer fails, and its pending row was taken out before the run. Every other
figure equals P12's (setup +21.5 ps, hold +11.3 ps), since the DEF did not change. The
drop stays open on the two ``tool:`` rows, with the same figures as P11 and P12 (2.97%
and 2.43%).

A weakness that stays
---------------------

The tile's own sign-off draws each black box as its LEF pins, signal pins included. Drawn
so, the memories' abstracts break M4.S.2 between their own pins: the same probe on the
tile's GDS with every LEF pin of its nine memories drawn reads 408 marker edges, all
between a signal pin and a supply pin of one memory. T9 passed M4.S.2 because none of its
66 windows (of 330) covers such a pair. A memory's real layout would replace the
abstract there; until the kit has one, this rests on the windows that sign-off draws.
