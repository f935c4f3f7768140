top-19: the fifth ECO round, with the previous final stage's swaps
==================================================================

top-19 runs ``make top-eco-rules-round`` on top-18's fill database (variant
``t19``, ten threads) with the margins of ``make top-eco-close``: setup to
25 ps, then hold to 5 ps. The ECO session now starts by making again the
threshold swaps of the previous final stage (97 from top-18), so that it
reads the timing of top-18's final report.

Its first start (flow without the release below) was stopped before
routing: after the setup repair, 3 endpoints were under 0 ps of hold at BC
(worst -6.2 ps), and the hold repair, held to the nets selected before the
setup repair, mended one of them. The hold repair now first releases the
data nets of every path then under its margin.

ECO session
-----------

- As read, after the 97 swaps: setup -21.6 ps at WC (top-18's final report:
  -21.35 ps), 1 pin over the slew limit.
- 41 nets near or over a design rule; 72 endpoints under 25 ps of setup,
  348 data nets on their paths; no endpoint under 5 ps of hold.
- Design rules: 14 buffers on 21 nets, 14 cells resized. Setup: 67
  endpoints repaired, 75 cells resized (29 of them threshold swaps), one
  buffer; worst +25.1 ps at WC. Hold: 3 endpoints under 5 ps after the
  setup repair (worst -6.2 ps), 6 held nets released, 3 delay cells; worst
  +5.2 ps at BC.
- 18 new cells, 219 nets touched.

Detailed route over the kept wires: clean after seven passes (7,189
violations after the first, 273, 130, 6, 1, 1, 0), 27.0 minutes on ten
threads, 28.0 GB at its peak, no stop on ``DRT-1231``.

Final stage
-----------

- Clock-pin slew at TC: worst 53.0 ps, no swap.
- Hold mend: no endpoint under the 5 ps margin.
- Setup and slew mend: 3 endpoints under 5 ps at first (worst -15.8 ps at
  WC), 5 swaps; worst +1.5 ps.
- Final report: setup +1.5 / +188.2 / +253.2 ps, hold +12.9 / +13.4 /
  +5.5 ps at WC / TC / BC; 1 pin over the slew limit,
  ``u_merge/g_slice[2].g_buffer[2].g_quarter[1].u_gate.u_icg/ENA`` at
  403.6 ps, as at the end of top-18 and in top-16's sign-off (416.9 ps):
  a ``BUFx5`` 88 um away drives it, and ``repair_design``, which sizes its
  buffering on placement estimates of the wire, left it in each round.

top-19 was not signed off: the next round (top-20) gives such a pin a
buffer halfway along its net.
