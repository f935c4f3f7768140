top-16: the ECO stage's second round on top-13's routed database
================================================================

top-16 runs ``make top-eco-fix-round`` (variant ``t16``, eleven threads) on
top-13's fill database: the ECO stage again, with the second round's wider
margins (clock pins to 40 ps of slew at TC, slew repair to 20% under the
limit, hold to 15 ps), a detailed route of the whole top from its guides,
and the final stage with its hold, setup and slew mends.

Its first start (flow of commit 3dad483) stopped in the ECO session on
``EST-0104`` (inconsistent parasitics state) at the first port-register
buffer, once the placement estimates had been set up; the ECO stage now
makes its clock changes before it sets them up (commit c778bf8), and
top-16 was started again with that flow.

ECO session
-----------

.. list-table::
   :header-rows: 1

   * - step
     - result at WC / TC / BC (ps)
   * - threshold mend
     - hold -7.7 ps at BC on 2 endpoints; 79 pins over their slew limit
       (the session's summary of setup, from ``sta::worst_slack_scene``
       after the swaps, read -2,619 ps, and -28.9 ps once the clock changes
       had updated the timing)
   * - port registers (45 ps window)
     - 50.2 ps from the mean at worst; buffers for the early registers of 3
       leaf nets
   * - clock-pin slew at TC (40 ps target)
     - worst 81.6 ps, 20 nets with pins over 40 ps; 17 leaf buffers
   * - design rules (20% slew margin)
     - 564 buffers on 600 nets, 32 resized; 23 pins left over the limit
   * - setup (20 ps margin)
     - 20 cells resized: +20.0 at WC
   * - hold (15 ps margin)
     - 2,150 delay cells on 5,424 endpoints: +15.1 / +19.5 / +15.0
   * - total
     - 5,692 new cells

Detailed routing from the guides (50,113 nets unwired): clean after eight
passes (25,365 to 0), 53.9 minutes on eleven threads, 32.3 GB at its peak.

Final stage
-----------

- Clock-pin slew at TC: worst 55.0 ps, none over the 55 ps target.
- Hold mend: 6 endpoints under the 5 ps margin (worst -25.2 ps), 10 swaps;
  none left under 0 ps.
- Setup and slew mend: 76 endpoints under 5 ps of setup at first (worst
  -88.0 ps at WC), 110 swaps in five rounds, none left under 5 ps; 157 pins
  over their slew limit, 28 drivers swapped, 151 left.
- Final report (parasitics read for each corner): setup +5.4 / +188.2 /
  +253.3 ps, hold +13.2 / +10.9 / 0.0 ps at WC / TC / BC; 139 pins over the
  slew limit, the worst 580.4 ps
  (``u_merge/g_slice[3].g_buffer[2].g_quarter[3].stored_data[125]/D``,
  against 348.3 ps on top-14).

So the wider margins took out top-14's clock pin and hold endpoint, and
the 2,150 delay cells and 564 slew buffers brought more slew misses than
they had mended. It was not taken to sign-off in this round.
