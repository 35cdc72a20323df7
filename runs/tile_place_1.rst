Tile placement, first real RTL
==============================

The first synthesis of the complete tile at 12 sessions gave 56,371 cells (11,569
registers), more than twice the planned 26,000, and the placed tile missed clk_core by
622 ps at the slow corner. clk_line met with 1.2 ns to spare.

The worst paths were logic depth in the RTL, not placement:

+-----------------+--------------------------------------------------+--------+--------+
| Unit            | Path                                             | Levels | Slack  |
+=================+==================================================+========+========+
| ``u_ingressN``  | CRC-32C update of 64 bits in one cycle           | 72-78  | -537   |
+-----------------+--------------------------------------------------+--------+--------+
| ``u_body``      | egress descriptor select into the free lists     | 94     | -505   |
+-----------------+--------------------------------------------------+--------+--------+
| ``u_body``      | egress descriptor select into ``desc_bad``       | 64     | -356   |
+-----------------+--------------------------------------------------+--------+--------+
| ``u_seq``       | session select into the 64-bit compare           | 59     | -318   |
+-----------------+--------------------------------------------------+--------+--------+
| ``u_seqtab``    | macro read data into the latency subtraction     | 62     | -290   |
+-----------------+--------------------------------------------------+--------+--------+
| ``u_body``      | run lookup into the held flags                   | 64     | -271   |
+-----------------+--------------------------------------------------+--------+--------+

Slack in ps after placement and repair.

``SESSIONS`` was set to 8, the count nearest the plan. The CRC was split into flat
parities with the data term registered in two halves. The egress now registers the
current packet's fields once per packet instead of selecting among 64 descriptors every
cycle, the free lists keep the next free entry in a register, the run lookup takes one
number a cycle through a registered match vector, and ``egr_ready`` steers only the
egress register and one spare entry. The engine's compare of the number against the
expected value is split by bytes over its two loop cycles. On the flow side, setup
repair may use SLVT cells, and wires are estimated on the layers that they take (M3 and
M4 for signals, M5 and M6 for clocks).

+-----------------------------+--------------+-------------+-------------+
| Run                         | Cells        | clk_core    | Note        |
+=============================+==============+=============+=============+
| 12 sessions, first RTL      | 56,371       | -622 ps     |             |
+-----------------------------+--------------+-------------+-------------+
| 8 sessions, same RTL        | 47,684       | -461 ps     | area mode   |
+-----------------------------+--------------+-------------+-------------+
| body buffer restructured    | 50,607       | +15.5 ps    |             |
+-----------------------------+--------------+-------------+-------------+
| flow repair and wire layers | 52,820       | +17.3 ps    | 8.1% SLVT   |
+-----------------------------+--------------+-------------+-------------+

The second row is lower in cells because synthesis gave up on the clock and mapped for
area. In the last run TNS was 0, hold was -7.2 ps with ideal clocks (port paths with a
0 ps minimum input delay, before hold repair), global routing ended with no overflow and
utilization was 54.6% on a core of 199.96 by 133.11 um.

The tile remains about twice the planned size. Registers alone are 45% of the plan
(body buffer 4,583, four ingress units 2,596, engine 1,531, statistics 1,415, sequence
table 1,060, configuration 530). This is listed as open.
