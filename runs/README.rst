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
| P4  | top   | GDS, whole sign-off       | +0.2      | 0    | +5.6     | 0        | 22,800    | die 282,896       | top_route_2.rst        |
+-----+-------+---------------------------+-----------+------+----------+----------+-----------+-------------------+------------------------+
| F1  | both  | flat timing of T7 and P4  | -48.9     | \-   | -4.4     | \-       | \-        | \-                | flat_timing_1.rst      |
+-----+-------+---------------------------+-----------+------+----------+----------+-----------+-------------------+------------------------+

T5 to T7, P3 and P4 slack and hold are sign-off's, on parasitics that it extracts (P3
from a partial run). T1 to T4, P1 and P2 are the flow's own placed timing. F1 is the
project's flat timing, whose slack figures are port paths (every register path passes).
Mutant rounds are in mutants_1.rst and mutants_2.rst. Pictures: tile_route_1.png (T6),
tile_route_2.png (T7), top_route_1.png (P3) and top_route_2.png (P4).
