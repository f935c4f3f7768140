top-17: a design-rule ECO over kept wires on top-16's routed database
=====================================================================

top-17 runs ``make top-eco-rules-round`` (variant ``t17``, eleven threads,
flow of commit 310f742 without the setup, hold and slice-clock steps of
``top_eco_rules.tcl``, which came later and are off by default) on top-16's
fill database: the slew and capacitance misses of top-16's sign-off are
repaired on the nets that need it, and only those nets are routed again.

ECO session (``top_eco_rules.tcl``)
-----------------------------------

- As read, on the session's own extraction: 157 pins over their slew limit,
  2 over their capacitance limit (sign-off of top-16: 139 and 2).
- 211 nets with a pin over 256 ps (80% of the limit) at some corner or over
  its capacitance limit; every other net held.
- ``repair_design`` to 50% under the limit: 115 buffers on 109 nets, 90
  cells resized; 1 pin left over the limit on placement estimates.
- Setup -18.0 / +188.9 / +253.9 ps and hold -12.3 / -17.6 / -25.2 ps at
  WC / TC / BC (as in top-16 before its final stage's mends).
- 115 new cells, 406 nets touched, 291 of them unwired.

Detailed route over the kept wires (``top_eco_route.tcl``)
----------------------------------------------------------

The 406 touched nets and the 420 scan-enable nets were routed again; every
other wire was kept.

- First start: stopped 5 minutes in, in the first pass, on ``DRT-1231`` at
  ``u_merge/g_slice[2].g_buffer[0].g_quarter[0].stored_data[26]/D``. The
  restart then stopped at once, as the route script looked the pin up
  without the escapes of the log's name (fixed before the next start).
- Second start, with that pin's net unwired too: stopped in its third pass,
  after about 20 minutes, on ``DRT-1231`` at two scan-input pins of
  ``u_merge`` registers (``stored_data[37]`` and ``stored_data[93]``).
  The make loop took only the first; it now takes every pin of a stop.
- Third start, with all three nets unwired: clean after seven passes
  (10,896 violations after the first, 536, 249, 6, 4, 4, 0), 28.2 minutes
  on eleven threads, 28.2 GB at its peak.

Final stage
-----------

- Clock-pin slew at TC: worst 55.0 ps, one driver one threshold faster,
  then 53.0 ps.
- Hold mend: 9 endpoints under the 5 ps margin at first (worst -24.8 ps),
  12 swaps; 2 endpoints left under 0 ps.
- Setup and slew mend: 69 endpoints under 5 ps (worst -65.6 ps at WC),
  79 swaps; 1 pin over its slew limit left.
- Final report: setup +5.2 / +188.2 / +253.2 ps, hold +12.9 / +10.7 /
  **-18.1 ps** at WC / TC / BC; 1 pin over the slew limit.

The hold miss is at the sequence table's RAM (``u_seq_check/u_seq_table/
u_macro/wdata_in[26]``, 50 ps of hold time): the design-rule repair had
resized the delay cell ahead of it, ``hold24151``, to a ``BUFx2``. The next
round (top-18) repairs hold as well, so top-17 was not signed off.
