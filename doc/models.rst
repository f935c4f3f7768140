Murphi models
=============

Ordering and replay are the main job of Saltpond-RAE, so they are checked
with two small Murphi models beside the RTL. ``model/protocol.m`` works at the
message level: sender, sequence and group checks, one slice, line writes,
credits, and the APB-to-core handshake under both resets. ``model/pipeline.m``
follows one slice cycle by cycle from the ingress queue to the drain, with
the tables, bypasses and stalls of the slice microarchitecture notes. Both
run under rumur (Debian package ``rumur``) and are sized at the smallest
point at which requests collide. Both carry revision B behind a switch
(``REVISION_B``, false by default), described in section `Revision B`_.

``make model`` installs rumur if it is missing, generates C for every run,
compiles it with ``cc -O2 -mcx16 -pthread``, and runs each verifier with three
threads and a limit of 300 s. Generated files and logs go to ``build/model``.
The target fails when a model that must pass reports an error, a deadlock,
an unmet cover or a liveness failure, or runs past the limit. It also runs
every known failure listed below and fails unless the verifier reports that
failure, so a check that stops firing is noticed. The known failures marked
below run on one thread, so that the verifier reports its shortest trace in
every run. The whole target took 13 minutes 20 seconds in its last run, on a
machine that was also routing, and is not part of CI. That run came before
the two readiness failures were added, which took 2 s and 12 s on their
own.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - model and size
     - states
     - time
   * - ``protocol``
     - 2 origins, 3 line addresses, 2 line entries, 2 slots and credits,
       sequences mod 4, one core reset and one APB reset
     - 4,192,000
     - 83 s
   * - ``pipeline``
     - ``BEATS`` = 4, 2 origins, 3 line addresses (one with a single
       contributor), 2 line entries, 3 slots, queue of 3, 1 drain buffer,
       1 line credit
     - 2,561,090
     - 67 s
   * - ``pipeline_beats2``
     - as ``pipeline`` with ``BEATS`` = 2
     - 1,941,466
     - 56 s
   * - ``pipeline_liveness``
     - as ``pipeline`` with 2 slots and full liveness
     - 415,562
     - 50 s
   * - ``protocol_b``
     - as ``protocol`` in revision B, sender rule 5 off, 1 of the 2 slots
       held back
     - 3,635,488
     - 77 s
   * - ``protocol_b_three``
     - revision B, rule 5 off, 3 slots with 1 held back, 3 line entries, no
       resets, sequences mod 2
     - 1,686,736
     - 62 s
   * - ``protocol_b_sender_on_a``
     - as ``protocol_b`` with the slice's reservation off (revision A slice)
     - 3,656,608
     - 74 s
   * - ``protocol_a_sender_on_b``
     - revision B slice, sender rule 5 kept and no split (revision A sender)
     - 3,839,296
     - 70 s
   * - ``pipeline_b``
     - as ``pipeline`` in revision B, rule 5 off, 1 of the 3 slots held back
     - 1,874,658
     - 46 s
   * - ``pipeline_b_liveness``
     - as ``pipeline_b`` with 2 slots (1 held back) and full liveness
     - 326,578
     - 35 s

Times are the verifiers' own, with three threads. The pipeline rows are from
one run of ``make model``. The protocol rows are from a later run of the
protocol model's five runs and eight earlier known failures alone, made
after the readiness switches of section `Revision B`_ were added, on a
machine with a load of about eight. Their state counts did not change. The
pipeline model did not change, so its runs were not repeated. Times vary by
about 20% between runs and with the load of the machine. All ten pass.
Every cover point in the models is reached, so the runs include duplicates at both ends
of the window, gaps, group and reuse drops, a sequence wrap, credit pulses
while ``rst_n`` is low, an access ended by the core reset before and after
the core acted, a descriptor write refused during the walk, the core acting
while the APB side is in reset, a word refused for lack of a line entry, a
line entry reused while its previous line still has a write pending, reads
taking the write buffer, forwarding from the queue, re-picks at age 4 and
at the settle age, and in revision B a fragment refused a held-back slot and
a next fragment taking one. Runs cut down for time drop the covers they
cannot reach (resets in ``protocol_b_three``, line-entry refusals at two
slots).

Protocol model
--------------

The sender keeps a credit count and a next sequence per origin. Software
writes the group descriptor through the APB side, and the sender sends the
contributions of each line in any order and interleaving. It may also send
duplicates (1 or 2 behind), gaps (1 ahead), fragments for a disabled group or
an origin at or above the count, and second contributions to an open line.
The top checks sequence then group, keeps one expected value per origin, and
advances it on a match even when the group check drops the fragment. The
slice looks up the line, drops reuses, refuses a word when no line entry is
free (it goes to the tail of the queue), parks fragments in slots, adds them
in canonical order, and passes a completed line to a one-line write path.
Every drop and every freed slot returns a credit through one counter.

The handshake has a request, an acknowledge, two synchronized views that
change at any time, and the held descriptor value. The core acts only on a
request that it has seen low since its reset. The APB side's acknowledge
synchronizer resets to 1, and the APB side raises a request only when it
sees the acknowledge low. ``rst_n`` and ``apb_presetn`` each fall at any point
of any run. The core reset clears the top, the slice, the write path, the
credits on their way and both tables, and the sender reloads its credits and
sequences when ``rst_n`` rises.

Each fragment carries the outcome that the sender meant, and any other
outcome is an error. So is a credit that arrives while the sender holds all
its credits, a line that the sender did not complete, and an acknowledge that
ends an access the core did not perform. The properties are these.

- Credits. Outside a core reset, sender credits + fragments at the top +
  fragments in the queue + slots in use + credits on their way = capacity.
- Slots. Every slot belongs to an open line at or above its pointer, and a
  line has at most one slot per origin.
- Data and order. Every addition takes the partial sum of exactly the
  origins below the contribution, and a written line holds all of them.
- No lost line. When the engine holds nothing, no line of the sender is
  still open.
- Liveness. From every state, every started line can still be written and
  every APB access can still end.

The model leaves out a second slice, the counters and ``irq``, table reads,
register accesses other than the descriptor write, and the four-word margin
of ``in_stall``. A second contribution sent after its line completed but
before its write is left out too, because the line it opens never
completes in a finite run. The pipeline model and the ``reuse`` bench run
cover that case.

Pipeline model
--------------

The pipeline model has one rule per clock cycle. The environment sends at
most one word per cycle within the credits and the sender rules, and may
hold back the line credit. The slice's registers follow the slice
microarchitecture notes, section Pipeline: the queue in lookup order, S2
lookup and admission, the pick register, issue, fetch, S6 operand select,
three adder stages and S10.

- The queue keeps each word until both halves are in the reorder RAMs, or
  until its forwarding ends. A refused word goes to the tail, behind a word
  arriving in the same cycle.
- S2 classifies against the pick register, and the S4 marking leaves out
  the slot admitted in the same cycle. Taken slots are left out of the reuse
  compare.
- A pick is forwarded from the queue when its halves are not both in the
  RAMs at the pick register. Release reads go first, and the queue writes a
  half only in a cycle without a release read or a forwarded beat on that
  half. A slot is freed when the fetch of its last beat ends.
- A line is picked again at age 4 (forwarding register) or from the settle
  age, 7 at ``BEATS`` = 4 and 6 at ``BEATS`` = 2. Each half of a partial sum is
  assembled in its write buffer and written in a cycle without a read of its
  RAM. A read that meets the full buffer of its own line takes the buffer.
- The line entry is released in S4 of the last pick, and the drain buffer
  is reserved there with the host address.
- The last contribution is picked only while the drain, less a line leaving
  in that cycle, has room for it.

Values are abstract. A partial sum is the number of origins added, and every
addition checks that its operand holds exactly the origins below the
contribution. Each use of a line entry has a generation, and a sum of
another generation reads as undefined. A read of an empty reorder row, or of
another fragment's row, is an error.

Besides the invariants of the protocol model, a stall check fails when work
is held, the sender cannot send any missing contribution, and the slice
neither picks, admits, drops nor drains for ``QUEUE_DEPTH`` + 2 cycles. A line
held back by the host does not count. This stands in for full liveness in
the larger runs, because rumur proves liveness on one thread and takes
several minutes there. Full liveness runs on 2 slots. With 2 slots no word is
refused, so the refusal loop is covered by the stall check only.

The model leaves out ``BEATS`` = 3, the four-word margin of ``in_stall``
(a word is sent only when the queue has a free entry), the top's three line
buffers (one drain buffer and one line credit), and NaN handling.

Known failures
--------------

Each switch below removes one rule, and the verifier must then report the
failure that the rule prevents. The traces are from one run, in short form.
With three threads a later run can report an equivalent trace, and runs
marked "one thread" report the same trace every time. In the
pipeline traces, ``A0`` is origin 0 of line A arriving at the slice, and
``pick`` is the cycle in which S3 chooses. C has a single contributor.

.. list-table::
   :header-rows: 1
   :widths: 18 42 22 18

   * - run
     - trace
     - reported
     - bench
   * - ``protocol_rule5`` (sender rule 5 off)
     - Descriptor written with count 2. A1 and B1 are sent and parked. Both
       credits are held, and neither fragment is next, so A0 and B0 can
       never be sent.
     - deadlock
     - bench ``stall``
   * - ``protocol_rule4`` (sender rule 4 off)
     - A0 and B1 open both line entries, A0 is added and its credit returns.
       C0 finds no line entry and waits in the queue. B1 and C0 hold both
       credits, C0 is next for its line, so rule 5 holds, but A1 and B0 can
       never be sent.
     - deadlock
     - bench ``stall``
   * - ``protocol_core_reset`` (minimum core reset not seen by the APB side,
       one thread)
     - ``rst_n`` falls. A descriptor write starts before either domain sees
       the reset, and the core performs it and raises the acknowledge. The
       core domain enters reset, which clears the descriptor, and ``rst_n``
       rises before the APB side's copy asserts. After the walk the APB side
       takes the acknowledge and ends the write without an error, although
       the descriptor reads 0.
     - descriptor write acknowledged but not done
     - ``reset_sweep`` (R3)
   * - ``protocol_copy_release`` (APB copy may release first)
     - A write waiting during a core reset ends with ``apb_pslverr``. The APB
       side's copy releases before the core domain leaves reset, the next
       write starts, the core sees its request rise during its reset and
       never acts.
     - deadlock
     - ``resets``, access in the first pclk cycle after the core reset
   * - ``protocol_apb_reset`` (acknowledge synchronizer resets to 0)
     - Write 1 reaches the core, ``apb_presetn`` falls, the core performs
       write 1 and raises the acknowledge. After the APB reset, write 2
       starts, and the APB side takes the acknowledge of write 1 as its own.
     - acknowledge of another access
     - ``reset_sweep``, APB reset part
   * - ``protocol_request_low`` (core need not see the request low, one
       thread)
     - Write 1 reaches the core, the APB reset passes before the core sees
       the request fall, the core then performs write 1, write 2 starts and
       takes its acknowledge.
     - acknowledge of another access
     - ``reset_sweep``, APB reset part
   * - ``pipeline_pick_bypass`` (no S2 compare, no reuse words)
     - A0 1, A1 2, B0 and pick A0 3, pick A1 7, B1 and pick B0 11. B1 is
       looked up with B0 in the pick register, gets pointer 0, is not ready,
       and the marking of that cycle leaves it out. Line B never completes.
     - stall check
     - ``pipeline`` (R9)
   * - ``pipeline_pick_bypass_reuse`` (no S2 compare)
     - A0 1, a second A0 2 (dropped), a third A0 and pick A0 3. The third A0
       is looked up with the first in the pick register. Its slot is taken
       and the pointer not yet written, so the copy is admitted.
     - fragment admitted
     - ``reuse``, back to back
   * - ``pipeline_spacing`` (re-pick at any age from 4)
     - C0 1, A1 2, pick C0 3, A0 7, pick A0 9, pick A1 15 (age 6). A1's read
       of half 0 finds neither the forwarding register nor a full buffer, and
       the RAM holds no sum of A yet.
     - operand
     - ``pipeline``, spacings 5 and 6 (R6)
   * - ``pipeline_buffer_compare`` (no buffer compare)
     - A0 1, pick A0 3, A1 8, pick A1 10 (settle age 7). A1's half 0 is read
       in the cycle in which A0's half 0 is complete in the write buffer, so
       the RAM still holds the older contents.
     - operand
     - ``pipeline``, spacing 7 (R6)
   * - ``pipeline_drain_room`` (no drain room rule)
     - C0 1, A0 2, pick C0 3, pick A0 7, A1 9, pick A1 11. C still holds the
       only drain buffer when the last contribution of A reaches S4.
     - completed line meets a full drain
     - ``backpressure`` (R2)
   * - ``pipeline_free_on_forward`` (forwarded slots not freed)
     - A0 1, pick A0 3 straight from the queue. Its slot stays in use, and
       after a few more forwarded picks no credit is left.
     - stall check
     - ``workload`` (R14)
   * - ``pipeline_read_priority`` (queue writes first)
     - A0 1, A1 3 with pick A0 3, B0 5. A queue write takes ``u_rob0`` in the
       cycle of A0's release read.
     - queue write takes the RAM
     - ``one_slice`` (R7)
   * - ``pipeline_refused_order`` (no line order among refused words, 4
       slots, queue of 4)
     - With A and C holding both line entries, B0 is refused and goes to the
       tail. A second B0 (rule 2 broken) arrives behind it. When A's entry is
       released, the lookup order puts the second B0 first, and it opens
       line B. The first B0 is later dropped as a reuse.
     - fragment admitted
     - bench ``stall``, part 3
   * - ``protocol_b_split`` (revision B, rule 5 off, no credit split, one
       thread)
     - Descriptor written with count 2. A1 is sent, then B1 on the last
       credit although it is not ready. A1 takes the one unreserved slot.
       B1 is not next and is held back, and goes round the lookup loop for
       good. The sender holds no credit, so A0 and B0 can never be sent.
     - deadlock
     - ``stall``, revision B part 1
   * - ``protocol_b_rule4`` (revision B, rule 5 and rule 4 off, one thread)
     - Descriptor written with count 2. A0 is sent and added, and its credit
       comes back. B1 is sent, then C0 (ready) on the last credit. B1 opens
       the second line entry and takes the unreserved slot. C0 finds no line
       entry and goes round the lookup loop. The sender holds no credit, so
       A1 and B0 can never be sent.
     - deadlock
     - ``stall``, revision B part 2
   * - ``pipeline_b_split`` (revision B, rule 5 off, no credit split, 2
       slots, one thread)
     - A1 1, B1 2. A1 is admitted to the unreserved slot in cycle 2, and B1
       is held back in cycle 3 and in every cycle after. No credit is left,
       so A0 and B0 cannot be sent.
     - stall check
     - ``stall``, revision B part 1
   * - ``protocol_b_ready_address`` (revision B, readiness per line address,
       not per line, one thread)
     - Descriptor written with count 2. A0 and A1 are sent and added, and
       both credits come back. B1 is sent on the first of two credits and
       parked, and A is written. A1 is sent again on the last credit,
       counted as ready because A0 was once sent to that address. A has no
       line entry, so A1 is not next, is held back, and goes round the
       lookup loop for good. The sender holds no credit.
     - deadlock
     - ``readiness``, parts 1 and 2
   * - ``protocol_b_ready_reset`` (revision B, readiness record kept across
       the core reset, no APB reset, one thread)
     - ``rst_n`` falls. A descriptor write (count 1) is performed before the
       core domain enters reset, and A0 is sent and accepted. The core domain
       enters reset and A0 is lost. After the walk the descriptor is written
       with count 2. B1 is sent and parked, then A1 on the last credit,
       counted as ready because of the lost A0. A1 is held back for good and
       the sender holds no credit.
     - deadlock
     - ``readiness``, part 3

The rules 4 and 5 stall is the known limitation of the base revision. The
bench's ``stall`` run covers it in three parts. With rule 5 broken on one
slice (64 fragments, none next) the slice's credits stop coming back, none
of its lines is written, the other slices go on, and only a core reset
recovers. With rule 4 broken alone (a 65th line), the new line's fragment
waits while next-in-order fragments behind it go ahead, and it is admitted
once a line completes. The third part opens 65 lines in one slice and sends
one origin's contribution to the refused line twice. The specification
settles this case as order-free: with rules 2 and 4 both broken, exactly one
copy is added and the other is dropped as a reuse with its credit returned,
and which copy is added is free. The slice therefore keeps no line order
among refused words, and the model's ordering switch stays a known failure
that shows why the outcome is free.

Taking the refusal loop out of the base revision (the head of the queue
blocks until it is admitted) gives no failure under the sender rules. With
rule 4 kept no word is ever refused, and with the widened rule of the model
the words of older lines are always ahead. The loop matters once slots can
be refused, in revision B.

Revision B
----------

Both models take revision B from one switch, ``REVISION_B``, and each run
also turns sender rule 5 off. The slice holds back ``RESERVED`` = 1 slot of
the model's two or three for fragments that are next, and the sender's last
``RESERVED`` credits go only to fragments that are ready. In the protocol
model fragments that the sequence or group check drops are free of the
split, as the interface specification allows. Two switches take either half
away (``SLICE_RESERVES``, ``KEEP_CREDIT_SPLIT``). Admission compares the
slot count at the start of the lookup, as the RTL does, and an invariant
holds the slots that are not next to ``SLOTS`` - ``RESERVED``. The pipeline model classifies next with the
pick-register bypass, exactly like ``admit_ready``, and a word held back for
a slot does not keep its line's order among refused words.

Both senders count readiness per line, as the interface specification
defines it. A lower origin counts only if it was sent since the line was
last written, because each model clears its record of a line's
contributions when the host takes the line. The protocol model clears the
record as well when ``rst_n`` rises, together with the credits and
sequences, so a fragment lost in the reset counts as never sent. The
pipeline model has no resets. In the protocol model two switches take
either rule away (``READY_PER_INSTANCE``, ``READY_RESTARTS``), and each
gives a known failure.

The models are cut down in these ways:

- The model holds back one slot, not four, and the sender keeps one credit
  for ready fragments. The rule is a count compare, so one slot exercises
  the same decision.
- ``protocol_b_three`` (two unreserved slots) has no resets and sequences
  mod 2, so it leaves out gaps. With resets it ran past ten minutes at more
  than 56 million states, and with resets and sequences mod 2 its liveness
  proof ran past five. Resets and gaps under revision B are checked by
  ``protocol_b`` at two slots.
- Revision B is not run at ``BEATS`` = 2. The admission decision does not
  depend on the beat count.
- Two waiting copies of one contribution (rule 2 broken behind a held-back
  fragment) need three origins, because with two origins the sender sends a
  second copy only while origin 0 is missing, and then the first copy is
  never held back. The protocol model lets whichever copy is looked up first
  be added, which is the outcome the specification leaves free, but it has
  no cover for the case. The bench covers it.
- The non-finite flag of revision B is register logic on the existing APB
  handshake and is not modelled. The top microarchitecture notes list its
  bench checks.

What the runs show:

- With the split and the reservation, no line stalls (``protocol_b``,
  ``protocol_b_three``, ``pipeline_b``, ``pipeline_b_liveness``), and the
  ordering and data checks hold.
- Without the split the sender can spend every credit on fragments that are
  not ready, and the slice stalls although it holds its last slot back
  (``protocol_b_split``, ``pipeline_b_split``).
- The split alone is enough. ``protocol_b_sender_on_a`` runs the revision B
  sender on a slice without the reservation, which is revision A's slice, and
  finds no deadlock. Under the split and rule 4, a fragment that is not
  ready is always admitted on its first lookup, because it was sent while
  the sender held five credits or more, so at most 59 others were held by
  the engine. The reservation therefore only ever holds back ready
  fragments that are not yet next, which then wait in the queue instead of
  a slot. It bounds the slots held by fragments that are not next at 60
  whatever the sender does, but it adds no liveness of its own.
- A sender that keeps revision A's rules, rule 5 included, also works on
  revision B (``protocol_a_sender_on_b``).
- Readiness has to be counted per line and started afresh with the core
  reset. Counted per line address, or kept across a reset, it lets a
  fragment that is not next take the last credit
  (``protocol_b_ready_address``, ``protocol_b_ready_reset``).
- Rule 4 still binds (``protocol_b_rule4``). Ready fragments of a new line
  can hold the last credits while every line entry waits for an origin that
  can no longer be sent.
- With three slots and two lines of two origins, taking the split away in the
  pipeline model gives no failure, since no sender can park three fragments
  that are not next. The failure run therefore uses two slots.

The new checks were each seen to fail on a scratch copy with the slot
compare one slot late (``>`` for ``>=``). With the split kept the invariant
cannot fail, and the ``protocol_b`` and ``pipeline_b`` configurations report
the cover of a held-back word as not hit. With the split off as well, the
invariant on slots that are not next fails in both models (protocol at two
slots after 26,802 states, pipeline at two slots after 49).

Counterexamples on the way
~~~~~~~~~~~~~~~~~~~~~~~~~~

Besides the known failures above, the checker produced these while the
revision B runs were built. Each becomes a bench case.

- Three-thread runs of ``protocol_core_reset`` reported two other failures
  of the same missing rule, which is why that run now uses one thread. In the
  first, ``rst_n`` falls and the core domain enters reset, a descriptor
  write (count 2) starts before the APB side's copy asserts, and the APB side
  then sees the reset. ``rst_n`` rises and the walk ends. The core, which has
  not yet sampled the request, samples it high and will perform it, while
  the APB side ends the access with ``apb_pslverr``. The sender, which takes
  the group as disabled after the reset, sends origin 0 to it expecting a
  group drop. The core performs the write just before the fragment is
  checked, so the fragment passes (``fragment passed the checks``). In the
  second, the core sees the request rise during its reset and the access
  never ends (``deadlock``, the trace listed before this run used one
  thread). Both need a core reset shorter than the minimum. Bench:
  ``reset_sweep`` at the minimum length, with a descriptor write whose
  access phase starts in each of the first ``apb_pclk`` cycles after
  ``rst_n`` falls. A write that ends with ``apb_pslverr`` must have no
  effect, so the descriptor reads 0 after the walk and a fragment of that
  group is dropped by the group check. Every access must end.
- Three-thread runs of ``protocol_request_low`` also reported a deadlock.
  ``rst_n`` falls and the core domain enters reset. Write 1 starts, and
  ``apb_presetn`` falls and rises before the core has seen its request.
  Write 2 starts, the APB side sees the core reset, the core samples the
  request high during its reset, and the APB side ends write 2 with an
  error. After the walk write 3 starts, and the core, which never saw the
  request low, never performs it. Bench: ``reset_sweep``, an APB reset of
  minimum length inside a core reset while an access waits, then an access
  in the first ``apb_pclk`` cycle after both, which must end.
- ``protocol_b_split`` and ``pipeline_b_split`` above. Bench: ``stall``,
  revision B part 1. Slice 2 gets the 64 fragments of revision A's first
  part, in that order (origins 1 to 31 of two 32-contributor lines, then
  origins 2 and 1 of a 3-contributor line), which breaks the split. The
  first 60 are admitted and the last four wait in the ingress queue, so
  ``SLICE_STATUS`` 2 reads 60 slots in use and two open lines, and no
  credit of slice 2 comes back for 3,000 cycles while the other slices go
  on. A core reset
  clears it. The same lines are then sent again keeping the split (60
  fragments that are not ready, then origin 0 of each line on the last
  credits, and the rest as credits come back), and all three complete.
- ``protocol_b_rule4``. Bench: ``stall``, revision B part 2. On slice 1, 64
  lines of three contributors are opened with origin 0 combined. Origin 2
  of 60 of them (not ready) is sent, then origins 0 to 3 of a 65th line of
  four contributors, each ready. ``SLICE_STATUS`` 1 reads 64 lines and 60
  slots, the four fragments of the 65th line wait for a line entry, and no
  credit of slice 1 comes back. A core reset clears it.

Decisions for the specification
-------------------------------

The models had to fix the points below, which the interface specification
does not state. They are now in it, or in the microarchitecture notes
where marked.

- The sender reloads 64 credits per slice when ``rst_n`` rises, and ignores
  ``credit_return`` while ``rst_n`` is low. Pulses can still arrive in the
  three edges after ``rst_n`` falls. The rest of the sender's state (its
  sequences, open lines and sent contributions) starts afresh at the same
  point.
- Sender rule 5 counts a held fragment that the checks will drop as if it
  were next, because its credit comes back without help. "Held by the
  engine" excludes credits already pulsing on ``credit_return``.
- Sender rule 4 is kept by counting a line as open from its first sent
  fragment to its write, which the sender can see.
- The four-phase handshake relies on two timing facts, which the top-level
  notes should state. A request level held for one ``apb_pclk`` period is
  seen by the core, because its synchronizer takes at most three ``clk``
  edges. This covers the low phase between accesses and the APB reset. The
  APB side's copy of the core reset releases after the core domain has left
  reset, because the core's synchronizer releases within three ``clk`` edges,
  less than one ``apb_pclk`` period. Without the first the
  ``protocol_request_low`` failure occurs, and without the second
  ``protocol_copy_release``.
- The address and data held for a request are not reset by
  ``apb_presetn``, so a request that reached the core before an APB reset is
  performed with its own data.
- A descriptor write acknowledged just before a core reset can complete
  without an error, and the walk then clears the descriptor. Software must
  write the descriptors again after every core reset, whatever the response.
- Completion is the hand-off of the last contribution in S4. A fragment of
  the same line looked up in that cycle is a reuse drop, and one looked up
  later opens a new line.
- Among waiting words of one line the lookup order is free. With rules 2
  and 4 both broken, a later contribution of an origin can be added and the
  earlier one dropped as a reuse. The interface specification (section
  Ordering) makes this outcome order-free, so the slice needs no line order
  among refused words.
- Every order of the pick among eligible slots is correct, and the model
  leaves the choice free.
- Revision B counts a fragment as next when its origin equals its line's
  pointer or, for a line without an entry, is 0. The slot count compared is
  the one at the start of the lookup cycle, so a slot freed in that cycle
  still counts.
- The credit split of revision B exempts fragments that the sequence or
  group check drops, as rule 5 does, since their credit comes back from the
  top.
- Readiness is counted per line, from the line's first fragment after its
  previous write, which is the count of rule 4. The models' senders did
  this from the start, and the interface specification now says so.
- The guarantee of revision B rests on the sender's split, and the interface
  specification states it so. A revision B sender may drive either
  revision, and rule 4 stays in force.

Findings on the slice microarchitecture notes
---------------------------------------------

The model confirms the settle ages of section Same-line spacing at
``BEATS`` = 4 and 2. Picks at ages 5 and 6 read a stale sum, and at the settle
age the buffer compare is needed. The early release of a line entry in S4
is safe at the sizes checked: a new line in the entry never takes a sum, a
forwarded sum or a buffered write of the previous line. Refused-word order is
the one change that the notes need.
