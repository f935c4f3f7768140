top-14: top-13's final stage again, with a setup and slew mend by threshold
===========================================================================

top-14 runs the final stage again on top-13's fill database (variant
``t14``, ``do-6_report do-gds`` with the flow's final-stage arguments, five
threads), with the flow of commit f4ed2a5: after the hold mend, a second
session of its own (``top_setup_vt.tcl``) swaps cells to the next faster
threshold in place, no wire changing: for each endpoint under 5 ps of setup,
the cell of its data path with the most hold slack; and the driver of each
pin over the slew limit. A swap that leaves the cell's output with less hold
slack than the margin (or than it had) is taken back.

- Clock-pin slew and hold mend: as in top-13 (one pin left at 80.3 ps at
  TC; 329 hold swaps, one endpoint left at -7.2 ps at BC in the mend's
  session).
- Setup: 38 endpoints under 5 ps at first (worst -30.4 ps), 42 swaps in
  three rounds, none left under 5 ps.
- Slew: 78 pins over their limit at first, 15 drivers swapped in two
  rounds, 58 left (3 swaps refused for hold).
- Final report (parasitics read for each corner): setup +5.0 ps at WC,
  +175.4 ps at TC, +240.8 ps at BC; hold +7.8 ps at WC, +6.7 ps at TC and
  -6.8 ps at BC (one endpoint,
  ``u_merge/g_slice[2].g_buffer[2].g_quarter[3].stored_data[107]``).

The session's own summary read setup -179.3 ps at WC from
``sta::worst_slack_scene`` after the swaps, where its path search and the
final report read +5.0 ps; the mend now takes the worst setup slack from
the path search.

Sign-off
--------

Whole run (``signoff run signoff/rae_top.toml -j 4 --record -D
top_results=.../t14``, 2 hours beside top-16's ECO and detailed route):
**SIGNOFF FAIL**, 25 passed; open: slack, clocks, electrical; failed:
levels.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - limit
   * - setup, SS / TT / FF, func
     - +5.0 / +146.2 / +215.4 ps (shift +7.6 ps at SS)
     - 0
   * - hold, SS / TT / FF
     - +7.8 / +6.7 / -6.8 ps (one endpoint at FF,
       ``u_merge/g_slice[2].data[107]`` into
       ``...g_buffer[2].g_quarter[3].stored_data[107]``)
     - 0
   * - port registers from the mean
     - 50.2 ps
     - 55.6 ps
   * - clock-pin slew at TT
     - 80.3 ps on one of 13,452 pins
       (``u_merge/g_slice[3].g_buffer[0].g_quarter[3].stored_data[76]``)
     - 60 ps
   * - data slew over 320 ps
     - 58 pins at SS (worst ``u_slice1/in_data[454]``, 361.4 ps), 26 at TT,
       42 at FF
     - none
   * - static drop
     - 1.46% (10.2 mV)
     - 2.5%
   * - DRC
     - 0 judged markers on 430 windows (280,722 in 18 rules that stock
       blocks break too, not judged)
     - 0
   * - LVS, routing, equivalence, RTL comparison, crossings, gatesim,
       bench, coverage, mutants
     - pass
     -
   * - placed cells, utilization
     - 54,747, 73.2%
     -

``levels`` failed with "no run of its own has judged this GDS" for
``rae_slice``: the slice's sign-off folder was emptied and filled again 27
seconds into this run (15:47 to 16:11, a PASS on the same GDS, its record
compared rather than written), and the open list had changed since
slice-9's own run. top-10's run, with slice-8's own run fresh, had passed
it. A run of the slice on its own right before the top's is the remedy
tried next (top-16).

Own checks on top-14
--------------------

- ``make slvt-share`` on slice-9's and top-14's final databases: PASS, SLVT
  1.85% of the slice's cells, 0.65% of the top's and 1.68% over the block
  (limit 28%).
- ``make scan-flush-top`` on top-14's final database with slice-9's: PASS,
  21 chains flushed in 4,692 shifts (323 s).
- ``make ir-split`` on slice-9's and top-14's sign-off: PASS, VDD 0.382% in
  the slice and 1.460% at the top (1.842% together), VSS 0.352% and 1.121%
  (1.473%), against 0.5%, 2.5% and 3.0%.
- ``make flat-timing`` on the sign-off netlists and SPEF of slice-9 and
  top-14 (385,381 cells, every loaded driver annotated): FAIL. Setup -62.7 ps
  at SS in func, the spine's tags into the slices' line lookup
  (``u_steer/east_tag[63]`` into ``u_slice3/u_ingress/entry_line_array[0][9]``;
  -35.5 ps into ``u_slice0`` from ``u_steer/west_tag[69]``), where the top's
  own sign-off, timing the slices by their views, read +5.0 ps; the slices'
  input buffers there take 121 ps from the top's driver, wire included.
  Shift +7.6 ps. Hold +0.7 ps at SS and -6.8 ps at FF (the endpoint of the
  top's own sign-off). The core reset into the slices, -102.3 ps on top-10,
  is no longer among the misses.
