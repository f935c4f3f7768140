Saltpond-RAE integration notes
==============================

``rae_top`` is a hard block of 859.248 x 248.67 um in ASAP7 that sits between
the receive pipeline on its north edge and the host interface on its south
edge, with APB and test on its west edge. It holds four hardened
``rae_slice`` instances, which the NIC never connects to directly. The hand-off is
the signed-off routed database of each level and, for each revision, a
set of views that make builds from those databases. The ports, formats and
registers are defined in the interface specification.

Views
-----

Each level's views go to ``build/handoff/LEVEL/REVISION/`` and are never
committed.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - made by
   * - layout
     - ``LEVEL.gds``
     - a copy of the signed-off GDS. The top's holds the slice's layout,
       merged at the final stage.
   * - abstract
     - ``LEVEL.lef``
     - ``write_abstract_lef`` on the top's database. The slice's is the one
       that ``slice-views`` writes.
   * - timing models
     - ``LEVEL_WC.lib``, ``LEVEL_TC.lib``, ``LEVEL_BC.lib``
     - ``write_timing_model``, one corner per session. The slice's are those
       of ``slice-views``, with each input's own constraints patched in.
   * - netlist
     - ``LEVEL.v``
     - ``write_verilog`` on the database, without fill and tap cells
   * - parasitics
     - ``LEVEL_WC.spef``, ``LEVEL_TC.spef``, ``LEVEL_BC.spef``
     - ``extract_parasitics`` with the platform's rules file, one corner per
       session
   * - constraints
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the level's constraint file read in the mode on the database with
       its parasitics, and written back by ``write_sdc``
   * - record
     - ``SOURCE``, ``SHA256SUMS``
     - the database's path and checksum, and the views' checksums

The corners are the ASAP7 platform's. Sign-off times setup and hold at all
three corners in both modes, and the specification's targets are setup at SS
and hold at SS and FF.

.. list-table::
   :header-rows: 1

   * - corner
     - library corner
     - supply, temperature
   * - WC
     - SS
     - 0.63 V, 100 C
   * - TC
     - TT
     - 0.70 V, 25 C
   * - BC
     - FF
     - 0.77 V, 0 C

The RAM macros have a typical Liberty view only, which every corner reads
with a 10% derate. Every timing and power figure of the block is therefore
an estimate.

Pins
----

All top pins are on the die edge. The spans below are read from the abstract
of top-20's database.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - ports
     - pins
     - span (um)
   * - north
     - M5
     - ``clk``, ``rst_n``, ``frag_valid``, ``frag_header``, ``frag_data``,
       ``frag_ready``, ``credit_return``
     - 584
     - 394.9 to 461.5 from the west edge, over the centre gap
   * - south
     - M5
     - ``lw_valid``, ``lw_ready``, ``lw_addr``, ``lw_data``
     - 546
     - 403.4 to 455.7 from the west edge, under the centre gap
   * - west
     - M4
     - ``apb_*`` (with ``apb_pclk`` and ``apb_presetn``), ``irq``,
       ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 128
     - 192.9 to 246.6 from the south edge, at the height of the band

``VDD`` and ``VSS`` are 41 M9 straps each, over the full height of the
core. The abstract blocks M1 to M9 over the whole block, so the NIC routes
nothing across it and meets the supply on the M9 straps.

The slice takes all 790 of its pins on its north edge on M5, in the spans
that the floorplan notes give (section Slice, Pins), and its supply on M6
straps. The NIC sees the slice only when it times the top from its netlist.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period in func
     - period in shift
     - mean register arrival from the pin, WC / TC / BC
     - run
   * - ``clk``
     - 1.111 ns
     - 10 ns
     - 672.3 / 501.3 / 403.1 ps
     - top-20
   * - ``apb_pclk``
     - 10 ns
     - 10 ns
     - 65.3 / 48.6 / 39.0 ps
     - top-20
   * - slice ``clk``
     - 1.111 ns
     - 10 ns
     - 372.6 / 277.9 / 224.4 ps
     - slice-9

``clk`` and ``apb_pclk`` are asynchronous to each other, and every crossing
goes through a two-flop synchronizer or is qualified by one. Setup
uncertainty is 30 ps and hold uncertainty 10 ps on both. Both clocks must run
while their reset is asserted. In mode ``shift``, ``scan_en`` and
``test_mode`` are 1 and both clocks run at 10 ns.

The top's register tree is delayed at its root to agree with the slices'
registers, which sit behind each slice's own tree, so the insertion delay of
``clk`` is large. The port budgets below count from the mean register arrival,
not from the clock pin, and the timing models carry the insertion in their
arcs. The NIC must therefore clock its registers on paths to and from the block
at that arrival, or time those paths through the models. The port registers sit
within 44.6 ps of the mean at SS (top-20), against a limit of 55.6 ps.

Resets
------

Both resets are active low, asynchronous at the pins, and synchronized by
two flops in each domain that uses them. The interface specification,
section Resets, gives their effects and governs the lengths below.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum assertion
   * - ``rst_n`` alone
     - 16 ``clk`` periods and 6 ``apb_pclk`` periods, whichever is longer
   * - ``apb_presetn`` alone
     - 4 ``apb_pclk`` periods
   * - both
     - the longer of the two

After ``rst_n`` falls, the core is in reset within three ``clk`` edges, and
``frag_ready``, ``credit_return`` and ``lw_valid`` stay low until the reset
walk ends. The first fragment can be accepted at most 262 ``clk`` cycles
after ``rst_n`` rises. The constraints bound both reset pins to 1,111 ps
into the block, ignoring clock latency, and leave their hold unchecked.

Port budgets
------------

Each budget is the external share of the cycle, counted from the mean
register arrival of the port's clock. The minimum delay of every port is 0,
which is where hold is checked. The constraints drive every input with a
``BUFx4_ASAP7_75t_L``, load every output with 5 fF and limit every pin to a
320 ps transition.

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - clock
     - budget
   * - ``frag_valid``, ``frag_header``, ``frag_data``
     - in
     - ``clk``
     - 430 ps
   * - ``frag_ready``, ``credit_return``
     - out
     - ``clk``
     - 450 ps
   * - ``lw_valid``, ``lw_addr``, ``lw_data``
     - out
     - ``clk``
     - 500 ps
   * - ``lw_ready``
     - in
     - ``clk``
     - 500 ps
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``,
       ``apb_pwdata``
     - in
     - ``apb_pclk``
     - 5 ns
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``, ``irq``
     - out
     - ``apb_pclk``
     - 5 ns
   * - ``scan_en``, ``test_mode``, ``scan_in`` (chains 0 to 3 and 5 to 20)
     - in
     - ``clk``
     - 500 ps
   * - ``scan_out`` (chains 0 to 3 and 5 to 20)
     - out
     - ``clk``
     - 500 ps
   * - ``scan_in[4]``, ``scan_out[4]``
     - in, out
     - ``apb_pclk``
     - 5 ns

Outside mode ``shift``, ``scan_in`` and ``scan_out`` have no setup relation,
because no ``SI`` pin is selected there, and ``scan_en`` and ``test_mode``
are held constant. The slice's own ports have 350 ps on each side of its
boundary, counted from the slice's mean register arrival (floorplan notes,
section Port budgets).

Inside the block, every slice input is held to the ``max_transition`` that
the slice's slow model gives it. The top's repair treats it as the pin's
limit and sign-off judges the routed top against it. The figure and its
derivation are in the floorplan notes, section Slice input transitions.

Timing models
-------------

The slice's models are what the top was signed off against, and they must be
used the same way, one model for each corner. Each input's setup and hold come
from the input's own paths, and each input carries its transition budget as
``max_transition`` (floorplan notes, section Slice views). ``scan_en`` and
``test_mode`` keep the values of ``write_timing_model``, because their
multicycle path is left out of the model and the top applies it itself.

Each output of the slice's models has one arc, its latest path, and no
early arc. Time hold through them with an early derate of 10% on the
models, as the top's constraints do: at the block's 5% they read an
output's earliest change up to 24.2 ps late at SS and 12.5 ps at FF, and at
10% no output is late at either corner (floorplan notes, section Slice
views). The top's closure repairs every hold path into or out of a slice
to 12 ps through the derated models, and flat timing of the whole block
(``make flat-timing``) holds the boundary to 6 ps (plan, section Clocking).

The top's models come from ``write_timing_model`` alone, written from the
final constraints of the flow without their driving cells, with the slice's
models of the same revision loaded. They were compared with the routed top's
own timing on top-20's database.

- Input constraints equal the paths' own, without derates and at an ideal input
  edge, on every sampled input at WC and BC. With the block's 5% derates the
  sampled inputs (``frag_data[0]``, ``frag_valid``, ``frag_header[0]``,
  ``frag_header[62]``, ``lw_ready``) need 31.8 to 40.9 ps more setup and 38.8
  to 49.6 ps more hold at WC, and 20.1 to 23.3 ps and 22.5 to 28.4 ps at BC.
  ``apb_psel`` and ``apb_pwdata[0]`` need 7.7 to 17.0 ps and 6.2 to 9.0 ps at
  WC.
- Output arcs end at the last driver, with the pin's net as a lumped
  capacitance of the pin. ``frag_ready`` at WC reads 838.7 ps from ``clk``
  at 5 fF in the model (interpolated), where the routed top reads 843.9 ps
  at its last buffer and 874.5 ps at the pin without derates, and 918.2 ps
  with them.
  The model gives a 34.2 ps transition there, and the pin sees 142.6 ps.
- The models are written in the flow's own mode, with the functional clocks,
  ``scan_en`` and ``test_mode`` left free and their multicycle paths left
  out. Mode ``shift`` is timed from the netlist with ``rae_top_shift.sdc``.

The NIC must therefore add the block's on-chip variation and the pin wires
itself when it times through the top's models, or time the paths to and from
the block from the netlist, the parasitics and the mode constraints, with
the slice's models, or its netlist and parasitics, inside.

The mode constraints name one register near the mean arrival as the
reference of every port budget. It is chosen with all three corners loaded,
whereas sign-off chooses one for each corner. In mode ``func`` it lies
within 0.6 ps of each corner's mean on top-20 and within 0.1 ps on slice-9.
The files give times in ps and capacitances in fF, the units of the ASAP7
libraries, and carry no ``set_units``.

Power and IR drop
-----------------

Power is read at TT on the bench's sustained workload in mode ``func`` at
900 MHz, with activity from a simulation without cell delays, so glitch
power is left out.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - block
     - 218.3 mW
     - top-20, sign-off
   * - of which the four slices and the two table RAMs
     - 192.0 mW
     - top-20, sign-off
   * - each slice
     - 44.1 mW, 26.3 mW of it in its four RAMs
     - slice-9, sign-off

The static drop is shared between the levels, since their drops add. The
slice has 0.5% of the supply from its M6 pins, and the top 2.5% from the
bumps to the slice pins and the top's own cells, 3% per rail in all.

.. list-table::
   :header-rows: 1

   * - rail
     - slice (slice-9)
     - top (top-20)
     - together (``make ir-split``)
   * - ``VDD``
     - 0.38% (2.7 mV)
     - 2.03% (14.2 mV, at ``u_slice1``)
     - 2.41%
   * - ``VSS``
     - 0.35% (2.5 mV)
     - 2.30% (16.1 mV, at ``u_slice3``)
     - 2.65%

The top's figures rest on a bump model that the NIC's package must match. Each
rail has 85 bumps, 17 columns by 5 rows on a nominal 50 um pitch, with the
``VSS`` columns half a pitch east of ``VDD``. Each column is moved onto the
nearest M9 strap of its rail, at most 10.8 um away. Each bump is a 16 um square
pad that feeds its strap at five points over its height. The 425 points of each
rail are the power sources of ``signoff/rae_top.toml`` (``make -f flow/flow.mk
top-bumps`` checks them against the floorplan), and sign-off holds them at the
ideal supply. Each slice is loaded with its own signed-off power spread over
its M6 supply pins, and the slice's own run holds its 35 M6 pin shapes a rail
at the ideal supply. Drop outside the bumps belongs to the NIC.

Revision A and revision B
-------------------------

Revision A is the base revision, the frozen RTL without either ECO.
Revision B's differences are given in the interface specification, section
Revision B. Its views are built by the same targets from its own databases.

Rebuilding the views
--------------------

.. code-block:: sh

   make handoff-slice
   make handoff-top

Run them in this order, because the top's models load the slice's views of
the same revision. Neither target rebuilds a layout. Each stops with a
message naming the make target to run when its database is missing, and
``handoff-slice`` also stops when the slice's views are missing, older than
the database, not patched, or rewritten while it ran. ``flow/handoff.mk``
and ``flow/scripts/handoff_*.tcl`` hold the recipes.

.. list-table::
   :header-rows: 1

   * - variable
     - default
   * - ``HANDOFF_REVISION``
     - ``A``
   * - ``HANDOFF_SLICE_SOURCE``
     - ``build/flow/rae_slice/results/asap7/rae_slice/base``
   * - ``HANDOFF_TOP_SOURCE``
     - ``build/flow/rae_top/results/asap7/rae_top/close4``, the closure
       stage's fourth pass

For revision B, for example, ``make handoff-top HANDOFF_REVISION=B
HANDOFF_TOP_SOURCE=<folder>``.

Revision A's views were built once, from slice-9's database and from
top-20's (``HANDOFF_TOP_SOURCE`` set to its results), because the closure
stage's results did not exist yet. The targets ran on four threads beside a
twelve-thread placement run. ``handoff-top`` was later built from
``close4``, the signed-off top (391 s, 2.9 GB); the checks below are those
read on top-20's views and were not repeated on ``close4``'s.

.. list-table::
   :header-rows: 1

   * - target
     - time
     - peak memory
     - longest session
   * - ``handoff-slice`` (slice-9)
     - 6 min 18 s
     - 3.5 GB
     - each mode's constraints, three corners loaded
   * - ``handoff-top`` (top-20)
     - 8 min 29 s
     - 2.9 GB
     - each mode's constraints, three corners loaded

.. list-table:: Checks on the views of slice-9 and top-20
   :header-rows: 1

   * - check
     - slice
     - top
   * - signal pins in the abstract, the models, the netlist and each SPEF
     - 790 everywhere, as the netlist's ports
     - 1,258 everywhere, as the netlist's ports
   * - clock to output at 1.44 fF, WC / TC / BC
     - ``out_valid`` 476.6 / 355.5 / 286.3 ps
     - ``frag_ready`` 828.8 / 613.7 / 491.0 ps
   * - netlist and GDS
     - equal to the flow's final netlist and GDS
     - equal to the flow's final netlist and GDS
   * - SPEF
     - the resistances and capacitances of sign-off's extraction
     - the same
   * - constraints, ``func`` against ``shift``
     - ``scan_en`` and ``test_mode`` at 0 and 1, ``clk`` at 1,111 and
       10,000 ps
     - the same, and the scan false paths of ``func``

Each refusal of the targets was seen once on a bad input: a database that
does not exist, a slice view removed, one dated before the database, one
without its input limits, one rewritten during the run, and missing slice
views for the top. The extraction and model sessions were seen to refuse
two corners, and the extraction a database without via resistance.

Not checked
-----------

- The three SPEF files of a level hold the same extraction. The platform's
  rules file has one process corner, so the interconnect does not change
  with the corner, and sign-off reads one extraction at every corner too.
- The top-20 database was signed off against the slice's views written
  before the fixed input transition budget, while its hand-off models load
  the views written at it. The closure stage's database, ``close4``, was
  handed off later, and the checks above were not repeated on its views.
- No tool of the NIC has read the views. The top's models were compared
  with the routed top on the inputs and outputs named above only, and the
  slice's output arcs were not compared with the routed slice.
- The abstracts were not compared with the GDS pin shapes, and the GDS
  files were not checked again beyond their checksums. Their DRC and LVS are
  those of sign-off.
- The top's model inputs are written at an ideal edge. A slow edge from the
  NIC's driver lengthens the first stage inside the block beyond the model.
- Hold from ``u_slice1`` to the top at FF is +0.3 ps in flat timing on
  top-20, short of the plan's 6 ps, and ``make flat-timing`` fails there.
- Revision B's slice views were built from eco1-1, the signed-off ECO 1
  slice (``make -f flow/flow.mk handoff-slice HANDOFF_REVISION=B
  HANDOFF_SLICE_SOURCE=build/flow/rae_slice/results/asap7/rae_slice/eco1``,
  4 min 23 s, 3.6 GB). Their LEF abstract is byte for byte revision A's and
  their GDS is the ECO stage's, by checksum; the other checks above were not
  run on them. Revision B's top views wait for ECO 2's sign-off.
