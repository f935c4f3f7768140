Slice microarchitecture
=======================

A slice takes every fragment word for its lines into an ingress queue, looks
up the fragment's line, parks it in one of 64 reorder slots and releases it
when its origin is the next one of its line. A released fragment is read
from the reorder RAMs (or taken straight from the queue), added in ``LANES``
adders to the line's partial sum in ``BEATS`` = ceil(16 / ``LANES``) beats,
and the sum is written back to the partial-sum RAMs or, for the line's last
contribution, handed to the drain. What is seen at the ports is given in the
interface specification, section Slice ports. These notes record how the
RTL (``rae_slice`` and the ``slice_*`` units) meets it.

Pipeline
--------

Edges are counted from the edge at which the top accepts the fragment
(edge 0). The slice writes the word into its queue at edge 5. The table
gives the registers loaded at each edge for beat 0 of a fragment that is
next in order and meets no contention. Beat *b* follows *b* edges later.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
     - unit
     - registered at this edge
   * - 5
     - S1
     - ``slice_ingress``, ``slice_lines``
     - queue entry (data, tag) and the entry's line lookup, made on ``in_tag``
       at the pins
   * - 6
     - S2
     - ``slice_ingress``, ``slice_lines``, ``slice_pick``
     - admission into a slot, line allocation on a miss, or a reuse drop
   * - 7
     - S3
     - ``slice_pick``
     - the chosen slot (pick register)
   * - 8
     - S4
     - ``slice_pick``, ``slice_lines``
     - line pointer, slot marking, issue register with the RAM read addresses
   * - 9
     - S5
     - ``slice_rob``, ``slice_psum``
     - RAM read sampled, write-buffer compare result, fetch register
   * - 10
     - S6
     - ``slice_rob``, ``slice_psum``
     - RAM read data in the wrappers, queue forwarding register, operand
       control
   * - 11 to 13
     - S7 to S9
     - ``slice_combine``
     - the three stages of ``rae_fp32_add``
   * - 14
     - S10
     - ``slice_psum``
     - forwarding register and the partial-sum write buffer
   * - 15
     - 
     - ``slice_drain``
     - line buffer, for a last contribution

At 4 lanes the last beat reaches S10 at edge 17, and a line completed by
the fragment leaves on ``out_*`` at edges 19 to 22 when the drain holds a
line credit. The operand select between the S6 registers and the adder input is
a single AND-OR level with its selects decoded one cycle earlier, because it
counts against the adder's first stage.

The pick loop is two cycles, and a pick also blocks the next ``BEATS`` - 1
cycles because the adders take one beat per cycle. Every pick issues its
beats on consecutive cycles, so the combine pipeline never stalls.

Tables
------

.. list-table:: Ingress queue, 8 entries (``slice_ingress``)
   :header-rows: 1

   * - field
     - bits
     - use
   * - data, tag
     - 512, 85
     - the word as it arrived, clock gated per entry
   * - valid, admitted, hold
     - 3
     - entry in use, has a slot, is being forwarded to the adders
   * - pending
     - 2
     - half still to be written to ``u_rob0`` or ``u_rob1``
   * - slot
     - 6
     - reorder slot once admitted
   * - hit, line
     - 7
     - line lookup, kept current at every edge

Entry numbers wait for S2 in a FIFO of eight 3-bit places. Its head is held
in a look register with its lookup, origin and entry number, so S2 starts
from flops. A fragment that cannot be admitted goes to the tail, behind a
word arriving in the same cycle, and the next entry is looked up in the next
cycle. An entry is freed when both halves are written to the RAMs, when its
forwarding has ended, or one cycle after a reuse drop. ``in_stall`` is
registered and is high while four or fewer entries are free.

.. list-table:: Line table, 64 entries (``slice_lines``)
   :header-rows: 1

   * - field
     - bits
     - use
   * - valid
     - 1
     - line open in the slice
   * - key
     - 38
     - group and line address bits [31:2]
   * - count, host
     - 8, 32
     - contributor count and host line address, latched at allocation
   * - pointer
     - 8
     - next origin to combine

Key, count and host are clock gated per entry. The line entry of a line is
also its partial-sum address. An entry is released in S4 of the pick that
takes the line's last contribution, and its host address goes with the
reservation to the drain.

.. list-table:: Reorder slots, 64 entries (``slice_pick``)
   :header-rows: 1

   * - field
     - bits
     - use
   * - valid
     - 1
     - slot in use, also its RAM address
   * - taken
     - 1
     - picked, waiting for its last beat to be fetched
   * - ready
     - 1
     - origin equals the line's pointer
   * - line, origin
     - 6, 7
     - line entry and origin rank
   * - first, last
     - 2
     - origin 0, and last contribution of its line
   * - age
     - 4
     - cycles since the line was last picked, saturating
   * - entry, written
     - 3, 2
     - queue entry and halves already in the RAMs

Line, origin, first, last and entry are written only at admission and are
clock gated per slot.

Bypasses
--------

- S1 lookup. ``in_tag`` is compared with the 64 line keys at the pins, and
  every waiting entry keeps its hit and line. At each edge the stored lookups
  are corrected for the line allocated (same key) and the line released
  (same line entry) at that edge.
- S2 pointer. A pick in S3 has not yet written its line's pointer. When it is
  for the same line, S2 classifies against the pick's origin + 1.
- S4 marking. The marking compares all 64 slots with the picked line and the
  next origin. A slot admitted at the previous edge is in the table by then,
  so a fragment that reaches S2 during its line's pointer update is marked.
- Queue forwarding. S4 reads the slot's written bits. Unless both halves are
  in the RAMs, the fragment is taken from its queue entry. The queue entry is
  held until the last beat has been fetched, and its remaining RAM writes are
  cancelled. A forwarded beat is read through the queue's write selector of
  each half that holds its elements, so those halves are not written in that
  cycle.
- Partial sum, age 4. The previous sum of the line is in the S10 forwarding
  register exactly when the beat is at the adder input.
- Partial sum, write buffer. A RAM read that meets a pending write of its own
  line takes the buffer's contents, captured in the read cycle.
- First contribution. Origin 0 is added to -0.0 (0x80000000), which returns
  every value except a NaN unchanged. NaNs are canonicalized in the drain.

Same-line spacing
-----------------

A line may be picked again only at age 4 or at the settle age. Half *h* of
the partial sum is complete in its write buffer at E + 7 + last(*h*) for a
pick at edge E, and a pick at E + *d* presents its read of that half in the
cycle starting at E + *d* + 1 + first(*h*). The compare sees the buffer when
*d* is at least 6 + last(*h*) - first(*h*). Between age 4 and the settle age
the sum is still inside the adders.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - ``BEATS``
     - beats of elements 0 to 7
     - beats of elements 8 to 15
     - settle age
   * - 4
     - 4
     - 0, 1
     - 2, 3
     - 7
   * - 5
     - 4
     - 0, 1
     - 1 to 3
     - 8
   * - 6, 7
     - 3
     - 0, 1
     - 1, 2
     - 7
   * - 8
     - 2
     - 0
     - 1
     - 6

Each RAM half is read on its first beat and the wrapper holds the data until
the next read, which is at least ``BEATS`` cycles later. A slot that becomes
ready at admission gets its age from a history of the last picks, so it
waits like a slot marked in S4. At fewer than 4 beats the same line is
picked at most every 4 cycles, and other lines fill the cycles between.

Hazards
-------

.. list-table::
   :header-rows: 1

   * - hazard
     - resolution
   * - a fragment that is not admitted blocks the ones behind it
     - it goes to the tail of the lookup FIFO, and admission is decided per
       fragment in ``slice_credit``
   * - a completion meets a full line write side
     - the pick releases a last contribution only while fewer than three
       lines are held in the drain or between S3 and the drain, not counting
       a line whose first beat leaves in that cycle
   * - a same-line pick meets a sum still in the adders, or a read meets the
       older RAM contents
     - picks only at age 4 (forwarding register) or from the settle age (write
       buffer compare or RAM)
   * - a write-back and a read on one RAM
     - the read goes first, and the write waits in its buffer, which the read
       is compared against
   * - queue writes take a release read's RAM cycle
     - release reads go first. The queue writes a half only in a cycle
       without a read, known one cycle ahead, and the fragment in S4 is left
       out of the choice
   * - a fragment reaches S2 while its line's pointer changes
     - S2 bypass from the pick in S3 and the marking in S4
   * - a forwarded fragment never frees its slot
     - every slot is freed when the fetch of its last beat ends, from the RAM
       or from the queue
   * - a freed line entry is reused while its last slots wait to be freed
     - taken slots are left out of the reuse compare and the marking
   * - a freed slot and a reuse drop in one cycle
     - a counter in ``slice_credit`` returns one credit per cycle
   * - two back-to-back fragments open the same line
     - the allocation at an edge is compared with every waiting entry's key

Reuse drops are decided in S2 whether or not a slot is free. A fragment of
a line released in S3 in the same cycle is dropped, and one looked up after
the release opens a new line.

Drain
-----

``slice_drain`` has three 512-bit line buffers, filled from the S10 register
in the order the lines complete. A line credit is taken when beat 0 leaves,
and the four beats leave on consecutive cycles, with NaN elements replaced by
0x7FC00000. The slice starts with 3 line credits. A line that is being sent
has left its buffer within four cycles, before the sums of any later pick
arrive, so three buffers cover every held line. At 4 lanes one line leaves
every 4 cycles, the rate of one-contributor lines.

``stat_open_lines`` counts the open line entries and the lines held in the
drain or on the way to it, ``stat_rob_used`` the slots in use. Both are
registered.

Resources
---------

The counts are from a synthesis at 4 lanes without buffering (yosys
``synth -flatten``, then ``abc`` onto the ASAP7 LVT cells), and are estimates
until the flow's own synthesis.

.. list-table::
   :header-rows: 1

   * - item
     - count
   * - cells, without buffering
     - about 53,000
   * - flops
     - about 17,700
   * - clock gates
     - 156
   * - ``fakeram7_64x256``
     - 4 (``u_rob0``, ``u_rob1``, ``u_psum0``, ``u_psum1``)
   * - ``rae_fp32_add``
     - ``LANES``

.. list-table:: Flops by unit at 4 lanes
   :header-rows: 1

   * - unit
     - flops
     - main contents
   * - ``slice_ingress``
     - about 5,000
     - 8 queue entries of 597 bits
   * - ``slice_lines``
     - about 5,600
     - 64 line entries of 87 bits
   * - ``slice_pick``
     - about 1,900
     - 64 slots, pick, issue and fetch registers
   * - ``slice_psum``
     - about 1,700
     - write buffers, read bypass, RAM read registers, forwarding register
   * - ``slice_drain``
     - about 1,800
     - three line buffers with host addresses
   * - ``slice_rob``
     - about 1,200
     - RAM write and read registers, forwarding register
   * - ``slice_combine``
     - about 600
     - adder stages

At 8 lanes the slice has about 18,500 flops.

Build notes
-----------

Verilator lint (``--lint-only -Wall``) is clean at every ``LANES`` from 4 to
8 with two waivers for ``rae_slice``. ``scan_in`` and ``test_mode`` have no
load before scan insertion, so the rule ``UNUSEDSIGNAL`` is waived for these
two ports only.

- The wide selects (lowest free slot, free line entry, round-robin choice,
  one-hot to index) are written as log-depth prefix trees and AND-OR
  reductions, because a chain of muxes or a carry chain would put 64 gates on
  S2 or S3.
- Counters that follow a late S2 decision (lookup FIFO, slots in use) add
  both outcomes ahead of the decision, and ``in_stall`` counts the queue in
  thermometer code.
- Timing has not been run on this RTL. After a balanced AIG mapping the
  deepest path of the slice's own logic is about 26 two-input levels (S2
  lookup correction into the look register), and the adder's first stage
  with the operand select is about 39.

Revision B admission
--------------------

ECO 1 changes one decision, the admission in S2, and adds no flop. The
interface specification (section Revision B) gives the rule at the pins.
Here is where it sits in the RTL.

Two existing signals carry everything the rule needs, both valid in the S2
cycle of the word in the look register:

- ``stat_rob_used`` (``slice_pick``) is the registered count of valid slots.
  A slot admitted at the previous edge is in it, and a slot freed in the
  current cycle (``slot_freed``) still counts until the next edge.
- ``admit_ready`` (``slice_lines``) tells that the word is next. For a hit it
  is ``at_pointer``, the compare of ``look_origin`` with the line's pointer,
  or with ``pick_origin`` + 1 when the pick register holds the same line. For
  a miss it is ``look_origin == 0``. The slot is loaded ready from the same
  signal, so a word admitted as next is picked without a marking.

The patch is this:

- ``slice_credit`` gets a second output, ``general_ok``, high while
  ``slots_used`` (``stat_rob_used``) is below 60. It decodes as
  ``~slots_used[6] & ~&slots_used[5:2]``, straight from flops. ``admit_ok``
  (below 64) stays.
- In ``slice_lines`` the hit term of ``admit`` gains
  ``& (general_ok | at_pointer)``. ``alloc_valid`` and the miss term of
  ``admit`` gain ``& (general_ok | look_origin == 7'd0)``.

``at_pointer`` is kept out of ``alloc_valid`` on purpose. ``alloc_valid``
drives the lookup correction of every queue entry, the deepest S2 path, and
a miss is next exactly when its origin is 0, which the look register gives
directly. ``at_pointer`` is as deep as ``below``, which ``admit`` already
waits for, so the hit term grows by one AND-OR level.

A word that is held back has ``admit`` and ``drop`` low, so the existing
refusal path handles it. ``requeue`` puts it at the tail of the lookup FIFO
behind a word arriving in the same cycle. No line entry is allocated. The
free slot's fields are loaded with ``slot_valid`` low, as for any refusal,
``stat_rob_used`` does not move, and no credit is returned. The reuse
compare (``drop``) is decided before admission, so a reuse is dropped at any
count.

Nothing else changes. ``credit_free``, the owed-credit counter and
``in_stall`` are untouched. While the sender keeps its credits, held-back
words number at most 64 minus the slots in use, so at most four wait in the
queue, and the queue's margin of four arriving words stands.

The bench can check these at every edge:

- Slots with ``slot_valid`` set and ``slot_taken`` and ``slot_ready`` clear
  never number more than 60. Such a slot can only be made by an admission
  with ``admit_ready`` low, and a ready slot stays ready until it is taken.
- A word with ``admit_ready`` high is never refused while ``stat_rob_used``
  is below 64 and its line has an entry or a free one.
- A word with ``admit_ready`` low is refused in every cycle in which
  ``stat_rob_used`` is 60 or more, and the slot count and credit return do
  not move for it.
