top-21: the top in one pass, first trial
========================================

top-21 is the first run of the top's flow as ``make top-close`` now builds
it in one pass (commits ae6aa73 to 65f7185, RTL f5fc465, twelve threads),
on slice-9's layout with its views rewritten at the slice input transition
budget of 250 ps. It reuses nothing of an earlier top run: synthesis,
floorplan and placement ran again from the frozen RTL.

What is new against top-10, the last full run of the top's flow:

- the slice's views at a fixed input transition budget (250 ps at WC), with
  every input's constraints from its own paths;
- each slice's clock arrival set at the tree step from its setup slack and
  its inputs' hold at BC;
- long two-pin nets buffered at global route;
- one closure stage on the routed top (``top_close.tcl``) in place of the
  six ECO rounds.

Tree
----

The register tree was delayed by ten ``BUFx4`` at the clock port until the
slices' registers and the top's agreed at WC (top registers 6.3 ps after
the slices'); at BC the slices' registers were then 22.7 ps late. The
slice offsets (``4_slice_offsets.rpt``):

.. list-table::
   :header-rows: 1

   * - slice
     - setup at WC, inputs
     - setup at WC, outputs
     - hold at BC, inputs
     - delay buffers
   * - ``u_slice0``
     - +1.4 ps
     - +523.0 ps
     - +6.6 ps
     - 0
   * - ``u_slice1``
     - +63.7 ps
     - +689.3 ps
     - +5.7 ps
     - 0
   * - ``u_slice2``
     - +105.4 ps
     - +571.1 ps
     - +5.5 ps
     - 0
   * - ``u_slice3``
     - +13.9 ps
     - +401.8 ps
     - +50.6 ps
     - 3

``u_slice3`` was clocked three buffers later (its inputs then read +83.1 ps
of setup and +6.2 ps of hold at BC), as the ECO round of top-18 had found
by hand with four. A first start of this run, whose rule took no account of
the inputs' hold, gave all four slices four buffers; it was stopped at
global route and the rule corrected.

Global route
------------

No overflow (20.6% of the tracks used, M7 at 4.2%). No long two-pin net
needed a buffer. Clock pins over 50 ps at WC: 531 pins on 92 nets before
their split, 9 pins on 2 nets at 72.2 ps after three rounds. Port registers
within 39.5 ps of the mean after three rounds. Setup after the repair
-2.72 ps (TNS -3.42 ps) at WC. Hold before its repair: 519 endpoints at WC
(worst -101.5 ps) and 1,748 at BC (worst -91.0 ps); after it, none at WC and
5 at BC (worst -11.5 ps).

The stage took 110 minutes, against 43 for top-10: the hold repair worked
through every endpoint under its 5 ps margin, and the slice's fast view,
whose hold constraints now come from the inputs' own paths, is 12 to 28 ps
stricter than write_timing_model's, which adds the paths into the slices
to that list.

Detailed route
--------------

The first start of the detailed route was killed by the kernel's OOM killer
after 26 minutes at 22.7 GB, while an ECO trial route of 29 GB, the slice's
sign-off and the top's route shared the machine's 47 GB; the route was
started again from the global route's database. The second start routed
clean in 68 minutes on twelve threads (24,531 violations after the first
pass, then 4,486, 3,223, 153, 5, 1, 1, 0), 28.7 GB at its peak, no
antenna violation.

Final stage
-----------

- Clock-pin slew at TC: worst 49.2 ps, no swap needed.
- Hold mend: 686 endpoints under the 5 ps margin at first (worst -30.0 ps);
  930 threshold swaps over five rounds left 6 endpoints under 0 ps, worst
  -14.7 ps at BC.
- Setup and slew mend: 23 swaps for setup and 39 for slew, 3 refused for
  hold; setup -19.5 ps at WC (9 endpoints under the 5 ps margin), 19 pins
  over their slew limit.
- Standard-cell area 154,705 um2 with the slices (73% of the core).

Against top-10's final stage (setup -45.5 ps, 456 pins over the slew limit
at sign-off), the routed top needs far less from its closure stage.

Closure stage
-------------

The first start stopped at once on ``FLW-1024``: the fill database predates
the final stage's swaps, 930 of them to RVT cells, and so lacks the RVT
library; the stage now reads it first. The second start (commit f236a78) made the 992 swaps again and then, on the top's own extraction:

- port registers 51.6 ps from the mean at worst; 21 leaf nets with early
  ones got a ``BUFx4`` ahead of their clock pins;
- the core reset synchronizer's output register, which drives every
  slice's ``rst_n``, is 116.3 ps from the mean with no register near the
  mean within 30 um, so it was left where it is (``FLW-0949``); top-10's
  flat timing read -102.3 ps on that path, and the tree step must place it
  near the mean in the next run;
- clock pins at TC: worst 49.2 ps, 2 nets over the 45 ps target, 2 leaf
  buffers;
- 426 nets near or over a design rule, 236 data nets of 63 setup endpoints
  under 25 ps (worst -18.9 ps), then 601 data nets of hold endpoints under
  5 ps (worst -113.5 ps once the setup repair had run) and 173 of 85
  boundary endpoints under 12 ps;
- after the repairs, on placement estimates for the new nets: setup -6.0 ps
  at WC, hold +13.6 / +9.7 / +5.0 ps at WC / TC / BC, 1 pin over its slew
  limit; 953 new cells, 2,363 nets touched, 1,410 of them unwired.

Setup stayed 6 ps short of 0 after the repair.

The detailed route over the kept wires (1,410 touched nets and 409
scan-enable nets unwired) was stopped once by the session's end and
resumed from the edited database. Its next attempt stopped in the third
pass, after 41 minutes, on ``DRT-1231`` at three scan-input pins
(``u_seq_check/t2_data[78]``, two merge-buffer registers), whose nets were
then unwired too. The attempt after it routed clean in 34 minutes (25,890
violations after the first pass, then 1,576, 874, 32, 4, 4, 0).

The final stage on that route:

- clock-pin slew at TC: worst 63.9 ps, 9 pins over 55 ps after 6 clock
  cells were sped up;
- hold: 127 endpoints under the 5 ps margin (worst -17.1 ps), 130 threshold
  swaps, one endpoint under 0 ps after them;
- setup: -210.0 ps at WC before its mend, -84.7 ps after 135 swaps for setup
  and 7 for slew, 11 pins over their slew limit;
- final report: setup -84.7 / +134.0 / +246.9 ps, hold +4.8 / -0.0 /
  -9.7 ps at WC / TC / BC.

The closure had made it worse. The worst path is the APB request into the
register file's response (``u_apb.request_addr[1]`` to
``u_regs/response_rdata[0]``, the max_delay of one core period), then
``u_steer/east_tag[58]`` into ``u_slice3`` (-55.5 ps) and a merge-buffer
path (-11.4 ps). On the first, the nets that the closure's repair created
in ``u_regs`` came out of the route at 0.44 to 0.54 fF/um of wire (28.8 fF
on 58 um of half-perimeter for ``u_regs/net40018``), against about 0.2 on
the path's unchanged nets. The repair had judged them on placement
estimates, and their route over every kept wire in the centre gap detoured.

Second pass
-----------

The closure stage now runs a second pass (``close2``) on the first pass's
finished result, so that its repair reads the routed nets' own extraction.
A threshold swap in place no longer takes its nets' wires off, since the
kit's three threshold libraries give every cell the same outline and pin
shapes (424 cells compared). The first pass ran with the stage as committed
at 7e871ef. The second ran with be89e29.

The second pass's edits:

- 278 threshold swaps of the first pass's final stage made again;
- port registers 57.0 ps from the mean at worst, 9 leaf nets with early
  ones delayed;
- the core reset register (``u_reset.u_core_reset_sync.data_out``) 110.5 ps
  from the mean, moved to a leaf 4.3 um away that the first pass had
  tapped;
- 5 leaf buffers for clock-pin slew, 4 long wires buffered;
- 83 endpoints under the 25 ps setup margin (worst -84.7 ps), 122 under the
  5 ps hold margin (worst -78.9 ps once setup was repaired), 42 boundary
  endpoints under 12 ps;
- after the repairs, on placement estimates for the new nets: setup -0.0 ps
  at WC, hold +11.9 / +7.3 / +5.0 ps at WC / TC / BC; 256 new cells, 701
  nets touched, 445 of them unwired.

Its route (701 touched and 431 scan-enable nets unwired) was clean after
seven passes in about 35 minutes, with no ``DRT-1231``. The final stage read
setup -87.2 ps at WC before its mend and -69.1 ps after 15 swaps, hold
-4.1 ps at BC after 33 swaps, 2 pins over their slew limit. The worst path
is the same APB request path, through the same cells: the second pass had
resized drivers on it, which replaced those nets' extracted parasitics by
placement estimates, so its repair read -0.0 ps, and the route put the
wires back as they were. The next path is ``u_steer/east_tag[56]`` into
``u_slice3`` (-37.5 ps).

Measured on the first pass's final database, two-pin nets over 30 um of
half-perimeter:

.. list-table::
   :header-rows: 1

   * - nets
     - count
     - wire capacitance per um, median
     - 90th percentile
   * - rerouted by the closure
     - 561
     - 0.290 fF
     - 0.423 fF
   * - kept
     - 8,184
     - 0.212 fF
     - 0.294 fF
   * - platform estimate
     -
     - 0.173 fF
     -

The closure now estimates the nets that it will route again at the
rerouted median (0.29 fF/um, and the wire resistance in the same ratio).

Third pass
----------

The third pass (``close3``, commit 54d7e38) ran with that estimate on the
second pass's result. It found 69 endpoints under the 25 ps setup margin
(worst -69.1 ps), and its repair ended at -94.3 ps, since every net that it
touched was now timed at the higher estimate. Its route was stopped: a
repair that cannot reach 0 ps on its own estimates would not route to it.

A fourth start (``closem``) ran the stage on the final database before
closure with the scaled estimate, a setup margin of 10 ps in place of 25
and only the pins actually over a design rule selected, so as to touch as
little as possible. Its setup repair began at -106.4 ps and ended at
-187.3 ps (``u_slice3/in_tag``), and it was stopped before its route. The
scaled estimate is wrong for the long nets: the buffered slice inputs run
on M6 and M7 at about 0.06 fF/um (``net39823``, 12.8 fF on 207 um). The
estimate was taken back out of the stage.

Four closure attempts have now missed setup on top-21: one pass
(-84.7 ps), a second pass on the first's extraction (-69.1 ps), a third
with estimates scaled to the rerouted wire (-94.3 ps before its route) and
a fourth with smaller margins (-187.3 ps before its route). Each was made
worse by the repair itself, which took the APB request path from +14.6 ps
in the final stage before closure to -84.7 ps. The best routed result is
the second pass (``close2``): setup -69.1 ps at WC, hold -4.1 ps at BC.

Sizing on the extracted wires
-----------------------------

The fifth attempt, a third pass from ``close2``'s result (folder ``close3``,
commit bb37b4e's scripts; the earlier third-pass trial above, stopped
before its route, had used the same folder), inserts nothing for setup or
slew (``RAE_CLOSE_SIZE_ONLY``, ``flow/scripts/close_sizing.tcl``). Two
findings on ``close2`` led to it:

- ``replace_cell`` keeps the extracted parasitics of a cell's nets. On the
  APB request path, seven buffers resized that way took the path from
  -69.1 ps to +2.4 ps at WC with every net's capacitance as extracted, where
  the resizer's own repair re-estimates every net that it touches.
- The tag registers of ``u_steer`` into ``u_slice3`` (-37.5 ps) had every
  cell on their paths SLVT and sized already. Their leaves, on the west
  half of the east clock's tree, reached them 830 to 855 ps after the clock
  at WC, where leaves of the east half 10 to 40 um away reached theirs at
  762 to 775 ps, and they had 570 ps or more of setup slack at their D
  pins. A move to the parent net instead was ruled out: its pins see 150
  to 180 ps of slew at TC against sign-off's 60 ps at clock pins.

So the pass moves each register that launches into a slice under the
10 ps setup margin (5 ps of shift or more needed) to the latest leaf of its
own clock gate within 40 um that gives the shift, at most four per leaf;
then sizes every cell on the paths under the margin, keeping a size when it
lowers the sum of the shortfalls and leaves hold, slew and capacitance no
worse; then sizes the drivers of pins over 90% of their slew limit; and
then repairs hold to 5 ps, which inserts cells only on short scan paths.

Its edit: 16 registers moved (13 tag registers by 18 to 80 ps at WC), 21
cells resized for setup and 6 for slew, 12 hold cells; setup +7.8 ps at WC
on the extraction, hold +13.0 / +9.8 / +5.0 ps at WC / TC / BC; 79 nets
routed again with the 442 scan-enable nets. The edit took about 10
minutes. The route was clean in 35 minutes (10,034 violations after the
first pass, then 953, 350, 47, 2, 0), 27.8 GB at its peak, and the final
stage took 14 minutes. The final stage read setup -7.9 ps at WC before and
after its mend (no swap left to make), hold +13.3 / +9.8 / +4.8 ps at WC /
TC / BC after 8 swaps, no pin over its slew limit, clock-pin slew at TC
59.8 ps at worst (``close_port_delay40663_net``, made by the second pass).

The APB request path went from -69.1 ps to +106.5 ps
(``response_rdata[6]`` at +12.5 ps is now the worst of the group). Four
tag registers into ``u_slice3`` stayed short: ``east_tag[43]`` -7.9 ps,
``[45]`` -4.2, ``[39]`` -3.0, ``[58]`` -2.4. Each had been moved by the
shift needed alone, 18 to 22 ps, onto ``clknet_leaf_27``, and the route of
that leaf with four more registers on it took up to 15.7 ps back.

Fourth pass
-----------

The fourth pass (``close4``) runs the same stage on ``close3``'s result,
with a cushion of 15 ps on each register move (``RAE_CLOSE_RETAP_CUSHION``).
Its first run moved the four short registers by 58 to 60 ps, all onto
``clknet_leaf_24_u_steer/east_clk``, which ``close3`` had already given four
more; the edit read setup +6.0 ps at WC, and the final stage +6.0 ps, hold
+5.0 ps at BC, but clock-pin slew at TC of 68.0 ps on that leaf, now with
28 registers (``u_steer/east_tag[38]``, 37 um from the leaf's buffer),
against sign-off's 60 ps. Sign-off's figure on ``close2`` had matched the
final stage's to 0.1 ps (59.4 ps). The rule was then changed to take a leaf
only while it has fewer than 24 register clock pins (the tree step builds
leaves of at most 20), and the pass was run again from ``close3``: the four
registers went to three leaves, 70 to 76 ps earlier at WC; 8 cells resized,
4 hold cells; setup +6.0 ps at WC on the extraction.

Final stage of the fourth pass: setup +5.9 ps at WC, hold +13.0 / +9.8 /
+4.8 ps at WC / TC / BC after 2 threshold swaps for hold, no pin over its
slew limit, clock-pin slew at TC 59.8 ps at worst (``close4`` did not touch
that net). The edit took about 5 minutes, the route was clean in 30 minutes
(8,608 violations after the first pass, then 895, 349, 26, 0), and the
final stage took 15.

Sign-off of the fourth pass
---------------------------

``signoff run signoff/rae_top.toml -j 10 --record -D
top_results=build/flow/rae_top/results/asap7/rae_top/close4`` (scripts of
commit 217d523), 71 minutes: **SIGNOFF PASS**, 29 passed; not applicable:
frozen, antenna, rebuilt, faults, record (14 figures written to
``runs/signoff.csv``). A first start of it failed ``slack`` and
``electrical`` only because nothing failed under their pending rows any
more; it was stopped, the rows ``rae_top:slack``, ``rae_top:electrical``
and ``rae_top:record`` were removed, and the run was started again.

.. list-table::
   :header-rows: 1

   * - figure
     - ``close4``
   * - setup at SS, func / shift
     - +5.9 / +12.6 ps
   * - hold at SS / TT / FF
     - +13.0 / +9.6 / +4.8 ps
   * - clock-pin slew at TT, worst
     - 59.8 ps (limit 60)
   * - clock latency, skew
     - 692.3 ps, 254.2 ps
   * - cell area (top's own cells)
     - 9,377.4 um2
   * - wire length
     - 1,263,771 um
   * - power
     - 218.3 mW (192.0 mW of it the slices and RAMs)

Own checks on ``close4`` with slice-9: scan flush passed (21 top chains,
4 slice chains), four-state reset passed, SLVT share 1.16% at the top and
1.75% over the block, IR split 2.41% on VDD and 2.65% on VSS together
(2.30% at the top), floorplan checks passed (channels 10.368 um, slice
starting utilization 46.3%). Flat timing (``make flat-timing``, 9 minutes)
failed on the boundary margin only:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS
     - hold WNS
     - hold out of the slices (0 / 1 / 2 / 3)
   * - func, SS
     - +12.6 ps
     - +1.1 ps
     - +9.1 / +1.1 / +4.7 / +2.4 ps
   * - func, FF
     - +259.9 ps
     - +0.5 ps
     - +2.7 / +0.5 / +10.2 / +7.7 ps

Shift mode reads the same hold figures. The plan keeps 6 ps at the slice
boundary; every slice is under it at some corner.

Sign-off of the second pass
---------------------------

``signoff run signoff/rae_top.toml -j 10 -D
top_results=build/flow/rae_top/results/asap7/rae_top/close2``, without
``--record``, 89 minutes beside the slice's ECO runs: **SIGNOFF FAIL**, 27
passed; failed ``slack``, ``electrical`` and ``record``; not applicable:
frozen, antenna, rebuilt, faults.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup -69.1 ps at SS in func and shift (``u_apb.request_addr[1]`` to
       ``u_regs/response_rdata[0]``; 16 endpoints, -242.2 ps in all, in
       func); hold -4.1 ps at FF (``u_ingress/entry0[284]`` to
       ``entry0[291]/SI``, one endpoint)
   * - electrical
     - 2 pins over their slew limit at SS: ``u_slice1/in_data[49]`` 269.3
       ps (the slice input budget is 250 ps), ``u_regs/wire39755/A`` 326.0
       ps (limit 320 ps)
   * - record
     - compared with top-20's recorded figures: cell area 9,373.5 against
       9,855.6 um2, setup -69.1 ps against +1.8 ps
   * - clocks, crossings, equivalence, LVS, DRC (430 of 2,150 windows),
       IR drop, power (218.3 mW), levels, goals, bench, coverage, mutants,
       gate simulation
     - pass

Flat timing (``make flat-timing``, both netlists and each SPEF from the two
sign-off runs, slice-9 and ``close2``) failed: setup -69.1 ps at SS, hold
-4.1 ps at FF, and boundary hold at FF of +0.6 ps out of ``u_slice1`` and
+1.6 ps out of ``u_slice0``, under the plan's 6 ps. The closure's boundary
repair to 12 ps through the views did not reach 6 ps flat. The scan flush,
four-state reset, SLVT share, IR split and floorplan checks were not run on
``close2``.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - peak memory
   * - global placement
     - 4.1 minutes
     - 1.0 GB
   * - placement's setup repair
     - 1.7 minutes
     - 1.3 GB
   * - tree (with the slice offsets)
     - 6.2 minutes
     - 1.9 GB
   * - global route with its repairs
     - 110 minutes
     - 4.2 GB
   * - detailed route (second start)
     - 68 minutes
     - 28.7 GB
   * - final stage
     - about 35 minutes
     - 5.6 GB

Not run on top-21: the closure stage to its end, the sign-off, flat timing
and the own checks.

Boundary hold through the views and in flat timing
--------------------------------------------------

Flat timing of ``close4`` with slice-9 (``make flat-timing``, with the
listing of fe51cbe) finds 21 hold paths across the slice boundary under the
plan's 6 ps, on 20 top registers: 18 paths at FF and 3 at SS, all from a
slice's output register into a top register, in both modes. The same
registers read through the slice views, in a session of ``close4`` with the
three corners loaded (``make -f flow/flow.mk view-hold``,
``scripts/view_hold.tcl``), are 5.2 to 9.6 ps better at BC than flat timing
at FF, and 10.6 to 18.8 ps better at WC than flat at SS. The closure repairs
hold to 5 ps through the views, so it leaves these paths. Their setup slack
is 283 ps or more (flat, SS), so the cure is a delay cell at these D pins,
or a hold margin on them of the gap plus 6 ps. It has not been made, since
it changes revision A's top and so ECO 2's start.

.. list-table::
   :header-rows: 1

   * - top register (D)
     - views, BC
     - flat, FF
     - views, WC
     - flat, SS
   * - ``u_merge/g_slice[0].addr[24]$_DFF_P_``
     - +9.1
     - +3.4
     - +51.2
     - (6 or more)
   * - ``u_merge/g_slice[0].addr[27]$_DFF_P_``
     - +9.4
     - +2.7
     - +54.2
     - (6 or more)
   * - ``u_merge/g_slice[0].data[45]$_DFF_P_``
     - +10.9
     - +5.6
     - +48.7
     - (6 or more)
   * - ``u_merge/g_slice[0].data[53]$_DFF_P_``
     - +9.7
     - +4.4
     - +51.9
     - (6 or more)
   * - ``u_merge/g_slice[0].data[65]$_DFF_P_``
     - +8.5
     - +3.0
     - +42.9
     - (6 or more)
   * - ``u_merge/g_slice[1].addr[18]$_DFF_P_``
     - +12.0
     - +5.1
     - +39.4
     - (6 or more)
   * - ``u_merge/g_slice[1].addr[5]$_DFF_P_``
     - +11.7
     - +4.5
     - +35.5
     - (6 or more)
   * - ``u_merge/g_slice[1].data[20]$_DFF_P_``
     - +10.1
     - +0.5
     - +19.9
     - +1.1
   * - ``u_merge/g_slice[1].data[26]$_DFF_P_``
     - +9.2
     - +2.2
     - +22.3
     - (6 or more)
   * - ``u_merge/g_slice[1].data[44]$_DFF_P_``
     - +10.2
     - +3.3
     - +24.6
     - (6 or more)
   * - ``u_merge/g_slice[1].data[50]$_DFF_P_``
     - +8.2
     - +2.2
     - +28.5
     - (6 or more)
   * - ``u_merge/g_slice[1].data[53]$_DFF_P_``
     - +11.0
     - +5.1
     - +85.5
     - (6 or more)
   * - ``u_merge/g_slice[1].data[58]$_DFF_P_``
     - +8.9
     - +2.0
     - +48.8
     - (6 or more)
   * - ``u_merge/g_slice[1].data[65]$_DFF_P_``
     - +11.9
     - +3.6
     - +39.1
     - (6 or more)
   * - ``u_merge/g_slice[1].data[72]$_DFF_P_``
     - +10.2
     - +3.1
     - +23.6
     - (6 or more)
   * - ``u_merge/g_slice[1].data[98]$_DFF_P_``
     - +11.9
     - +5.1
     - +83.4
     - (6 or more)
   * - ``u_merge/g_slice[2].addr[5]$_DFF_P_``
     - +19.3
     - (6 or more)
     - +16.0
     - +4.7
   * - ``u_merge/g_slice[3].data[65]$_DFF_P_``
     - +17.1
     - (6 or more)
     - +13.0
     - +2.4
   * - ``u_regs/open_lines_band[6]$_DFF_P_``
     - +8.1
     - +2.9
     - +42.7
     - (6 or more)
   * - ``u_regs/rob_used_band[10]$_DFF_P_``
     - +12.1
     - +3.9
     - +70.4
     - (6 or more)
