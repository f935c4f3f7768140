top-12: a first ECO on top-10's routed database (a trial, stopped in detailed routing)
======================================================================================

top-12 runs the top's ECO stage (``flow/scripts/top_eco.tcl``, ``make
top-eco-round``) in its first form, commit a97f19d without its slice-reset
move, on top-10's fill database (``t10/6_1_fill.odb``), against the slice's
views of its final stage as rebuilt in this round (slice-9, see
``slice-8.rst``). Eight threads.

The ECO session read the parasitics of its own extraction (a session of its
own, as in the threshold mend), then placement estimates under them, so that
new and changed nets get an estimate:

.. list-table::
   :header-rows: 1

   * - step
     - result at WC / TC / BC (ps)
   * - as read
     - setup -67.3 / +171.5 / +247.3; hold -50.1 / -35.5 / -42.0; 476 pins
       over their slew limit
   * - port registers (45 ps window)
     - 66.2 ps from the mean at worst; a BUFx4 ahead of the early registers
       of 10 leaf nets
   * - clock-pin slew at TC (50 ps target)
     - worst 87.3 ps on 3 nets; 4 leaf buffers
   * - design rules (10% slew margin)
     - 434 buffers on 463 nets, 24 resized; 12 pins left over the limit
   * - setup (20 ps margin)
     - 30 cells resized (27 of them threshold swaps): +21.5 / +186.8 / +247.4
   * - threshold mend
     - 1,567 swaps in 11 rounds; hold fell from -54.7 to -91.6 ps at BC
   * - delay cells
     - 50 hold buffers: hold +5.2 / +5.8 / +5.0
   * - total
     - 549 new cells, 1,161 nets touched, 612 of them unwired; about 8
       minutes to here

Slowing data-path cells can only raise their paths' hold slack, so the fall
in the mend points at the parasitics: after the placement estimates were
set up, each swap replaced its nets' extracted parasitics with an estimate.
The ECO now runs the mend first, on the extracted parasitics alone (in
top-13 it took hold at BC from -50.1 to -21.1 ps). The mend also keeps a
swap on a launch clock path only if the whole design gains (commit c6042e1);
on the slice's final stage that made no difference (188 swaps either way).

Detailed routing over the kept wires reworked the whole top: 31,044
violations after its first pass (top-10's own route: 23,225), 2,162 after
the second, 14.5 minutes a pass on eight threads and 30.1 GB, and it stopped
at the start of the third pass on ``DRT-1231`` (no access point) at
``u_merge/g_slice[1].g_buffer[2].g_quarter[3].stored_data[75]$_DFF_P_/SE``,
a pin of a net that the ECO had not touched. The ECO now takes every signal
wire off and routes the top again from its guides (commit 44b5ae9).
