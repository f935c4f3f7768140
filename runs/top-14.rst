top-14: top-13's final stage again, with a setup and slew mend by threshold
==========================================================================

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
