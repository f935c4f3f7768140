top-20: the sixth ECO round, one buffer on a long ICG enable
============================================================

top-20 runs ``make top-eco-rules-round`` on top-19's fill database (variant
``t20``, twelve threads, flow of commit 0c889db) with the margins of ``make
top-eco-wires``: design rules at the limit itself, hold to 5 ps, and a
``BUFx6f`` halfway along each net whose only load is over the slew limit.
The slices' views are those that ``slice-views`` now writes.

ECO session
-----------

- After top-19's 5 final swaps: setup +1.5 ps at WC, hold +5.3 ps at BC; 1
  pin over the slew limit
  (``u_merge/g_slice[2].g_buffer[2].g_quarter[1].u_gate.u_icg/ENA``).
- A ``BUFx6f`` at (482.7, 169.8) um ahead of it; then no net near or over a
  design rule and no endpoint under the hold margin, so no repair.
- 1 new cell, 2 nets touched.

Detailed route over the kept wires (2 touched nets, 428 scan-enable nets and
the 3 nets of top-17's ``DRT-1231`` pins unwired): clean after seven passes
(4,682 violations after the first, 202, 63, 2, 1, 1, 0), 24.6 minutes on
twelve threads, 29.2 GB at its peak.

Final stage
-----------

- Clock-pin slew at TC: worst 53.0 ps, no swap. Hold mend: no endpoint
  under the 5 ps margin. Setup and slew mend: 1 endpoint under 5 ps (+1.8
  ps), no swap; no pin over its slew limit.
- Final report: setup +1.8 / +188.1 / +253.2 ps, hold +13.1 / +13.6 /
  +5.5 ps at WC / TC / BC; no pin over the slew limit.

The flow's routing image: ``top20_route.png``.

Sign-off
--------

The slice's own whole run first, with the open list as the top's run then
read it (``signoff run signoff/rae_slice.toml -j 5``: **SIGNOFF PASS**, 29
passed), then the top's (``signoff run signoff/rae_top.toml -j 12 -D
top_results=build/flow/rae_top/results/asap7/rae_top/t20 --record``, 50
minutes): **SIGNOFF PASS rae_top: 29 passed**; not applicable: frozen,
antenna, rebuilt, faults, and record (renewed by ``--record`` in
``runs/signoff.csv``).

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - limit
   * - setup at SS
     - +1.8 ps in func, +20.1 ps in shift
     - 0
   * - hold
     - +13.1 ps at SS, +13.6 ps at TT, +5.5 ps at FF
     - 0
   * - clock-pin slew at TT
     - 53.0 ps
     - 60 ps
   * - port registers from the mean clock arrival
     - 44.6 ps
     - 55.6 ps (5% of the period)
   * - slew, capacitance, fanout
     - no pin over its limit (``electrical``, 13 items)
     -
   * - static IR drop
     - 2.30% (16.1 mV)
     - 2.5%
   * - DRC
     - 0 judged, on 430 of 2,150 windows (285,546 markers in 18 rules
       that stock blocks break too, not judged)
     - 0
   * - LVS, equivalence, RTL comparison, gatesim, bench, coverage, mutants,
       crossings, levels
     - pass
     -
   * - power (TT, bench workload)
     - 218.3 mW, 192.0 mW of it the slices' own runs and the RAMs
     -
   * - cell area
     - 9,855.6 um2 of standard cells
     -

The power figure is no jump: top-14's recorded 41.1 mW was read while the
slice's sign-off folder was being emptied and judged again inside the top's
run (its ``levels`` item failed then), so the slices' power was missing
from its macro share; top-16 and top-20, run after the slice's own run,
count four slices at 44.1 mW each.

Own checks on top-20 and slice-9
--------------------------------

Flat timing of the whole block (``scripts/flat_timing.py``, on the sign-off
netlists and parasitics, every loaded driver annotated), one session at a
time:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS
     - hold WNS
     - worst into / out of a slice (setup; hold)
   * - func, SS
     - +19.9 ps
     - +10.3 ps
     - setup into u_slice3 +27.1, into u_slice0 +37.5; hold out of
       u_slice2 +10.3
   * - shift, SS
     - +20.1 ps
     - +10.3 ps
     -
   * - func, FF
     - +208.9 ps
     - +0.3 ps
     - hold out of u_slice1 +0.3, into u_slice1 +28.6
   * - shift, FF
     - +367.3 ps
     - +0.3 ps
     -

top-16 with the slice's former views had read -71.1 ps of setup into
``u_slice3`` and -27.9 ps into ``u_slice0`` at SS. The slice-to-top hold at
FF, R13's figure, is +0.3 ps (top-16: 0.0 ps), short of the 6 ps of margin
that the plan leaves in the slice for it.

The other own checks on top-20: SLVT share 0.82% at the top and 1.69% over
the block (``make slvt-share``, PASS); static IR split, 2.41% on VDD and
2.65% on VSS together against 3.0% (``make ir-split``, PASS); the top's 21
scan chains flush with slice-9's netlist (``make scan-flush-top``: 13,440
scan flops on chains, 4,692 shifts, PASS, 362 s).
