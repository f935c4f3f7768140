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
they had mended.

Sign-off
--------

The slice's own whole run first (``signoff run signoff/rae_slice.toml -j
6``: **SIGNOFF PASS**, 29 passed, its record compared), then the top's
(``signoff run signoff/rae_top.toml -j 12 -D top_results=.../t16``, 47
minutes): **SIGNOFF FAIL**, 26 passed; open: electrical; failed: slack and
clocks only on the open list's rows for them, which nothing failed under any
more, and record.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - limit
   * - setup, SS / TT / FF, func
     - +5.4 / +158.4 / +225.2 ps (shift +6.0 ps at SS)
     - 0
   * - hold, SS / TT / FF
     - +13.2 / +10.9 / +0.04 ps
     - 0
   * - port registers from the mean
     - 44.6 ps
     - 55.6 ps
   * - clock-pin slew at TT
     - 55.0 ps
     - 60 ps
   * - data slew over 320 ps
     - 139 pins at SS (worst
       ``u_merge/g_slice[3].g_buffer[2].g_quarter[3].stored_data[125]/D``,
       580.4 ps), 129 at TT, 141 at FF
     - none
   * - capacitance
     - 2 pins over (``u_seq_check/u_seq_table/hold24793/Y``, 30.8 fF against
       23.04), two of the ECO's delay cells
     - none
   * - static drop
     - 2.30% (16.1 mV)
     - 2.5%
   * - DRC
     - 0 judged markers on 430 windows (283,885 in 18 stock-block rules,
       not judged)
     - 0
   * - levels, LVS, routing, equivalence, RTL comparison, crossings,
       gatesim, bench, coverage, mutants, power
     - pass
     -
   * - record (against top-14's figures in ``runs/signoff.csv``)
     - cell area 9,816.2 um2 against 9,192.6; power 218.3 mW against 41.1,
       192.0 mW of it the RAMs' (15.5 mW on top-14)
     - within 2%
   * - placed cells, utilization
     - 60,439, 73.5%
     -

``levels`` passed here, with the slice's own run just before; on top-14 it
had failed with the slice's folder judged again inside the top's run. The
RAMs' power estimate rose eightfold with the same bench and RAMs; what in
the new netlist moved it was not looked into. The figures were not written
to ``runs/signoff.csv`` (the run had no ``--record``).

Own checks on top-16
--------------------

- ``make slvt-share`` on slice-9's and top-16's final databases: PASS, SLVT
  1.85% of the slice's cells, 0.70% of the top's and 1.67% over the block.
- ``make scan-flush-top`` on top-16's final database with slice-9's: PASS,
  21 chains flushed in 4,692 shifts (415 s).
- ``make ir-split`` on slice-9's and top-16's sign-off: PASS, VDD 0.382% in
  the slice and 2.027% at the top (2.409% together), VSS 0.352% and 2.298%
  (2.650%), against 0.5%, 2.5% and 3.0%.
- ``make flat-timing`` on the sign-off netlists and SPEF of slice-9 and
  top-16: FAIL. Setup -71.1 ps at SS in func, the spine's tags into the
  slices' line lookup (``u_steer/east_tag[65]`` into
  ``u_slice3/u_ingress/entry_hit[1]``; -27.9 ps into ``u_slice0``), where the
  top's own sign-off read +5.4 ps; shift +6.0 ps; hold +11.2 ps at SS and
  0.0 ps at FF.
