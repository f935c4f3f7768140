Saltpond-RAE floorplan
======================

The block is a strip of four hardened slices standing on the south edge, with
the top's own logic and both table RAMs in a centre gap and the spine in a
band along the north edge. Every slice takes all its pins on its north edge,
so its fragments, line beats and credits enter and leave through the band.
This note derives the sizes, pins and power grid that the flow configurations
(``flow/rae_slice/config.mk``, ``flow/rae_top/config.mk``) and hooks
(``flow/scripts``) implement, and records what the placement checks hold
them to. Figures name the run that made them. Timing rests on the RAMs'
typical-only Liberty and, at the top, on the slice's abstract, so all timing
figures here are estimates.

Slice
-----

Core size
~~~~~~~~~

The slice was sized from its synthesized netlist at 46% starting
utilization, counted as ``initialize_floorplan -utilization`` counts it:
cells and RAMs over the core. Run slice-3 gave the figures below, and the core is kept
square on the site and row grid.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - instances after synthesis (slice-3)
     - 65,293
   * - flops before scan
     - 17,731
   * - cells and RAMs (LEF area)
     - 16,236 um2, of which 6,224 um2 are the four RAMs
   * - core area at 46%
     - 16,236 / 0.46 = 35,296 um2, a square of 187.9 um
   * - core on the grid
     - 3,480 sites x 695 rows = 187.92 x 187.65 um = 35,263 um2 (46.0%)
   * - die
     - 190.08 x 189.81 um, a 1.08 um margin on each side

The die width is a multiple of 0.432 um, the common pitch of the sites
(54 nm) and the M5 tracks (48 nm). The top can then place every copy with its
rows on sites and its M5 pins on tracks. The pins sit in the north margin,
outside the core grid.

The first synthesis of the slice RTL gave 76,336 cells and 17,731 flops
(10,895 um2 of cells), and later RTL brought it to the figures above. Both are
far above the 28,000 cells of the estimate, because the ingress queue and the
line table hold about 10,600 of the flops. ``LANES`` therefore stays at 4.
The floorplan check holds the starting utilization to 46% within one point,
so a change of the RTL by more than about 2% of its area asks for a new core.
Run slice-5 reads 46.5% on this core.

RAMs
~~~~

The RAMs are found by instance name and placed by ``flow/scripts/slice_macros.tcl``.
Their pins are all on the left edge of the macro (M4), so the reorder RAMs are
mirrored to face east. Origins are on the site grid in x and on the 48 nm M4
track pitch in y, so that every RAM pin lands on a track.

.. list-table::
   :header-rows: 1

   * - instances
     - edge
     - orientation
     - pins face
     - lower left (um)
   * - ``u_rob0``, ``u_rob1``
     - west, stacked from the south corner
     - MY
     - east
     - (1.080, 1.104), (1.080, 50.064)
   * - ``u_psum0``, ``u_psum1``
     - east, stacked from the south corner
     - R0
     - west
     - (155.736, 1.104), (155.736, 50.064)

The two RAMs of a stack stand 2.16 um apart (45 M4 tracks, 8 rows). Abutted
(run slice-6), the upper RAM's lowest read-data pin lay 0.036 um from the
lower RAM's M4 obstruction, and detailed routing left one M4 spacing marker
in each stack. The rows in the gap fall under the macro halo, so it holds
wires only.

This leaves a column of about 117 um between the RAM pins for the adder
lanes and the read-modify-write logic, and a strip of about 92 um along the
north edge, above the RAMs, for the ingress queue, line table, pick, credit
and drain logic under the pins. The placer is not fenced. Each RAM keeps a
2 um halo free of rows (``MACRO_ROWS_HALO_X`` and ``_Y``), and
``flow/scripts/row_keepouts.tcl`` removes every row segment shorter than
14 um together with its taps and blocks its area. The slice has no such
segment, and the top has 1,422 of them, all in the channels.

Pins
~~~~

All pins are on the north edge on M5, at least two tracks apart, placed by
``place_pins`` within the regions that ``flow/scripts/slice_pins.tcl`` sets by
interface. Buses are kept in bit order. The spine word is split at the clock
pin so that the clock enters at the middle.

.. list-table::
   :header-rows: 1

   * - ports
     - span from the west die edge (um)
   * - ``in_stall``, ``credit_free``, ``stat_*``, ``scan_*``, ``test_mode``
     - 4.0 to 43.0
   * - ``in_valid``, ``in_tag``, ``in_data[255:0]``
     - 45.0 to 93.0
   * - ``clk``, ``rst_n``
     - 94.0 to 96.0
   * - ``in_data[511:256]``
     - 97.0 to 131.0
   * - ``out_*``
     - 133.0 to 186.1

Port budgets
~~~~~~~~~~~~

Every slice input is launched by a band register of the top and every output
is captured by one. The farthest pins lie about 290 um from their band
register (the register over the inner end of ``u_slice1`` feeds the middle of
``u_slice0``). With a clock-to-output of about 63 ps and that wire buffered,
350 ps is set on each side of the slice boundary. In run top-1 the critical
tag bit reached ``u_slice0`` 364 ps after the clock, which confirms the
figure within 4%. Bits with slack arrive later (``in_data`` up to 561 ps in
run top-2), because the slice registers them at its pins.

Top
---

Outline
~~~~~~~

.. list-table::
   :header-rows: 1

   * - from west to east
     - width (um)
   * - margin
     - 1.296
   * - ``u_slice0``, channel, ``u_slice1``
     - 190.08 + 10.368 + 190.08
   * - centre gap
     - 75.6
   * - ``u_slice2``, channel, ``u_slice3``
     - 190.08 + 10.368 + 190.08
   * - margin
     - 1.296
   * - die
     - 859.248

The height is 1.08 um of margin, the slice's 189.81 um, the 56.7 um band and
1.08 um of margin, 248.67 um in all. The strip is 3.46:1. Slice origins are
multiples of 0.432 um (see the slice's die width).

- The channels hold no logic, because every slice pin faces the band. At
  10.368 um (24 times 0.432 um) they keep the top's M5/M6 straps and the 2 um
  halos clear of both slices, within the 12 um limit. Their rows are removed.
- The centre gap holds ``u_seq_table`` (mirrored, against ``u_slice1``) and
  ``u_group_table`` (against ``u_slice2``), both under the band with their
  pins facing the middle, where the sequence check reads them in T2. Below
  them the gap holds the ingress, check, merge and APB logic. 75.6 um gives
  14,350 um2 under the band for 983 um2 of RAM and most of the top's
  7,590 um2 of placed cells (run top-3). The spine and band registers sit
  in the band itself.

Band height
~~~~~~~~~~~

No signal layer below M7 is free over a slice, so every wire between the gap,
the slices and the west edge runs in the band. The wires are counted at the
west edge of the gap, the busier side.

.. list-table::
   :header-rows: 1

   * - wires across the west edge of the gap
     - count
   * - spine to the west band register (``in_data``, ``in_tag``, two ``in_valid``)
     - 599
   * - line returns of ``u_slice0`` and ``u_slice1`` (2 x 162)
     - 324
   * - ``credit_free``, ``in_stall``, ``out_credit``, ``stat_*`` of both slices
     - 36
   * - APB and ``irq`` from the west edge
     - 83
   * - test: ``scan_en``, ``test_mode``, chains 0 to 4, and the chains of
       ``u_slice2`` and ``u_slice3``
     - 28
   * - clock and reset of the west slices
     - 3
   * - total
     - 1,073

The band's horizontal layers are M4 (48 nm pitch) and M6 (64 nm), 36.46
tracks per um. Global routing derates every layer by 0.25, which leaves 27.34
tracks per um, and at 70% of those a band carries 19.14 wires per um. 1,073
wires need 56.1 um, so the band is 56.7 um (210 rows).

Global routing of the placed top (run top-2, with the 1,731-sink ideal clock
net left out) confirmed it. 1,291 nets crossed the west edge of the gap in the
band and 1,152 the east edge. More nets than wires cross because buffered
wires are counted by segment. At the west edge 574 ran on M4 and 338 on M6,
59% of the 1,550 tracks that global routing sees there, and 609 more on M2.
No layer overflowed.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - ports
     - edge and span
   * - ``clk``, ``rst_n``
     - north, at the middle of the gap
   * - ``frag_valid``, ``frag_header``, ``frag_data[255:0]``
     - north, over the west half of the gap, in bit order
   * - ``frag_data[511:256]``, ``frag_ready``, ``credit_return``
     - north, over the east half of the gap, in bit order
   * - ``lw_valid``, ``lw_ready``, ``lw_addr``, ``lw_data``
     - south, under the gap, in bit order
   * - ``apb_*``, ``irq``, ``scan_*``, ``test_mode``
     - west, at the height of the band

North and south pins are on M5 and west pins on M4, at least two tracks
apart.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - slice
     - top
   * - M1, M2
     - rails on every row
     - rails on every row of the gap and band
   * - M5
     - 0.12 um straps, 5.4 um pitch, over the RAMs' M4 bars
     - the same, outside the slices
   * - M6
     - 0.288 um straps, 5.4 um pitch, the slice's supply pins
     - the same, outside the slices
   * - M7
     - not used
     - 0.544 um straps, 10.8 um pitch, over everything, joined to the slices'
       M6 pins
   * - M8, M9
     - not used
     - 1.6 um straps, 21.6 um pitch, the block's supply pins on M9; a second
       pair of straps 10.8 um from the first, added in the final stage

The RAMs' M4 supply bars are joined to the M5 straps by macro grids at both
levels. At the top, the macro grid of the two table RAMs adds its own M5
straps at a 1.08 um pitch, joined to M6. The sequence table's RAM is only
8.4 um wide, so the core pitch left it one strap a rail, and sign-off of run
top-6 read 3.45% of drop at its pins against about 2% for the cells around it. The M6 to M7 vias use a cut pitch of 0.34 by 0.08 um and the M8 to M9
vias 0.114 um, because the default arrays break the deck's via spacing.
Slices route M1 to M6 (``MAX_ROUTING_LAYER`` M6) and the top M1 to M7.

At sign-off's 0.4 ohm a square, a 1.6 um strap of M8 or M9 has 0.25 ohm/um.
With one strap of each layer a rail every 21.6 um, sign-off of run top-9
read 3.10% (VDD) and 3.25% (VSS) of drop at the middle of the slices, each
slice drawing the 44.12 mW of its own run, against the top's 2.5%. A second
pair of M8 and M9 straps between the first (offset 14.8 um) halves the
straps' resistance; on top-9's final database sign-off's IR check then read
2.03% and 2.30%. No signal is routed above M7, so ``top_final.tcl`` adds
these straps to the routed top in the final stage, where they move no wire.
The bumps (``power.sources``) stay on the first straps.

Scan
----

``flow/scripts/scan_swap.tcl`` runs after the floorplan. Each ``DFFHQNx<n>``
becomes ``SDFHx<n>`` of the same flavour with ``CLK``, ``D`` and ``QN`` kept,
``SE`` on ``scan_en`` and ``SI`` on its own ``QN`` until the chains are
stitched. Both cells have only ``QN``, so the polarity is kept. Flops of
``rae_sync`` stay plain and are counted apart. Any other flop left
unswapped stops the floorplan. Run slice-5 swapped 17,742 flops and run top-3 13,440,
with the 12 synchronizer flops of the top kept.

``flow/scripts/scan_stitch.tcl`` stitches the chains after global placement.
``RAE_SCAN_CHAINS`` lists each chain as a clock port and a scan port bit. A
flop joins a chain of the clock that its clock pin traces back to, through
buffers and clock gates. The flops of one clock are cut into columns of
equal count from west to east, and each chain runs down and up strips of
about 3 um in its column, so that it starts and ends at the column's north
edge. Every scan port gets a ``BUFx4`` beside its pin, and the chains are
written to ``3_scan_chains.rpt``, which ``make scan-flush`` reads.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - flops a chain
   * - slice (slice-6)
     - 0 to 3 on ``clk``
     - 4,435 or 4,436
   * - top (top-4)
     - 0 to 3 on ``clk``, 4 on ``apb_pclk``
     - 3,339 or 3,340, and 81 on chain 4

Chains 5 to 20 of the top are the slices' own, wired through in the RTL.
Every top scan pin is on the west edge, so chains that end at the north edge
of an eastern column, and the slices' chains of ``u_slice2`` and
``u_slice3``, need up to 800 um of wire to their pins. In top-4 this breaks
the 500 ps scan-port budget on every scan port (``scan_out[20]`` by 207 ps).
A start and an end point for each chain, or scan pins under the gap, will be
needed.

Clock trees
-----------

Each slice builds its tree from its north clock pin with ``BUFx12`` on M5's
resistance (``slice_pre_cts.tcl``). The tree builder balances the clock
gates' own pins rather than the registers behind them, so ``post_cts.tcl``
delays every gate whose registers arrive more than 8 ps before the ungated
mean. The RAM clock pins leave the net before the tree, because the RAMs'
50 ps hold time binds every input, and each gets a ``BUFx12`` of its own
driven from two levels above its nearest ungated leaf, so that it is clocked
about one buffer before the registers. In slice-6 the pins joined the net
one level above the leaf directly, which gave a mean insertion of 352 ps and
a spread of 55 ps at WC after the tree, but in slice-8's first tree left
three of the four RAM clock pins at 59 to 69 ps of slew at TT beside about
15 leaf buffers; on their own buffers they read 19 ps.

At the top, the RAM and slice clock pins leave the net before the tree. The
four slice pins then hang on a trunk of their own along the band, one
``BUFx12`` at the clock port, one for each side, one for each pair of slices
and one over each slice pin. The register tree is delayed at its root until
the slices' registers and the top's agree at WC, using the slice's
insertion measured at each corner (``make top-slice-latency``). In top-4,
built against the slice after its tree, the top's registers and the slices'
agreed within 1.7 ps at WC, and the slices' were 36 ps late at BC.

The top's register trees use leaf clusters of at most 20 sinks and 25 um
(the tree builder's own choice was 50 um). Each table RAM's clock pin gets a
``BUFx12`` of its own beside it, driven from the net above the nearest
ungated leaf buffer of its wrapper, so that it is clocked with its
registers without loading their leaf net (``top_post_cts.tcl``; hung on the
leaf nets themselves, the RAM pins and their registers read 98 to 106 ps of
slew at WC on top-10's global route). After global routing
(``top_post_grt.tcl``) the cells that drive clock nets are held in place
through the repairs, so that the incremental reroutes leave the upper nets
on M6 and M7. An upper clock net (one that drives only tree cells) with a
load over the slew limit less the flow's 20% slew margin at any corner gets
a buffer of its driver's own cell ahead of the half of its loads further
from the driver, seated among them (``clock_clone.tcl``): on top-22,
``clknet_3_4_0_clk_regs``, one ``BUFx12`` driving 13 others over 158 um
beside the table RAMs, was clocked 145 ps later on global-route parasitics
than on placement estimates and read up to 424 ps of slew in sign-off,
against the 320 ps limit. Then clock pins over 50 ps of slew at WC are split off by place
onto leaf buffers of their own (top-9's route had leaf nets of up to 140 um
on M2 and M3 in the band's narrow strip of registers, and the merge buffers'
gated trees are not clustered by the tree builder). The port registers are
then held within 40 ps of the mean, and hold is repaired on global-route
parasitics.

Each slice's clock arrival is then set from its own timing. Once the tree
is balanced and setup is repaired on placement parasitics, a slice whose
input paths keep less setup slack than its output paths is clocked later,
by ``BUFx4`` delay buffers ahead of the trunk buffer over its pin, so that
both sides of the boundary share the slack (``top_post_cts.tcl``, report
``4_slice_offsets.rpt``). Each buffer moves about 26 ps at WC and 13 ps at
BC, and at most four go in front of a slice. Top-18 needed four for
``u_slice3`` in a late round on the routed top, once the slice's views read
its inputs' own paths; the tree step now decides this with the same views.

Closure
-------

One closure stage runs on the routed and filled top (``top_close.tcl``,
``make top-close``), on the top's own extraction of its routed database,
and the final stage then runs again on its result. It first makes again the
final stage's threshold swaps, so that it reads the final report's timing.
Port registers clocked more than 45 ps before the mean at some corner get a
``BUFx4`` ahead of their clock pin, a register that drives a slice's
``rst_n`` and is clocked more than 10 ps from the mean moves to a leaf net
near the mean (flat timing of top-10 read -102.3 ps into ``u_slice0``
there, while the slice's view passed), and clock pins over 45 ps of slew at
TC are split by place onto ``BUFx12`` leaf buffers of their own: routed and
extracted, top-10 read port registers 63.1 ps from the mean and clock pins
at 85.7 ps at TT, against sign-off's 55.6 and 60 ps, after global routing
had held them to 40 and 50 ps. It then repairs the nets with a pin over 80% of its slew limit or over its
capacitance limit, the data nets of every setup path under 25 ps and every
hold path under 5 ps, while every other net is held (``dont_touch``) and
keeps its wire. Last, every hold path into or out of a slice under 12 ps is
repaired on its own data nets, with all others held. Each of the four
passes of ``top_close.tcl`` makes this boundary repair, the size-only ones
included.

Between the third and the last of those passes, a shift pass
(``top_skew.tcl``) on its own extraction clocks each slice whose inputs
keep less than 10 ps of setup at WC later, by ``BUFx4`` delay buffers ahead
of its trunk buffer, as the tree step does on placement parasitics (section
Clock trees), as many as bring the inputs to 10 ps, and no more than the
setup slack of the slice's outputs at WC and the hold slack of its inputs
at BC allow (each buffer about 26 ps at WC and 13 ps at BC, the inputs
keeping the boundary's 12 ps). On top-22 the views read the tag inputs of
``u_slice3`` and ``u_slice2`` up to 57 ps short at WC after the second
pass: their launch registers sit on the late leaves of ``u_steer``'s east
gate (``east_tag[34]`` is clocked at 893 ps at WC), and some have no earlier leaf
within 40 um to move to, while the two slices' outputs kept over 240 ps of
setup and their inputs over 55 ps of hold at BC. The pass routes only the
trunk nets that it splits. A whole
detailed route from the guides moved nets by up to 50 ps on this top
(top-13, top-16), more than the hold margin at FF can take.

The boundary's 12 ps is the plan's 6 ps of flat hold and 6 ps for the slow
view's inputs. With the views' early derate (section Slice views), no
output of a slice changes later through the views than in flat timing, and
the fast view reads every input's hold 0 to 33 ps worse than the netlist.
The slow view's input constraints equal the netlist's at the 250 ps budget,
but at 200 ps it reads hold up to 10 ps better, and the top drives the
slice inputs at 225 to 305 ps. The final stage's setup swaps refuse a swap
that takes a cell on such a path under the same 12 ps
(``top_setup_vt.tcl``), and ``RAE_BOUNDARY_HOLD_MARGIN`` reaches both
scripts with the final stage's arguments, so that no pass's own margins
can leave it out. On close4 of top-21, whose last two passes had no
boundary repair, flat timing read 21 boundary hold paths under 6 ps (run
top-21).

The detailed route over the kept wires runs in a session of its own
(``top_close_route.tcl``). Over kept wires the router stopped on
``DRT-1231`` (a pin without an access point) on merge-buffer register pins
of nets that had not been touched (top-12, top-15, top-17). The scan-enable
nets therefore lose their wires from the start, and when a route still stops
on ``DRT-1231``, make takes the wire off each named pin's net and starts the
route again, up to eight times.

Long two-pin nets are buffered at global route (``long_wires.tcl``):
``repair_design`` sizes its buffering on placement estimates of the wire,
and left an ICG enable 88 um from its ``BUFx5`` at 403.6 ps through three
late rounds on top-18 to top-20. A load over the slew limit less the flow's
margin that is the only load of its net gets a ``BUFx6f`` halfway along.
The closure stage does the same on its extraction.

Slice input transitions
-----------------------

A slice input's transition is set by the last repeater on the band and the
wire from it to the pin. Every slice input is held to 250 ps at WC
(``constraints/rae_slice_input_slew.sdc``, committed). The slow view is
written at that transition, and every view gives each input it as its
``max_transition``, so the top's repair treats it as the pin's limit and
sign-off judges the routed top against it.

- The budget is 70 ps under the library's 320 ps limit, so the band's
  repeaters are not at the edge of their tables.
- With the flow's slew margin of 20%, the top repairs each slice input to
  200 ps on global-route parasitics. On top-16, whose nets were repaired to
  256 ps there, no slice input read more than 273 ps once routed and
  extracted, 7% over. 200 ps therefore lands under 250 ps with room.
- The 350 ps input budget covers a register's clock-to-output of about
  63 ps and up to 290 um of buffered wire. Spacing repeaters so that the
  transition stays under 200 ps costs a few more buffers on the longest
  runs and is cheaper than a slower first stage inside the slice: written
  at 250 ps, the slow view's input constraints are 20 to 47 ps above the
  model's ideal-edge values (slice-9).

Until top-21 the budget was read from a routed top (the worst transition of
top-16 over the four instances plus 10%), so the views depended on an
earlier top run. The fixed budget removes that loop.

Slice views
-----------

The top is timed through the slice's Liberty models, whose setup and hold
constraints at each input are scalars. OpenSTA's ``write_timing_model``
computes them against the slice's latest (setup) and earliest (hold) clock
arrival, its maximum and minimum clock tree paths (376.8 and 296.5 ps at WC
for slice-9), rather than against the registers that the input's paths
reach, and at the input transition of the SDC that it reads. For
``in_tag[65]`` it gave 265.2 ps of setup at WC where the path into
``u_ingress/entry_hit[1]`` needs 350.3 ps at a 245 ps transition, and flat
timing of top-16 with slice-9 read -71.1 ps there while the top's own
timing through the model read +5.9 ps.

The views are therefore written in three steps for each corner, each a
session of its own (``flow/slice.mk``, ``slice-views``): the model from the
routed slice, at WC with the input transition budget; each input's setup
and hold from its own paths, with an input delay of 0 at the clock edge
and no clock uncertainty (``slice_view_constraints.tcl``); and
``scripts/slice_view_patch.py``, which puts those values into the model
where they are larger and gives each input the budget as its
``max_transition``. The model is written from the slice's SDC without its
driving cell, which would otherwise be counted into every arc. On slice-9
at the budget every one of the 2,416 input constraints rose, by +20.1 to
+47.4 ps at WC, +14.6 to +34.2 ps at TC and +12.0 to +28.2 ps at BC.
``scan_en`` and ``test_mode`` keep the model's values: they are under a
multicycle path in the slice's constraints, which the model leaves out and
the top applies itself.

Each output has a single arc in the model, written from the latest path to
it, so timing through it reads the output's earliest change at its latest.
Timed alone, with an ideal clock edge at the pin, 2 fF at each output and
the block's 5% derates, slice-9's model read the earliest change of its 183
outputs 11.9 to 24.2 ps later than its netlist and parasitics at SS and 5.0
to 12.5 ps later at FF, while their latest change agreed within 2.3 ps. The
earliest change is 0.900 to 0.925 times the model's arc at SS and 0.906 to
0.932 at FF, so the top's constraints give the slice's models an early
derate of 10% instead of 5%. With it, the views read each output's
earliest change 0.2 to 13.9 ps earlier than the netlist at SS and 1.6 to
9.2 ps earlier at FF (``make view-gap``, ``scripts/view_gap.py``, run
top-22). The check fails when any output changes later in a view than in
the netlist, as it does at the block's own 5% (all 183 outputs at both corners,
by up to 24.2 ps). Flat timing reads the netlists, where the derate finds
no model. ``slice_view_patch.py`` was seen to fail on a
budget line that it does not read, on a pin without a row of constraints,
on a library in ns, on a model that it had patched already, and on a
constraint in the model for which the paths found none.

Functional ECOs
---------------

A functional ECO changes the logic of a level after netlist freeze without a
new placement. It starts from revision A's routed database of that level and
ends with a routed and filled database, its extraction, netlist and GDS in a
variant of its own. The RTL change is a patch that make applies to a copy of
``rtl/``. The frozen RTL and the base flow stay as they are, so make still
rebuilds revision A. One target runs the stage (``flow/eco.mk``)::

  make -f flow/flow.mk eco-rtl eco ECO_LEVEL=rae_slice ECO_VARIANT=eco1 ECO_PATCH=eco/NAME.patch

The stage adds, removes or moves at most 2% of the level's cells (fill
aside), keeps the outline, pins, RAMs and power grid, and routes only the
nets whose pins changed.

How it works
~~~~~~~~~~~~

- **Synthesis.** The patched copy is synthesized with the level's own
  settings (``eco-synth``). Synthesis is hierarchical, so an unchanged module
  maps as it did in revision A, and register names follow the RTL.
- **Comparison.** ``scripts/eco_compare.py`` reads both synthesized netlists
  through Yosys and compares them endpoint by endpoint: each register's D
  input, each clock gate's enables, each RAM input and each output port.
  Every net gets a structural hash, in which buffers, inverter pairs, drive
  strengths, thresholds and swaps of like pins do not count, and a signature
  from 4,096 random patterns, with register outputs and ports as the shared
  inputs. Nets that synthesis mapped differently but that have equal
  signatures are proved equal by ABC's SAT sweeping. A proved net takes the
  start's hash, so the logic above it compares equal by structure. An
  endpoint that is not proved equal is taken as changed.
- **Patch.** ``scripts/eco_patch.py`` first checks that every unchanged
  endpoint of the database computes what the patched netlist computes. It
  then follows each changed cone down the patched netlist and the database
  side by side, through gates of the same function, to the pins where the
  two part. Each such pin gets a copy of the patched logic below it. The copy
  stops at any net that the database already carries, and a register output
  or port is taken from its nearest buffered copy. The patched database is
  evaluated again, and every endpoint that the patch touched must match the
  patched netlist by structure or by proof. An endpoint that fails gets a
  whole copy of its cone instead, down to nets that the patch left alone.
- **New and removed registers.** A new register becomes an ``SDFH`` scan
  flop of the drive that synthesis chose. It takes the clock leaf net of the
  nearest register on the same clock port and clock gate, and that
  register's scan enable. It goes into the chain of the nearest scan flop,
  just ahead of that flop's successor, so the hold buffers on the chain stay
  in front of it. A removed register leaves its chain closed over it.
- **Edit.** ``flow/scripts/eco_edit.tcl`` applies the patch to the start
  database, sweeps the logic left without loads, places each new cell at the
  mean of its pins and legalizes the new cells with every other cell locked.
  Paths through the new cells are timed on placement estimates, with the
  start's extraction on every other net. Setup and hold are repaired on the
  new nets alone, and an endpoint still under the hold margin gets
  ``HB1xp67`` delay cells. The scan chains are then traced from port to port
  and written as the stitch writes them (``3_scan_chains.rpt``), for the scan
  flush. The stage stops above the 2% share, on a new cell with an open
  input, on a touched net without exactly one driver, and on a scan flop
  that no chain reaches.
- **Route.** ``flow/scripts/eco_route.tcl`` routes the touched nets alone.
  Pin access is computed first, in a session of its own. Every other net's
  wire is copied into special wires, which the router keeps as fixed shapes,
  and the wire itself is detached until the route is done. A held wire that
  comes back changed stops the stage. A violation between the change and a
  held wire starts the route again with that held net routed too, and so
  does a pin without an access point (``DRT-1231``), up to eight attempts.
  Any other violation, an unrouted net or an antenna violation stops the
  stage. The start's fill goes back wherever it does not overlap a placed
  cell, and the gaps left by the change are filled afresh. This is the
  slice's route. The top routes its touched nets over every other wire, as
  its closure passes do (``top_close_route.tcl``), so that the router may
  move a neighbour's wire; a pin without an access point starts it again
  with that pin's net routed too, and a violation left after the router's
  last iteration stops the stage. Under held wires, ECO 2's route on
  top-21 had no clean attempt in fifteen (its last violations stood between
  routed nets at crowded pins in ``u_regs``), while every closure pass of
  the top routed clean over kept wires.
- **Final stage.** ``do-6_report do-gds`` as for the base: hold is mended by
  threshold swaps, and the database, netlist, SPEF and GDS are written.

Sign-off's ``equiv`` compares the result with the resynthesized netlist of
the patched RTL (``files.synth``), and ``[frozen]`` compares it with the
start database, in which the swept cells fail ``placement`` and the new
registers ``clock_tree`` unless the ECO's own configuration lists them under
``except``.

The held nets are routed as fixed shapes because the router's check finds
violations in the start's own wires. A detailed route over kept wires, as
in the top's closure stage, took 50 minutes for its first iteration on the
slice at four threads, reached 29 GB, and ended that iteration with 1,253
violations all over the die. In one 20 um box, the router's check showed
the same nine violations, each within 18 nm, in the slice's
``5_2_route.odb``, in its ``6_final.odb`` and in the edited database.

Limits
~~~~~~

The stage handles changed logic into registers, clock gate enables, RAM
inputs and output ports, and new and removed registers. It stops on the
following, each of which needs a step of its own:

- a new or removed clock gate, or a register moved to another clock or gate,
  since the clock tree would need new leaves;
- a new or removed RAM or port;
- a new synchronizer stage, which must stay a plain flop and off the chains;
- a cell that the kit's mapping does not give (latches, negative-edge or
  asynchronous-reset flops).

A register that the patch renames is taken as removed and new. Where the
database's structure above the parting pins differs from the patched
netlist, the check finds the endpoint wrong and its whole cone is copied,
and the 2% share is then the limit. Held clock wires keep their non-default
rule only as shapes, so a new wire may pass one at the default spacing.

The top (``ECO_LEVEL=rae_top``, from the closure stage's result) takes the
same steps, with the slices and RAMs as black boxes, and routes over kept
wires as above.

Hand-written edits
~~~~~~~~~~~~~~~~~~

ECO 1 defeats the generated patch. Resynthesis restructures all of
``slice_lines``, and ``alloc_valid`` feeds the lookup correction of every
queue entry, so the comparison finds 861 changed endpoints. On slice-9 the
patch rewired 114 pins, copied 3,628 cells over four rounds of its check,
and still left 217 endpoints that differ from the patched netlist, so the
edit stopped.

An ECO can therefore bring its own cell edits instead: a Tcl file
(``ECO_SCRIPT``) that the edit session sources in place of the patch, and
that writes the same list of new nets, new cells, connections and removed
cells. ``scripts/eco_check.py`` then runs the patch's own check on it: the
patched database is evaluated, and every endpoint must match the patched
netlist by structure or by proof. Everything after the patch (sweep,
legalization, repair on the new nets, scan trace, route, final stage) is
the same.

``eco/eco1_slice.tcl`` makes ECO 1 at the two outputs of ``slice_lines``
that the change alters. ``general_ok`` is built from ``stat_rob_used`` ahead
of its output buffers (an ``AND4`` and a ``NOR2``). The inverter that drives
``alloc_valid`` and the ``AO21`` that drives ``admit`` become ``NOR2``
stages whose second input holds the slot back, so neither path gains a
stage. The first version of the file missed two places where synthesis
reads ``alloc_valid`` inside ``slice_lines``: the inverter's own input,
buffered to 14 loads, and a second copy of the logic (``u_lines/_12338_``).
The check failed it on 175 endpoints (``line_pointer_array``,
``line_valid``, ``line_total``). With both mended, 13 cells are added and
2 removed, and every endpoint passes.

Test change
~~~~~~~~~~~

The stage was tried on the slice with a change kept outside the repository:
the stall threshold of ``slice_credit`` lowered from four words to three,
and a new sticky register ``drop_seen`` that ORs in each reuse drop and is
ORed into ``stat_reuse_drop``. The comparison found two changed endpoints
(``u_credit.in_stall`` and the port ``stat_reuse_drop``) and the new
register. The patch rewired two pins and added 14 gates and the flop, on
the clock leaf of its nearest register and in scan chain 0, and the edit's
hold repair added one buffer. Synthesis had remapped the slice's top
module, in which the change lies, and 53 endpoints that differed in
structure were proved equal. The first route
attempt left eight shorts between the change and six held nets, and the
second, with those nets routed too, ended without a violation.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells at the start (fill aside)
     - 85,944
   * - added, removed, moved, resized
     - 16, 30, 0, 0 (0.05%)
   * - nets routed
     - 39, of which 6 released by the first attempt
   * - nets rerouted (``[frozen]``)
     - 69
   * - fill of the start put back
     - 109,771 cells, 20 left out, 65 new
   * - scan chain 0
     - 4,436 flops (4,435 before)
   * - setup at WC, hold at BC
     - +2.4 ps, +4.4 ps (as revision A)
   * - ``signoff --only equiv``
     - PASS, 6 of 6 items

.. list-table::
   :header-rows: 1

   * - step (four threads)
     - time
     - peak memory
   * - synthesis
     - 146 s
     - 0.7 GB
   * - comparison
     - 55 s
     - 0.6 GB
   * - edit
     - 251 s
     - 4.6 GB
   * - route, first attempt
     - 1,313 s
     - 9.6 GB
   * - route, second attempt
     - 1,063 s (pin access 662 s, detailed route 253 s)
     - 7.0 GB
   * - final stage and GDS
     - 775 s
     - 5.6 GB

The same database also passed the scan flush with the traced chains. With
the start's synthesized netlist in place of the patched one, ``equiv``
failed on exactly ``u_credit.in_stall`` and ``stat_reuse_drop``, and named
``drop_seen`` as a register without a partner.

Two more changes were taken through synthesis, the comparison and the patch
alone, against the same database:

.. list-table::
   :header-rows: 1

   * - change
     - changed endpoints
     - patch
   * - admission limit (``admit_ok``) from 64 slots to 60
     - 861
     - 9 pins rewired, 46 new cells
   * - ``credit_free`` made combinational, its register removed
     - 1, and the register
     - 1 pin rewired, no new cell

A first version of the patch copied every changed cone whole, which took
2,028 gates (2.4% of the slice) for the admission change. That is why the
patch now repairs at the pins where the cones part.

Checks
------

``make ci-slice-place`` synthesizes, floorplans and globally places the slice
(variant ``ci``, without the placer's timing-driven iterations), then runs
``flow/scripts/check_placed.tcl`` in the flow's own mode and in ``func`` and
``shift``, and ``scripts/check_floorplan.tcl``. ``make check-top-place`` does
the same on the top's global placement. The run took 13 minutes on six
threads.

- ``check_placed.tcl``: ``check_setup`` is clean, and in ``func`` and the
  flow's mode every endpoint that a path reaches has a setup requirement. A
  warning that a constraint matched nothing (STA, "not found") in any mode's
  log fails the target. Every macro is fixed, inside the core, on the
  manufacturing grid, in an orientation its symmetry allows, clear of other
  macros and of rows. Every supply pin is on a net of its kind, and each
  supply net is one connected grid (``check_power_grid -floorplanning``).
- ``check_floorplan.tcl``: the starting utilization, each macro's edge,
  orientation and pin side, the 2 um halos, the short-row blockages, each
  port's edge, span and layer, the supply pins' layer, the routing layers,
  and the scan share (every flop but the synchronizers is a scan flop).

In ``shift`` OpenSTA passes no clock edge through a clock gate whose ``SE`` is
held at 1, so the gated registers have no requirement there and unconstrained
endpoints are not counted in that mode. Sign-off times them.

Each check was seen to fail once on a bad input, planted in a copy of the
placed slice or of its constraints.

.. list-table::
   :header-rows: 1

   * - planted fault
     - check
     - message
   * - buffers from the placer without supply connections (found in the
       first run, before ``supply_connect.tcl``)
     - check_placed
     - ``8676 unconnected supply pins, first u_ingress/place8473/VDD``
   * - ``u_rob0`` moved 5 um west
     - both
     - ``macro u_rob/u_rob0/u_macro at (-3.920, 1.104) leaves the core``
   * - ``u_rob1`` moved 10 um south
     - check_placed
     - ``macro u_rob/u_rob0/u_macro overlaps u_rob/u_rob1/u_macro``
   * - ``VDD`` of ``u_psum1`` disconnected
     - check_placed
     - ``1 unconnected supply pins, first u_psum/u_psum1/u_macro/VDD``
   * - ``u_psum0`` mirrored
     - check_floorplan
     - ``... is in MY, not R0`` and ``has its pins on the east side, not west``
   * - ``out_valid`` moved to the west edge on M4
     - check_floorplan
     - ``port out_valid on the west edge ...`` and ``port out_valid on M4``
   * - a 1 um row added beside ``u_psum1``
     - both
     - ``row short_row is 1.08 um long and not blocked``
   * - one scan flop put back as ``DFFHQNx1``
     - check_floorplan
     - ``17741 scan flops and 1 other flops``
   * - ``MAX_ROUTING_LAYER`` M7
     - check_floorplan
     - ``routing layers M2 to M7, not M2 to M6``
   * - the core of an earlier netlist
     - check_floorplan
     - ``starting utilization 43.5%, target 46.0% within 1 point``
   * - ``out_credit`` misspelt in its input delay
     - check_placed
     - ``port 'out_credits' not found`` and one input missing
       ``set_input_delay``
   * - an extra ``set_load`` on ``out_vaild``
     - not-found log scan
     - the target stops on ``[WARNING STA-0366] port 'out_vaild' not found``
   * - the ``-max`` output delay of the line outputs removed
     - check_placed
     - ``179 unconstrained endpoints, first credit_free in_stall ...``
   * - a ``DFFHQx4`` added before the scan swap
     - scan_swap
     - ``1 flops left without scan, first u_ingress/stray_q``

Results at placement
--------------------

Timing is at SS (0.63 V, 100 C) in mode ``func``, with 5% derates, 10% on the
RAMs, 30 ps of setup uncertainty and ideal clocks. Placement ends with a
setup repair on the legal placement (``place_repair_timing``), and the top
reads the slice's view written after that repair.

.. list-table::
   :header-rows: 1

   * - figure
     - slice (slice-5)
     - top (top-3)
   * - cells, taps left out
     - 66,545
     - 39,458, slices and RAMs left out
   * - flops
     - 17,742
     - 13,452
   * - cell area
     - 11,478 um2
     - 7,590 um2
   * - utilization (cells, taps and macros over the core)
     - 50.5%
     - 72.5%
   * - SLVT share of cells
     - 0.3%
     - 0.0%
   * - WNS / TNS after detailed placement
     - -87.8 ps / -928 ps
     - -114.5 ps / -330 ps
   * - WNS / TNS after the placement repair
     - -2.8 ps / -2.8 ps
     - 0.0 ps / 0.0 ps

Before the repair, every failing slice endpoint (47) was a path from
``in_tag`` at the pins through the line-table lookup in ``u_lines`` to the
hit and line registers of ``u_ingress``, 11 to 14 logic levels after a
350 ps input budget. At the top the same lookup shows as the tag bits to
the outer slices, and ``u_seq_check`` has a path of 8 levels from
``t2_phase`` to ``t3_hold``.

Not yet done or checked:

- Detailed routing of either level. The slice reached global routing
  (slice-6) and the top its tree (top-4); see the run records.
- The top built against the routed slice's views, and its trunk balanced to
  the routed slice's insertion.
- The scan-port budget at the top, which the chain end points break.
