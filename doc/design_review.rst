Saltpond-RAE design review
==========================

The plan was reviewed before design work by working concrete cases through
it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, clock and power plans, and the design's own hazards.
Each finding below gives the failing case, its severity, the fix now in the
specification, and the test or run that covers it. A second round (C1 to C5)
came from reading the plan and the requirements again; it was checked
against the design as it stands.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 45 8 25 17

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - The next-in-order test of the deadlock-avoidance revision is known only
       at S2, while several words are already in flight from the top's hold
       point. Behind a single stall signal, a stalled slice also holds the
       fragment that the revision must admit.
     - high
     - Every word enters an ingress queue sized for the words in flight; each
       fragment is classified after its line lookup and admitted on its own.
       ``in_stall`` guards the queue and the top holds at T4.
     - bench ``one_slice`` (sending beyond one slice's credits); Murphi
       message model
   * - R2
     - With ``lw_ready`` low and the merge buffers full, a line waiting in the
       drain and a second completion reaching S10 collide, and a line is lost.
     - high
     - The pick releases a line's last contribution only when the drain has
       room, counting completions between S3 and S10.
     - bench ``backpressure``; Murphi pipeline model
   * - R3
     - A core reset of a few cycles during an APB access hangs the bus: the
       APB side never sees it and the core ignores the old request.
     - high
     - The core reset's minimum length is also given in ``apb_pclk``
       periods, and the APB side ends a waiting access with
       ``apb_pslverr`` when its copy of the core reset asserts.
     - bench ``reset_sweep`` (minimum-length core reset in each cycle of an
       APB transfer); Murphi message model
   * - R4
     - A descriptor rewritten while its group has open lines leaks line
       entries, slots and credits, or completes a line early.
     - high
     - Descriptors change only while the group is idle (sender rule 3), the
       slice reports open lines, and count and host line are latched at
       allocation.
     - bench ``groups``
   * - R5
     - The reset walk undoes a table write made in its first cycles.
     - medium
     - Table commands complete with ``apb_pslverr`` until the walk ends.
     - bench ``resets`` (table access in the first cycle after the reset and
       during the walk)
   * - R6
     - The partial-sum loop is safe only at exactly four cycles' spacing; at
       five a contribution is lost, at six reads and writes meet on a
       single-port RAM.
     - high
     - Re-pick only into the forwarding register or after the write-back has
       landed; forwarding covers the adder output to the completed write; a
       delayed write waits in a one-entry buffer that reads compare against.
     - bench ``pipeline`` (same-line fragments at spacings 1 to 16); Murphi
       pipeline model
   * - R7
     - Ingress writes with priority take a release's second RAM read, and the
       combine pipeline cannot stall. At 8 lanes a write of both halves never
       finds a free cycle.
     - high
     - Release reads have priority; the queue writes each half when its RAM
       is free and can forward to the pick.
     - bench ``one_slice`` (all traffic to one slice, out of order); RTL
       built at 4 and 8 lanes (slice notes)
   * - R8
     - One merge buffer per slice limits line return to 0.5 to 0.67 fragments
       per cycle with one-contributor lines.
     - high
     - Three line buffers per slice, ``out_credit`` once per freed buffer.
     - bench ``workload``
   * - R9
     - A fragment reaching S2 while its line's pointer is updated in S3/S4
       reads the old pointer and is never marked ready.
     - high
     - S2 lookups are compared with the picks in S3 and S4, and the slot
       admitted in S2 joins the S4 marking.
     - bench ``pipeline`` (same-line fragments two cycles apart); Murphi
       pipeline model
   * - R10
     - The north band overflows its 70% track rule once the APB and test
       wires are counted and a band register sits over an outer slice.
     - high
     - Band registers over the inner ends of the inner slices, band height
       from a count of every wire.
     - first top placement and global route (floorplan note)
   * - R11
     - A 150 um slice cannot start at 46% utilization with its RAMs and
       flops.
     - medium
     - Slice core sized from the first synthesis's cell and flop counts.
     - first slice synthesis and floorplan (run record)
   * - R12
     - The top's IR-drop share does not close with one source point per bump.
     - medium
     - 0.5% in the slice and 2.5% at the top; bumps as pad areas on M9 at a
       stated pitch.
     - signoff ``ir`` at both levels
   * - R13
     - A top tree balanced to the slice's timing model breaks hold on the
       short slice-to-top paths, since the model overstates the latency.
     - medium
     - Balance against the routed slice's latency measured flat at each
       corner; views without ``set_driving_cell``, one corner per session;
       about 6 ps of hold margin in the slice.
     - flat timing script at FF on the routed levels
   * - R14
     - A fragment that bypasses the reorder RAM read never frees its slot, so
       each slice stalls after 64 in-order fragments.
     - medium
     - A slot is freed when its second half is consumed, from the RAM or from
       the queue.
     - bench ``workload``

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 5 45 8 25 17

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - C1
     - An origin that runs one reduction ahead sends two contributions to
       one open line. Both are parked under the same line, either can be
       picked, and the other stays tagged with a line slot that a later line
       reuses.
     - high
     - Sender rule 2 (one contribution per origin per line, reuse only after
       the line's write). The slice drops, at S2, an origin below the line's
       pointer or already parked, counts it, raises ``REUSE_DROP`` and
       returns its credit.
     - bench ``reuse``
   * - C2
     - With the reserved-slot revision, a refused fragment at the head of the
       ingress queue blocks a next-in-order fragment behind it, so no slot is
       ever freed.
     - high
     - A refused fragment goes back to the tail of the queue's lookup order,
       so the next entry is looked up in the following cycle. The queue has
       four entries beyond the in-flight allowance.
     - Murphi pipeline model; bench ``stall`` (a refused fragment with a
       next-in-order one behind it)
   * - C3
     - After power-up the group table holds random descriptors, so a
       fragment of a group that was never written can pass and be written
       to a random host line.
     - high
     - The reset walk also writes 0 to all 256 descriptors, and
       ``frag_ready`` stays low until both tables are clear.
     - bench ``groups`` (random descriptors, then a core reset); gate-level
       runs from random memory contents
   * - C4
     - The top's IR-drop run sees only the top's own current if the slices
       are abstracts without load, so a large drop would read as small.
     - medium
     - The top run loads each slice's signed-off power on its M6 supply pins
       and fails when the total load differs from the block's power.
     - top IR-drop run (not built yet)
   * - C5
     - It was not defined whether a fragment dropped by the group check
       advances its origin's expected sequence, and the two readings need
       opposite recovery by the sender.
     - medium
     - A matching sequence always advances, even when the group check drops
       the fragment; a retry needs a new sequence number.
     - bench ``sequence``; reference model

Revision B
----------

Revision B's plan was reviewed in the same way, by working cases through
the plan's section on the ECOs, the whole interface specification, and the
revision B sections of the slice, top and models notes. It found no fault in
the credit bound, in admission under the split, in the top's pipeline with
four held-back words, in the timing of the next-origin test, in the set,
clear, reset and detect behaviour of ``NONFINITE``, or in the ECO budgets.
It did not check the timing of the new S2 term and of the detect cone, the
patches' instance counts, or the scan chain lengths after the ECOs. Those
are left to each ECO's sign-off and to the scan flush run on each ECO's
netlist.

.. list-table::
   :header-rows: 1
   :widths: 5 45 8 25 17

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - B1
     - "Ready" was defined per group and line address. Slice 0, count 2:
       lines X1 to X4 get origins 0 and 1 and are written. Origin 1 of 60
       other lines is parked on general credits, then origin 1 of X1 to X4
       goes on the last four credits as "ready", since origin 0 was once
       sent there. None is next, all four are held back, and the slice holds
       all 64 credits for good. The same order also breaks rule 5, so a
       revision B sender could not drive revision A.
     - high
     - Ready is counted per line: every lower origin sent since the line
       last opened, the line opening at its first fragment after its
       previous write (the count of rule 4). Both models' senders already
       counted readiness this way, and the models note says so.
     - Murphi ``protocol_b``, ``protocol_b_three``, ``pipeline_b``; known
       failure ``protocol_b_ready_address``; bench run
       ``+test=reuse,readiness``, ``readiness`` parts 1 and 2
   * - B2
     - The sender's state across a core reset was not given. Origin 0 of
       X1 to X4 is sent, one accepted in the edges after ``rst_n`` falls,
       and all are lost in the reset. A sender that still counts them as
       sent repeats B1's stall after the walk, and read literally rules 2 and
       4 kept every lost line open for good.
     - medium
     - When ``rst_n`` rises the sender starts afresh in both revisions:
       credits, sequences, open lines and sent contributions. Every
       fragment sent before then counts as never sent.
     - Murphi ``protocol_b`` (one core reset); known failure
       ``protocol_b_ready_reset``; bench run ``+test=reuse,readiness``,
       ``readiness`` part 3
   * - B3
     - A sequence-table write could race fragments of that origin, so the
       sender could not know which fragments pass. Origin 0 of X1 to X4
       meets a rewrite of its entry and is dropped, while the sender counts
       it as sent and spends the last four credits on origin 1 of those
       lines. The reverse, a fragment sent on a last credit as a drop that
       passes, parks a fragment that is not ready.
     - medium
     - Rule 3, in both revisions: an origin's sequence entry is written only
       while no fragment of that origin is between the pins and its
       sequence check, with a way to see that from the entry. The race
       keeps its order-free outcome.
     - bench run ``+test=pipeline,sequence_rewrite``, part 1 only (the
       models have no sequence-table writes, and the bench does not yet
       have the rewrite racing a stream of the origin)
   * - B4
     - ECO 1 is meant to change the slice's accept stall and credit count,
       but the plan kept ``in_stall``, ``credit_free`` and the 64 credits
       per slice, and nothing tied the two.
     - medium
     - The plan now says that the accept stall which changes is the S2
       admission (a fragment that is not next is refused at 60 slots or
       more), and the credit count the sender's split into 60 general and
       four ready credits. The pins, ``in_stall`` and the 64 credits stay,
       because the pins are frozen and the top stays unchanged for ECO 1.
       No design change.
     - Murphi ``protocol_b_split``, ``pipeline_b_split``; bench run
       ``+test=stall,register_bits``, ``stall`` revision B parts 1 and 2
   * - B5
     - Bits [31:5] of ``INT_STATUS`` and ``INT_ENABLE``, and the unused
       bits of ``STATUS`` and ``SLICE_STATUS``, had no read value and no
       write effect. ``INT_ENABLE`` written with 0xFFFFFFFF had no value to
       read back.
     - medium
     - In both revisions a bit with no listed field, or listed as reserved,
       reads 0 and ignores writes. ``TABLE_CMD`` is the exception. This is
       what the RTL of both revisions does.
     - bench run ``+test=stall,register_bits``, ``register_bits`` part 1
   * - B6
     - A revision A driver that writes ``INT_ENABLE`` with 0x1F or all ones
       and clears only the causes it knows (0xF) enables ``NONFINITE`` on
       revision B. After the first line with a NaN, ``irq`` stays high.
     - medium
     - Reserved register bits are written as 0, in both revisions. Revision
       B notes that a driver which does not handle ``NONFINITE`` leaves
       ``INT_ENABLE`` bit 4 at 0.
     - bench run ``+test=stall,register_bits``, ``register_bits`` part 2
   * - B7
     - The ``ID`` revision came with ECO 2 but was said to stand for ECO 1
       too. If ECO 1 were held back, a top with ECO 2 would read revision
       2 while its slices admit as in revision A.
     - low
     - Revision B is both ECOs together. ECO 2 is applied only to the top
       whose slices carry ECO 1 and is signed off there. No build carries
       ECO 2 alone, and one would need its own revision value and sign-off.
     - revision B sign-off of the top (its slices are the ECO 1 slice);
       bench run ``+test=stall,register_bits``, in which ``register_bits``
       reads ``ID`` 0x5241_0204 in the same simulation in which ``stall``
       checks revision B's admission
