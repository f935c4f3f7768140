top-18: the fourth ECO round, against the slices' rewritten views
=================================================================

top-18 runs ``make top-eco-rules-round`` on top-17's fill database (variant
``t18``, ten threads, flow of commit b950a08) with the margins of ``make
top-eco-setup`` (setup to 10 ps, hold to 5 ps, ``u_slice3`` four ``BUFx4``
later) and the slices' views as ``slice-views`` now writes them (each
input's constraints from its own paths; see the floorplan notes, Slice
views), built first in a variant folder (``ctx``) and then in the slice's
own, byte for byte the same.

Its first two starts ran without the hold step. The first was taken down
by the kernel's out-of-memory killer in detailed routing (25.9 GB), while
the slice's sign-off and top-17's final stage ran beside it; the second was
stopped in detailed routing once top-17's final report showed the hold miss
that the design-rule repair had caused. The third start is the one recorded
here. Its route began with the nets of the three pins on which
top-17's route had stopped (``DRT-1231``) already unwired.

ECO session
-----------

- As read: 1 pin over its slew limit, none over its capacitance limit.
- Four delay buffers ahead of ``clk_trunk_u_slice3``, the trunk buffer of
  ``u_slice3``'s clock pin.
- 42 nets near or over a design rule; 115 endpoints under 10 ps of setup
  (worst -66.0 ps at WC), 356 data nets on their paths; 10 endpoints under
  5 ps of hold (worst -25.4 ps), 28 data nets.
- Design rules: 106 buffers on 88 nets, 13 cells resized. Setup: 81
  endpoints repaired, 140 cells resized (99 of them threshold swaps), worst
  +10.3 ps. Hold: 11 delay cells, worst +2.2 ps.
- 121 new cells, 420 nets touched.

Detailed route over the kept wires: clean after seven passes (8,961
violations after the first, 488, 213, 15, 5, 5, 0), 32.8 minutes on ten
threads, 27.9 GB at its peak, no stop on ``DRT-1231``.

Final stage
-----------

- Clock-pin slew at TC: 55.0 ps, one driver swapped, 53.0 ps.
- Hold mend: one endpoint under the 5 ps margin (+4.7 ps), one swap.
- Setup and slew mend: 78 endpoints under 5 ps at first (worst -61.8 ps at
  WC), 98 swaps in seven rounds; 4 endpoints left, worst -21.3 ps.
- Final report: setup **-21.35 ps** at WC (``u_steer/west_tag[69]`` into
  ``u_slice0/in_tag[69]``, against the slow view's 347.3 ps of setup there;
  the spine's net into ``place18919`` has 72 ps of wire delay and a 222 ps
  transition), hold +5.7 ps at BC, 1 pin over the slew limit.

The GDS step stopped at first on ``No rule to make target '4'``: the
slice-delay list, written with a space, did not survive make's passing of
command-line variables to the flow's own sub-makes. It is now written
``u_slice3:4``, and the GDS was made again on its own.

Every ECO round so far started from the previous round's fill database, so
the previous final stage's threshold swaps were missing from its session,
which read -66.0 ps at WC where top-17's final report had read +5.2 ps. The
ECO stage now makes them again first. top-18 was not signed off; the next
round (top-19) repairs the four endpoints.
