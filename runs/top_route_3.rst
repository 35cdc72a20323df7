Top, third pass (P5 to P11)
===========================

The third pass rebuilt the top from synthesis on the reworked tile (T9) with four
changes: the input ``-min`` of each interface at its single delay, the denser M8 and M9
mesh, the new clock trunks (clock_tree_1.rst) and the ECO stage after routing
(eco_1.rst). The output stage no longer drives clock-gate enables from ``out_ready``
(design review row L2), which removed the path that P4 had closed at +0.2 ps with repair
aimed 8 ps past zero, so that offset is gone.

Input delays and hold padding
-----------------------------

P4 constrained every input with ``-min 0``, which asked for the whole 1,020 ps of the
line ports' budget as hold padding and filled the routed top with delay cells. With the
``-min`` of each interface at its ``-max`` (line 1,020 ps, host 430 ps, ``out_ready``
380 ps), P5 needed 1,229 hold buffers. Electrical repair had also been free to use the
kit's delay cells as buffers, which strung two ``HB1xp67`` cells (95 and 84 ps) on the
reset wire into ``u_tile0``; they now serve hold repair only.

Sign-off's extraction read hold at the fast corner up to 15 ps worse than the flow's on
the paths from the tiles into the spine registers (P5: -6.9 ps at ``u_tile5/egr_data[18]``
where the ECO stage read +7.8 ps), and setup 5 ps worse on the tiles' configuration read
data (P9: -3.0 ps where it read +1.7 ps). The ECO stage therefore aims hold 16 ps and
setup 25 ps past zero at the top. Flat timing read the ``out_error`` output path 10 ps
worse than the top's own view (F3: -1.0 ps with setup aimed 12 ps past zero), which the
25 ps aim covers (F4: +16.2 ps).

+---------------------------------+----------+----------+----------+
| Routed top (cells without fill, | P4       | P5       | P11      |
| decap and taps)                 |          |          |          |
+=================================+==========+==========+==========+
| Cells                           | 46,542   | 38,992   | 42,491   |
+---------------------------------+----------+----------+----------+
| Hold buffers inserted           | 7,828    | 1,229    | 4,628    |
+---------------------------------+----------+----------+----------+
| Delay cells (``HB*``)           | 11,641   | 4,601    | 4,380    |
+---------------------------------+----------+----------+----------+

Of P11's hold buffers, about 2,700 come from the ECO stage's 16 ps aim, 383 ends under
it at the fast corner, and 714 sit in the chains that end at a tile's input pins (counted
by walking back from every tile input through the ``hold*`` buffers that drive it). The delay cells of P4 and P5 include those that electrical repair
took as buffers.

Runs
----

+-----+----------------------------------------------------+-----------------------------------+
| Run | Change                                             | Result                            |
+=====+====================================================+===================================+
| P5  | input ``-min`` at each interface's delay, 5 um     | sign-off hold -6.9 ps at FF (11   |
|     | mesh, first trunks                                 | ends); tile pins 35 ps apart      |
+-----+----------------------------------------------------+-----------------------------------+
| P6  | trunk rule at the least width, trim after routing  | tile pins within 5.6 ps; register |
|     |                                                    | tree 57 ps after the tiles at SS  |
+-----+----------------------------------------------------+-----------------------------------+
| P7  | chain aimed at the slow corner, 20 ps early        | register tree 42 ps late          |
+-----+----------------------------------------------------+-----------------------------------+
| P8  | chain aimed 60 ps early                            | register tree 15 ps early         |
+-----+----------------------------------------------------+-----------------------------------+
| P9  | trunk and chain nets named apart from their cells  | sign-off setup -3.0 ps (2 ends),  |
|     |                                                    | hold and placement pass; flat F2  |
+-----+----------------------------------------------------+-----------------------------------+
| P10 | delay cells for hold repair only; ECO setup aim    | sign-off slack passes (36 of 36); |
|     | 12 ps, hold aim 16 ps                              | flat F3 -1.0 ps on ``out_error``  |
+-----+----------------------------------------------------+-----------------------------------+
| P11 | ECO setup aim 25 ps                                | flat F4 passes                    |
+-----+----------------------------------------------------+-----------------------------------+

The sign-off figures of P5, P9 and P10 come from partial runs (``--only`` with the slack
check). Each run rebuilt the top from the stage its change touched, at eight threads.
