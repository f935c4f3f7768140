slice-8: RAM clock buffers and the threshold mend, on a new build machine
=========================================================================

The build machine was replaced before this run, and its build folder with
it, so the slice was built again from synthesis with the flow of commit
725b483 (RTL f5fc465). Up to placement it is slice-7's flow; the changes
are the RAMs' clock buffers in the tree step and the final stage's
threshold mend:

- each RAM's clock pin on a BUFx12 of its own, driven from two levels above
  the nearest ungated leaf (``post_cts.tcl``). In the first tree of this run,
  with the clock pin hung on the net one level above the leaf beside about
  15 leaf buffers, three of the four RAM clock pins read 59.3 to 69.1 ps of
  slew at TT on placement parasitics, where sign-off allows 60 ps; with
  their own buffers they read 18.7 to 19.0 ps, and the RAMs are clocked 15
  to 25 ps earlier (391 to 399 ps against a register mean of 450 ps);
- in the final stage (``slice_hold_vt.tcl``), on the extracted slice: clock
  pins over 55 ps at TT get their driver one threshold step faster, then
  hold is mended by threshold swaps one step slower (SLVT to LVT, LVT to
  RVT) on cells with setup to spare, without touching a wire.

Synthesis, floorplan and placement ran on six threads, the tree and global
routing on twelve, detailed routing on fourteen. Synthesis and placement
gave slice-7's figures again (16,317 um2 at the floorplan, 17,816 um2 after
the placement's repair).

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at WC (ps)
     - hold
     - design area (um2)
     - time
   * - placement repair
     - 0.0
     - 909 delay cells
     - 17,816 (51%)
     - 20 min from synthesis
   * - tree and its repair
     - +31.0 (slice-7 +31.3)
     - 12,229 endpoints, 11,300 delay cells, -0.6 ps left; the pre-route
       mend then took 796 endpoints with 973 cells (slice-7: 2,331 with
       2,591)
     - 18,525 (53%)
     - 24 min
   * - global route and its repair
     - +29.9 (slice-7 +22.0)
     - 390 endpoints, 288 cells, +6.0 ps
     - 19,807 (56%)
     - 15 min

Global routing ended without overflow at 25.6% of the derated tracks (M2
35.5%, M3 39.8%).

Detailed routing took 1 h 25 min on fourteen threads (peak 34.5 GB) and
ended clean:

.. list-table::
   :header-rows: 1

   * - pass
     - violations after it (slice-7)
   * - 0
     - 30,344 (30,460)
   * - 1
     - 4,070 (3,969)
   * - 2
     - 3,159 (3,090)
   * - 3
     - 86 (117, then 7)
   * - stubborn tiles
     - 18, 18, 0 (slice-7: 6, 4, 4, 0)

Final stage
-----------

The final stage was run twice on the same routed database.

The first (commit 725b483) extracted the routed slice in the stage's own
session, read the parasitics for WC, TC and BC, mended it in place and then
wrote the final database and DEF:

- clock-pin slew at TC: one pin at 55.8 ps, over the 55 ps target; its leaf
  driver went to SLVT and the worst pin then read 54.4 ps;
- hold: 192 endpoints under the 6 ps margin, worst -4.2 ps; four rounds
  slowed 188 cells by one threshold step, none taken back for setup.

Its whole sign-off run passed slack in every mode and corner, but LVS found
34 wire ends of the database missing from the GDS (on M2; the five that
it names end at registers' scan inputs, e.g. 56.994, 44.163 um).
The flow writes the final database and DEF before its own extraction; the
mend had extracted first, and extraction reorders the routed wires, so the
database and the DEF-made GDS no longer drew the same wire ends. The fill
stage's database with a GDS made from its own DEF passed LVS (``--only lvs``),
which confirmed the cause. That run was stopped there.

The second (commit d27f809) runs the mend in a session of its own on the
fill stage's database, which writes the swaps to ``6_0_vt_swaps.txt``; the
stage's session only applies them, and no wire changes. The mend's session
read (``6_report.log``): the same clock pin at 55.8 ps, sped up to 54.4 ps;
178 endpoints under the hold margin, worst -3.4 ps; 176 cells slowed in
four rounds; 177 swaps applied in all. LVS then passed (``--only lvs``).

The final report of the second, with the SPEF read for each corner
(``6_corners.rpt``):

.. list-table::
   :header-rows: 1

   * - corner
     - setup worst (ps)
     - hold worst (ps)
     - slice-7
   * - WC
     - +2.4
     - +12.0
     - setup +19.5, hold +1.2
   * - TC
     - +194.3
     - +8.9
     -
   * - BC
     - +292.2
     - +4.4
     - setup +295.6, hold -7.7 (79 endpoints)

The worst setup endpoint at WC, ``u_ingress/entry_line_array[0][9]``, is
the ``in_tag`` lookup into a register that the hold mend had slowed to RVT
as the start of a short path: RVT's longer setup time (36.5 ps) at its own
data pin is not among the slacks that the mend's setup guard reads, which
looks only at the swapped cell's output. That is a weakness of the mend; the
path still meets (+2.4 ps). The layout picture ``slice8_route.png`` is the
flow's own routing image of the final database, scaled down.

Sign-off
--------

The whole sign-off run on the second final database (``signoff run
signoff/rae_slice.toml -j 8 --record``, 25 minutes) ended **SIGNOFF PASS**:
28 checks passed, and frozen, antenna, rebuilt, levels, faults and record had
nothing to judge (record wrote its 13 figures to ``runs/signoff.csv``). Its
figures:

.. list-table::
   :header-rows: 1

   * - figure
     - slice-8
     - limit
   * - setup slack, SS (func; shift +8.90 ns)
     - +11.7 ps
     - 0
   * - hold slack, FF / SS / TT (func and shift)
     - +1.7 / +4.1 / +7.7 ps
     - 0
   * - clock-pin slew at TT
     - 54.3 ps
     - 60 ps
   * - port registers from the mean clock arrival
     - 24.4 ps
     - 5% of the period or 30 ps
   * - clock latency at SS, skew
     - 372.6 ps, 45.8 ps
     -
   * - static IR drop
     - 0.38% (2.7 mV)
     - 0.5%
   * - power on the bench's workload
     - 44.1 mW (26.3 mW in the RAMs, RAMs typical only)
     -
   * - DRC
     - 0 markers on 76 of 380 windows (30,384 in 15 rules that stock
       blocks break too, not judged)
     - 0
   * - LVS, routing, equivalence, RTL comparison, gatesim, bench, coverage
     - pass (coverage 100% lines and branches)
     -
   * - mutants
     - 93% of 30, 95% of 20 in control (the three survivors of the slice's
       mutant table)
     - 85%, 70%
   * - placed cells, utilization
     - 82,653, 56.2%
     -

The first final stage's whole run had found no slack miss (it failed slack
only because the open list still held a slack row), and passed electrical,
macros, corners and power, before it was stopped after its LVS miss.

Own checks on this database: ``make scan-flush-slice`` flushed a pattern
through all four scan chains of the final netlist (4,435 to 4,436 flops a
chain, 4,692 shifts, 95 s), and ``make reset-four-state`` (RTL, both levels)
found no control output unknown after reset. ``make slvt-share``,
``make ir-split`` and ``make flat-timing`` read both levels' final databases,
and the top has none from this session, so they were not run.

slice-9: slice-8's final stage rebuilt
--------------------------------------

The threshold mend's session now renames nets apart from instances before it
extracts, as the final stage does, and keeps a swap on a launch clock path
only if the whole design gains (commits 82721df and c6042e1). Both change a
stage input of the final stage, so ``make slice-views`` rebuilt slice-8's
final stage and views from its routed database (flow of commit c6042e1,
four threads, about 15 minutes with the views).

The mend made the same 188 swaps as before (0 on launch clock paths; 192
endpoints under its 6 ps margin at first, worst -4.2 ps), and the final
report read setup +2.4 ps at WC and hold +4.4 ps at BC. A first form of the
change, which left the launching register itself out of the candidates,
made 49 swaps and left hold at -4.2 ps at BC; it was replaced before any
sign-off.

Whole sign-off (``signoff run signoff/rae_slice.toml -j 5 --record``,
45 minutes beside the top's ECO): **SIGNOFF PASS**, 28 passed, with the same
figures as slice-8 (setup +11.7 ps at SS, hold +1.7 ps at FF, DRC 0 with
30,384 stock-block markers not judged, IR 0.38%, 82,653 placed cells); only
the power figure moved, from 44.1233 to 44.1231 mW.
