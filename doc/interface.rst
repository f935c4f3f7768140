Saltpond-RAE interface
======================

Saltpond-RAE sums accumulate fragments from many origins into 64-byte lines
and writes each completed line to the host interface. Every line is summed in
ascending origin order, so the written line is bitwise identical for any
arrival order. This note gives what is seen at the pins of ``rae_top`` and
``rae_slice`` and in the register map, fully enough to build a testbench
from. The plan (the specification's architecture part) gives the pipeline,
floorplan and clocking.

The engine ships in two revisions, told apart by the revision field of
``ID``. The sections up to Slice ports describe revision A. Revision B
changes the slice's admission and the sender's credit rule, and adds a
non-finite line flag at the top. Section `Revision B`_ gives every point in
which it differs, and everything else binds both revisions.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - signal
     - description
   * - ``clk``
     - core clock, 1.111 ns (900 MHz)
   * - ``apb_pclk``
     - APB clock, 10 ns, asynchronous to ``clk``. At most 100 MHz, with a
       period longer than three ``clk`` periods.
   * - ``rst_n``
     - core reset, active low, asynchronous at the pin, synchronized in the
       ``clk`` domain by two flops and used as a synchronous reset
   * - ``apb_presetn``
     - APB reset, active low, asynchronous at the pin, synchronized in the
       ``apb_pclk`` domain by two flops
   * - ``scan_en``, ``test_mode``
     - both 0 in mode ``func``; both 1 in mode ``shift``, where both clocks
       run at 10 ns

Both clocks must run while their reset is asserted. ``apb_pclk`` may stop
between accesses, and ``irq`` changes only on its edges.

Top ports
---------

All ports except APB and test are timed on ``clk``. Valid/ready pairs
transfer a word at a rising edge where both are high. The sender may lower
``frag_valid``, or change the offered word, before it is taken.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``frag_valid``
     - in
     - 1
     - a fragment is offered
   * - ``frag_header``
     - in
     - 64
     - fragment header, see `Fragment format`_
   * - ``frag_data``
     - in
     - 512
     - element *i* (binary32) at bits [32i+31:32i]
   * - ``frag_ready``
     - out
     - 1
     - registered; the engine takes the offered fragment
   * - ``credit_return``
     - out
     - 4
     - bit *s* pulses for one cycle for each credit of slice *s*
   * - ``lw_valid``
     - out
     - 1
     - a completed line is offered; held with its address and data until
       taken
   * - ``lw_addr``
     - out
     - 32
     - host line address (64-byte lines)
   * - ``lw_data``
     - out
     - 512
     - element *i* of the line at bits [32i+31:32i]
   * - ``lw_ready``
     - in
     - 1
     - the host interface takes the line
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - APB3 control, on ``apb_pclk``
   * - ``apb_paddr``
     - in
     - 12
     - byte address; bits [1:0] are ignored
   * - ``apb_pwdata``
     - in
     - 32
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - read data, valid while ``apb_pready`` is high in the access phase
   * - ``apb_pready``
     - out
     - 1
     - ends the access phase; low for wait states
   * - ``apb_pslverr``
     - out
     - 1
     - error response, valid with ``apb_pready``
   * - ``irq``
     - out
     - 1
     - level interrupt, from a register in the ``apb_pclk`` domain
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 21
     - scan chains: 0 to 3 core, 4 APB, 5 + 4s + c is chain *c* of slice *s*;
       shifted and read only in mode ``shift``, at 10 ns. In ``func``
       ``scan_in`` is not captured and ``scan_out`` is undefined.

Fragment format
---------------

.. list-table::
   :header-rows: 1

   * - header bits
     - field
   * - [31:0]
     - line address in 64-byte lines; bits [1:0] select the slice
   * - [39:32]
     - reduction group
   * - [55:40]
     - sequence
   * - [62:56]
     - origin rank
   * - [63]
     - reserved, sent as 0 and ignored by the engine

A line is identified by its group and line address. Its contributors are
origins 0 to *count* - 1, where *count* is the group's contributor count.

Group descriptor and sequence entry
-----------------------------------

.. list-table:: Group descriptor, one 64-bit word per group in ``u_group_table``
   :header-rows: 1

   * - bits
     - field
   * - [31:0]
     - target base, in host lines
   * - [39:32]
     - contributor count, 1 to 128; 0 disables the group
   * - [63:40]
     - reserved, written as 0, read back as written

A count above 128 is treated as 128.

.. list-table:: Sequence entry, one 64-bit word per origin in ``u_seq_table``
   :header-rows: 1

   * - bits
     - field
   * - [15:0]
     - expected sequence
   * - [31:16]
     - duplicate count, saturating at 0xFFFF
   * - [47:32]
     - gap count, saturating at 0xFFFF
   * - [63:48]
     - reserved, written as 0; the engine writes 0 here

Checks on arrival
-----------------

Each accepted fragment is checked in this order:

1. Sequence. If the sequence equals the origin's expected value, the fragment
   passes and the expected value advances by one (mod 2^16). Otherwise it is
   dropped and the expected value is unchanged. The drop is a duplicate when
   (expected - sequence) mod 2^16 lies in 1 to 2^15, and a gap otherwise. Each
   drop increments the origin's count in its entry and the block's counter,
   and sets its interrupt cause.
2. Group. A fragment that passed step 1 is dropped when its group's count is
   0 or its origin is not below the count, counted in ``CNT_GROUP_DROP``, and
   sets cause ``GROUP_DROP``. The expected sequence has advanced all the same,
   so a sender that retries such a fragment must use a new sequence number.
3. Reuse. In the slice, a fragment is dropped when its origin has already
   been combined into the open line (origin below the line's next-origin
   pointer) or a fragment of the same origin is already parked for that line.
   It is counted in ``CNT_REUSE_DROP`` and sets cause ``REUSE_DROP``.

Every dropped fragment returns its credit to the slice that its line address
selects. A fragment that passes all three is combined into its line.

Arithmetic
----------

The first contribution of a line (origin 0) is stored as it is. Each later
contribution, in ascending origin order, is added element by element with
IEEE 754 binary32 addition, round to nearest even, with subnormal inputs and
results kept. An exact zero sum of operands of opposite sign is +0. Every
element of a completed line that is a NaN is written as the canonical quiet
NaN 0x7FC00000, including lines with one contributor. The completed line is
written to host line *target base* + *line address* (mod 2^32), with the base
and count read when the line's first fragment reached its slice.

Credits and flow control
------------------------

- The sender holds a credit count per slice. It sets the count to 64 for each
  slice when ``rst_n`` rises and ignores ``credit_return`` while ``rst_n`` is
  low, since pulses can still come in the three edges after ``rst_n`` falls. A fragment for slice *s* may be sent only while the
  sender holds a credit of *s*, and takes one.
- ``credit_return[s]`` pulses once for each credit returned, at most one per
  cycle per slice. A credit comes back when the slice frees the fragment's
  reorder slot (its data has been consumed by the adder) or when the fragment
  is dropped.
- ``frag_ready`` is registered. It falls when a slice's ingress queue fills
  and the top's pipeline holds. It is low during a core reset and until the
  reset walk ends. At 4 lanes, a sender that keeps sender rules 1 to 4
  never sees ``frag_ready`` low after the walk for more than 7 cycles at a
  time, except through ``lw_ready`` back-pressure.
- ``lw_valid`` stays high, with ``lw_addr`` and ``lw_data`` unchanged, until
  ``lw_ready`` is high at a rising edge. Holding ``lw_ready`` low eventually
  stops the slices and then ``frag_ready``, and loses nothing.

Sender rules
------------

Revision A relies on the sender keeping these rules. Revision B replaces
rule 1 and drops rule 5 (see `Sender rules of revision B`_).

1. Credits, as above.
2. An origin sends at most one contribution to a line. It may send to the
   same group and line address again only after that line has been written
   on ``lw``. A fragment that breaks this while the line is open is dropped
   as a reuse (see `Checks on arrival`_). One sent after the line has
   completed but before its write opens a new line.
3. A group's descriptor is written only while the group has no open line and
   no fragment in flight. An origin's sequence entry is written only while
   no fragment of that origin is between the pins and its sequence check.
   Software writes the descriptors again after every core reset, whatever
   the response of a write made around it.
4. No more than 64 lines are open in one slice. The sender counts a line as
   open from its first sent fragment to its write on ``lw``.
5. Whenever all 64 credits of a slice are held by the engine, at least one of
   those fragments is next in canonical order for its line, or will be
   dropped by the checks. Credits already pulsing on ``credit_return`` are
   not held.

The sequence-entry part of rule 3 binds both revisions, because rule 5 and
the credit split of revision B both count on the sender knowing which of its
fragments the checks will drop. To keep it, the sender stops sending the
origin, and software reads the origin's entry back until the entry accounts
for every fragment of the origin that was sent. The expected sequence has
then advanced once for each fragment that carried the expected value, and
the duplicate and gap counts together have grown once for each other one.
This does not work once a count has saturated at 0xFFFF. The entry is then
written, and the sender resumes the origin at the sequence written.

When ``rst_n`` rises the sender starts afresh, in both revisions. It reloads
its credits (section `Credits and flow control`_), sends each origin from its
entry's expected sequence (0 after the walk), and counts no line as open and
no contribution as sent. Every fragment sent before then counts as never
sent, whether the engine combined it, dropped it or lost it in the reset. A
line that was open before the reset is therefore no longer counted by rule
4, and its contributions may all be sent again (rule 2).

Rules 4 and 5 cover the known stall of the base revision. An arrival order
that breaks them can leave every reorder slot holding a fragment that is not
next in order, so the slice waits for good. The other slices go on while the
sender keeps rule 1, since it then stops sending to the stalled slice once
its credits are spent. Only a core reset clears the stall. A fragment whose line finds no free line entry waits in
the ingress queue while fragments behind it go ahead.

Ordering
--------

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - two fragments of one origin back to back
     - checked in arrival order; the second sees the first's update
   * - fragments of different origins for one line
     - combined in ascending origin order, whatever their arrival order
   * - two lines completing in one slice
     - written on ``lw`` in the order that they completed
   * - lines completing in different slices
     - order on ``lw`` is free (round robin between slices)
   * - a descriptor write and a lookup of the same group
     - the lookup sees the old or the new descriptor (order free); rule 3
       makes this harmless
   * - a sequence table write from APB and a fragment of that origin
     - the fragment sees the old or the new entry (order free); rule 3
       keeps the sender clear of this case
   * - a table access and the reset walk
     - the access completes with ``apb_pslverr`` and has no effect
   * - a freed slot and a drop for the same slice in one cycle
     - both credits are returned, one per cycle
   * - two contributions of one origin to one line, the first waiting for
       a line entry (rules 2 and 4 broken)
     - exactly one is added and the other is a reuse drop; which one is free
   * - a line completing and a new fragment for the same group and line
     - the fragment opens a new line if it reaches the slice after the
       completion, else it is a reuse drop (rule 2)

Latency
-------

A fragment that is next in order when it arrives, with no other traffic,
is combined within 18 cycles. The count starts at the rising edge at which
``frag_valid`` and ``frag_ready`` are both high (edge 0) and ends at the edge
at which the sum of its last adder beat is registered at the adder's output
(edge 17 at 4 lanes). At the pins, a fragment that completes its line under
these conditions, with ``lw_ready`` high, is offered on ``lw_valid`` by edge
30.

Throughput
----------

Each slice combines at most one fragment every ``BEATS`` = ceil(16 /
``LANES``) cycles. It also writes at most one line every 4 cycles, because a
line leaves the slice as four beats on consecutive cycles, so for lines of
*count* contributors it combines at most *count* / 4 fragments per cycle.
At 4 lanes the engine sustains one fragment per cycle when lines are spread
evenly over the slices, for groups of any count including 1. The fragment
port takes at most one fragment per cycle at any ``LANES``, so more lanes do
not raise that rate.

Register map
------------

Registers are 32 bits wide at word addresses. All lie in the core domain and
are reached through the APB-to-core handshake, so every access has wait
states. At the rated clocks an access phase lasts at most five ``apb_pclk``
cycles, also for ``TABLE_CMD`` and for an access that directly follows
another. The first access after ``apb_presetn`` rises can take eight. An
access to an address not listed completes with ``apb_pslverr`` and no
effect. Writes to read-only registers are ignored without an error.

In both revisions, a register bit that is given no field below, or that is
listed as reserved, reads 0, and a write to it has no effect. Software writes
such bits as 0, because a later revision can give them a meaning, as
revision B does with bit 4 of ``INT_STATUS`` and ``INT_ENABLE``.
``TABLE_CMD`` is the exception, since its whole written value is the
command.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - description
   * - 0x000
     - ``ID``
     - RO
     - 0x5241_01nn
     - [31:16] 0x5241, [15:8] revision 1, [7:0] ``LANES``
   * - 0x004
     - ``STATUS``
     - RO
     - 1
     - [0] reset walk in progress
   * - 0x008
     - ``INT_STATUS``
     - W1C
     - 0
     - interrupt causes, see below
   * - 0x00C
     - ``INT_ENABLE``
     - RW
     - 0
     - one enable per cause
   * - 0x010
     - ``CNT_ACCEPTED``
     - RO
     - 0
     - fragments sent on to a slice (passed sequence and group checks)
   * - 0x014
     - ``CNT_DUPLICATE``
     - RO
     - 0
     - sequence duplicates
   * - 0x018
     - ``CNT_GAP``
     - RO
     - 0
     - sequence gaps
   * - 0x01C
     - ``CNT_GROUP_DROP``
     - RO
     - 0
     - drops for a disabled group or an origin not below the count
   * - 0x020
     - ``CNT_REUSE_DROP``
     - RO
     - 0
     - reuse drops in all slices
   * - 0x024
     - ``CNT_LINES``
     - RO
     - 0
     - lines taken on ``lw``
   * - 0x030
     - ``TABLE_INDEX``
     - RW
     - 0
     - [8] table (0 sequence, 1 group), [7:0] entry
   * - 0x034
     - ``TABLE_DATA_LO``
     - RW
     - 0
     - entry bits [31:0]
   * - 0x038
     - ``TABLE_DATA_HI``
     - RW
     - 0
     - entry bits [63:32]
   * - 0x03C
     - ``TABLE_CMD``
     - WO
     - 0
     - write 1: read the entry into ``TABLE_DATA``; write 2: write
       ``TABLE_DATA`` to the entry; reads 0
   * - 0x040 + 4s
     - ``SLICE_STATUS`` s
     - RO
     - 0
     - [6:0] lines that hold a line entry or are in the slice's drain,
       [14:8] reorder slots in use, of slice *s* (0 to 3)

Counters are 32 bits, wrap, and clear only on a core reset. A ``TABLE_CMD``
access completes when the table has been read or written, so ``TABLE_DATA``
holds the entry when the read command's access ends. A command during the
reset walk, a command value other than 1 or 2, or a sequence-table index of
128 or more completes with ``apb_pslverr`` and no effect, and leaves
``TABLE_DATA`` unchanged.

.. list-table:: Interrupt causes in ``INT_STATUS`` and ``INT_ENABLE``
   :header-rows: 1

   * - bit
     - cause
     - set when
   * - 0
     - ``GAP``
     - a sequence gap is dropped
   * - 1
     - ``DUPLICATE``
     - a sequence duplicate is dropped
   * - 2
     - ``GROUP_DROP``
     - a fragment is dropped by the group check
   * - 3
     - ``REUSE_DROP``
     - a fragment is dropped as a reuse
   * - 4
     - reserved
     - reads 0 in revision A; ``NONFINITE`` in revision B

``irq`` is high while any cause is both set and enabled, delayed by the
synchronizer into the ``apb_pclk`` domain (at most three ``apb_pclk``
cycles and one ``clk`` cycle). Writing 1 to a cause clears it; a cause that
is set again in the same cycle stays set.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum assertion
     - effect
   * - ``rst_n`` alone
     - 16 ``clk`` periods and 6 ``apb_pclk`` periods, whichever is longer
     - clears the core domain: pipelines, slices, merge buffers, counters,
       ``INT_STATUS``, ``INT_ENABLE``, ``TABLE_*``. After release the reset
       walk writes 0 to all 128 sequence entries and all 256 group
       descriptors, in 256 cycles, so every group is disabled. Fragments and
       lines in flight are lost. The sender starts afresh (section
       `Sender rules`_).
   * - ``apb_presetn`` alone
     - 4 ``apb_pclk`` periods
     - clears the APB slave and ``irq``. ``irq`` is low from at most four
       ``apb_pclk`` edges after ``apb_presetn`` falls, and follows
       ``INT_STATUS`` and ``INT_ENABLE`` again at most six ``apb_pclk``
       cycles after it rises. The core domain keeps its state. A
       write whose request had reached the core before the reset takes
       effect; one that had not is lost (order free).
   * - both
     - the longer of the two
     - both effects

The core domain is in reset from at most three ``clk`` edges after
``rst_n`` falls. A fragment accepted in those edges is lost with the rest.
From then until the walk ends ``frag_ready``, ``credit_return`` and
``lw_valid`` are low and ``STATUS[0]`` is 1. The walk takes 256 cycles after
the synchronized reset releases, so the first fragment can be accepted at
most 262 ``clk`` cycles after ``rst_n`` rises.

APB accesses during a core reset: the APB side holds its own copy of the
core reset, synchronized from the ``rst_n`` pin. While that copy is asserted, every access completes
with ``apb_pslverr`` and no effect, within three ``apb_pclk`` cycles of its
access phase. An access already waiting on the core when the copy asserts
ends the same way. Neither side acts on a request or an acknowledge that it
saw rising during or before its own reset. Between the release of the
core's reset and the end of the walk, register accesses work and table
commands fail.

Slice ports
-----------

``rae_slice`` takes all its ports on its north edge. It is reset by the top's
synchronized core reset, so its ``rst_n`` is synchronous. ``in_valid`` is
ignored while ``rst_n`` is low, and a word may arrive from the first edge
after it rises.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock; synchronous reset, active low
   * - ``in_valid``
     - in
     - 1
     - a fragment word for this slice
   * - ``in_data``
     - in
     - 512
     - fragment elements
   * - ``in_tag``
     - in
     - 85
     - [31:0] host line address, [61:32] line address bits [31:2], [69:62]
       group, [77:70] contributor count (1 to 128), [84:78] origin
   * - ``in_stall``
     - out
     - 1
     - registered; the ingress queue has no more free entries than words can
       still arrive
   * - ``out_valid``
     - out
     - 1
     - a line beat
   * - ``out_data``
     - out
     - 128
     - beat *b* carries elements 4b to 4b+3, element 4b at bits [31:0]
   * - ``out_addr``
     - out
     - 32
     - host line address, the same on all four beats
   * - ``out_last``
     - out
     - 1
     - marks beat 3
   * - ``out_credit``
     - in
     - 1
     - one pulse for each freed line buffer at the top; the slice starts
       with 3 line credits after reset
   * - ``credit_free``
     - out
     - 1
     - one pulse for each credit the slice returns (freed slot or reuse drop)
   * - ``stat_open_lines``
     - out
     - 7
     - lines that hold a line entry or are in the drain, at most 64 while
       the sender keeps rules 2 to 4
   * - ``stat_rob_used``
     - out
     - 7
     - reorder slots in use, 0 to 64
   * - ``stat_reuse_drop``
     - out
     - 1
     - one pulse for each reuse drop
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - scan chains

The slice takes no configuration input in the base revision. Its four line
beats leave on consecutive cycles while it holds a line credit. The top
registers ``in_stall`` once in the band and holds at T4, so two ``in_valid``
words can arrive after ``in_stall`` rises. The slice allows for four.

Revision B
----------

Revision B is made of two changes to the routed databases. In the slice,
the last four of the 64 reorder slots are held back for fragments that are
next in canonical order for their line (ECO 1). At the top, a sticky flag
records every line written with an infinity or a NaN (ECO 2). Pins, formats,
latency and throughput are those of revision A.

A fragment is *next* when its origin equals its line's next-origin pointer,
or is 0 when its line has no entry in the slice. Next is what the slice
sees.

A fragment is *ready* when every lower origin has been sent to its line
since the line last opened. Ready is what the sender knows. For the sender a
line opens at the first fragment sent to its group and line address after
the previous line there was written on ``lw`` (or after ``rst_n`` rose), and
stays open until its own write, the same count that rule 4 uses.
Contributions sent before the line opened went to an earlier line at that
address and do not count. For example, once origins 0 and 1 of a line have
been added and the line written, origin 1 sent to the same group and line
address is not ready until origin 0 has been sent there again. A
contribution counts as sent for this purpose when it will pass the sequence
and group checks, which rule 3 lets the sender know.

Admission
~~~~~~~~~

A slice admits a fragment that is not next only while fewer than 60 of its
slots are in use, and a next fragment while any slot is free. A fragment
that is not admitted goes back to the tail of the lookup order with its
credit held, and the fragments behind it go ahead. It is looked up again
in turn and admitted once it has become next or fewer than 60 slots are in
use. At most 60 slots therefore hold fragments that are not next.

Everything else at the slice stays as in revision A. The reuse check comes
before admission, so a reuse is dropped whatever the slot count. A credit
comes back for each freed slot and each drop, so a slice still has 64
credits. ``in_stall`` and ``frag_ready`` follow the ingress queue as
before. Words held back in the queue can keep it at the stall threshold
longer, so at 4 lanes the bound of section `Credits and flow control`_ is 14
cycles instead of 7. ``SLICE_STATUS`` reads more than 60 slots in use only
while next fragments fill the slots above 60. The change in the credit count
is on the sender's side, in rule 1 below.

Sender rules of revision B
~~~~~~~~~~~~~~~~~~~~~~~~~~

Rule 1 becomes the following. The sender holds 64 credits per slice, set
when ``rst_n`` rises, and handles ``credit_return`` as in revision A. A
fragment for slice *s* may be sent only while the sender holds a credit of
*s*, and takes one. While it holds four or fewer credits of *s*, it may send
to *s* only a fragment that is ready, or one that the sequence or group
check will drop.

Rules 2 to 4 stay as in revision A, and rule 5 does not apply. The
guarantee is that no slice stalls for good. While the sender keeps these
rules and ``lw_ready`` does not stay low, every line whose contributions
have all been sent is written on ``lw``.

The reason is short. A fragment that is not ready can only be sent while the
sender holds five credits or more, so at most 60 credits of a slice are held
by fragments that were not ready when sent. When the engine holds all 64, at
least four of them are ready, and the next origin of each one's line is held
too. That fragment is admitted, into a held-back slot if need be, and
combined, and its credit comes back. While the sender holds a credit, the
next origin of every waiting line is ready and can be sent.

The guarantee therefore rests on this rule. The held-back slots make sure,
whatever the sender does, that fragments which are not next never hold
more than 60 slots. A sender that keeps these rules also keeps rule 5 of
revision A, so it may drive either revision. A sender that keeps the rules
of revision A (rule 5 included) also works with revision B. Rule 4 stays
necessary in both. Without it, line entries held by lines that wait for
unsent origins can leave the ready fragments of a new line waiting for
good.

Non-finite line flag
~~~~~~~~~~~~~~~~~~~~

The flag is cause 4 of ``INT_STATUS``, named ``NONFINITE``. It is set when a
line is taken on ``lw`` (``lw_valid`` and ``lw_ready`` high at a rising edge)
and any of its 16 elements has all ones in its exponent field (bits
[30:23]), that is, an infinity or a NaN as written on ``lw``. For a line
taken at edge E the flag is set at edge E + 1, the edge at which
``CNT_LINES`` counts the line, and it drives ``irq`` like the other causes.

.. list-table:: Register changes in revision B
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - change
   * - 0x000
     - ``ID``
     - RO
     - 0x5241_02nn
     - [15:8] revision 2
   * - 0x008
     - ``INT_STATUS``
     - W1C
     - 0
     - [4] ``NONFINITE``
   * - 0x00C
     - ``INT_ENABLE``
     - RW
     - 0
     - bits [4:0], bit 4 enables ``NONFINITE``

A driver that does not handle ``NONFINITE`` leaves bit 4 of ``INT_ENABLE``
at 0, as section `Register map`_ requires of every driver written for
revision A. The flag is then set and read back but does not raise ``irq``.

Writing 1 to bit 4 of ``INT_STATUS`` clears the flag. As for every cause, a
set and a clear in the same ``clk`` cycle leave it set. The core performs
the clearing write at one ``clk`` edge C, inside the APB access. A line
taken at edge C - 1 or later leaves the flag set, and one taken at C - 2 or
earlier is cleared with it.

.. list-table:: The flag across resets
   :header-rows: 1

   * - reset
     - effect on the flag
   * - ``rst_n`` alone
     - ``NONFINITE`` and its enable clear with the core domain, including a
       flag set by a line taken in the edges before the core domain enters
       reset. No line is taken after that until the walk ends.
   * - ``apb_presetn`` alone
     - the flag and its enable keep their values, and lines taken during the
       reset set the flag. ``irq`` is low during the reset and follows the
       flag again at most six ``apb_pclk`` cycles after ``apb_presetn``
       rises. A clearing write cut by the reset takes effect or is lost, as
       for any write.
   * - both
     - the flag and its enable clear, ``irq`` is low

Ordering in revision B
~~~~~~~~~~~~~~~~~~~~~~

These rows add to the table of section `Ordering`_, which binds both
revisions.

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - a fragment that is not next, looked up while 60 or more slots are
       in use
     - not admitted, credit held, back to the tail of the lookup order.
       Fragments behind it go ahead.
   * - a next fragment and the last free slots
     - admitted while any slot is free
   * - a slot freed in the cycle of a lookup
     - still counted as in use in that cycle
   * - a fragment looked up while the origin below it is being picked
     - counts as next
   * - a ready fragment that is not yet next, looked up while 60 or more
       slots are in use
     - waits in the ingress queue until it is next or fewer than 60 slots
       are in use. Its credit comes back once it has been combined.
   * - two contributions of one origin to one line, the first not admitted
       for a held-back slot (rule 2 broken)
     - exactly one is added and the other is a reuse drop, and which one is
       free
   * - a clearing write of ``NONFINITE`` and a non-finite line taken on
       ``lw`` during the access
     - the flag reads 1 or 0 after the access (order free). It is set when
       the line was taken at edge C - 1 or later, as above. A line taken
       after ``apb_pready`` always leaves it set.
   * - a non-finite line taken while ``apb_presetn`` is low
     - the flag is set, and ``irq`` rises after the APB reset if the cause is
       enabled
   * - a non-finite line on ``lw`` when ``rst_n`` falls
     - taken or lost as in revision A, and the flag is clear after the reset
       either way
   * - a write of ``INT_ENABLE`` bit 4 and a set of the flag
     - independent, and ``irq`` follows the new enable
