Release 1.4, clean run
======================

Release 1.4 is commit ``b2d1b70``. Its layouts are the tile T13 and the top P18, release 1.3's
T12 and P17 changed in the metal layers alone (``change_1.rst``). The commit was cloned into a
fresh folder with no build outputs. The flow part was started ahead, while the working folder's
whole sign-off of P18 was running, so that no two whole sign-off runs overlapped::

    make base memory-views flow tile-views top-flow THREADS=8 SIGNOFF_JOBS=8

It exited 0. ``make base`` exported commit ``28d7edb`` into ``build/base/src`` and built release
1.3's layouts of both levels with that commit's own make, and the rest synthesized the new RTL and
made the change at both levels. The release command then ran in the same clone::

    make signoff THREADS=8 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--release

It rebuilt nothing, ran the sign-off command at both levels with the release bars and every
project check that ``make signoff`` runs, and exited 0 after 6,756 s. ``.ci/run`` on a clean checkout of ``bd77c30`` (this release with
records added) failed in the continuous-integration flow's power grid (see Not done).

+---------------------------------------------+-----------+-------------------------------------+
| Part                                        | Time      | Result                              |
+=============================================+===========+=====================================+
| release 1.3 from its own commit, both       | 31 min    | databases, DEFs and GDS equal byte  |
| levels (``make base``)                      |           | for byte to T12's and P17's         |
+---------------------------------------------+-----------+-------------------------------------+
| synthesis of the new RTL, change in metal   | 4 min     | databases, DEFs, GDS and synthesis  |
| at both levels, tile views                  |           | equal byte for byte to T13's and    |
|                                             |           | P18's of the working folder         |
+---------------------------------------------+-----------+-------------------------------------+
| sign-off, tile, ``--release`` (``-j 10``)   | 37 min    | SIGNOFF PASS, 30 passed             |
+---------------------------------------------+-----------+-------------------------------------+
| sign-off, top, ``--release`` (``-j 10``)    | 60 min    | SIGNOFF PASS, 31 passed             |
+---------------------------------------------+-----------+-------------------------------------+
| target scripts                              | 6 min     | all pass                            |
+---------------------------------------------+-----------+-------------------------------------+
| scan shift, tile and top                    | under 1   | PASS, 2 and 18 chains, 6 s and 14 s |
|                                             | min       | in the simulator                    |
+---------------------------------------------+-----------+-------------------------------------+
| four-state, RTL and netlist                 | under 1   | PASS                                |
|                                             | min       |                                     |
+---------------------------------------------+-----------+-------------------------------------+
| flat timing, both corners and modes         | 3 min     | pass, 0 failures, setup +3.7 ps at  |
|                                             |           | SS, hold +4.7 ps at FF              |
+---------------------------------------------+-----------+-------------------------------------+
| directed runs on both final netlists        | 7 min     | PASS, 7 of 7                        |
+---------------------------------------------+-----------+-------------------------------------+
| spare check with the change's tables        | under 1   | PASS at both levels                 |
|                                             | min       |                                     |
+---------------------------------------------+-----------+-------------------------------------+

The verdict lines::

    SIGNOFF PASS tile: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS top: 31 passed; not applicable: antenna, rebuilt, faults

``frozen`` passed with 9 items in the tile (``base_layers``, ``pins``, ``outline`` and V6 to
M9, each with 0 changes) and 7 at the top (V7 to M9), counting no cell added, removed, resized
or moved and 13 and 8 nets rerouted. ``equiv`` compared each final netlist with the synthesis
of the new RTL, and ``rtl`` with the RTL, and both passed at both levels. The databases, DEFs,
GDS files, syntheses and tile views of the clean folder equal those of the working folder byte
for byte (``cmp``), as do its rebuilt release 1.3 layouts and T12's and P17's.

A release run allows no open item, and the pending list is empty. At each level the record
check compared the run's figures with ``runs/signoff.csv``, which held T13's and P17's, and
``frozen`` compared the layouts with release 1.3's final DEFs, which ``make base`` had rebuilt.

Before and after
----------------

Release 1.3 (run R5, T12 and P17) against this run, sign-off's figures:

+-------+----------------------------------+------------------+------------------+
| Level | Figure                           | Release 1.3 (R5) | Release 1.4      |
+=======+==================================+==================+==================+
| tile  | setup SS / TT / FF (ps)          | +49.2 / +128.5 / | +49.2 / +127.7 / |
|       |                                  | +161.1           | +158.9           |
+-------+----------------------------------+------------------+------------------+
| tile  | hold SS / TT / FF (ps)           | +22.6 / +12.0 /  | +22.6 / +12.0 /  |
|       |                                  | +6.9             | +5.6             |
+-------+----------------------------------+------------------+------------------+
| tile  | cells synthesized / placed       | 54,689 / 64,375  | 54,434 / 64,375  |
+-------+----------------------------------+------------------+------------------+
| tile  | power on the workload (mW)       | 30.091           | 30.091           |
+-------+----------------------------------+------------------+------------------+
| tile  | drop VDD / VSS                   | 0.184% / 0.167%  | 0.184% / 0.167%  |
+-------+----------------------------------+------------------+------------------+
| tile  | frozen: added, removed, resized, | \-               | 0, 0, 0, 0, 13   |
|       | moved, nets rerouted             |                  |                  |
+-------+----------------------------------+------------------+------------------+
| top   | setup SS / TT / FF (ps)          | +5.5 / +126.1 /  | +6.0 / +126.1 /  |
|       |                                  | +178.6           | +178.3           |
+-------+----------------------------------+------------------+------------------+
| top   | hold SS / TT / FF (ps)           | +18.1 / +13.1 /  | +18.1 / +13.1 /  |
|       |                                  | +4.6             | +4.6             |
+-------+----------------------------------+------------------+------------------+
| top   | cells synthesized / placed       | 22,870 / 40,240  | 22,901 / 40,240  |
+-------+----------------------------------+------------------+------------------+
| top   | power on the workload, whole     | 252.757          | 252.759          |
|       | design (mW)                      |                  |                  |
+-------+----------------------------------+------------------+------------------+
| top   | drop VDD / VSS                   | 1.460% / 1.190%  | 1.460% / 1.190%  |
+-------+----------------------------------+------------------+------------------+
| top   | frozen: added, removed, resized, | \-               | 0, 0, 0, 0, 8    |
|       | moved, nets rerouted             |                  |                  |
+-------+----------------------------------+------------------+------------------+
| both  | standard cells at full load,     | 142.912 / 44.145 | 142.829 / 44.121 |
|       | partial, idle (mW, target        | / 11.785         | / 11.785         |
|       | script)                          |                  |                  |
+-------+----------------------------------+------------------+------------------+
| both  | idle and partial of full load    | 8.2%, 30.9%      | 8.3%, 30.9%      |
+-------+----------------------------------+------------------+------------------+
| both  | flat setup SS / hold FF (ps)     | +3.7 / +4.7      | +3.7 / +4.7      |
|       |                                  | (F11)            | (F12)            |
+-------+----------------------------------+------------------+------------------+

The tile's synthesis is the new RTL's (the round-robin pointer gone), while its layout keeps
release 1.3's cells, so the placed count does not move. The top's synthesis is the new RTL's on
T13's timing view. The power at full load moved by 0.08 mW in the tiles because the workload
run's activity follows the new RTL. The three ends that moved are traced in ``change_1.rst``
(tile hold at FF: ``rotate_q[0]``'s scan path, 1.3 ps faster once its inverter lost its
functional loads to the ties; tile setup at TT and FF: the port budget's reference register of
``ts_value``, 2.3 ps later; top setup at SS: the window counter, 0.5 ps better).

Testbench
---------

The diff of ``tb/`` against release 1.3 (``git diff 28d7edb b2d1b70 -- tb/``) changes one
expectation. The run ``vote`` writes ``VOTE_WINDOW`` = 600 after reset, and its first vote now
comes after the 65,536-cycle reset window closes, because a write takes effect from the next
window (E1). The run waits out that window (``wait_core(VOTE_WINDOW_RESET)``), and its line in
``tb/runs.txt``, ``design.json`` and ``designs/tile.json`` gives ``+watchdog_ns=120000``, which
``tb/arb_tb.sv`` now reads in place of the fixed 60 us. No other check or expectation changed.
``tb/arb_tb_tests.svh`` includes the directed runs of ``tests/review`` only in their own build
(``REVIEW_BENCH``), and ``tb/bench.mk`` gains ``bench-review``, ``bench-misses`` and
``bench-misses-bad``. The directed runs are new files in ``tests/review``.

Each directed run failed on release 1.3's RTL before any change, for example::

    window_write: BENCH FAIL at 58536.760 ns: vote_healthy 7 at ts 68007, expected d from window 0
      closed at ts 65536 (next edge at ts 68536)
    first_copy_order: BENCH FAIL at 61715.750 ns: VOTE_RESULT, aligned copies, line 2 differing,
      last end report before them on line 0 (...) read 0000000000000004, expected 000000000000000b
    counter_wrap: BENCH FAIL at 877.630 ns: LINE_COUNT[0][0] preloaded with 0xFFFFFFFF in a
      stream of events: 2 of 12 reads out of range, first 0000000100000000
    double_loss: BENCH FAIL at 4610.030 ns: GAP_LIMIT 118, copies ending 3 line cycles ahead:
      line 1 counted 2 loss events, stat_loss pulsed 1 times
    drop_count: BENCH FAIL at 724.550 ns: copies 0 line cycles apart: beyond-window count rose
      by 1 for 4 arrivals above the window
    merged_latency: BENCH FAIL at 4076.830 ns: line 1 ahead of line 0 by 1 line cycles, ...:
      line 1 latency maximum 32765, at most 4 expected
    line_reset_end: BENCH FAIL at 5086.470 ns: reset 9 line and 2 core cycles after line 0's
      sop: line 0 copy answered and cut before its eop, no bad end counted
    expiry_bound: BENCH FAIL at 4402.770 ns: session 1 number 45006 on egr_ 16.70 core cycles
      after word 6 was readable at the latest, bound 16

``window_twice``, ``window_edge`` and ``window_often`` failed there in the same way as
``window_write``, and the cases of ``first_copy_preference`` failed inside the first form of
``first_copy_order``. ``expiry_race`` (E7) passes on both, which shows no fault. On release 1.4
the runs of E1, E2's order and E3 pass on the RTL and on both final netlists, and the rest stay
listed misses:

+-----------------------+-----------------------+-------------------+------------------+
| Run                   | Finding               | RTL               | Final netlists   |
+=======================+=======================+===================+==================+
| window_write,         | E1                    | pass              | pass             |
| window_twice,         |                       |                   |                  |
| window_edge,          |                       |                   |                  |
| window_often          |                       |                   |                  |
+-----------------------+-----------------------+-------------------+------------------+
| first_copy_order      | E2, order             | pass              | pass             |
+-----------------------+-----------------------+-------------------+------------------+
| counter_wrap          | E3                    | pass              | pass             |
+-----------------------+-----------------------+-------------------+------------------+
| expiry_race           | E7, no fault          | pass              | pass             |
+-----------------------+-----------------------+-------------------+------------------+
| first_copy_preference | E2, first copy        | fails (listed)    | not run          |
+-----------------------+-----------------------+-------------------+------------------+
| double_loss           | E4                    | fails (listed)    | not run          |
+-----------------------+-----------------------+-------------------+------------------+
| drop_count            | E5                    | fails (listed)    | not run          |
+-----------------------+-----------------------+-------------------+------------------+
| merged_latency        | E6                    | fails (listed)    | not run          |
+-----------------------+-----------------------+-------------------+------------------+
| line_reset_end        | E8                    | fails (listed)    | not run          |
+-----------------------+-----------------------+-------------------+------------------+
| expiry_bound          | E9                    | fails (listed)    | not run          |
+-----------------------+-----------------------+-------------------+------------------+

The netlist runs took 388 s in all in this run (``make netlist-bench``), each on the top's
netlist with every tile instance as the tile's netlist, zero delay, with ``counter_wrap``'s
28 counters preloaded through their flops.

The model in ``model/`` already gave the documented behaviour (whole vote windows, the first
copy's report first, 32-bit counters) and needed no change; for E2's remainder it keeps the
documented rule, which release 1.4's RTL does not yet follow. ``make model-test`` passes (53
tests).

Not done
--------

- The continuous-integration run of ``bd77c30`` failed: the tile's flow from the new RTL (``make
  flow-ci``) stopped in the power grid with PDN-0185, because the new netlist's floorplan has a
  row piece starting at the core's right edge, where a rail-end strap has no room. The grid
  script now skips such an end with a message (``3b48a84``), and ``.ci/run`` on a clean
  checkout of ``3b48a84`` passed in 843 s. Release 1.4's layouts do not use that script, since
  they come from release 1.3's files.
- E2's first-copy preference, E4, E5, E6, E8 and E9 stay open (design review); their runs are
  listed misses.
- The flow part and ``make signoff`` ran as two commands in the same clone, the first while the
  working folder's top sign-off was running, so that no two sign-off runs overlapped.
- Not run from the clean folder: ``make views``, ``make power-reports``, ``make timer-compare``
  and ``make top-ir-own``. ``make timer-compare`` passed in the working folder on the same
  layouts (``change_1.rst``), and the routed power reports of ``runs/power_*.txt`` remain
  those of T12 and P17.
