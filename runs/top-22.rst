top-22: the slice views' early arcs and the boundary hold repair
================================================================

top-22 is a new build of the top from synthesis (commit 991dd01, RTL
f5fc465, twelve threads) in an empty build folder, on a slice rebuilt from
an empty build folder at commit 0bed9fc (991dd01 changes only when the
slice's views are written again). It carries two changes against top-21: the top's
constraints derate the slice's models by 10% on the early side, and every
closure pass repairs the slice boundary's hold to 12 ps.

Cause
-----

Flat timing of top-21's ``close4`` with slice-9 read 21 boundary hold paths
under the plan's 6 ps, all from a slice output register into a top
register, and the same registers read 5.2 to 9.6 ps better at BC and 10.6
to 18.8 ps better at WC through the slice's views (top-21). Two things
added up:

- ``make top-close`` ran the boundary repair only in its first two passes.
  The size-only passes ``close3`` and ``close4`` replaced the whole margin
  list, boundary margin included, with their own, so the signed-off top had
  been repaired to 5 ps at the boundary, not 12.
- The gap between views and flat timing is not a fixed 5 ps. Each output of
  the slice's model has a single arc, written from the latest path to it,
  and the early side of the top's timing reads that arc as the output's
  earliest change.

``scripts/view_gap.py`` (``make view-gap``) times the slice alone, once from
its netlist and parasitics and once through its view, with an ideal clock
edge at the clock pin, 2 fF at each output and 250 ps at each input. On
the slice of this build:

.. list-table::
   :header-rows: 1

   * - corner
     - outputs, earliest change, view later by
     - outputs, latest change, view later by
     - inputs, hold, view better by
   * - SS, 5% derates
     - 11.9 to 24.2 ps
     - 0.1 to 1.9 ps
     - 0.0 ps
   * - FF, 5% derates
     - 5.0 to 12.5 ps
     - 0.1 to 2.3 ps
     - -32.8 to 0.0 ps (view worse)

Without derates, the earliest change is 0.900 to 0.925 times the model's
arc at SS and 0.906 to 0.932 at FF. At SS with 200 ps at the inputs, the
slow view reads input hold up to 10.0 ps better than the netlist.

Fix
---

- ``constraints/rae_top.sdc`` sets an early derate of 0.90 on the slice's
  models. ``make view-gap`` then reads every output 0.2 to 13.9 ps earlier
  than the netlist at SS and 1.6 to 9.2 ps earlier at FF, and passes. With
  ``--early 0.95`` it fails on all 183 outputs at both corners. In
top-22's tree database the derate is seen: ``u_slice1/out_data[20]`` takes
255.3 ps at BC, 0.90 times the model's arc. Sign-off's
  early run of the top with the slice's views (``signoff run
  signoff/rae_top.toml --early``, on top-22's synthesized netlist) passed
  ``sdc``, ``constrained``, ``exceptions`` and ``lock``.
- The boundary margin (12 ps: the plan's 6 ps, and 6 ps for slice inputs
  driven faster than the slow view's budget) comes with the final stage's
  arguments, so that every closure pass and every final stage's threshold
  swaps see it, and ``top_close.tcl`` stops without it. The boundary repair
  holds every net except the boundary paths' own.

Slice
-----

The slice was rebuilt by ``make signoff-base`` from an empty build folder
at commit 0bed9fc in 3 h 1 min (peak 34.0 GB; detailed route on twelve threads). Its router
passes repeated slice-8's counts (30,344, 4,070, 3,159). Its sign-off
(``signoff run signoff/rae_slice.toml -j 12``, without ``--record``, 20
minutes, 12.2 GB) gave **SIGNOFF PASS**, 29 passed, and its ``record``
check passed all 15 items: setup +11.7 ps, hold +1.7 ps and 44.1 mW, as
recorded for slice-9. Its figures repeat slice-9's, so the documents give
the measurements above as slice-9's.

Tries on the tree database
--------------------------

The new code of the closure and of the final stage's swaps was run on
top-22's tree database (``4_1_cts.odb``, placement estimates, WC and BC) in
sessions of its own before the stages that use it. The boundary selection
of ``top_close.tcl`` found 672 endpoints into the slices under 12 ps at BC
and none out of them, 836 data nets on their paths, and held the other
51,019 nets. The final stage's ``rae_boundary_pins`` crashed openroad
(signal 11 in ``PathExpanded``): it read the paths of its first search after
its second had made them stale. After 7aad0ba it found 2,028 pins on
boundary hold paths under 32 ps. These sessions read the tree database's
own SDC without the flow's slice offsets, so their slack figures are not
the flow's.

Top
---

The top's first start of this build, with the old constraints, was
stopped at global routing when the cause above was found, and the top was
built again from synthesis. The tree step gave the same slice offsets as
top-21 (``u_slice3`` three delay buffers later, the others none) and its
hold repair inserted 8,702 buffers. Global routing then read, against
top-21:

.. list-table::
   :header-rows: 1

   * - global route
     - top-21
     - top-22
   * - setup after its repair, WC
     - -2.72 ps
     - -16.98 ps (22 endpoints, worst ``u_slice3/in_tag[34]``)
   * - hold before its repair, WC
     - 519 endpoints, worst -101.5 ps
     - 1,360 endpoints, worst -142.3 ps
   * - hold before its repair, BC
     - 1,748 endpoints, worst -91.0 ps
     - 3,188 endpoints, worst -149.1 ps

The first start's hold repair worked through about ten endpoints a
minute (3,557 in all, worst ``u_steer/east_data[124]`` at a scan input)
and was still running when it was stopped at the session's end.

Global route, cause of the hold endpoints
-----------------------------------------

Read on a copy of the first start's database just before its hold repair
(a variant of the stage that wrote it and stopped):

- The early derate is not the cause: without it, 3,178 endpoints at BC
  against 3,188.
- The port budgets count from the register that the tree step chose as
  the clock's reference (the one at the mean arrival), on placement
  estimates. On global-route parasitics that register's clock came 30 ps
  (BC) and 37 ps (WC) before the mean, and 1,139 of the hold endpoints
  were inputs of the fragment ports.
- The clock arrivals spread on global-route parasitics: at BC their mean
  went from 382.7 to 431.8 ps and their standard deviation from 12.3 to
  30.7 ps. The leaf nets furthest out were ``clknet_3_4_0_clk_regs``
  (+145 ps; its loads sit beside the table RAMs at the head of the centre
  gap, and its guides run on M4 and M5), the leaves of ``u_steer``'s east
  clock (+126 to +149 ps), the merge's address clock (+90 ps) and the
  ingress (+62 to +66 ps). No single wire resistance and capacitance for
  the clock nets, of six tried, brought the per-register difference under
  28 ps, so a calibration of the estimate would not remove it.

The stage now reads the constraints again on global-route parasitics
before its setup and hold repairs (commit 38aa14e), so that the port
budgets count from the register at the mean on those parasitics. On the
copy this took the BC endpoints from 3,188 to 2,639 and the WC endpoints
from 1,360 to 705.

A faster hold repair was tried on the copy: the clock nets' parasitics
from the global route, placement estimates for the rest, and the
resizer's hold repair in 67 s with 5,416 buffers, which left 62 endpoints
at BC (worst -28.2 ps) after an incremental global route, but took setup
to -79.3 ps on register-to-register paths (-68.0 ps with a setup margin
of 40 ps; with 80 ps, 9 setup endpoints under 0, worst -43.6 ps into
``u_slice3/in_tag[39]``, and 64 hold endpoints at BC, worst -28.2 ps). It
was not adopted.

Global route, second start
--------------------------

From the tree database with commit 38aa14e (twelve threads), 2 h 53 min,
4.3 GB at its peak:

- clock pins over 50 ps at WC: 552 pins on 89 nets (worst 678.0 ps), 7
  pins on 2 nets at 66.2 ps after 140 leaf buffers;
- setup after its repair (margin 40 ps): -16.98 ps at
  ``u_slice3/in_tag[34]``, as in the first start;
- port registers within 40.4 ps of the mean after three rounds;
- hold before its repair: 705 endpoints at WC (worst -142.3 ps) and 2,639
  at BC (worst -149.1 ps); the repair took 2 h 21 min over 3,175
  endpoints under its 5 ps margin and left none at WC and 12 at BC (worst
  -20.1 ps);
- setup at the stage's end: WNS -67.7 ps, TNS -463.6 ps.

The hold repair's buffers and the port register moves cost setup; the
closure stage after the route repairs setup to its margin on extracted
parasitics.

The flow was then started again in a new checkout. The constraints'
commit (991dd01) is dated after the synthesis that had read its content,
so the flow's make redid synthesis and floorplan; their databases came
out with the same checksums as before, the run was stopped, the stages'
files were dated back in order, and the route started from the global
route's database.

Detailed route
--------------

Routed clean in 54 minutes on twelve threads (25,762 violations after the
first pass, then 4,336, 3,193, 85, 19, 17, 17, seven passes at 1, two at
2, then 0), 33.3 GB at its peak, no antenna violation; wire length
1,255,266 um.

Final stage
-----------

The first start stopped in the threshold mend's session on ``STA-2200``: a
hold path under the margin ended at the output port ``lw_data[334]``, and
the mend took the port for a cell's pin (``get_cells`` names the cell that
drives a port). The mends now skip ports on a path's points (commit
0af2ade), and the stage started again from the route.

The second start (its report, ``6_corners.rpt``):

- clock-pin slew at TC: worst 46.9 ps, no swap needed;
- hold mend: 815 endpoints under the 5 ps margin at first (worst
  -28.6 ps); 1,175 threshold swaps over seven rounds left 10 endpoints
  under 0 ps; setup then read -139.1 ps at WC;
- setup and slew mend: 94 swaps for setup and 45 for slew, 2 refused for
  hold;
- WC: setup -58.5 ps (TNS -379.8 ps), hold -6.0 ps; TC: setup +132.2 ps,
  hold +5.2 ps; BC: setup +195.0 ps, hold -7.0 ps.

The worst setup path runs from the core reset synchronizer's output
register into ``u_slice0/rst_n``: the global route's hold repair put a
120 ps hold buffer (``HB4xp67``) on that register's output net, ahead of
the split between the slices' resets and the top's own registers
(``u_credit``), whose hold it was for.

Closure, first pass
-------------------

``close`` on the final database above:

- port registers 63.1 ps from the mean at worst, 29 leaf nets with early
  ones; the core reset synchronizer's output register 21.9 ps from the
  mean with no register near the mean within 30 um (``FLW-0949``);
- clock pins at TC: worst 46.9 ps, 6 nets over 45 ps, 5 leaf buffers;
- 439 nets near or over a design rule; 319 data nets of 89 setup
  endpoints under 25 ps (worst -57.9 ps), then 720 data nets of 309 hold
  endpoints under 5 ps (worst -64.2 ps once the setup repair had run), and
  105 of 40 boundary endpoints under 12 ps;
- after the repairs, on placement estimates for the new nets: setup
  -24.5 ps at WC, hold -5.6 / +8.7 / +5.0 ps at WC / TC / BC; 695 new
  cells, 2,026 nets touched, 1,331 of them unwired.

Its route over the kept wires stopped four times on ``DRT-1231`` in the
router's second or third pass, each time at one more pin
(``u_steer/east_data[47]/D``, ``u_steer/east_data[475]/SI``,
``u_merge/g_slice[3].data[79]/SI``, ``u_seq_check/t2_data[78]/SI``),
whose nets were then unwired too; the fifth attempt routed clean. Its
final stage read setup -62.4 ps at WC (TNS -803.6 ps) after 168 setup
swaps, and hold -3.6 / +9.2 / +1.5 ps at WC / TC / BC.

Closure, second and third passes
--------------------------------

- ``close2``: after its repairs, on placement estimates, setup -54.0 ps
  and hold -3.2 ps at WC; 78 new cells, 306 nets touched, 228 of them
  unwired; routed clean at the first attempt. Its final stage: WC setup
  -52.0 ps (TNS -540.2 ps) into ``u_slice3``'s tag inputs from
  ``u_steer/east_tag[36]``, hold -4.5 ps; TC setup +141.6 ps, hold
  +9.3 ps; BC setup +208.2 ps, hold +3.3 ps. The WC hold path runs out of
  ``u_slice0`` into ``u_merge/g_slice[0].data[42]``. Each pass lists the
  boundary paths out of the slices under 12 ps (40 in ``close``, 3 in
  ``close2``, 5 in ``close3``) and repairs them with every other net
  held, yet the worst hold at WC stayed at -3.2 to -4.5 ps through the
  three passes (cause below).
- ``close3`` (size-only): cells sized in two rounds, setup -47.4 ps short
  at first, -11.8 ps after the sizing on the extracted wires; hold
  repaired at 17 endpoints (worst -69.7 ps before), -4.1 ps after; 5
  boundary endpoints under 12 ps; 27 new cells, 94 nets touched. Its
  route's first attempt stopped on ``DRT-1231`` at
  ``u_seq_check/t2_data[411]/D`` and the second routed clean. Its final
  stage: WC setup -17.6 ps (TNS -25.5 ps), hold -4.6 ps on the same path
  out of ``u_slice0``; TC +141.7 / +9.3 ps; BC +208.3 / +4.9 ps.

Closure, the boundary net that was never freed
----------------------------------------------

On ``close3``'s final database with its extraction, the path into
``u_merge/g_slice[0].data[42]`` reads -4.6 ps at WC, +9.6 ps at TC and
+11.8 ps at BC: the slice's output ``out_data[42]`` drives the net
``beat_data[42]`` (25.2 fF, 32.4 ps of wire) straight into the merge
register. With every other net held, the resizer's hold repair to 12 ps
put one buffer on it and cleared it. In ``close3``'s boundary repair it
made no move in over 260 iterations: the selection took each net's name
from the timer (``beat_data[42]``) and looked it up in the database, whose
name escapes the brackets (``beat_data\[42\]``; ``findNet`` on the
timer's name returns nothing), so every net with such a name, the bus-bit
nets between modules among them, was dropped from the setup, hold and
boundary selections and stayed held. The selection
now takes the database's own net (commit d109cb9).

``close4`` of the passes above was stopped, and the closure started again
from the final stage with the fix. Its first pass, after the repairs on
placement estimates: WC setup -24.5 ps and hold +12.2 ps (the old first
pass: -24.5 and -5.6 ps), TC hold +9.9 ps, BC hold +5.0 ps; 144 data nets
of 39 boundary endpoints under 12 ps (105 before), 173 held nets released
for the hold repair (127 before); 731 new cells, 2,136 nets touched. Its
route's first attempt stopped on ``DRT-1231`` at
``u_steer/east_data[47]/D``, as in the earlier start, and the run was
stopped at the session's end during the second attempt.

Closure restarted, first and second passes
------------------------------------------

The restarted first pass (``close``) routed clean at its fourth attempt:
the first three stopped on ``DRT-1231`` at ``u_steer/east_data[475]/SI``,
``u_merge/g_slice[3].data[79]/SI`` and
``u_merge/g_slice[0].g_buffer[1].g_quarter[3].stored_data[43]/SI`` (after
the first start's stop at ``u_steer/east_data[47]/D``), each about 13
minutes; the pass took 2 h 25 min in all. Its final stage: WC setup
-66.1 ps (TNS -1,301.5 ps), hold +9.3 ps; TC +140.4 / +9.1 ps; BC +207.1 /
-2.4 ps (a hold path inside ``u_merge``). The setup repair's nets, judged on
placement estimates at -24.5 ps, read -132.4 ps on the extraction before
the final stage's threshold swaps.

``close2``: 147 endpoints under 25 ps of setup on its extraction (worst
-66.3 ps), -58.2 ps after its setup repair on estimates; hold repaired to
5 ps, 7 boundary endpoints under 12 ps. Routed clean at the first attempt.
Its final stage: WC setup -57.1 ps, hold +11.0 ps; TC +140.1 / +8.9 ps; BC
+206.9 / +3.3 ps. Of the 26 endpoints under 0 ps at WC (read with the
final SPEF and the views), 24 are tag inputs of ``u_slice3`` (worst
``in_tag[34]``, -57.1 ps) and ``u_slice2`` (-30.2 ps), launched from
``u_steer/east_tag`` on the late leaves of ``u_steer``'s east clock gate
(``east_tag[34]`` clocked at 893 ps at WC, through 224 ps of data path and
three repeaters into a 372.8 ps setup constraint of the slow view). The
other two are ``u_regs/response_rdata[13]`` (-4.6 ps) and
``u_slice0/in_tag[69]`` (-0.3 ps). Through the views at WC (BC for hold),
``u_slice3``'s outputs kept 248.8 ps of setup and its inputs 83.5 ps of
hold, ``u_slice2``'s 525.7 and 58.9 ps.

Flat timing of the first pass
-----------------------------

``close`` was extracted by sign-off (``signoff run --only parasitics``,
folder of its own) and timed flat with slice-9, SS and FF, both modes:

- Boundary hold: the worst path into or out of any slice reads +16.4 ps at
  FF (out of ``u_slice2``) and +24.2 ps at SS, against the plan's 6 ps
  (top-21's ``close4``: +0.5 ps). Setup into ``u_slice3`` reads -38.1 ps at
  SS, 28 ps better than through the views at WC.
- Setup WNS -39.5 ps at SS, from ``u_apb.request_addr[0]`` into
  ``u_regs/response_rdata[30]``, inside the top.
- Hold WNS read -38.6 ps at SS and -4.1 ps at FF, from the port
  ``scan_in[0]`` into ``u_regs/rob_used_band[3]/SI``. The check counted the
  port budget from a register near the mean arrival of every register in
  the flat session, the slices' and the RAMs' included (670.4 ps at SS),
  while the top's flow, its sign-off and its hand-off constraints leave
  them out as macros (711.2 ps over the clock pins outside the slices).
  With the check counting from the top's own registers (commit f1ba68b):
  hold WNS +2.8 ps at SS (the same port path) and -2.4 ps at FF (the
  ``u_merge`` path that the final stage reads at BC, which ``close2``
  repaired). A copy of the constraints with a comment added to the first
  line stopped the check before it read them.

The shift pass
--------------

The size-only passes move a slice's launch registers to earlier leaves of
their gate, but ``close3`` found no leaf within 40 um early enough for
``u_steer/east_tag[38]`` (-53.9 ps) and read -49.6 ps after its sizing on
estimates. The slices' own clocks have room instead, so a shift pass
(``top_skew.tcl``, commit 120b1f7) now runs between ``close3`` and
``close4``. Tried on ``close2``'s database (edit only, not routed), it read
the inputs of ``u_slice3`` at -56.8 ps, ``u_slice2`` at -29.7 ps and
``u_slice0`` at -0.1 ps, and put 3, 2 and 1 ``BUFx4`` ahead of their trunk
buffers (room for 5, 3 and 3): 6 new cells, 9 nets touched.

Closure, third pass and the shift pass
--------------------------------------

``close3`` (size-only): its retaps moved 23 launch registers of the tag
inputs to earlier leaves of their gate (``u_steer/east_tag[38]`` and
``west_tag[69]`` had none near enough), and its sizing read -49.6 ps on
estimates. Routed clean at the first attempt. Its final stage: WC setup
-23.0 ps (TNS -29.7 ps), hold +7.4 ps; TC +140.1 / +7.4 ps; BC +206.9 /
+4.8 ps.

The shift pass on ``close3``'s result read the inputs of ``u_slice0`` at
-6.3 ps, ``u_slice2`` at +3.0 ps and ``u_slice3`` at -22.5 ps of setup at WC
(outputs 557.0, 525.8 and 249.5 ps; input hold at BC 63.6, 58.9 and
83.7 ps) and put 1, 1 and 2 ``BUFx4`` ahead of their trunk buffers: 4 new
cells, 7 nets touched.

In the build folder the closure was called three times this session. The
second call ran each finished pass's final stage again and was stopped in
the first pass's one, which had already deleted that pass's ``6_0_vt_swaps.txt``; the third call then saw
``close2``'s inputs changed, made its edit again without those swaps and
deleted its routed database before it was stopped too. ``close3``'s results,
made before, are those of the whole sequence, but ``make top-close`` would
now redo ``close2`` and ``close3``. The shift pass and ``close4`` were
therefore started by the two ``top-close-pass`` calls of ``make
top-close``, with the same arguments. The final stage now runs once for each
routed database (commit e82f86a, ``6_final.gds.inputs``).

The shift pass routed clean at its first attempt. Its final stage (flow's
report, views): WC setup +6.9 ps, hold +11.6 ps; TC +140.1 / +7.4 ps; BC
+206.9 / +4.8 ps.

Sign-off's timing of the shift pass
-----------------------------------

``signoff run --only parasitics,slack,clocks,electrical`` on the shift
pass's results (folder of its own, not a sign-off):

- parasitics and clocks passed.
- Setup: +6.9 ps at SS in both modes (``u_apb.request_addr[0]`` into
  ``u_regs/response_rdata[13]``); the slices' tag inputs are no longer the
  worst paths.
- Hold: -0.6 ps at FF, +0.1 ps at SS, from the port ``scan_in[0]`` into
  ``u_regs/rob_used_band[3]/SI`` (1 of 29,528 endpoints), in both modes.
- Slew: 10 pins over the 320 ps limit at every corner, all loads of one
  clock net, ``clknet_3_4_0_clk_regs`` (a ``BUFx12`` driving 13 ``BUFx12``:
  ten leaf buffers of ``clk_regs`` and three of the RAM clock buffers), up
  to 424 ps at FF. The flow's reports show the same pins from the final
  stage of the base on (10 to 14 pins over the limit); the closure passes
  keep the sizes of clock-tree cells, so none of them mends it.

``close4`` (size-only, hold to 5 ps) may mend the port's hold; no pass
mends the clock net. ``close4``'s edit read WC setup +11.7 ps and hold
+11.9 ps on estimates (one new cell, four nets touched), and its route was
clean at the first attempt; its final stage was stopped at the session's
end before it wrote a GDS, so the pass's next call runs only that stage. ``close4``, a mend of that clock net, the top's
sign-off, flat timing of the closed top and ECO 2 on top-22 are not done
yet.

``top22_shift_route.png`` is the flow's own routing image of the restarted
closure's shift pass, scaled to 1,200 pixels.
``top22_close3_route.png`` is the flow's own routing image of the earlier
``close3``'s final database (before the selection fix), scaled to 1,200
pixels.

``top22_cts.png`` is top-22's tree database, drawn by
``scripts/layout_picture.py`` from its DEF: the four slices on the south
edge, the band across the north and the centre gap with the tree's cells.

End of the run
--------------

The build machine was replaced before ``close4``'s final stage ran, and
top-22's databases went with its build folder. The top is built again as
top-23 (``top-23.rst``), with the global-route stage's mend of the upper
clock net above.
