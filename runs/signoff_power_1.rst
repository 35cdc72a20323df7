Sign-off power with each memory counted once
============================================

Sign-off's power and static-drop checks counted every memory twice up to run P13. The
tile's configuration gave each memory the requirements' estimate in ``[power]
macro_mw``, and sign-off adds that figure to what the memory's Liberty view states. The
kit's views for the four placeholder memories carry their own internal and leakage
power, so each tile was judged at 61.5 mW (run T9)::

    PASS  power        4 of 4 items passed
    tile power total 61.5 mW on the run test=workload, mode func, corner TT
    macro_power_mw 45.217   (32.6 mW of Liberty power and 13.6 mW of estimate)

The top takes each tile at its own run's power, which put the top at 504.5 mW and its
static drop at 2.97% on VDD and 2.43% on VSS (run P13). The drop limits are shares of
2.4% at the full-load workload, which the specification's power grid section takes as
the standard cells plus the estimate, so sign-off's drop ran at about twice the load
that the limits assume.

Fix
---

Sign-off now reads the memories' timing from views made at build time by
``flow/memory_liberty.py`` (``make memory-views``). Each view is the kit's Liberty with
its ``internal_power`` groups and its ``cell_leakage_power`` removed, and the
``[[macro]]`` entry of each memory names it at both levels. ``macro_mw`` keeps the
estimate, so every memory counts once, at 2.5, 1.6, 1.2 or 0.6 mW. The views are not
committed, and each begins with a comment naming its generator.

``make memory-views-check`` parses the kit's view and the new one into their groups and
attributes and compares them with the power groups taken out of the kit's. It passes
on all four memories (7 power groups and attributes removed from each fakeram, 10 from
the register file, and every timing group equal). ``make memory-views-check-bad``
raises one delay of fakeram_256x64 by 0.1 ns in a copy, and the check fails on it::

    memory views: fakeram_256x64 FAIL: /library(fakeram_256x64)/cell(fakeram_256x64)/bus(rd_out)/timing()/cell_rise(fakeram_256x64_mem_out_delay_template)/values: kit ('values', ('"0.218, 0.218"', ...)), view ('values', ('"0.318, 0.218"', ...))

Both checks are part of ``make ci``.

Results
-------

T10 is T9's layout and P14 is P13's, judged again by whole sign-off runs with
``--record`` at commit ``9db5d47``, P14 with the pending list already emptied. Nothing
in either layout changed, so every other figure equals T9's and P13's.

+--------------------------------------+------------------+------------------+
| Figure (sign-off, workload, TT)      | Before (T9, P13) | After (T10, P14) |
+======================================+==================+==================+
| tile, standard cells                 | 16.3 mW          | 16.3 mW          |
+--------------------------------------+------------------+------------------+
| tile, memories                       | 45.2 mW          | 13.6 mW          |
+--------------------------------------+------------------+------------------+
| tile, total                          | 61.5 mW          | 29.9 mW          |
+--------------------------------------+------------------+------------------+
| tile, drop VDD / VSS (limit 0.4%)    | 0.25% / 0.24%    | 0.18% / 0.17%    |
+--------------------------------------+------------------+------------------+
| top, own cells                       | 12.5 mW          | 12.5 mW          |
+--------------------------------------+------------------+------------------+
| top, eight tiles                     | 492.0 mW         | 239.2 mW         |
+--------------------------------------+------------------+------------------+
| top, total                           | 504.5 mW         | 251.7 mW         |
+--------------------------------------+------------------+------------------+
| top, drop VDD / VSS, sign-off's      | 2.97% / 2.43%    | 1.45% / 1.18%    |
| model (limit 2.0%)                   | (FAIL, pending)  | (pass)           |
+--------------------------------------+------------------+------------------+
| top, drop VDD / VSS, own check       | 1.69% / 1.80%    | 0.81% / 0.81%    |
+--------------------------------------+------------------+------------------+

The memories' 13.62 mW is the 13.6 mW estimate plus the switching of the nets that
their outputs drive. A tile's standard cells read 16.3 mW here and 18.1 mW in the
project's power reports, which take their own window of the same workload. That
difference was not traced. The sign-off lines::

    T10  PASS  ir  drop/VDD 0.17814 % (at most 0.4), 1.25 mV at memory_clock_buffer_0 (19.44, 85.05)
    T10  PASS  ir  drop/VSS 0.17186 % (at most 0.4), 1.2 mV at memory_clock_buffer_3 (21.276, 137.7)
    T10  SIGNOFF PASS tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    P14  note: each arb_tile counts with the 29.91 mW of its own run
    P14  PASS  ir  drop/VDD 1.4524 % (at most 2), 10.2 mV at u_tile4 (106.296, 76.053)
    P14  PASS  ir  drop/VSS 1.1837 % (at most 2), 8.29 mV at u_tile0 (106.312, 247.293)
    P14  SIGNOFF PASS top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

With each memory counted once, sign-off's model of a tile, which feeds the tile's whole
current on the line through its centre, puts the top's drop within its 2.0% share. The
two ``tool:`` rows of the pending list were taken out before P14, which ran with an
empty list. ``make top-ir-own`` stays as a second view of the same grid at the same
power, with each tile's current spread over its M6 stripes by the tile's power map. Its
worst point moved from the die's corners to the spine (``clkbuf_leaf_28_clk_core`` at
349.65, 160.11), where the top's own cells are, since the tiles now draw half the
current. ``top_ir_3.png`` is its drop map on P14, at the full scale of 20 mV that
``top_ir_2.png`` used.

Not checked
-----------

The memories still have a single typical view, so their timing at the slow and fast
corners and their power remain estimates. The top's drop was not studied again layer
by layer at the new current.
