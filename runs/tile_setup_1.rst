Tile setup margin
=================

The tile's setup slack at SS in the functional mode fell from +58.8 ps (T9) to +20.9 ps
(T11). Between the two builds the tile's flow changed only in the clock-path slew limit of
the constraints and in the ECO stage, which passed both routed databases on unchanged.
Synthesis, the floorplan, the grid and the scan swap are byte for byte equal.

Trace
-----

The worst 100 setup ends of each run at SS (144 ends in all) were timed again on every
stage's database of both runs, with the same functional constraints and the slow
libraries: ideal clocks and the placement estimate up to placement, propagated clocks and
the placement estimate after the tree, the router's extraction after routing, and
sign-off's own SPEF on the final layout. On the final layouts every end agrees with
sign-off within 2.3 ps. Means over T11's worst 100, in ps:

+-------------+-------------+------------------+-------------+-------------+-------------+
| Stage       | Slack       | Capture minus    | Data path   | SLVT share  | Path length |
|             | T9 / T11    | launch T9 / T11  | T9 / T11    | T9 / T11    | (um)        |
+=============+=============+==================+=============+=============+=============+
| global      | 47.0 / 48.0 | ideal            | 683 / 682   | 25% / 27%   | 51 / 49     |
| placement   |             |                  |             |             |             |
+-------------+-------------+------------------+-------------+-------------+-------------+
| placement   | 58.2 / 56.3 | ideal            | 672 / 674   | 31% / 30%   | 46 / 42     |
+-------------+-------------+------------------+-------------+-------------+-------------+
| clock tree  | 56.5 / 40.2 | -37.7 / -33.9    | 658 / 676   | 49% / 41%   | 49 / 50     |
+-------------+-------------+------------------+-------------+-------------+-------------+
| route       | 82.1 / 42.1 | -37.7 / -36.5    | 634 / 673   | 61% / 47%   | 47 / 47     |
+-------------+-------------+------------------+-------------+-------------+-------------+
| final       | 88.4 / 48.4 | -37.6 / -36.0    | 627 / 667   | 61% / 47%   | 48 / 47     |
+-------------+-------------+------------------+-------------+-------------+-------------+

Through placement the paths are the same in cells, lengths and slack. The clocks are not
the cause: T11's tree is 10 to 20 ps earlier at both ends, and its capture clock is no
later against launch. The loss is in the data paths and appears when the clock-tree stage
repairs setup, where T11's paths received fewer SLVT and larger cells.

The clock-tree stage, run again on T9's placement with T9's and with T11's constraints,
gave identical results, so the slew limit does not act there. What differs is the
placement that enters the stage. The limit changes the first timing-driven repair inside
global placement (``GPL-0107 ... repair_design delta area: 391.633 um^2`` in T9, ``320.148``
in T11), and any clock-path limit of 100 ps on either clock gives T11's placement. From
there the stage's setup repair starts from very different failures, almost all of them on
the scan enable, which the flow times at speed so that shift paths also get hold repair
and which sign-off's functional mode holds at 0::

    T9   RSZ-0094 Found 903 endpoints with setup violations   (869 scan_en -> SE, -17.2 ns)
         RSZ-0051 Resized 37768 instances: 6381 up, 4210 down, 27177 VT
    T11  RSZ-0094 Found 254 endpoints with setup violations   (214 scan_en -> SE, -2.5 ns)
         RSZ-0051 Resized 32924 instances: 4327 up, 2999 down, 25598 VT

Before routing the repair sizes all cells together, whichever ends fail, so T9's large
scan-enable repair also raised the functional paths well past zero. Aimed at zero, the
tile's functional margin was a side effect of how badly the scan enable missed after
placement. In T11 the repair stopped near zero on estimated wires, and sign-off read
+20.9 ps. Across all 26,488 setup ends at SS, T9 had 225 under 100 ps and T11 had 629.

Fix
---

Setup repair in the clock-tree and routing stages now keeps 30 ps in hand
(``set setup_margin 30`` in ``flow/tile.tcl``, and ``-setup_margin $setup_margin`` on the
``repair_timing -setup`` line of ``flow/clock_tree.tcl`` and of ``flow/route.tcl``). The
constraints are unchanged, and the clock-path limit still holds. With the same placement
as T11, the stages now report::

    clock: worst max slack clk_core 29.3 ps      (T11 16.3 ps)
    route: worst max slack clk_core 42.8 ps      (T11 13.1 ps, T9 42.6 ps)
    eco: before slow, setup 41.0 ps with 0 ends under 0 ps, hold 21.9 ps ...

A trial with 50 ps reached 67.7 ps on the router's extraction after routing, with 50 um2
more design area, and was not taken through sign-off.

Results
-------

The rebuilt tile (run T12a) was judged by a partial sign-off run (``--only parasitics,timing``), in
which parasitics, slack, electrical (the 100 ps clock-path limit included), corners,
clocks, sdc, constrained and exceptions passed. Slack is sign-off's, in ps.

+-------------------------------+---------------+---------------+---------------+
| Figure                        | T9            | T11           | T12a          |
+===============================+===============+===============+===============+
| setup / hold, func SS         | +58.8 / +21.4 | +20.9 / +26.8 | +41.4 / +21.9 |
+-------------------------------+---------------+---------------+---------------+
| setup / hold, func FF         | +158.5 / +7.6 | +145.7 / +7.0 | +154.3 / +7.0 |
+-------------------------------+---------------+---------------+---------------+
| worst register-to-register    | +62.3         | +20.9         | +70.2         |
| setup, func SS                |               |               |               |
+-------------------------------+---------------+---------------+---------------+
| setup ends under 100 ps, SS   | 225           | 629           | 123           |
+-------------------------------+---------------+---------------+---------------+
| cells (without macros)        | 63,057        | 62,390        | 62,696        |
+-------------------------------+---------------+---------------+---------------+
| design area, router (um2)     | 15,309 (53%)  | 15,221 (53%)  | 15,294 (53%)  |
+-------------------------------+---------------+---------------+---------------+
| SLVT share of cells           | 11.4%         | 8.6%          | 11.9%         |
+-------------------------------+---------------+---------------+---------------+
| clk_core latency / skew, SS   | 219.4 / 33.4  | 210.3 / 29.8  | 209.7 / 33.6  |
+-------------------------------+---------------+---------------+---------------+

The worst ends are now the timestamp inputs (``ts_value[6]`` into ``u_ingress0.stamp[6]``
at +41.4 ps, as T9's ``ts_value[8]`` at +58.8 ps). Each of these paths carries five hold
buffers, about 165 ps, because the input has a 0 ps minimum delay. Hold repair, which runs
after setup repair, keeps setup above zero but not above the margin, so these ends keep
less than the register paths. The clock trees are those of T11 (insertion 198.5 to 233.5
ps on clk_core and 168.7 to 186.7 ps on clk_line at SS, from the clock-tree stage).

Not checked
-----------

Only parasitics and the timing group were run. The drop (T11 0.39% against 0.4%), power,
placement and utilization as sign-off counts them, routing, DRC, LVS and equivalence were
not run on T12a, nor the top on it. Run T12 carries this fix with the spare cells and
the rail-end straps and was signed off whole (``base_1.rst``). The cause of the placement's sensitivity to
the clock-path limit inside the placer was not traced further.
