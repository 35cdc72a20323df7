ECO stage on the routed databases
=================================

The route stage now writes ``route.odb`` at both levels, and a last stage
(``flow/eco.tcl``) reads it and writes ``final.odb``, from which the DEF, GDS, pictures
and sign-off files are made as before. Its checkpoint ``eco.hash`` follows the route
hash, the script, the level's settings and three make variables:

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Use
   * - ``ECO_SETUP_MARGIN``
     - 0
     - setup slack in ps below which an end is repaired, and the slack that repair aims at
   * - ``ECO_HOLD_MARGIN``
     - 0
     - the same for hold
   * - ``ECO_SPEF_DIR``
     - empty
     - folder with sign-off's ``SS.spef`` and ``FF.spef`` of ``route.odb``

The stage loads the slow and fast corners together, as the route stage does, and takes
its parasitics from an extraction with the platform's RC rules, or from the sign-off SPEF
of each corner (``read_spef -corner``) where a folder is given. Note that only the folder
name enters the hash, so a sign-off run of ``final.odb`` starts no new round, and a SPEF of
any other database must not be given. Each corner gets one line before and one after::

    eco: before slow, setup -8.7 ps with 1 ends under 0 ps, hold 21.2 ps with 0 ends under 0 ps, 0 pins over the slew limit, 0 over the load limit

When no end is under its margin and no pin is over its slew or capacitance limit, the
database is copied unchanged (4 s at the top). Otherwise one round runs. Fillers are
removed, clock nets and their drivers are held, and inside an incremental global route
``repair_design``, ``repair_timing -setup`` and ``repair_timing -hold`` run as needed.
Unchanged cells are locked around ``detailed_placement``. The wires of every net that
gained or lost a pin, and of every net on an added, removed, resized or moved cell, are
destroyed and listed in ``final.nets.txt``. Fill goes back before the detailed route, as
in the tile's route stage. The stage fails without writing ``final.odb`` if the router
reports violations, if ``drt::check_drc`` finds any, or if a signal net is left without
wires (the last is also checked on the path that copies the database). A DRT-1231 stop
destroys the wires of the nets that its message names and routes once more.

Tests
-----

Copies of the routed tile (T7) and top (P4) were placed in ``build/eco`` as
``route.odb`` and the stage was run by make with 4 threads, once a case. Timing before is
on the stage's extraction unless the sign-off SPEF is named, and timing after is always
on its own extraction. Rewired neighbours are nets outside the list whose wires differ
between ``route.def`` and ``final.def``.

.. list-table::
   :header-rows: 1

   * - Case
     - Ends under margin, before and after
     - Worst slack before and after (ps)
     - Cells added, resized
     - Nets routed again
     - Rewired neighbours
     - Violations, unrouted
     - Stage, make (s)
   * - top, margins 0
     - setup 1, 0
     - setup -8.7, +3.8
     - 0, 1
     - 2
     - 0
     - 0, 0
     - 12.5, 16.3
   * - top, again on that result
     - 0, passed on
     - setup +3.8
     - none
     - none
     - none
     - not routed
     - 4.2, 7.6
   * - top, setup margin 20 ps
     - setup 10, 3
     - setup -8.7, +13.8
     - 0, 12
     - 39
     - 95 (2 clock)
     - 0, 0
     - 18.3, 21.6
   * - top, hold margin 11 ps
     - hold 9, 0
     - hold +9.9, +11.7
     - 811, 1
     - 1,623
     - 420 (11 clock)
     - 0, 0
     - 16.3, 20.2
   * - top, sign-off SPEF
     - setup 4, 0
     - setup -14.3, +11.8
     - 55, 43
     - 149
     - 37
     - 0, 0
     - 13.2, 16.1
   * - tile, margins 0
     - setup 4, 2
     - setup -5.3, -1.0
     - 0, 8
     - 14
     - 0
     - 0, 0
     - 14.6, 18.8
   * - tile, sign-off SPEF
     - setup 3, 7
     - setup -3.7, -3.8
     - 0, 7
     - 12
     - 0
     - 0, 0
     - 13.3, 18.0
   * - tile, hold margin 9 ps
     - hold 15, 0
     - hold +7.8, +11.6
     - 1,223, 144
     - 2,722
     - 19
     - 0, 0
     - 21.4, 26.4

The second top run read the first run's output and copied it byte for byte. No case
left a router violation, a ``check_drc`` marker, an unrouted net or an antenna
violation. ``make eco-bad`` takes one net's wire out of the tile's ``route.odb`` and runs
the stage with margins of -1000 ps, which keeps it on the copying path, and the stage
stopped as it should::

    Error: eco.tcl, 113 eco: the routed database has 1 unrouted nets

The top's result at margins 0 was written as a DEF and given to sign-off
(``--only slack,electrical``, a copy of the top's configuration with that DEF). Both
checks passed::

    PASS  electrical   13 of 13 items passed, 272 s
    PASS  slack        36 of 36 items passed, 272 s
    figures: period_ns=0.8533 setup_slack_ns=0.000503 hold_slack_ns=0.009137

The worst setup end is still ``out_ready`` into ``clockgate$_36/ENA`` (+0.5 ps at SS,
+0.2 ps in P4), and ``out_data[15]`` has 137 ps at TT and is not the worst output at SS.

Findings
--------

The top's one miss at margin 0 is ``out_data[15]``, mended by one cell swapped to a
faster threshold voltage. The tile's misses are ``scan_en`` into the scan enables of the
line clock gates (``g_gate[*].u_line_gate.u_icg/SE``). The flow constraints leave
``scan_en`` free, and the path reads -5.3 ps with both corners loaded and -2.8 ps with
the slow corner alone, while sign-off's own run of T7 passes setup at +13.3 ps. The
stage sized down eight cells and stopped at -1.0 ps. With the default
margins the tile's stage will therefore run one round on every build, at about 15 s.

The sign-off SPEF does not bring the stage to sign-off's figures. In the two-corner
session the top reads -14.3 ps and the tile -3.7 ps on it, against +0.2 and +13.3 ps in
sign-off's runs of P4 and T7, so most of the difference lies in the session and the
constraints rather than in the parasitics.

Hold repair also pads ends that meet the margin narrowly. Nine ends under 11 ps at the
top took 811 delay cells, and fifteen ends under 9 ps in the tile took 1,223 cells and
144 resizes. The area is small (0.6% in the tile), but each cell adds two nets to route.

Only the listed nets lose their wires, but the detailed router also reshapes nearby wires
where new cells sit, up to 420 nets and 11 clock nets in the top's hold case. Those
reshaped clock nets keep their layers. The tile's small cases touched no other net. The
timing after each round comes from a full extraction, so it includes these changes.

Not checked
-----------

The DRT-1231 retry and the rejection after routing were never triggered. Sign-off ran
only slack and electrical, and only on the top's result at margins 0. No ``drc``,
``lvs``, ``antenna``, ``clocks`` or ``equivalence`` check has been run on any output of
the stage, and the tile's results were not given to sign-off at all.
