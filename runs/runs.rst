Runs
====

Timing is at SS (0.63 V, 100 C) with 5% derates, 30 ps setup uncertainty and
ideal clocks, as the flow reports it after detailed placement (slice-1 to
top-1) or after the placement's setup repair (slice-5, top-3), in mode
``func``. Up to top-1 the flow read the constraints with ``scan_en`` timed at
speed, and the top's figure there is dominated by those paths. From slice-5
on, the flow gives the test controls nine core cycles, as they change only
under the 10 ns shift clock. From slice-6 on, the clock tree is built and
hold is repaired at WC and BC; figures after the tree are with propagated
clocks. Figures marked sign-off come from the whole sign-off run.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - RTL commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area (um2)
   * - slice-1
     - ``rae_slice``
     - before 7da2a59 (first slice RTL, not committed)
     - detailed placement
     - -28.4
     - -377
     - not run
     - not run
     - not run
     - 16,077 after synthesis
   * - slice-2
     - ``rae_slice``
     - f5fc465
     - detailed placement
     - -66.7
     - -837
     - not run
     - not run
     - not run
     - 16,258 after synthesis
   * - slice-3
     - ``rae_slice``
     - f5fc465
     - detailed placement
     - -59.8
     - -558
     - not run
     - not run
     - not run
     - 17,802 placed, 50% of the core
   * - top-1
     - ``rae_top``
     - f5fc465
     - detailed placement
     - -778.7
     - -4,179,465
     - not run
     - not run
     - not run
     - 152,590 placed with the slices, 72% of the core
   * - slice-5
     - ``rae_slice``
     - d93f34b
     - placement with setup repair
     - -3.0 (-87.8 before repair)
     - -3 (-928 before repair)
     - not run
     - not run
     - not run
     - 17,706 placed, 50.5% of the core
   * - top-2
     - ``rae_top``
     - d93f34b
     - global route of the placement, clock net left out
     - not read
     - not read
     - not run
     - none
     - not run
     - as top-3
   * - top-3
     - ``rae_top``
     - d93f34b
     - placement with setup repair
     - 0.0 (-114.5 before repair)
     - 0 (-330 before repair)
     - not run
     - not run
     - not run
     - 7,239 of cells placed, 72.3% of the core with slices and RAMs
   * - slice-6
     - ``rae_slice``
     - 43034ae (flow), RTL f5fc465
     - GDS and whole sign-off run
     - -34.4 at sign-off, SS (-29.6 at global route, +7.4 after the tree)
     - -484 at sign-off
     - -9.6 at FF, -7.8 at SS (sign-off)
     - none
     - 2 router markers (M4, RAM stacks); deck 0
     - 13,469 of cells, 56.1% of the core, 87,504 cells
   * - top-4
     - ``rae_top``
     - c42f313 (flow)
     - clock tree and hold repair (global route unfinished)
     - -213 after the placement's repair, all scan ports
     - -903
     - -32.6 at an ``SI`` pin after the tree
     - not read
     - not run
     - 58,271 cells after the tree
   * - top-5
     - ``rae_top``
     - 37b8253 (flow)
     - clock tree with delay cells for hold; global route stopped
     - -254.9 after the tree, all scan ports
     - -1,624
     - +4.97, 9,113 buffers
     - not converged in 16 min
     - not run
     - as top-4
   * - top-6
     - ``rae_top``
     - f0c133e (flow), RTL f5fc465
     - GDS; sign-off timing, crossings and the groups of a whole run read
     - -388.6 at sign-off, SS (+7.0 after the tree, -322.7 at global route)
     - -33,220 at sign-off
     - -252.8 at SS, -172.3 at FF (sign-off)
     - none (20.5% of tracks)
     - 0 router markers
     - 154,271 with slices and RAMs, 73% of the core; 51,511 top cells
   * - top-7
     - ``rae_top``
     - 569183f (flow), RTL f5fc465
     - GDS; whole sign-off run, stopped in DRC
     - -110.9 at sign-off, SS (-6.3 after the tree, -61.8 after the hook at global route)
     - -3,479 at sign-off
     - -130.9 at SS, -152.2 at FF (sign-off)
     - none (20.3% of tracks)
     - 0 router markers
     - 154,268 with slices and RAMs, 73% of the core
   * - slice-7
     - ``rae_slice``
     - 8da9954 (flow), RTL f5fc465
     - GDS; final report
     - +19.5 in the final report, WC (+22.0 at global route)
     - 0
     - -7.7 at BC in the final report (79 endpoints)
     - none after three extra passes (25.7%)
     - 0 router markers
     - 19,849 at global route, 56% of the core
   * - slice-8
     - ``rae_slice``
     - d27f809 (flow), RTL f5fc465
     - GDS; whole sign-off run, SIGNOFF PASS
     - +11.7 at sign-off, SS (+2.4 in the final report, WC)
     - 0
     - +1.7 at FF (sign-off)
     - none (25.6%)
     - 0 router markers; sign-off DRC 0
     - 19,807 at global route, 56% of the core
   * - top-8
     - ``rae_top``
     - 2c83ccd (flow), RTL f5fc465
     - global routing, stopped there
     - -24.0 after global routing's repair and the port registers' re-drive
     - -54 (global routing)
     - -102.6 at BC on global-route parasitics (1,906 endpoints)
     - none (20.6%)
     - not routed
     - 154,236 at global route, 73% of the core
   * - top-ir-1
     - ``rae_top``
     - ea68e07 (flow), RTL f5fc465; CI slice views
     - global placement, grid variants compared in PDNSim, not routed
     -
     -
     -
     -
     -
     - drop at the sequence table RAM 11.8 -> 5.1 mV on VDD (variant A, taken into the grid)
   * - top-9
     - ``rae_top``
     - fef5b02 (flow), RTL f5fc465; slice-8's views
     - routed, GDS, whole sign-off (SIGNOFF FAIL: slack, clocks, electrical, ir open)
     - -58.2 sign-off, SS (-0.9 at global routing)
     - -759 (flow, WC)
     - -25.7 at FF, sign-off (344 endpoints)
     - none (20.5%)
     - 0 judged (sign-off, 430 windows)
     - 154,534 routed, 73% of the core
   * - top-10
     - ``rae_top``
     - cf9f69c (flow, from global routing on top-9's tree), RTL f5fc465; slice-8's views
     - routed, GDS, whole sign-off (SIGNOFF FAIL: slack, clocks, electrical open)
     - -45.5 sign-off, SS (+40.1 at global routing)
     - -134 (flow, WC)
     - -28.6 at FF, sign-off (28 endpoints)
     - none (20.5%)
     - 0 judged (sign-off, 430 windows)
     - 154,580 routed, 73% of the core
   * - top-11
     - ``rae_top``
     - 8c7dfb2 (flow, from top-9's placement), RTL f5fc465; slice-8's views
     - global routing, stopped in its hold repair (a trial)
     - -57.8 after the setup repair at global routing
     -
     - -135.9 at BC before the hold repair (2,277 endpoints)
     - none
     - not routed
     - 1,383 slew buffers at global routing
   * - slice-9
     - ``rae_slice``
     - c6042e1 (flow, final stage on slice-8's routed database), RTL f5fc465
     - GDS; whole sign-off run, SIGNOFF PASS
     - +11.7 at sign-off, SS (+2.4 in the final report, WC)
     - 0
     - +1.7 at FF (sign-off)
     - as slice-8
     - sign-off DRC 0
     - as slice-8
   * - top-12
     - ``rae_top``
     - a97f19d (flow, ECO on top-10's fill database), RTL f5fc465; slice-9's views
     - ECO; detailed routing stopped on DRT-1231 in its third pass (a trial)
     - +21.5 in the ECO session, WC (estimates on the changed nets)
     -
     - +5.0 at BC in the ECO session, after 50 delay cells
     - not run
     - 2,162 router violations after the second pass
     - 549 new cells
   * - top-13
     - ``rae_top``
     - 44b5ae9 (flow, ECO on top-10's fill database, routed again from the guides), RTL f5fc465; slice-9's views
     - routed, GDS; final report (not taken to sign-off)
     - -30.4 in the final report, WC (+20.2 in the ECO session)
     - -338 (final report, WC)
     - -6.8 at BC in the final report (1 endpoint)
     - none
     - 0 router violations (seven passes)
     - 704 new cells in the ECO
   * - top-14
     - ``rae_top``
     - f4ed2a5 (flow, final stage on top-13's fill database), RTL f5fc465; slice-9's views
     - routed, GDS, whole sign-off (SIGNOFF FAIL: slack, clocks, electrical open)
     - setup passes at sign-off (+5.0 in the final report, WC)
     - 0
     - -6.8 at FF, sign-off (1 endpoint)
     - as top-13
     - see ``top-14.rst``
     - 154,665 routed, 73% of the core
   * - top-15
     - ``rae_top``
     - f4ed2a5 (flow, a few-cell ECO over kept wires on top-13's fill database; its script was removed in 913ffbe), RTL f5fc465
     - ECO; detailed routing stopped on DRT-1231 in its first pass (a trial)
     -
     -
     - -7.7 at BC in the ECO session before its 4 delay cells
     - not run
     - not routed
     - 6 new cells
   * - top-16
     - ``rae_top``
     - c778bf8 (flow, the ECO stage's second round on top-13's fill database), RTL f5fc465; slice-9's views
     - routed, GDS, whole sign-off (SIGNOFF FAIL: electrical open; record; slack and clocks on their open rows only)
     - +5.4 sign-off, SS
     - 0
     - +0.04 at FF, sign-off
     - none
     - 0 judged (sign-off, 430 windows)
     - 60,439 placed, 73.5% (5,692 new cells in the ECO)
   * - top-17
     - ``rae_top``
     - 310f742 (flow, the design-rule round over kept wires on top-16's fill database), RTL f5fc465; slice-9's views
     - routed, GDS, final report (not signed off)
     - +5.2 final report, WC
     - 0
     - -18.1 at BC, final report (2 endpoints)
     - none
     - 0 router violations (seven passes)
     - 115 new cells in the ECO
   * - top-18
     - ``rae_top``
     - b950a08 (flow, the fourth round on top-17's fill database: u_slice3 clocked four BUFx4 later, setup to 10 ps, hold to 5 ps), RTL f5fc465; the slice's rewritten views
     - routed, GDS, final report (not signed off)
     - -21.35 final report, WC (4 endpoints into u_slice0)
     -
     - +5.7 at BC, final report
     - none
     - 0 router violations (seven passes)
     - 121 new cells in the ECO
   * - top-19
     - ``rae_top``
     - the fifth round on top-18's fill database with its final swaps (setup to 25 ps, hold to 5 ps), RTL f5fc465; the slice's rewritten views
     - routed, GDS, final report (not signed off)
     - +1.5 final report, WC
     - 0
     - +5.5 at BC, final report
     - none
     - 0 router violations (seven passes)
     - 18 new cells in the ECO
   * - top-20
     - ``rae_top``
     - 0c889db (flow, the sixth round on top-19's fill database: one BUFx6f on a long ICG enable), RTL f5fc465; the slice's rewritten views
     - routed, GDS, whole sign-off (**SIGNOFF PASS**, 29 passed)
     - +1.8 sign-off, SS (flat timing +19.9)
     - 0
     - +5.5 at FF, sign-off (flat timing +0.3)
     - none
     - 0 judged (sign-off, 430 windows)
     - 9,855.6 of standard cells (1 new cell in the ECO)
   * - top-21
     - ``rae_top``
     - ae6aa73 to 65f7185 (flow in one pass: fixed slice input transition budget, slice offsets at the tree, one closure stage), RTL f5fc465, slice-9 with views at the budget
     - routed, final stage, closure edits (setup -6.0 ps after them); closure route running, no sign-off
     - -2.7 at global route; -19.5 final stage, WC
     - -3.4 at global route
     - -14.7 at BC, final stage (6 endpoints under 0)
     - none
     - 0 router violations (eight passes)
     - 154,705 with the slices (73% of the core)
   * - top-21, closure
     - ``rae_top``
     - 7e871ef (first pass ``close``), be89e29 (second pass ``close2``), RTL f5fc465; third and fourth passes stopped before their route
     - routed, GDS, whole sign-off of ``close2`` without ``--record`` (SIGNOFF FAIL: slack, electrical)
     - -84.7 first pass, final report; -69.1 second pass, sign-off, SS
     - -242.2 sign-off, SS (16 endpoints)
     - -4.1 at FF, sign-off (1 endpoint)
     - none
     - 0 router violations (both passes)
     - 154,846 with the slices (73% of the core)
   * - top-21, sizing passes
     - ``rae_top``
     - bb37b4e (third pass ``close3``), 217d523 (fourth pass ``close4``), on ``close2``; RTL f5fc465
     - routed, GDS, whole sign-off of ``close4`` with ``--record`` (**SIGNOFF PASS**, 29 passed)
     - -7.9 ``close3``, final report; +5.9 ``close4``, sign-off, SS (flat timing +12.6)
     - 0
     - +4.8 at FF, sign-off (flat timing +0.5, under 6 ps at the boundary)
     - none
     - 0 router violations (both passes)
     - 9,377.4 of the top's own cells
   * - eco1-1
     - ``rae_slice`` (revision B)
     - ECO 1 as hand-written edits on slice-9's routed database; third route with keep-outs at held-wire violations (090247c, four attempts), RTL f5fc465 with ``eco/eco1_slice.patch``
     - routed, GDS, views, whole sign-off with ``--record`` (**SIGNOFF PASS**, 29 passed); the first route's sign-off failed routing and drc
     - +17.9 sign-off, SS (+7.3 final report after 80 threshold swaps)
     - 0
     - +1.5 at FF, sign-off
     - none
     - 0 router violations touching the change; DRC clean at sign-off
     - 14 cells added, 2 removed, 0 moved
   * - eco2-1
     - ``rae_top`` (revision B)
     - ECO 2 as cones copied from the patched netlist onto ``close4``'s routed database; route over held wires with keep-outs and releases (090247c to bca75a8), RTL f5fc465 with ``eco/eco2_top.patch``
     - edited; 13 route attempts over four runs, none clean (the last stopped on 3 violations between routed nets alone); no final stage or sign-off
     - +11.1 through the new cells at the edit (estimated wires)
     - not run
     - +18.7 through the new cells at the edit
     - none
     - 52 router violations touching the change at the last check; 3 in the last route's own report
     - 121 cells added, 59 removed, 0 moved (0.29%)

   * - top-22
     - ``rae_top``
     - 991dd01 (early derate of 10% on the slice's models; boundary hold repair to 12 ps in every closure pass), RTL f5fc465, slice-9 rebuilt from an empty build folder (its sign-off repeated the record)
     - global route (second start, 38aa14e), detailed route, final stage; first closure (``close`` to ``close3``) stopped in ``close4``; closure started again with the net selection fix d109cb9: ``close`` to ``close3`` and the shift pass (120b1f7) routed and finished; sign-off's timing checks alone on the shift pass; no sign-off yet
     - -16.98 after the setup repair at global route (top-21 -2.72); -58.5 final stage; first closure -62.4, -52.0, -17.6; restarted closure -66.1 ``close``, -57.1 ``close2``, -23.0 ``close3``, +6.9 shift pass (final reports, WC); shift pass +6.9 at SS (sign-off's slack check alone)
     - not yet
     - restarted ``close3``: +7.4 at WC, +4.8 at BC (final report); shift pass: -0.6 at FF on the port ``scan_in[0]`` (sign-off's slack check alone); flat timing of the restarted ``close``: boundary hold +16.4 at FF
     - not yet
     - 0 router violations (route, ``close`` to ``close3``, both closures)
     - not yet

   * - top-23
     - ``rae_top``
     - 4761f1e (top-22's flow with the global-route stage's mend of upper clock nets over 256 ps), RTL f5fc465, slice-9 rebuilt a second time from an empty build folder (its sign-off repeated the record)
     - tree; global route (first and second starts stopped on ``EST-0104`` after clones of a clock driver; the third, with the mend by insert_buffer alone, stopped on it too at the hold repair: the port-register step's clock-pin moves by odb calls)
     - not yet
     - not yet
     - tree step: 8,702 hold buffers, as top-22
     - not yet
     - not yet
     - not yet

Pictures: ``slice_place.png`` and ``top_place.png`` (slice-3 and top-1),
``slice_grt.png`` (slice-6 at global routing), ``slice_route.png``, ``slice7_route.png`` and ``slice8_route.png``
(slice-6, slice-7 and slice-8 routed, the flow's own routing images), ``top_cts.png`` (top-4 after its
tree), ``top_route.png``, ``top9_route.png``, ``top10_route.png``, ``top14_route.png``, ``top16_route.png`` and ``top20_route.png`` (top-7, top-9, top-10, top-14, top-16 and top-20 routed, the flow's own routing images).
Records: ``slice-2.rst``, ``slice-6.rst``, ``slice-7.rst``, ``top-4.rst``,
``top-5.rst``, ``top-6.rst``, ``top-7.rst``, ``slice-8.rst``, ``top-8.rst``,
``top-ir-1.rst`` (grid variants over the table RAMs, on a placed top),
``top-9.rst`` (with the trials made on its databases), ``top-10.rst``
(with the trial top-11), ``slice-8.rst`` (with slice-9), ``top-12.rst``,
``top-13.rst``, ``top-14.rst`` (with its own checks), ``top-15.rst``,
``top-16.rst``, ``top-17.rst``, ``top-18.rst``, ``top-19.rst`` and
``top-20.rst`` (with its own checks), ``top-21.rst`` (the flow in one
pass, with its closure attempts), ``top-22.rst`` (the slice views' early
arcs and the boundary repair), ``top-23.rst`` (the top rebuilt with its
upper clock nets held to the slew limit), ``eco1-1.rst`` (ECO 1 on slice-9) and
``eco2-1.rst`` (ECO 2 on ``close4``).
``top21_route.png`` and ``top21_close4_route.png`` are top-21's second and
fourth closure passes routed.
``top22_cts.png`` is top-22 after its tree (``4_1_cts.odb`` written to DEF
and drawn by ``scripts/layout_picture.py``), ``top22_close3_route.png`` its
third closure pass routed (the flow's own routing image, before the net
selection fix), ``top22_shift_route.png`` the restarted closure's shift
pass routed (the flow's own routing image, scaled to 1,200 pixels).
``eco1_route.png`` is eco1-1 after its third route (the flow's own routing
image of the ECO stage's final database, scaled to 600 pixels).
