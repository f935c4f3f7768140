Saltpond-RAE plan
=================

Saltpond-RAE is the remote-accumulate engine of the NIC. It takes accumulate
fragments from the 400 Gb/s fabric port, checks each origin's sequence, parks
fragments in one of four slices until their origin is next in canonical order
for their line, adds them in binary32 with round to nearest even, and writes
each completed line to the host interface. Every line is summed in ascending
origin order, so results are bitwise identical for any arrival order.

The pins, formats, registers and the behaviour that a testbench checks are in
the interface specification. This note covers the structure, clocking, power
and floorplan. The slice and top microarchitecture notes give the
cycle-level detail, and the floorplan note derives the sizes.

Targets
-------

.. list-table::
   :header-rows: 1

   * - item
     - target
   * - core clock ``clk``
     - 900 MHz (1.111 ns) at SS, 0.63 V, 100 C with 5% OCV; hold also at FF
   * - ``apb_pclk``
     - 100 MHz, asynchronous to ``clk``
   * - scan shift
     - 100 MHz on both clocks
   * - uncertainty
     - setup 30 ps, hold 10 ps
   * - port budgets (``func``)
     - fragment inputs 430 ps, ``frag_ready`` and ``credit_return`` 450 ps,
       ``lw_*`` and ``lw_ready`` 500 ps, APB 5 ns both ways
   * - throughput
     - 1 fragment per cycle at 4 lanes, for groups of any count. Above 4
       lanes the fragment port still takes at most 1 per cycle, and a slice
       still writes at most one line every 4 cycles.
   * - in-order latency
     - 18 cycles (interface specification, section Latency)
   * - Vt
     - LVT first, SLVT at most 28% of cells
   * - slice starting utilization
     - 46%
   * - top channels between slices
     - at most 12 um
   * - routing
     - slice M1 to M6, top M1 to M7, M8 and M9 for power
   * - static IR drop
     - 3% per rail in total: 0.5% in the slice, 2.5% at the top, 4 mW per
       SRAM macro

Structure
---------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - cells (estimate)
     - macros
   * - slice
     - ``rae_slice``
     - ``u_slice0`` to ``u_slice3``, hardened, one abstract
     - 28,000 each
     - ``u_rob0``, ``u_rob1``, ``u_psum0``, ``u_psum1``
       (``fakeram7_64x256``)
   * - top
     - ``rae_top``
     - the block
     - 16,000 of its own
     - ``u_seq_table`` (``fakeregfile_128x64``), ``u_group_table``
       (``fakeram_256x64``)

The size parameter is ``LANES``, the binary32 adders per slice, default 4.
A fragment takes ``BEATS`` = ceil(16 / ``LANES``) adder beats. ``LANES`` is set
by the default of ``rae_slice`` alone, because the slice is hardened and
instantiated without an override.

Top pipeline
------------

.. list-table::
   :header-rows: 1

   * - stage
     - unit
     - work
   * - T1
     - ``rae_ingress``
     - two-entry skid buffer at the pins, registered ``frag_ready``
   * - T2
     - ``rae_seq_check``, ``rae_group_table``
     - read the origin's sequence entry and the group descriptor in parallel
   * - T3
     - ``rae_seq_check``
     - verdict and write-back, with a read-after-write bypass for one origin
   * - T4
     - ``rae_steer``
     - centre spine register, holds for a stalled slice
   * - T5
     - ``rae_steer``
     - west and east band registers over the inner ends of the inner slices

The top-to-slice link is one 512-bit bus on each side of the centre with a
valid per slice. Each slice registers its ``in_stall`` and the top registers
it once more in the band, so no combinational ready crosses the strip. At most
four words arrive at a slice after its ``in_stall`` rises, and the slice's
ingress queue has eight entries.

``rae_merge`` keeps three 512-bit line buffers per slice, which cover the
credit round trip of the slice-to-top line link, so that lines of one
contributor leave at one per cycle. ``rae_credit`` merges each slice's freed
slot pulses with the top's credits for dropped fragments.

Slice pipeline
--------------

.. list-table::
   :header-rows: 1

   * - stage
     - unit
     - work
   * - S1
     - ``slice_ingress``
     - write the word into the ingress queue
   * - S2
     - ``slice_ingress``, ``slice_lines``, ``slice_credit``
     - line lookup, allocation, reuse check, admission to a reorder slot
   * - S3, S4
     - ``slice_pick``
     - choose a ready slot, advance its line's pointer, mark new ready slots
   * - S5, S6
     - ``slice_rob``, ``slice_psum``
     - read the fragment and the partial sum, or forward them
   * - S7 to S9
     - ``slice_combine``
     - ``LANES`` adders (``rae_fp32_add``), three stages
   * - S10
     - ``slice_psum``, ``slice_drain``
     - write the sum back, or hand the last contribution to the drain

Two loops are fixed by the architecture. The pick and the update of its
line's next-origin pointer take two cycles. A line's partial sum is back at
the adder input four cycles after it left, through one forwarding register.
A line may be picked again only when its previous sum will be exactly in the
forwarding register, or once that sum's write-back has landed.

The first contribution of a line is combined with -0 as its partial sum,
which returns it unchanged for every value but a NaN. The drain turns every
NaN into the canonical quiet NaN, so the result is the same as storing the
first contribution as it is.

A fragment that is refused at S2 (no free line entry, or no free slot) goes
back to the tail of the queue's lookup order, so a fragment behind it that is
next in order still goes ahead. This keeps the held-back slots of revision
B from hanging the queue.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - use
     - access
   * - ``u_seq_table``
     - ``fakeregfile_128x64``
     - expected sequence, duplicate and gap counts per origin
     - read at T2, write at T3; APB and the reset walk steal a cycle
   * - ``u_group_table``
     - ``fakeram_256x64``
     - group descriptors
     - read at T2; APB and the reset walk steal a cycle
   * - ``u_rob0``, ``u_rob1``
     - ``fakeram7_64x256``
     - reorder slots, elements 0 to 7 and 8 to 15
     - one write and one read per fragment
   * - ``u_psum0``, ``u_psum1``
     - ``fakeram7_64x256``
     - partial sums, elements 0 to 7 and 8 to 15
     - one read and one write per fragment

Every macro sits behind a ``rae_sram_*`` wrapper that registers its read data
beside the macro, because the macros' Liberty is typical-only (218 ps clock
to output, 240 ps with the 10% derate). Timing figures that rest on these
views are estimates. The project keeps its own simulation models of the
macros, since the shipped ones lack or misname ports.

Clocking
--------

- ``clk`` enters at the north centre. The top's tree is a trunk along the band
  to the four slice clock pins and the top's registers, balanced against the
  routed slice's insertion delay as measured flat at each corner. A slice
  whose inputs keep less setup slack than its outputs is then clocked up to
  four delay buffers later, and the closure's shift pass clocks a slice
  later again where the routed views read its inputs short (floorplan
  notes, Clock trees and Closure). Each slice builds
  its own tree from its north pin. SRAM clock pins hang on the register tree.
- Slice timing views are written one corner per session from an SDC without
  ``set_driving_cell``, because the clock port's driving cell otherwise adds
  about 25 ps to every arc and hides hold misses at the slice boundary. Each
  input's setup and hold in the views come from its own paths, the slow
  view's at the slice input transition budget of 250 ps, which each view
  gives as the input's ``max_transition`` (floorplan notes, Slice input
  transitions and Slice views).
- Hold at the slice boundary keeps 6 ps of margin in flat timing. The
  slice's views give each output its latest arc only, so the top's
  constraints derate them by 10% on the early side, which puts no output
  change later than flat timing does. Every pass of the top's closure stage
  then repairs each hold path into or out of a slice to 12 ps through the
  views, and the final stage's threshold swaps keep that margin (floorplan
  notes, Slice views and Closure).
- Clock gates are ``rae_clock_gate``, an ICG whose test enable is
  ``scan_en``, so every gated register shifts in mode ``shift``.
- ``apb_pclk`` clocks only ``rae_apb``, the APB side of the register
  handshake and ``irq``.

.. list-table:: Clock-domain crossings
   :header-rows: 1

   * - from
     - to
     - scheme
   * - ``rst_n`` pin
     - ``clk`` and ``apb_pclk``
     - two-flop synchronizer in each domain
   * - ``apb_presetn`` pin
     - ``apb_pclk``
     - two-flop synchronizer
   * - APB request
     - ``clk``
     - two-flop synchronizer; address, write flag and data held stable and
       qualified by it
   * - core acknowledge
     - ``apb_pclk``
     - two-flop synchronizer; read data and error held stable and qualified
       by it
   * - interrupt level
     - ``apb_pclk``
     - two-flop synchronizer, then the ``irq`` register

Resets
------

Both resets are asynchronous at the pins and synchronized in their own
domain. The synchronized reset is used as a synchronous reset, because no
ASAP7 scan flop has an asynchronous one. Minimum lengths, effects and the APB
behaviour during a core reset are in the interface specification, section
Resets. The core reset's minimum of six ``apb_pclk`` periods covers the APB
side's synchronizer (three periods in the worst phase) and one more access
phase, so an APB access that is waiting on the core always sees the reset
and ends with an error. The 256-cycle walk after it clears both tables, so a
group is disabled until software writes its descriptor.

Test
----

- Full scan. Flops are swapped to ``SDFH*`` by an odb script after the
  floorplan and stitched by location after global placement, one clock domain
  per chain, and no chain ends on a synchronizer's first stage.
- Chains: four per slice; the top has four core chains and one APB chain of
  its own, and passes the sixteen slice chains to its ports, 21 in all.
- In mode ``shift`` both clocks run at 10 ns with ``scan_en`` and
  ``test_mode`` at 1. The scan ports' budgets are 500 ps on ``scan_in`` and
  ``scan_out`` against ``clk`` for chains 0 to 3 and 5 to 20, and 5 ns
  against ``apb_pclk`` for chain 4, in both modes. ``scan_en`` and
  ``test_mode`` are static in each mode and have the 500 ps budget too.
- In mode ``shift`` the functional ports keep their ``func`` budgets, which
  are far inside the 10 ns period.

Power
-----

- The block's power is estimated at about 175 mW (1.3 W/mm2), of which
  72 mW is SRAM at 4 mW per macro.
- The slice grid has M1/M2 rails, M5 straps that cross the SRAMs' M4 supply
  bars, and M6 straps, which are its supply pins. The top adds M7 straps over
  everything, joined to the slices' M6 pins, and M8/M9 straps.
- Bumps: VDD and VSS bumps on a 50 um pitch for each rail, offset by half a
  pitch between the rails, each a 16 um square pad on the M9 straps. The top's
  IR-drop run feeds each rail at the bump pads, not at single points, since
  single points overstate the drop on the thin M9.
- The static drop is shared out: 0.5% in the slice from its M6 pins, 2.5% at
  the top from the bumps to the slice pins and the top's cells. The top's run
  must carry the slices' current as a load on their M6 supply pins, each
  slice's signed-off power spread over its pins; the run fails when the total
  load differs from the block's power.

Floorplan
---------

- Top: a 3.5:1 strip with, from west to east, ``u_slice0``, a channel,
  ``u_slice1``, the centre gap, ``u_slice2``, a channel and ``u_slice3``. The
  slices stand on the south edge with their pins facing a north band that
  carries the spine. The centre gap holds both top SRAMs and the ingress,
  check, merge and APB logic. The line-write pins lie on the south edge
  within the gap, because no horizontal layer is free over a slice.
- Slice: the reorder RAMs are stacked flush with the west edge with their
  pins facing east, the partial-sum RAMs flush with the east edge facing
  west, and the adder lanes fill the centre column between them. Ingress,
  line table, pick, credit and drain logic lie along the north edge under the
  pins.
- The floorplan note derives the slice core, the top outline, the centre gap,
  the channels and the band height from the first synthesis and a count of
  every band wire.

Revision B
----------

Revision B is the next stepping, made of two ECOs on the routed and signed-off
databases of revision A. The frozen RTL and scripts stay as they are, so
that make still rebuilds revision A, and each ECO is a script on the
database with its RTL change kept as a patch. The behaviour at the pins is
in the interface specification, section Revision B, and the cycle-level
detail in the microarchitecture notes of the slice and the top.

.. list-table::
   :header-rows: 1

   * - ECO
     - level
     - units
     - change
     - new flops
     - instances (estimate, budget)
   * - 1
     - ``rae_slice``
     - ``slice_credit``, ``slice_lines``
     - a fragment that is not next is admitted only while fewer than 60
       slots are in use
     - none
     - about 15, budget 1,653 (2% of the 82,657 instances of run slice-9, fill and taps aside)
   * - 2
     - ``rae_top``
     - ``rae_merge``, ``rae_regs``
     - ``NONFINITE`` flag, cause bit 4, ``ID`` revision 2
     - 3
     - about 70, budget 1,214 (2% of the 60,700 instances of run top-20,
       fill and taps aside)

ECO 1 changes the S2 admission decision only. The slot count is compared in
``slice_credit``, and ``slice_lines`` joins the result with the existing
next-in-order signal of the word in S2. It changes the slice's accept stall
and its credit count in this way:

- Accept stall. In revision A a word is refused at S2 only when its line
  finds no free line entry. ECO 1 adds a second refusal. A fragment that is
  not next is refused while 60 or more slots are in use, and it waits in the
  ingress queue with its credit held, as any refused word does. The last
  four free slots therefore only ever take next fragments.
- Credit count. Each slice's 64 credits are split at the sender into 60
  for any fragment and four for fragments that are ready, or that the checks
  will drop. The split replaces sender rule 5.

``in_stall``, ``credit_free`` and the 64 credits per slice stay as they are.
The slice's pins are frozen, and keeping the credit protocol lets the top
stay unchanged for ECO 1. The slice still frees one credit per slot and per
drop. It has no way to mark the last four credits, and needs none, because
only the sender knows which fragments are ready. ``in_stall`` guards the
ingress queue. A word is held back only while 60 or more slots are in use,
and it holds one of the 64 credits itself, so at most four wait in the queue
and its depth and four-word margin still suffice. The Murphi models check
the split with and without the slice's part, and the models note records
what each part contributes.

ECO 2 detects the non-finite line on the output register of ``rae_merge``
and sets the cause in ``rae_regs``. Its three flops (``event_nonfinite``,
``int_status[4]``, ``int_enable[4]``) sit beside ``event_line`` and the
existing interrupt registers in the centre gap, on the ungated core clock
leaves that clock those registers, and join the top's core scan chains.
The ``ID`` revision field moves from 1 to 2 in the same ECO, so software
can tell the revisions apart.

Revision B is both ECOs together. ECO 2 is applied only to the top database
whose four slices carry ECO 1, and it is signed off there, with the views
and GDS of the ECO 1 slice. No database carries ECO 2 without ECO 1, so
``ID`` revision 2 always means both. If ECO 1 is not released, ECO 2
waits with it. A stepping with ECO 2 alone would need a
revision value, databases and a sign-off of its own, and none is planned.

Outlines, pins, macros and the power grid are fixed for both. Both levels
keep placement room beside the changed units, and the flush of every scan
chain is run again on each ECO's netlist, since the top's core chains
grow by three flops in all.
