top-23: the top rebuilt with its upper clock nets held to the slew limit
=======================================================================

top-23 is a new build of the top from synthesis in an empty build folder,
twelve threads, on slice-9 rebuilt from the same empty folder. The build
machine was replaced before top-22's closure ended, and top-22's databases
went with its build folder, so every result since that of the earlier
build is made again from the committed files. Against top-22 it carries
one change to the flow: the global-route stage puts a buffer of the driver's
own cell ahead of the far half of the loads of every upper clock net with a
load over the slew limit less the flow's slew margin
(``flow/scripts/clock_clone.tcl``, floorplan notes, section Clock trees).

Slice
-----

``make -f flow/flow.mk slice-gds slice-views`` at commit c2a7f55 (the slice's
files as at 0bed9fc), 3 h 7 min, peak 33.7 GB. Its router passes repeated
slice-8's and top-22's counts (30,344, 4,070, 3,159, then 86, 18, 18, 0).
Final stage (``6_corners.rpt``): WC setup +2.4 ps, hold +12.0 ps; TC
+194.3 / +10.4 ps; BC +292.2 / +4.4 ps. Its sign-off (``signoff run
signoff/rae_slice.toml -j 3``, without ``--record``, beside the top's build)
gave **SIGNOFF PASS**, 29 passed, with setup +11.7 ps, hold +1.7 ps and
44.1 mW, slice-9's recorded figures.

Top to the tree
---------------

Synthesis to the tree took 17 minutes. The tree step repeated top-22's:
``u_slice3`` three delay buffers later and the others none, the register
tree ten delay buffers at its root, and 8,702 hold buffers for 8,640
endpoints.

The clock net over the slew limit
---------------------------------

Sign-off's electrical check on top-22's shift pass read ten clock pins over
the 320 ps limit, all loads of ``clknet_3_4_0_clk_regs``, which the flow's
reports showed from the base's final stage on. The global-route stage now
reads every upper clock net (one that drives only tree cells: buffers,
inverters and clock gates) on global-route parasitics at WC and BC, and
mends each with a load over its target. Three starts of the stage:

- First start (commit 7682aa8): the driver was cloned (a buffer of its own
  cell driven from its own input net, made with odb calls) for the loads of
  the net's far half (two means by place), at a target of half the limit
  (160 ps). The net read 435.5 ps at its loads (top-22's sign-off: 424 ps),
  and four other upper nets 171.7 to 219.4 ps, the slice trunk's root among
  them (180.2 ps). Five drivers were cloned, then two and one more in the
  next rounds: each clone's wire had loaded the net above it
  (``clknet_2_2_0_clk_regs`` 182.9 ps, ``clknet_2_3_0_clk_regs`` 224.3 ps,
  ``clknet_1_1_1_clk_regs`` 191.8 ps). The leaf clock-pin split's first
  ``insert_buffer`` after them stopped the stage on ``EST-0104``
  (inconsistent parasitics state), 17 minutes in. A session on slice-9's
  tree database, global-routed and legalised, with the same sequence and a
  target forced under its three slowest upper nets (70.7 ps there),
  reproduced it.
- Second start (commit f73c2e5): the clone made by ``insert_buffer`` ahead
  of the far loads, its input then moved to the driver's input net by odb,
  at the limit less the flow's slew margin (256 ps). Only
  ``clknet_3_4_0_clk_regs`` was over it; after its clone neither it nor the
  clone was among the five slowest upper nets (171.7 ps and under). The leaf
  split then added 129 leaf buffers (top-22: 140), the port registers came
  within 42.0 ps of the mean, and hold before its repair read 517 endpoints
  at WC (worst -128.1 ps) and 2,367 at BC (worst -118.0 ps), against
  top-22's 705 and 2,639. The hold repair then stopped on ``EST-0104``, 28
  minutes in. The slice session above, with a setup and a hold repair
  added, ran through with both kinds of clone, so it does not reproduce this
  stop; the estimator errs when a resizer command starts while some net is
  marked invalid by an edit made outside the resizer, and the input move is
  the one such edit left.
- Third start (commit 4761f1e): the mend is a buffer of the driver's own
  cell ahead of the far loads, made by ``insert_buffer`` alone, as the leaf
  clock-pin split's buffers are. The far loads are clocked one buffer
  later, which the port-register and hold steps after it take up. Only
  ``clknet_3_4_0_clk_regs`` was over 256 ps; after the buffer it read
  141.7 ps at its three near loads, and the buffer's net was not among the
  five slowest. The leaf split added 129 leaf buffers, the port registers
  came within 41.5 ps of the mean after five rounds (six moved to earlier
  leaves, six onto taps up the tree), and hold before its repair read 559
  endpoints at WC (worst -128.0 ps) and 2,468 at BC (worst -118.0 ps). The
  hold repair stopped on ``EST-0104`` again, 29 minutes in.

So the stop at the hold repair does not come from the clone's input move.
The estimator raises ``EST-0104`` when a resizer command starts while some
net is marked invalid by an edit made outside the resizer. The edits of
that kind left before the hold repair are the port-register step's moves
of clock pins between leaf nets and of tap buffers' inputs, which top-22's
second start made too and passed; the build machine was replaced between
the two. A session on slice-9's global-routed tree database with the
constraints read again between the estimate and a hold repair ran through,
so the constraints' second reading is not the cause. A session on the same
database that moves one register's clock pin to another leaf net by odb
(iterm disconnect and connect), then legalises, ends the incremental
global route and estimates the parasitics again, stopped its hold repair
on ``EST-0104``: with this build of OpenROAD, the port-register step's moves
leave the estimator inconsistent, and a new estimate does not clear it.
The same move made with the timer's ``disconnect_pin`` and ``connect_pin``
stopped the same way. top-23 has no global-route database; the moves must
be made so that the estimator follows them.

Pictures
--------

None new: top-23 has no global-route or routed database, and the rebuilt
slice repeats slice-9's layout (``slice8_route.png``, the flow's routing
image of the same slice build).
