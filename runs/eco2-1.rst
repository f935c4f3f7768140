eco2-1: ECO 2 on top-21 close4
==============================

eco2-1 is revision B's top: ECO 2 (``eco/eco2_top.patch``) made on
``close4``'s routed database, the signed-off top of revision A, by the
functional ECO stage (``make eco-top``, variant ``eco2``), twelve threads.
Its four slices are eco1-1, revision B's slice, whose views the stage times
against. Placement, pins, outline, RAMs and grid are ``close4``'s.

Generated patch
---------------

The comparison of the resynthesized patched RTL with the start's netlist
(``close4`` shares its synthesized netlist with the earlier passes) found 4
changed endpoints (``u_regs.interrupt`` and three bits of
``u_regs.response_rdata``) and 3 new registers
(``u_merge/event_nonfinite``, ``u_regs/int_enable[4]`` and
``u_regs/int_status[4]``), all on ``clk``. The stage copied their cones into
the database beside their loads, swept 59 dead cells and repaired setup and
hold through the new cells: setup +11.1 ps and hold +18.7 ps there
afterwards. 121 cells were added, 59 removed, none moved or resized, 0.29%
of the start's 62,100 cells (fill aside). The new flops joined the top's
scan chains (13,443 scan flops on 5 chains of the edit's count). 378 nets
were touched, 257 of them unwired. The edit took 243 s and 5.0 GB.

Route
-----

Only the touched nets were routed, every other wire held as a special wire
(``flow/scripts/eco_route.tcl``). A violation with a held wire after an
attempt is mended in the next one: a short to a held net releases that net,
so that it is routed too, and any other rule becomes a keep-out (a routing
blockage) on the violation's box, grown by 40 nm. The route ran three times
while those rules were being written, each time going on from the keep-outs
and releases that the attempts before it had left:

.. list-table::
   :header-rows: 1

   * - run, rules
     - attempt
     - route
     - check (30 tiles)
     - violations touching the change
     - next attempt
   * - first, 090247c
     - 1
     - 1,212 s, 20.6 GB
     - (not run)
     - 35, in the route's own report
     - 3 keep-outs, 28 held nets released
   * - 
     - 2
     - 871 s, 16.9 GB
     - 539 s, 13.0 GB
     - 170 (corner spacing 122, end-of-line 37, other 11)
     - 137 keep-outs, 5 released
   * - 
     - 3
     - 1,005 s, 20.5 GB
     - (not run)
     - 10, in the route's report
     - 4 keep-outs, 6 released
   * - 
     - 4
     - 860 s, 18.1 GB
     - (not run)
     - 4, in the route's report
     - 3 keep-outs, 1 released
   * - second, f887e1c (a violation within one net alone no longer fails)
     - 1
     - 874 s, 18.1 GB
     - (not run)
     - 3, in the route's report, at an earlier keep-out
     - 3 keep-outs
   * - third, d2614c8 (a violation back at an earlier keep-out releases its held net)
     - 1
     - 1,018 s, 18.0 GB
     - (not run)
     - 3, in the route's report, at the same keep-out
     - ``u_regs/_0057_`` released
   * - 
     - 2
     - 835 s, 20.8 GB
     - (not run)
     - 1 short, in the route's report
     - 1 released
   * - 
     - 3
     - 860 s, 20.6 GB
     - 489 s, 13.0 GB
     - 52 in the check (besides 77 between held nets alone and 580 within one net)
     - 48 keep-outs, 1 released
   * - 
     - 4
     - 775 s, 17.8 GB
     - (not run)
     - 4 shorts, in the route's report
     - 4 released
   * - 
     - 5
     - 955 s, 19.4 GB
     - (not run)
     - 5, in the route's report
     - 1 released
   * - fourth, bca75a8 (a keep-out whose held nets are all routed now is left out)
     - 1
     - 944 s, 17.8 GB
     - (not run)
     - 7, in the route's report
     - 1 keep-out, 2 released
   * - 
     - 2
     - 794 s, 20.0 GB
     - (not run)
     - 5, in the route's report
     - 2 released
   * - 
     - 3
     - 900 s, 19.4 GB
     - (not run)
     - 3, in the route's report, between routed nets alone (end-of-line keep-out between ``u_regs/_1261_`` and ``u_regs/net24380``, both released earlier)
     - none: the stage stops (FLW-1226), since a repeat would route the same

The first run's fifth attempt and the second run's second were stopped at
their start, when the rules changed; the third run's sixth read the route
script while it was being rewritten and stopped on a Tcl error. The keep-outs
written before bca75a8 do not name their held nets, so none of the 198 was
left out in the fourth run.

From the third run's fifth attempt, most of the route's own violations are
with keep-outs (43 there), which the layout does not hold, and the rest are
shorts at crowded pins in ``u_regs`` (around x = 270 to 330 um, y = 198 to
206 um), where the new register bits and the read multiplexer of ECO 2
stand. The check in a session of its own read 170 violations after the
first clean route and 52 after the second. In the last five attempts the
route's own report held 3 to 7 violations each, nearly all at held nets'
pins, and the first four of them released one or two more held nets each
(52 released in all, beside 199 keep-outs). The fourth run stopped on the
fifth: its last violations lie between two routed nets, which neither rule
mends, and ten router iterations did not clear them. The route has not yet
come out clean, so eco2-1 has no final stage, GDS or sign-off. The runs do not repeat
a clean run of the committed rules: each went on from the files that the
ones before it wrote.

What stays open: the route to a clean check (more router iterations, or a
rule for violations between routed nets at crowded pins), then ``make eco-top`` (final
stage and GDS), ``signoff run signoff/rae_top_eco2.toml --record``, the
scan flush, SLVT share and flat timing of revision B, and its top views.
