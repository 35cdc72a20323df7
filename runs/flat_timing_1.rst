Flat timing across both levels
==============================

``make flat-timing`` times the routed top with every tile instance flat (the tile's
routed netlist, its SPEF read with ``-path u_tileN``) in one session for each corner and
mode. It ran on the top's second pass (P4) and the tile's second layout (T7). Latency is
the midpoint of each clock pin's early and late arrival, so the 5% derates are taken
out::

    flat: slow func setup_slack -48.9 ps limit 0 FAIL
    flat: slow func register_setup_slack 4.2 ps limit 0 pass
    flat: slow func clk_core_insertion 620.4 ps limit 595 FAIL
    flat: slow func clk_core_skew 98.3 ps limit 100 pass
    flat: slow func clk_line_insertion 573.7 ps limit 595 pass
    flat: fast func hold_slack -4.4 ps limit 0 FAIL
    flat: fast func register_hold_slack 7.8 ps limit 0 pass

Every register-to-register path and every path across a tile's edge passes at both
corners and in both modes. Three items fail:

* clk_core insertion is 620.4 ps at the slow corner against 595 ps. The latest
  registers are the top's own (560 to 620 ps), balanced to the tiles' late leaves, while
  the tiles' registers sit at 522 to 580 ps. The top's tree reaches the tile clock pins
  at about 303 to 327 ps. Skew is 98.3 ps, just inside 100.
* Setup -48.9 ps on ``u_arbiter.out_data[15]`` to ``out_data[15]`` and hold -4.4 ps on
  ``host_data[10]`` to ``u_host.word`` (also in shift mode), both top port paths. Flat
  timing counts port budgets from the mean arrival over every register of the chip,
  which falls inside the tiles, 40 to 60 ps earlier than the mean over the top's own
  registers that sign-off of the top uses. The top's own run passes these paths.

Cause of the first and the largest share of the second: the clock budget. The tile's
tree is 219 to 298 ps at SS by its views and the top needs about 310 ps to reach the
tile pins, so the plan's split of 200 ps top and 350 ps tile does not hold. Moving the
clock entry from the north edge channel to the spine centre, and building the tile's tree
with fewer levels, are the next attempts. Neither was tried. The SDC sets no slew limit on
clock paths, so clock slew is reported (89.8 ps on clk_core, 111.3 ps on clk_line at SS,
worst pin of the tree) and not judged.
