Runs
====

One row per run that decided something. Slack is the worst clk_core slack at the slow
corner (clk_line met in every run). Hold is the worst hold slack at the fast corner.
Areas are standard cells plus macros, and the core. A dash means the stage was not
reached or the figure was not taken.

+-----+-------+---------------------------+-----------+------+----------+----------+-----------+-------------------+------------------------+
| Run | Level | Stage reached             | WNS (ps)  | TNS  | Hold     | Overflow | DRC       | Area (um2)        | Record                 |
+=====+=======+===========================+===========+======+==========+==========+===========+===================+========================+
| T1  | tile  | placement, 12 sessions    | -622      | \-   | \-       | \-       | \-        | \-                | tile_place_1.rst       |
+-----+-------+---------------------------+-----------+------+----------+----------+-----------+-------------------+------------------------+
| T2  | tile  | placement, 8 sessions     | -461      | \-   | \-       | \-       | \-        | \-                | tile_place_1.rst       |
+-----+-------+---------------------------+-----------+------+----------+----------+-----------+-------------------+------------------------+
| T3  | tile  | placement                 | +15.5     | \-   | \-       | \-       | \-        | \-                | tile_place_1.rst       |
+-----+-------+---------------------------+-----------+------+----------+----------+-----------+-------------------+------------------------+
| T4  | tile  | placement, trial route    | +17.3     | 0    | -7.2     | 0        | \-        | 14,481 / 26,617   | tile_place_1.rst       |
|     |       |                           |           |      | (ideal)  |          |           |                   |                        |
+-----+-------+---------------------------+-----------+------+----------+----------+-----------+-------------------+------------------------+
| T5  | tile  | GDS, whole sign-off       | +42.5     | 0    | +1.2     | 0        | 0         | 15,169 / 26,664   | tile_signoff_1.rst     |
+-----+-------+---------------------------+-----------+------+----------+----------+-----------+-------------------+------------------------+
| T6  | tile  | GDS, partial sign-off     | +20.4     | 0    | +6.3     | 0        | 0 (router)| 15,093 / 26,664   | tile_signoff_1.rst     |
+-----+-------+---------------------------+-----------+------+----------+----------+-----------+-------------------+------------------------+
| T7  | tile  | GDS, whole sign-off       | +13.3     | 0    | +7.5     | 0        | 0         | 15,395 / 28,897   | tile_signoff_2.rst     |
+-----+-------+---------------------------+-----------+------+----------+----------+-----------+-------------------+------------------------+
| P1  | top   | placement                 | -76.0     | \-   | \-       | \-       | \-        | \-                | top_place_1.rst        |
+-----+-------+---------------------------+-----------+------+----------+----------+-----------+-------------------+------------------------+
| P2  | top   | placement                 | +57.7     | \-   | \-       | \-       | \-        | \-                | top_place_1.rst        |
+-----+-------+---------------------------+-----------+------+----------+----------+-----------+-------------------+------------------------+
| P3  | top   | GDS, partial sign-off     | +14.5     | 0    | -410     | 0        | 0 (router)| die 263,024       | top_route_1.rst        |
|     |       |                           |           |      | (line    |          |           |                   |                        |
|     |       |                           |           |      | ports)   |          |           |                   |                        |
+-----+-------+---------------------------+-----------+------+----------+----------+-----------+-------------------+------------------------+
| P4  | top   | GDS, whole sign-off       | +0.2      | 0    | +5.6     | 0        | 22,800    | die 282,902       | top_route_2.rst        |
+-----+-------+---------------------------+-----------+------+----------+----------+-----------+-------------------+------------------------+
| F1  | both  | flat timing of T7 and P4  | -48.9     | \-   | -4.4     | \-       | \-        | \-                | flat_timing_1.rst      |
+-----+-------+---------------------------+-----------+------+----------+----------+-----------+-------------------+------------------------+
| T8  | tile  | GDS, whole run stopped at | +34.8     | 0    | +8.3     | 0        | 0         | \-                | clock_tree_1.rst       |
|     |       | the drop check            |           |      |          |          | (router)  |                   |                        |
+-----+-------+---------------------------+-----------+------+----------+----------+-----------+-------------------+------------------------+
| T9  | tile  | GDS, whole sign-off, PASS | +58.8     | 0    | +7.6     | 0        | 0         | 9,967 / 28,897    | tile_signoff_3.rst     |
+-----+-------+---------------------------+-----------+------+----------+----------+-----------+-------------------+------------------------+
| P5  | top   | GDS, partial sign-off     | \-        | 0    | -6.9     | 0        | 0         | die 282,902       | top_route_3.rst        |
|     |       |                           |           |      |          |          | (router)  |                   |                        |
+-----+-------+---------------------------+-----------+------+----------+----------+-----------+-------------------+------------------------+
| P6  | top   | GDS                       | +3.4      | 0    | +16.6    | 0        | 0         | die 282,902       | top_route_3.rst        |
|     |       |                           | (flow)    |      | (flow)   |          | (router)  |                   |                        |
+-----+-------+---------------------------+-----------+------+----------+----------+-----------+-------------------+------------------------+
| P7  | top   | GDS                       | +3.3      | 0    | +16.1    | 0        | 0         | die 282,902       | top_route_3.rst        |
|     |       |                           | (flow)    |      | (flow)   |          | (router)  |                   |                        |
+-----+-------+---------------------------+-----------+------+----------+----------+-----------+-------------------+------------------------+
| P8  | top   | GDS                       | +1.7      | 0    | +16.5    | 0        | 0         | die 282,902       | top_route_3.rst        |
|     |       |                           | (flow)    |      | (flow)   |          | (router)  |                   |                        |
+-----+-------+---------------------------+-----------+------+----------+----------+-----------+-------------------+------------------------+
| P9  | top   | GDS, partial sign-off     | -3.0      | \-   | pass     | 0        | 0         | die 282,902       | top_route_3.rst        |
|     |       |                           |           |      |          |          | (router)  |                   |                        |
+-----+-------+---------------------------+-----------+------+----------+----------+-----------+-------------------+------------------------+
| P10 | top   | GDS, partial sign-off     | pass      | 0    | pass     | 0        | 0         | die 282,902       | top_route_3.rst        |
|     |       |                           |           |      |          |          | (router)  |                   |                        |
+-----+-------+---------------------------+-----------+------+----------+----------+-----------+-------------------+------------------------+
| P11 | top   | GDS, whole sign-off, FAIL | +22.5     | 0    | +10.6    | 0        | 462       | die 282,902       | top_signoff_3.rst      |
|     |       | (clock slew, M4.S.2),     |           |      |          |          | (M4.S.2)  |                   |                        |
|     |       | drop open                 |           |      |          |          |           |                   |                        |
+-----+-------+---------------------------+-----------+------+----------+----------+-----------+-------------------+------------------------+
| P12 | top   | GDS, whole sign-off, OPEN | +21.5     | 0    | +11.3    | 0        | 462, open | die 282,902       | top_signoff_3.rst      |
+-----+-------+---------------------------+-----------+------+----------+----------+-----------+-------------------+------------------------+
| P13 | top   | GDS, whole sign-off, OPEN | +21.5     | 0    | +11.3    | 0        | 0         | die 282,902       | top_drc_2.rst          |
|     |       | (the drop's tool: rows)   |           |      |          |          |           |                   |                        |
+-----+-------+---------------------------+-----------+------+----------+----------+-----------+-------------------+------------------------+
| T10 | tile  | T9 judged again, each     | +58.8     | 0    | +7.6     | 0        | 0         | 9,967 / 28,897    | signoff_power_1.rst    |
|     |       | memory counted once, PASS |           |      |          |          |           |                   |                        |
+-----+-------+---------------------------+-----------+------+----------+----------+-----------+-------------------+------------------------+
| P14 | top   | P13 judged again, each    | +21.5     | 0    | +11.3    | 0        | 0         | die 282,902       | signoff_power_1.rst    |
|     |       | memory counted once,      |           |      |          |          |           |                   |                        |
|     |       | PASS                      |           |      |          |          |           |                   |                        |
+-----+-------+---------------------------+-----------+------+----------+----------+-----------+-------------------+------------------------+
| T11 | tile  | GDS, whole sign-off, PASS,| +20.9     | 0    | +7.0     | 0        | 0         | 9,878 / 28,897    | eco_correlation_1.rst  |
|     |       | 100 ps clock slew, ECO on |           |      |          |          |           |                   |                        |
|     |       | sign-off's parasitics     |           |      |          |          |           |                   |                        |
+-----+-------+---------------------------+-----------+------+----------+----------+-----------+-------------------+------------------------+
| P15 | top   | GDS, whole sign-off, PASS,| +2.8      | 0    | +8.5     | 0        | 0         | die 282,902       | eco_correlation_1.rst  |
|     |       | new trees, 4 ps ECO aims  |           |      |          |          |           |                   |                        |
+-----+-------+---------------------------+-----------+------+----------+----------+-----------+-------------------+------------------------+
| P16 | top   | GDS, whole sign-off, PASS,| +5.5      | 0    | +7.9     | 0        | 0         | die 282,902       | eco_correlation_2.rst  |
|     |       | clk_line chain on the     |           |      |          |          |           |                   |                        |
|     |       | tiles' trunk              |           |      |          |          |           |                   |                        |
+-----+-------+---------------------------+-----------+------+----------+----------+-----------+-------------------+------------------------+
| T12a| tile  | placement and tree of T11,| +41.4     | 0    | +7.0     | 0        | \-        | 15,294 design     | tile_setup_1.rst       |
|     |       | 30 ps setup margin,       |           |      |          |          |           |                   |                        |
|     |       | partial sign-off          |           |      |          |          |           |                   |                        |
+-----+-------+---------------------------+-----------+------+----------+----------+-----------+-------------------+------------------------+
| T12b| tile  | rail-end straps, partial  | +26.6     | 0    | +8.2     | 0        | 0         | \-                | tile_ir_1.rst          |
|     |       | sign-off                  |           |      |          |          |           |                   |                        |
+-----+-------+---------------------------+-----------+------+----------+----------+-----------+-------------------+------------------------+
| T12 | tile  | GDS, whole sign-off, PASS,| +49.2     | 0    | +6.9     | 0        | 0         | 10,091 / 28,897   | base_1.rst             |
|     |       | spares, setup margin,     |           |      |          |          |           |                   |                        |
|     |       | rail-end straps           |           |      |          |          |           |                   |                        |
+-----+-------+---------------------------+-----------+------+----------+----------+-----------+-------------------+------------------------+
| P17a| top   | GDS on T12 with spares,   | -100.1    | \-   | -3.8     | 0        | 0 (router)| \-                | base_1.rst             |
|     |       | counter spread, FAIL in   |           |      |          |          |           |                   |                        |
|     |       | the ECO stage (flow)      |           |      |          |          |           |                   |                        |
+-----+-------+---------------------------+-----------+------+----------+----------+-----------+-------------------+------------------------+
| P17b| top   | counter box, ECO's gate   | -2.9      | \-   | -12.1    | 0        | 0 (router)| \-                | base_1.rst             |
|     |       | buffer after its repair,  |           |      |          |          |           |                   |                        |
|     |       | FAIL (flow)               |           |      |          |          |           |                   |                        |
+-----+-------+---------------------------+-----------+------+----------+----------+-----------+-------------------+------------------------+
| P17c| top   | gate buffers in the tree  | +2.2 flow | \-   | +5.3 flow| 0        | \-        | die 282,902       | base_1.rst             |
|     |       | stage, sign-off FAIL      |           |      |          |          |           |                   |                        |
|     |       | clocks (61.8 ps at TT),   |           |      |          |          |           |                   |                        |
|     |       | stopped before DRC        |           |      |          |          |           |                   |                        |
+-----+-------+---------------------------+-----------+------+----------+----------+-----------+-------------------+------------------------+
| P17 | top   | GDS, whole sign-off, PASS,| +5.5      | 0    | +4.6     | 0        | 0         | die 282,902       | base_1.rst             |
|     |       | spares, ECO clock slew    |           |      |          |          |           |                   |                        |
+-----+-------+---------------------------+-----------+------+----------+----------+-----------+-------------------+------------------------+
| P18a| top   | window counter box, 15 ps | +1.8      | 0    | +6.5     | 0        | \-        | die 282,902       | base_1.rst             |
|     |       | repair margin, ECO aims   |           |      |          |          |           |                   |                        |
|     |       | 8 ps; partial sign-off,   |           |      |          |          |           |                   |                        |
|     |       | reverted                  |           |      |          |          |           |                   |                        |
+-----+-------+---------------------------+-----------+------+----------+----------+-----------+-------------------+------------------------+
| T13a| tile  | E2 in full on 14 spares,  | -258.4    | 33.6 | \-       | 0        | 0 (router)| \-                | change_1.rst           |
|     |       | partial sign-off,         |           | ns   |          |          |           |                   |                        |
|     |       | reverted                  |           |      |          |          |           |                   |                        |
+-----+-------+---------------------------+-----------+------+----------+----------+-----------+-------------------+------------------------+
| T13 | tile  | release 1.3 changed in    | +49.2     | 0    | +5.6     | 0        | 0         | 10,091 / 28,897   | change_1.rst           |
|     |       | metal (E2 order, E3),     |           |      |          |          |           |                   |                        |
|     |       | whole sign-off, PASS      |           |      |          |          |           |                   |                        |
+-----+-------+---------------------------+-----------+------+----------+----------+-----------+-------------------+------------------------+
| P18 | top   | release 1.3 changed in    | +6.0      | 0    | +4.6     | 0        | 0         | die 282,902       | change_1.rst           |
|     |       | metal (E1) on T13,        |           |      |          |          |           |                   |                        |
|     |       | partial sign-off          |           |      |          |          |           |                   |                        |
+-----+-------+---------------------------+-----------+------+----------+----------+-----------+-------------------+------------------------+
| T14a| tile  | release 1.5 RTL, core at  | +44.0     | 0    | +7.6     | 0        | 0         | 31,147 die        | relayout_1.rst         |
|     |       | 53%, whole sign-off, FAIL |           |      |          |          |           |                   |                        |
|     |       | (die 31,147 um2)          |           |      |          |          |           |                   |                        |
+-----+-------+---------------------------+-----------+------+----------+----------+-----------+-------------------+------------------------+
| T14 | tile  | locked outline, GDS, whole| +48.7     | 0    | +7.8     | 0        | 0         | 10,799 / 28,897   | relayout_1.rst         |
|     |       | sign-off, PASS            |           |      |          |          |           |                   |                        |
+-----+-------+---------------------------+-----------+------+----------+----------+-----------+-------------------+------------------------+
| P19a| top   | release 1.3 top flow on   | -10.8     | \-   | +6.7     | 0        | \-        | die 282,902       | relayout_1.rst         |
|     |       | T14a, ECO (flow)          |           |      |          |          |           |                   |                        |
+-----+-------+---------------------------+-----------+------+----------+----------+-----------+-------------------+------------------------+
| P19b| top   | output stage box at the   | -87.5     | \-   | \-       | 142%     | \-        | \-                | relayout_1.rst         |
|     |       | west edge, stopped at     |           |      |          |          |           |                   |                        |
|     |       | global route              |           |      |          |          |           |                   |                        |
+-----+-------+---------------------------+-----------+------+----------+----------+-----------+-------------------+------------------------+
| P19c| top   | box 40 um in, ECO (flow)  | -5.1      | \-   | +8.0     | 0        | \-        | \-                | relayout_1.rst         |
+-----+-------+---------------------------+-----------+------+----------+----------+-----------+-------------------+------------------------+
| P19d| top   | boxes for the reply queue | -486      | \-   | \-       | \-       | \-        | \-                | relayout_1.rst         |
|     |       | and each merge, stopped   |           |      |          |          |           |                   |                        |
|     |       | at placement              |           |      |          |          |           |                   |                        |
+-----+-------+---------------------------+-----------+------+----------+----------+-----------+-------------------+------------------------+
| P19e| top   | stage clock three levels  | +5.9      | \-   | +8.2     | 0        | \-        | \-                | relayout_1.rst         |
|     |       | later, ECO (flow)         |           |      |          |          |           |                   |                        |
+-----+-------+---------------------------+-----------+------+----------+----------+-----------+-------------------+------------------------+
| P19i| top   | two levels, on T14, ECO   | +14.7     | \-   | +6.0     | 0        | \-        | \-                | relayout_1.rst         |
|     |       | (flow)                    |           |      |          |          |           |                   |                        |
+-----+-------+---------------------------+-----------+------+----------+----------+-----------+-------------------+------------------------+
| P19 | top   | one level, on T14, GDS,   | +4.3      | 0    | +8.1     | 0        | 0         | die 282,902       | relayout_1.rst         |
|     |       | whole sign-off, OPEN      |           |      |          |          |           |                   |                        |
+-----+-------+---------------------------+-----------+------+----------+----------+-----------+-------------------+------------------------+
| R1  | both  | release 1.0 at 8af8b04,   | +58.8,    | 0    | +7.6,    | 0        | 0         | as T9 and P13     | release_1.rst          |
|     |       | clean make signoff and    | +21.5     |      | +11.3    |          |           |                   |                        |
|     |       | --release: tile PASS, top |           |      |          |          |           |                   |                        |
|     |       | OPEN and FAIL (drop)      |           |      |          |          |           |                   |                        |
+-----+-------+---------------------------+-----------+------+----------+----------+-----------+-------------------+------------------------+
| R2  | both  | release 1.1 at 2d66c86,   | +58.8,    | 0    | +7.6,    | 0        | 0         | as T9 and P13     | release_2.rst          |
|     |       | clean make signoff with   | +21.5     |      | +11.3    |          |           |                   |                        |
|     |       | --release: tile and top   |           |      |          |          |           |                   |                        |
|     |       | PASS                      |           |      |          |          |           |                   |                        |
+-----+-------+---------------------------+-----------+------+----------+----------+-----------+-------------------+------------------------+
| R3  | both  | release 1.2 at ea47101,   | +20.9,    | 0    | +7.0,    | 0        | 0         | as T11 and P16    | release_3.rst          |
|     |       | clean make signoff with   | +5.5      |      | +7.9     |          |           |                   |                        |
|     |       | --release: tile and top   |           |      |          |          |           |                   |                        |
|     |       | PASS                      |           |      |          |          |           |                   |                        |
+-----+-------+---------------------------+-----------+------+----------+----------+-----------+-------------------+------------------------+
| R4  | both  | release 1.3 at 6778ab7,   | +49.2,    | 0    | +6.9,    | 0        | 0         | as T12 and P17    | release_4.rst          |
|     |       | clean make signoff with   | +5.5      |      | +4.6     |          |           |                   |                        |
|     |       | --release: tile and top   |           |      |          |          |           |                   |                        |
|     |       | PASS, make exit 2 (top's  |           |      |          |          |           |                   |                        |
|     |       | scan shift time limit)    |           |      |          |          |           |                   |                        |
+-----+-------+---------------------------+-----------+------+----------+----------+-----------+-------------------+------------------------+
| R5  | both  | release 1.3 at 28d7edb,   | +49.2,    | 0    | +6.9,    | 0        | 0         | as T12 and P17    | release_5.rst          |
|     |       | clean make signoff with   | +5.5      |      | +4.6     |          |           |                   |                        |
|     |       | --release: tile and top   |           |      |          |          |           |                   |                        |
|     |       | PASS, every project check |           |      |          |          |           |                   |                        |
|     |       | passed, exit 0            |           |      |          |          |           |                   |                        |
+-----+-------+---------------------------+-----------+------+----------+----------+-----------+-------------------+------------------------+
| R6  | both  | release 1.4 at b2d1b70,   | +49.2,    | 0    | +5.6,    | 0        | 0         | as T13 and P18    | release_6.rst          |
|     |       | clean make signoff with   | +6.0      |      | +4.6     |          |           |                   |                        |
|     |       | --release: tile and top   |           |      |          |          |           |                   |                        |
|     |       | PASS with frozen, every   |           |      |          |          |           |                   |                        |
|     |       | project check passed,     |           |      |          |          |           |                   |                        |
|     |       | exit 0                    |           |      |          |          |           |                   |                        |
+-----+-------+---------------------------+-----------+------+----------+----------+-----------+-------------------+------------------------+
| F2  | both  | flat timing of T9 and P9  | -65.6     | \-   | +7.7     | \-       | \-        | \-                | clock_tree_1.rst       |
+-----+-------+---------------------------+-----------+------+----------+----------+-----------+-------------------+------------------------+
| F3  | both  | flat timing of T9 and P10 | -1.0      | \-   | +7.7     | \-       | \-        | \-                | clock_tree_1.rst       |
+-----+-------+---------------------------+-----------+------+----------+----------+-----------+-------------------+------------------------+
| F4  | both  | flat timing of T9 and P11 | +16.2     | \-   | +7.7     | \-       | \-        | \-                | clock_tree_1.rst       |
+-----+-------+---------------------------+-----------+------+----------+----------+-----------+-------------------+------------------------+
| F5  | both  | flat timing of T9 and P12 | +12.3     | \-   | +7.7     | \-       | \-        | \-                | clock_tree_1.rst       |
+-----+-------+---------------------------+-----------+------+----------+----------+-----------+-------------------+------------------------+
| F6  | both  | flat timing of T9 and P13 | +12.3     | \-   | +7.7     | \-       | \-        | \-                | clock_tree_1.rst       |
|     |       | with scan_en's arrival    |           |      |          |          |           |                   |                        |
+-----+-------+---------------------------+-----------+------+----------+----------+-----------+-------------------+------------------------+
| F7  | both  | flat timing of T9 and P13 | +12.3     | \-   | +7.7     | \-       | \-        | \-                | clock_tree_1.rst       |
|     |       | with scan_en's hold       |           |      |          |          |           |                   |                        |
+-----+-------+---------------------------+-----------+------+----------+----------+-----------+-------------------+------------------------+
| F8  | both  | flat timing of T9 and P13 | +1.3      | \-   | +7.6     | \-       | \-        | \-                | README.rst, open items |
|     |       | on sign-off's parasitics  |           |      |          |          |           |                   |                        |
|     |       | (probe)                   |           |      |          |          |           |                   |                        |
+-----+-------+---------------------------+-----------+------+----------+----------+-----------+-------------------+------------------------+
| F9  | both  | flat timing of T11 and    | -26.6     | \-   | +6.9     | \-       | \-        | \-                | eco_correlation_1.rst  |
|     |       | P15 on sign-off's         |           |      |          |          |           |                   |                        |
|     |       | parasitics, FAIL          |           |      |          |          |           |                   |                        |
+-----+-------+---------------------------+-----------+------+----------+----------+-----------+-------------------+------------------------+
| F9r | both  | F9's slow func session    | +7.4      | \-   | \-       | \-       | \-        | \-                | eco_correlation_2.rst  |
|     |       | with the top's own port   |           |      |          |          |           |                   |                        |
|     |       | reference                 |           |      |          |          |           |                   |                        |
+-----+-------+---------------------------+-----------+------+----------+----------+-----------+-------------------+------------------------+
| F10 | both  | flat timing of T11 and    | +6.1      | \-   | +6.9     | \-       | \-        | \-                | eco_correlation_2.rst  |
|     |       | P16 on sign-off's         |           |      |          |          |           |                   |                        |
|     |       | parasitics, pass          |           |      |          |          |           |                   |                        |
+-----+-------+---------------------------+-----------+------+----------+----------+-----------+-------------------+------------------------+
| F11 | both  | flat timing of T12 and    | +3.7      | \-   | +4.7     | \-       | \-        | \-                | base_1.rst             |
|     |       | P17 on sign-off's         |           |      |          |          |           |                   |                        |
|     |       | parasitics, pass          |           |      |          |          |           |                   |                        |
+-----+-------+---------------------------+-----------+------+----------+----------+-----------+-------------------+------------------------+
| F12 | both  | flat timing of T13 and    | +3.7      | \-   | +4.7     | \-       | \-        | \-                | change_1.rst           |
|     |       | P18 on sign-off's         |           |      |          |          |           |                   |                        |
|     |       | parasitics, pass          |           |      |          |          |           |                   |                        |
+-----+-------+---------------------------+-----------+------+----------+----------+-----------+-------------------+------------------------+
| F13 | both  | flat timing of T14 and    | +6.2      | \-   | +7.8     | \-       | \-        | \-                | release_7.rst          |
|     |       | P19 on sign-off's         |           |      |          |          |           |                   |                        |
|     |       | parasitics, FAIL          |           |      |          |          |           |                   |                        |
|     |       | (clk_core skew 102.5 ps)  |           |      |          |          |           |                   |                        |
+-----+-------+---------------------------+-----------+------+----------+----------+-----------+-------------------+------------------------+
| T15 | tile  | GDS, whole sign-off, PASS | +48.8     | 0    | +6.5     | 0        | 0         | 10,805 / 30,404   | relayout_2.rst         |
+-----+-------+---------------------------+-----------+------+----------+----------+-----------+-------------------+------------------------+
| P20a| top   | tree stage                | -196.6    | \-   | \-       | \-       | \-        | die 296,216       | relayout_2.rst         |
|     |       |                           | (tree)    |      |          |          |           |                   |                        |
+-----+-------+---------------------------+-----------+------+----------+----------+-----------+-------------------+------------------------+
| P20b| top   | GDS                       | -37.9     | \-   | +7.2     | 0        | 0         | die 296,216       | relayout_2.rst         |
|     |       |                           | (flow)    |      | (flow)   |          | (router)  |                   |                        |
+-----+-------+---------------------------+-----------+------+----------+----------+-----------+-------------------+------------------------+
| P20c| top   | GDS, flat timing          | +16.9     | \-   | +7.2     | 0        | 0         | die 296,216       | relayout_2.rst         |
|     |       |                           | (flow)    |      | (flow)   |          | (router)  |                   |                        |
+-----+-------+---------------------------+-----------+------+----------+----------+-----------+-------------------+------------------------+
| P20d| top   | GDS                       | -11.7     | \-   | +7.7     | 0        | 0         | die 296,216       | relayout_2.rst         |
|     |       |                           | (flow)    |      | (flow)   |          | (router)  |                   |                        |
+-----+-------+---------------------------+-----------+------+----------+----------+-----------+-------------------+------------------------+
| P20 | top   | GDS, whole sign-off, OPEN | +28.9     | 0    | +7.5     | 0        | 0         | die 296,216       | relayout_2.rst         |
+-----+-------+---------------------------+-----------+------+----------+----------+-----------+-------------------+------------------------+
| F14 | both  | flat timing of T15 and    | +23.7     | \-   | +6.5     | \-       | \-        | \-                | relayout_2.rst         |
|     |       | P20 on sign-off's         |           |      |          |          |           |                   |                        |
|     |       | parasitics, pass          |           |      |          |          |           |                   |                        |
+-----+-------+---------------------------+-----------+------+----------+----------+-----------+-------------------+------------------------+

T5 to T7, T9 to T15, P3, P4, P5, P9 to P20 (not P19a to P20d) slack and hold are sign-off's, on parasitics that
it extracts (P3, P5, P9 and P10 from partial runs). Figures marked flow are the ECO
stage's own, on the flow's extraction. T1 to T4, P1 and P2 are the flow's own placed
timing. F1 to F7 are the project's flat timing on the router's extraction, F8 a probe of it on sign-off's own parasitics of both levels (clk_line skew 101.3 ps at SS, clock-path slew up to 199.2 ps), and F9 and F10 flat timing as it now runs, on sign-off's parasitics (F9r one session of F9 with the port reference of the top's own registers). F6 adds scan_en's latest arrival at every test
enable in the shift runs (2,609.5 ps at SS, 1,409.0 ps at FF), and F7 its hold there for a
change 300 ps after an edge (+147.3 ps at FF, +171.3 ps at SS). Mutant rounds are in mutants_1.rst,
mutants_2.rst and mutants_3.rst, the clock trees of both levels in clock_tree_1.rst, the
top's static drop in top_ir_1.rst and, with each memory counted once (T10, P14), in signoff_power_1.rst, its DRC in top_drc_1.rst (M4.W.3) and top_drc_2.rst (M4.S.2, P13), release 1.0 in
release_1.rst, release 1.1 in release_2.rst, release 1.2 in release_3.rst, release 1.3 in release_4.rst (first clean run) and release_5.rst, release 1.4 in release_6.rst, the timers' agreement, the clock-path slew and runs T11, P15 and F9 in eco_correlation_1.rst, runs P16, F9r and F10 and the timers on the final layouts in eco_correlation_2.rst, the tile's setup margin (T12a) in tile_setup_1.rst, its rail-end straps (T12b) in tile_ir_1.rst, runs T12, P17a to P17c, P17, F11 and P18a with the spare cells in base_1.rst, release 1.4's change in metal (T13a, T13, P18, F12) in change_1.rst, release 1.5's layouts (T14a, T14, P19a to P19j, P19) in relayout_1.rst and their sign-off and F13 in release_7.rst, release 1.6's layouts (T15, P20a to P20d, P20) and F14 in relayout_2.rst and their sign-off in release_8.rst, and the ECO stage in
eco_1.rst. Pictures: tile_route_1.png (T6), tile_route_2.png (T7), tile_route_3.png (T9),
top_route_1.png (P3), top_route_2.png (P4), top_route_3.png (P11), die_1.png (the whole
die of P11 with T9 merged), die_2.png (P16 with T11), die_3.png (P17 with T12, ``make top-die-picture``),
top_clock_1.png (P16's clock nets, ``make top-clock-picture``), the drop maps top_ir_1.png (P4), top_ir_2.png (P11), top_ir_3.png (P14) and top_ir_4.png (P16, the own check of release 1.2), the tile's drop maps tile_ir_1.png (T11) and tile_ir_2.png (T12b), and the spare groups tile_spares_1.png (T12) and top_spares_1.png (P17, ``make spares-picture``).
