top-15: a second ECO of a few cells over kept wires (a trial, stopped in detailed routing)
==========================================================================================

top-15 tried, on top-13's fill database, a round that added only the cells
for what the final stage's threshold swaps cannot mend, kept every other
wire and routed again only the nets on the new cells (variant ``t15``, eight
threads, flow of commit f4ed2a5 with a script of its own, removed in commit
913ffbe):

- hold: after the threshold mend in the ECO's session, 2 endpoints under
  0 ps (``...g_quarter[3].stored_data[118]/SI`` at -7.7 ps and
  ``...g_quarter[3].stored_data[107]/D`` at -7.2 ps, 754 and 814 ps of
  setup slack): two HB1xp67 delay cells ahead of each;
- clock-pin slew at TC: 2 nets with pins over 55 ps (worst 81.6 ps): a
  BUFx12 leaf buffer for each;
- the mend's 326 swaps taken back before routing (the final stage makes
  them again), every old cell locked; 6 new cells, 10 nets routed again.

Detailed routing stopped 5 minutes in, in its first pass, on ``DRT-1231``
at ``u_merge/g_slice[1].g_buffer[1].g_quarter[0].stored_data[17]$_DFF_P_/SE``
(a pin of an untouched cell and net), as top-12's route over kept wires had
on another such pin. A detailed route over kept wires is therefore not used;
the second round runs the ECO stage again with wider margins and routes the
whole top from its guides (top-16).
