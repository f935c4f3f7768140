top-13: the ECO on top-10's routed database, routed again from the guides
=========================================================================

top-13 runs the ECO stage of commit 44b5ae9 (``make top-eco-round``, variant
``t13``) on top-10's fill database, against slice-9's views, on ten threads:
the threshold mend first on the ECO's own extraction, then the clock
changes, slew, setup and hold repair on placement estimates under the
extracted parasitics, and a detailed route of the whole top from its guides.
The final stage then ran as usual (variant ``t13``, with the flow's final
stage of that commit). It was not taken to sign-off: its final report showed
what top-14 and top-15 then addressed.

ECO session
-----------

.. list-table::
   :header-rows: 1

   * - step
     - result at WC / TC / BC (ps)
   * - threshold mend (1,231 swaps, 11 rounds)
     - setup -67.3 / +171.5 / +245.3; hold -16.8 / -7.5 / -21.1; 479 pins
       over their slew limit
   * - port registers (45 ps window)
     - 66.2 ps from the mean at worst; a BUFx4 ahead of the early registers
       of 10 leaf nets
   * - slice reset
     - ``u_reset.u_core_reset_sync.data_out``, 119.9 ps from the mean, moved
       to a port tap's leaf net 15.0 um away
   * - clock-pin slew at TC (50 ps target)
     - worst 87.3 ps on 3 nets; 4 leaf buffers
   * - design rules (10% slew margin)
     - 439 buffers on 467 nets, 24 resized; 12 pins left over the limit
   * - setup (20 ps margin)
     - 27 cells resized (24 threshold swaps): setup +20.2 at WC
   * - hold
     - 210 delay cells on 206 endpoints: +5.2 / +5.8 / +5.0
   * - total
     - 704 new cells, 13 minutes with the extraction

Detailed routing from the guides, with every signal wire (54,273 nets)
taken off: clean after seven passes (23,292, 3,370, 2,342, 57, 6, 6, 0), in
50.8 minutes on ten threads, 31.5 GB at its peak.

Final stage
-----------

- Clock-pin slew at TC: 2 pins over 55 ps at first, 1 left at 80.3 ps after
  7 clock drivers went one threshold faster: a register of the gated merge
  buffer trees (``u_merge/g_slice[3].g_buffer[0].g_quarter[3]
  .stored_data[76]``), on a leaf net that had read 50.0 ps on top-10's
  route.
- Hold: 331 endpoints under the 5 ps margin (worst -7.2 ps), 329 swaps; one
  endpoint left at -7.2 ps at BC
  (``u_merge/g_slice[2].g_buffer[2].g_quarter[3].stored_data[107]``, a data
  path all at its slowest threshold).
- Setup at WC -28.9 ps: the APB request address into ``u_regs`` (the one
  core period ``set_max_delay`` of the register read path, 36 endpoints),
  through buffers that the ECO's slew repair had added on placement
  estimates, and the spine's tags into ``u_slice3`` (-8.6 ps).
- 79 pins over their slew limit at some corner.
- Port registers within 50.2 ps of the mean at every corner (a probe on the
  final database with the final parasitics, window 55.6 ps).

So the ECO's own timing (+20.2 ps of setup, +5.0 ps of hold, 12 slew
misses) moved by up to 50 ps with the new route, which changed every net.
