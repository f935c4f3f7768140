eco1-1: ECO 1 on slice-9
========================

eco1-1 is revision B's slice: ECO 1 (``eco/eco1_slice.patch``) made on
slice-9's routed database by the functional ECO stage (``make eco-slice``,
variant ``eco1``), twelve threads. Placement, pins, outline, RAMs and grid
are slice-9's.

Generated patch
---------------

The comparison of the resynthesized patched RTL with slice-9's netlist found
861 changed endpoints, because ``alloc_valid`` feeds the lookup correction of
every queue entry, and resynthesis restructured all of ``slice_lines``. The
generated patch rewired 114 pins and copied 3,628 cells over its four check
rounds, and 217 endpoints still differed from the patched netlist (228 after
the top-level fixes of 77d8f82). The cause was not found. The stage
therefore takes hand-written edits for ECO 1 (``eco/eco1_slice.tcl``),
which ``scripts/eco_check.py`` proves endpoint by endpoint against the
patched netlist.

Edits
-----

.. list-table::
   :header-rows: 1

   * - version
     - check
     - result
   * - ``alloc_valid`` and ``admit`` drivers only
     - failed, 175 endpoints (``line_pointer_array``, ``line_valid``,
       ``line_total``)
     - two internal readers of ``alloc_valid`` missed
   * - with both readers mended, hold term from ``admit_ready``
     - passed, 861 endpoints proved
     - -67.4 ps at WC after the route, through the late ``admit_ready``
       (slew 218.7 ps on eight loads)
   * - hold term from ``admit_ready``'s ``OAI21`` inputs (``OA211``)
     - passed, 861 endpoints proved
     - -30.1 ps at WC after the route; +7.3 ps after the final stage's
       setup mend

The last version adds 14 cells (an ``AND4`` and ``OR2`` for ``general_ok``
and its complement from ``stat_rob_used``, ``OR4``, ``OR3`` and ``NOR2``
for a zero origin, ``NOR2``, ``OR2`` and ``AND2`` stages on
``alloc_valid`` and its two internal copies, an ``OA211``, ``AOI21`` and
``NOR2`` on ``admit``) and removes the inverter and the ``AO21`` that drove
``alloc_valid`` and ``admit``: 0.02% of 85,944 cells, none moved.

Route and final stage
---------------------

The first route attempt (34 nets, 82,730 held) left one violation between
``eco1_net_hold_admit`` and the held net ``u_lines/_12926_``. The second, with
that net routed too, was clean; 109,770 fill cells of the start went back
and 21 were left out where the change stands.

The slice's final stage mended hold as usual, and for ECO variants it now
also mends setup and slew by threshold swaps in place
(``flow/scripts/eco_pre_final.tcl``): 80 cells in the first round, one in
the second.

.. list-table::
   :header-rows: 1

   * - figure
     - slice-9 (revision A)
     - eco1-1
   * - setup at WC, final report
     - +2.4 ps
     - +7.3 ps (-30.1 ps before the threshold mend)
   * - hold at WC / TC / BC, final report
     - +12.0 / +10.4 / +4.4 ps
     - +12.0 / +10.4 / +4.4 ps
   * - cells added, removed, moved
     - (start)
     - 14, 2, 0

.. list-table::
   :header-rows: 1

   * - step (twelve threads)
     - time
     - peak memory
   * - edit
     - 252 s
     - 4.7 GB
   * - route, first attempt
     - 742 s
     - 9.5 GB
   * - route, second attempt
     - 782 s
     - 10.6 GB
   * - final stage and GDS
     - 1,247 s
     - 5.6 GB

Sign-off
--------

The first whole run (``signoff run signoff/rae_slice_eco1.toml -j 4
--record``, on the database above) passed equivalence against the
resynthesized patched netlist, ``frozen`` (pins and outline),
``placement``, slack (36 items), clocks, electrical, the bench (15 runs),
coverage, RTL comparison, gate simulation, LVS and IR drop. It failed
``routing``: 24 violations of the router's rules (corner spacing on M2,
M3 and M4, end-of-line keep-out on M4) between new or rerouted nets
(``eco1_net_hold_alloc``, ``admit``, ``look_origin[*]``, ``net783``) and
held wires. The ECO route's own check had read none, because the router
does not apply those rules against special wires. Read from this database in
a session of its own, the router's check (``drt::check_drc``, 1.5 minutes
over the change's extent) reports 72 entries in that box, the 24 among
them.

The run's verdict was **SIGNOFF FAIL**, 27 passed, failed ``routing`` and
``drc`` (4 markers of M3.S.6, corner-to-corner spacing, one of them at the
same place as the router's violation between ``admit`` and
``u_ingress/_08937_``). Its figures: setup +18.8 ps at SS, hold +1.5 ps at
FF, 44.1 mW, all five goals met (14 cells added, 2 removed, 0 moved). The
figures that ``--record`` wrote from this failed run were not kept.

The check in the route's own session missed them too: it reads the held
wires as the router held them. The router's check therefore runs in a
session of its own on the written database (``eco_route_check.tcl``), and
the route, final stage and sign-off were run again. In a session of its
own, the check over the whole change took 44 GB and was killed by the
kernel, so it now runs on 50 um tiles on four threads (about 14 GB and 75
s a tile). That route was running when the session stopped, and eco1-1 has
no passing sign-off.

Second route, with the router's check in tiles
----------------------------------------------

``make eco-slice`` (commit 752f2eb) routed the change again from the
edited database, which had not changed. The check ran on 6 to 11 tiles
of 50 um, 393 to 505 s and 14.6 to 14.9 GB each time, and every attempt
left violations between the change and held wires, all of the router's
corner-spacing rule, which it does not apply against the held (special)
wires while it routes:

.. list-table::
   :header-rows: 1

   * - attempt
     - nets routed
     - route
     - violations touching the change
     - held nets released for the next
   * - 1
     - the change's
     - 617 s, 10.5 GB
     - 24
     - 21
   * - 2
     - + 21
     - 565 s, 12.5 GB
     - 12
     - 12
   * - 3
     - + 12
     - 667 s, 12.7 GB
     - 10
     - 10
   * - 4
     - 78 in all
     - 523 s, 12.8 GB
     - 5
     - 5, and 1,337 more (below)
   * - 5
     - about 1,420
     - 2,377 s, 19.1 GB
     - 436
     - 18,563 (not routed)

From the third attempt on, one routed net (``u_pick/net6888``) met a
different held net each time. For the fifth attempt the check released,
besides the held nets that a violation names, every signal net on a cell
within 3 um of one (a change that was never committed), so that the router would place
those wires together. That made it worse: 436 violations, all at the edge
of the released area. The neighbour release was taken back, the release
list cut back to the 43 nets of the first three attempts, and the route
stopped. The fifth attempt's time includes 22 minutes for which it was
held stopped (SIGSTOP) while the top's closure route (28 GB) peaked beside
it; the two did not fit in the machine's memory together.

The release of the named held nets alone went 24, 12, 10, 5 over four
attempts. eco1-1 has no passing sign-off; rows ``rae_slice_eco1:routing``
and ``rae_slice_eco1:drc`` stay in ``signoff/pending``.

A route of the change with the 48 released nets was started once more
while the top's sign-off ran, behind a start gate of 34 GB free. Its first
attempt left 8 violations (5 held nets named); its second was killed by
the kernel's OOM killer at 13.3 GB, when the sign-off's sessions had grown
beside it. The gate is checked only when an attempt starts.

Third route, with keep-outs
---------------------------

Releasing the held nets moved each conflict onto a neighbour. The route
stage (commit 090247c) now mends a violation with a held wire in one of two
ways. A short to a held net is a crowded pin access: the hold term's pin
sits between a clock leaf and ``u_lines/_12926_``, and only that net's own
route can make room, so the held net is released and routed too. Any other
rule with a held net (corner spacing, end-of-line keep-out) is one that the
router does not apply against held wires. Its box, grown by 40 nm, becomes
a routing blockage of the next attempt, and the blockages are removed
before the database is written. The router's check now covers the 50 um
tiles that the routed wires cross.

Routed again from the edited database, which had not changed (twelve
threads, the check on four):

.. list-table::
   :header-rows: 1

   * - attempt
     - route
     - check
     - violations touching the change
     - next attempt
   * - 1
     - 499 s, 9.6 GB
     - (not run: the route's own report)
     - 1, a short between ``eco1_net_hold_admit`` and ``u_lines/_12926_``
     - ``u_lines/_12926_`` released
   * - 2
     - 575 s, 10.8 GB
     - 326 s, 14.6 GB
     - 24 (corner spacing 17, end-of-line 7), each with a held net
     - 24 keep-outs
   * - 3
     - 557 s, 10.6 GB
     - 340 s, 14.6 GB
     - 2, corner spacing with held nets
     - 2 more keep-outs
   * - 4
     - 519 s, 10.7 GB
     - 288 s, 14.6 GB
     - none (424 within held nets alone, as in the start)
     - 

One attempt before these, with a keep-out at the short's box, put the
short's pin access under the keep-out and shorted it to the clock leaf
instead. Those attempts were stopped and their keep-outs deleted, and the
rule above (release for a short, keep-out for the rest) was written from
them. The route above ran on the scripts of 090247c but for one change in
that commit, written while the route ran: a violation between routed nets
alone, or with a keep-out, now gets neither a keep-out nor a release. Each
of this route's violations named a held net and none a keep-out, so the
scripts of 090247c take the same four attempts. The route stage's later
rules (f887e1c, d2614c8, bca75a8, written for ECO 2) change its checksum, so
``make eco-slice`` will route eco1-1 again; that route has not been run, and
it may differ from the signed-off one.

The final stage (847 s, 5.6 GB) again mended setup by threshold swaps in
place (79 endpoints in the first round, 1 in the second). Its report reads
setup +7.3 ps at WC and hold +12.0, +10.4 and +4.4 ps at WC, TC and BC, as
after the first route. Its routing image is ``eco1_route.png``.

Sign-off of the third route
---------------------------

``signoff run signoff/rae_slice_eco1.toml -j 4 --record`` on this database
(48 minutes, beside ECO 2's route): **SIGNOFF PASS**, 29 passed; not
applicable: antenna, rebuilt, levels, faults and record (whose 13 figures
were written to ``runs/signoff.csv``). ``routing`` passed its 6 items and
``drc`` its 3. The recorded figures: setup +17.9 ps and hold +1.5 ps at
sign-off's corners, 44.1 mW, cell area 13,488 um2, wire length 582,857 um,
65,555 cells after synthesis of the patched RTL. The goals: 14 cells added,
2 removed and none moved, against 1,653 each (2% of the start's
instances). Rows ``rae_slice_eco1:routing`` and ``rae_slice_eco1:drc``
left ``signoff/pending`` before the run.
