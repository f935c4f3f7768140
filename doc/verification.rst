Verification
============

The top-level testbench ``rae_top_tb`` (``tb/rae_top_tb.sv``) drives
``rae_top`` at its pins and judges every answer against the interface
specification. It never reaches inside the design, so the same bench runs on
the RTL and on netlists. Expected line data comes from the reference model in
``tests/model/``, which was written from the specification before the RTL.

Reference model and cases
-------------------------

``rae_model.py`` adds binary32 numbers in integer arithmetic, with round to
nearest even, subnormals kept, +0 for an exact cancellation and every NaN of
a completed line written as 0x7FC00000. It also holds the sequence rule, the
group check, the reuse rule, line summing in ascending origin order and the
host address. Run on its own, it compares its adder with ``numpy.float32`` on
about 400,000 pairs (NaN payloads aside) and checks that its engine gives the
same lines for random arrival orders.

``gen_cases.py`` writes the case files from fixed seeds:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``tests/cases/templates.hex``
     - one word per line template: first contribution row, contributor count,
       and bit 48 set on an adder corner template
   * - ``tests/cases/contributions.hex``
     - the 512-bit contributions of every template, in origin order
   * - ``tests/cases/expected.hex``
     - the completed line of each template
   * - ``tests/cases/sequence.hex``
     - sequence-table starts, 480 fragments with their verdicts, and the final
       entries and totals that the model computed

There are 860 templates in classes of 1, 2, 8, 3 to 7, 12, 16, 24, 32, 64 and
128 contributors. Each element follows one style down its contributions:
ordinary values, wide and close exponents, subnormals, exact cancellation,
rounding ties, overflow, zeros of both signs, or infinities and NaNs. The
bench gives each line its own group and line address and takes its data from
a template, so a few hundred templates serve thousands of lines. A line's sum
does not depend on the arrival order, so one expected line covers every order
that the bench sends.

After the classes come 65 adder corner templates of two contributors, from a
seed of their own, so the templates before them are unchanged. Each element is
one addition aimed at a single bit of the adder, which random sums almost
never reach:

- a significand of all ones rounded up into the next exponent, up to overflow
- a tie broken by one sticky bit alone, or a guard bit with nothing below
  it, at distances of 1 to 24
- subtraction of close values, which needs a long normalizing shift, down to
  subnormal results
- subnormal operands, distances of 23 to 40, exact cancellation, signed zeros
  and special values

The 256 pairs are laid out four times, each copy moved on by one element, so
every pair passes through every lane. The bench keeps these templates out of
its random picks.

Bench structure
---------------

- ``clk`` runs at ``+period_ns`` (1.111 ns unless given). ``apb_pclk`` runs at
  10 ns from an offset of 1.414 ns, so its phase to ``clk`` moves by 1 ps every
  pclk cycle. Inputs change on falling edges and outputs are sampled on
  rising edges.
- The sender keeps the sender rules of the specification. It holds 64 credits
  per slice after every core reset and spends the last credit of a slice only
  on a fragment whose lower origins have all been sent (rule 5). It opens at
  most 64 lines per slice, counted from the first accepted fragment to the
  write on ``lw`` (rule 4). A fragment meant to be dropped goes out only while
  its slice has two credits. Only the ``stall`` run breaks rules 2, 4 and 5,
  on purpose.
- The sender runs from a script (directed cases with a set spacing), from a
  pool (random lines, random origin order, optional drops of every kind) or as
  a stream (canonical order, round robin over the slices, ``frag_valid`` held
  high as far as the credits allow).
- The host model drives ``lw_ready`` from a pattern. Every written line is
  looked up by its host address, must have had all its contributions sent,
  and is compared bit for bit. ``lw_valid``, ``lw_addr`` and ``lw_data`` must
  hold while ``lw_ready`` is low.
- Every ``credit_return`` pulse is counted per slice. A pulse that the engine
  does not owe fails at once, every case ends with all 64 credits of each
  slice back, and with fragments parked the number held is checked exactly.
- At the end of each case the counters, ``INT_STATUS`` and ``SLICE_STATUS``
  are read and compared with the bench's own counts.
- A failure prints ``BENCH FAIL`` with the run, seed, cycle and what was seen,
  then raises ``$error``. A run has a watchdog of 400,000 cycles, and every
  wait fails after a set number of cycles without progress.

Where the specification gives a number loosely, the bench holds the design to
the values below.

.. list-table::
   :header-rows: 1

   * - quantity
     - bench limit
     - specification
   * - ``frag_ready`` low while the sender holds credits
     - 16 cycles
     - 7 cycles at 4 lanes (Credits and flow control)
   * - outputs low after ``rst_n`` falls
     - from the fourth ``clk`` edge
     - in reset from at most three edges (Resets)
   * - first ``frag_ready`` after ``rst_n`` rises
     - edge 257 to 262
     - walk of 256 cycles, accept by 262 (Resets)
   * - completed line on ``lw_valid``
     - by edge 30 after the last fragment
     - Latency
   * - APB access while the core reset is seen
     - ``apb_pslverr`` within 3 pclk cycles
     - Resets
   * - ``irq`` after a drop
     - 20 ``clk`` cycles to the cause, then 3 pclk and 1 ``clk`` cycle
     - Register map (the 20 cycles cover the check pipeline)
   * - ``irq`` after a write to ``INT_STATUS`` or ``INT_ENABLE``
     - 4 pclk cycles after the access ends
     - Register map
   * - one slice fed alone in order
     - 97% of one fragment every ``BEATS`` cycles
     - Throughput
   * - any APB access
     - ends within 64 pclk cycles
     - five pclk cycles, eight after an APB reset (Register map)
   * - 63 fragments parked back to back in an idle slice
     - all accepted within 70 cycles
     - ``frag_ready`` low for at most 7 cycles at a time (Credits and flow
       control)
   * - fragments of new lines taken while every line entry of a slice is open
     - exactly 7, 9 or 11, by pattern (see ``stall``)
     - ``in_stall`` and the two words after it (Slice ports)

Runs
----

The last column names the findings of the design review (R1 to R14) and the
sections of the interface specification that each run covers.

.. list-table::
   :header-rows: 1

   * - run
     - checks
     - covers
   * - ``+test=workload``
     - Canonical order spread evenly over the slices, groups of 1, 2 and 8
       (one base near 2^32, so host addresses wrap). Prints ``FIGURE
       fragments_per_kcycle`` over 8,000 cycles after the first 1,000
       fragments and fails below ``LANES`` x 250, at most 1,000.
     - R8, R14, Throughput
   * - ``+test=random +seed=1``, ``+seed=2``
     - Four phases each: 3 to 8 groups with counts 1 to 128 (some written
       above 128), slices uniform, one or mostly one, 1 to 64 lines open,
       random origin order, duplicate, gap, group and reuse drops, and
       ``lw_ready`` random, bursty or patterned. ``SLICE_STATUS`` and ``ID`` are
       polled during traffic.
     - Checks on arrival, Arithmetic, Ordering
   * - ``+test=one_slice``
     - For each slice, an in-order stream to that slice alone (queue full,
       stall, one fragment every ``BEATS`` cycles), then out-of-order traffic
       to it with up to 64 lines, including 64 and 128 contributors on slice 0.
       Then all 64 reorder slots of the slice filled twice (63 parked
       fragments of one line, taken within the limit above, ``SLICE_STATUS``
       and the credits held read, then its first origin). Then all 64 line
       entries opened twice, the second time with the complement of the
       first key and host address, so every stored bit is seen at 0 and 1.
       Last, 160 bursts over the slices in turn, each
       the 64 fragments of 16 four-contributor lines back to back in a random
       order, so that the ingress queue fills into its margin while parked
       fragments are released.
     - R1, R7, Credits and flow control, Ordering
   * - ``+test=pipeline``
     - Latency of a one-contributor line and of a completing fragment on each
       slice. One line at a time with its fragments 1 to 16 cycles apart in
       eight orders, spacings 2 to 12 with fragments for the other slices in
       between, and two or three lines interleaved in one slice. Every adder
       corner template as a line on each slice.
     - R6, R9, Latency, Arithmetic
   * - ``+test=groups``
     - Register reset values, unlisted addresses, writes to read-only
       registers, address bits [1:0], descriptor read-back. Disabled groups and
       origins not below the count, with credits back and the sequence
       advanced. Counts of 128, 200 and 255. Rewrite of an idle group, and of
       an active group with its count raised (the open line keeps its base and
       count) and lowered (the late origin is dropped and the line stays open
       with one parked slot). After a core reset every one of the 256 groups
       drops its fragment and the tables read 0.
     - R4, Group descriptor, Resets
   * - ``+test=sequence``
     - The model's 480 fragments over seven origins: passes, duplicates and
       gaps at the edges of the rule, wrap at 2^16, saturation at 0xFFFF,
       group drops that advance the sequence, runs on one origin back to back.
       Final entries and totals against the model. ``irq`` against causes and
       enables, its timing after a drop and after a clear, a cause set again
       while it is cleared, and table commands that must fail. Sequence reads
       of origin 0 repeated from APB during 96 bursts of 64 fragments of
       two-contributor lines, one slice at a time, which make the top's
       pipeline hold. ``TABLE_DATA`` is kept behind the entry, so every
       fragment must still pass, and the entry must read as before with its
       sequence advanced.
     - Checks on arrival, Register map, Ordering
   * - ``+test=reuse``
     - Reuse below the pointer, of a parked origin and back to back, with its
       count, cause and credit, and the first copy kept. A fragment sent after
       its line completed but before the write opens a new line. Random
       traffic with reuse drops.
     - Checks on arrival, Sender rules, Ordering
   * - ``+test=backpressure``
     - ``lw_ready`` held low until the engine stops, then released in
       mid-traffic (twice), and seven ``lw_ready`` patterns.
     - R2, Credits and flow control
   * - ``+test=resets +seed=3 +verilator+rand+reset+2``
     - Both resets at their minimum length from a random start state. Access
       during a core reset, table commands in the first pclk cycle after the
       core reset and in the walk. Core reset alone in traffic (long and at
       its minimum) with a fragment held on ``frag_valid`` through it. Both
       resets at their minimum in traffic. APB reset alone in traffic over a
       write, with ``irq`` cleared and restored, and at its minimum with an
       access in the first pclk cycle after it.
     - R5, Resets
   * - ``+test=reset_sweep``
     - An APB access (``ID`` read, ``INT_ENABLE`` write, table read, or a
       read of ``TABLE_DATA_LO`` just written with a value of its own) with a
       minimum-length core reset starting in every ``clk`` cycle from the
       setup edge to three pclk cycles past the access, then the same for the
       APB reset, and both resets at every third cycle. The access must end,
       a read that ends without ``apb_pslverr`` must return the value from
       before the reset, and the next accesses must see the reset's effect.
     - R3, Resets
   * - ``+test=stall``
     - The known stall and the refused order of the Murphi models, at the
       pins (see below). Every slot of slice 2 parked, then a core reset,
       65 lines on slice 1, and two copies of one origin for a waiting line
       on slices 3 and 0. Last, the queue of each slice filled behind its 64
       open lines in four patterns, each cleared by a core reset.
     - Sender rules, Ordering, Resets, Slice ports

The twelve runs take about 22 s together on the RTL, one after the other,
almost all of it in simulation, and ``stall`` takes about 3 s of that. On a
fully loaded machine the same runs took 35 s, close to the sign-off's 40 s,
so further parts should replace work rather than add to it. Twelve
is the sign-off's limit. The deadlock-avoidance revision changes what
``stall`` must see, so that revision changes this run rather than adding one.

The ``stall`` run turns three counterexamples of the Murphi models (section
Known failures) into cases at the pins. Each part uses its own slice, and
the sender keeps rule 1 throughout.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - counterexample
     - part of ``stall``
   * - ``protocol_rule5``
     - Slice 2 gets origins 1 to 31 of two 32-contributor lines and origins
       2 and 1 of a 3-contributor line, so all 64 credits are held and no
       fragment is next. For 3,000 cycles no credit of slice 2 comes back,
       ``SLICE_STATUS`` 2 reads 3 lines and 64 slots, and none of its lines
       is written. Meanwhile 1,800 fragments in order go to the other three
       slices within the ``frag_ready`` limit above, and their lines are
       written and checked. A core reset of minimum length then clears
       it. The registers read their reset values, the walk ends within the
       limits above, and the descriptor reads 0 until it is written again.
       The same three lines are then sent again with 63 fragments parked
       before the first origin, so every credit of slice 2 is used, and all
       three complete.
   * - ``protocol_rule4``
     - 64 lines of three contributors are opened on slice 1 with origin 0
       combined. Origin 0 of a 65th line then waits for a line entry. It is
       sent just behind origin 1 of the first line, so it waits in queue
       entry 1 and the fragments behind it pass through entry 0. Its
       credit stays held for 1,000 cycles, with 64 open lines and no slot in
       use. Origin 1 of all 64 open lines goes ahead of it and every one of
       those credits comes back. When one line completes and is written, the
       waiting fragment takes the entry (its credit returns) and its line
       completes once the other two contributions are sent.
   * - ``pipeline_refused_order``
     - 64 lines of two contributors hold the entries of the slice, and one
       origin of a 65th line is sent twice with the same data (rules 2 and 4
       broken). Both copies wait, with both credits held and
       ``CNT_REUSE_DROP`` unchanged. When a line completes, exactly one copy
       must be added and the other dropped as a reuse. Its credit comes back,
       ``CNT_REUSE_DROP`` rises by one and ``REUSE_DROP`` is set. The line's
       value is checked against the model's sum with that origin counted
       once. Origin 0 is sent twice 16 cycles apart on slice 3 (the model's
       trace), and origin 1 twice back to back on slice 0, where the copy
       that is kept is parked.

The last part of ``stall`` holds the ingress queue of each slice to its
threshold. With all 64 line entries of the slice open (origin 0 of 64
three-contributor lines combined), every fragment of a new line (W) waits
in the queue for good, and once the queue stalls the top holds the rest. Origin 1 of an open line (T)
passes through, so it moves the waiting fragments to higher entries. The
number of credits held, read once nothing has been accepted for 400 cycles,
must be exact:

.. list-table::
   :header-rows: 1

   * - pattern
     - held
     - where they wait
   * - 9 W, 4 cycles apart
     - 7
     - four in the queue (``in_stall`` with four entries free), T4 and the
       two skid entries
   * - 12 W back to back
     - 11
     - six in the queue (the two words behind the stall), T2 to T4 and the
       skid
   * - WWTTWWTT, then W back to back
     - 9
     - entries 0, 1, 4 and 5, which must still stall, and five in the top
   * - WWWTT, then W back to back
     - 9
     - entries 0, 1, 2 and 5, and five in the top

The top pipeline and its skid buffer are described in the plan of the top
(Pipeline and Stalls). Only a core reset clears each case.

Results
-------

On the RTL as it stands, every run passes.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``workload``
     - pass, 1,000 fragments per 1,000 cycles
   * - ``pipeline``
     - pass, line offered 25 edges after its last fragment
   * - ``resets``
     - pass, first ``frag_ready`` 260 edges after ``rst_n`` rises
   * - ``sequence``
     - pass, ``irq`` 26 ``clk`` cycles after a drop
   * - ``one_slice``, ``groups``
     - pass, ``frag_ready`` low for at most 6 cycles, 63 parked fragments
       accepted in 63 or 64 cycles
   * - ``random`` (both), ``reuse``, ``backpressure``, ``reset_sweep``
     - pass
   * - ``stall``
     - pass, no credit of the stalled slice back in 3,000 cycles, first
       ``frag_ready`` 260 edges after the core reset, 7, 11, 9 and 9 credits
       held behind the full queue

An earlier register block failed ``reset_sweep`` (R3). An ``ID`` read with a
minimum core reset starting 21 to 37 ns after its setup edge ended without
``apb_pslverr`` after its usual five wait states and returned 0. Earlier
starts gave ``apb_pslverr`` and later ones found the read already done. The
register block has been changed since, and the sweep now passes.

Every run also passed with six further seeds. To check that the bench's
checks fire, the design's outputs were corrupted at the pins in a scratch copy
(one data bit, one address bit, a lost and an extra credit pulse, a false
``apb_pslverr``, ``irq`` held low). The bench caught each one.

``stall`` also passed with six further seeds, each from a random start state.
Two changes to the slice in a scratch copy were caught by it. With a refused
fragment kept at the head of the lookup order instead of going to the tail,
the 65-line part fails because ``frag_ready`` stays low for 17 cycles. With
the key of a newly allocated line no longer compared with the waiting
entries, the second copy in the refused-order part is neither added nor
dropped, and its credit stays held.

Mutants
-------

The sign-off's mutation check on ``rae_top`` passed its bars but left seven
mutants alive. The stimulus below was added to the existing runs, each aimed
at what the mutated logic changes at the pins. The check was then run again
on the current RTL, which draws a slightly different set. Every survivor of
the first check is drawn again, and all are caught now except the two
explained after the table. The new draw left one more of that kind.

.. list-table::
   :header-rows: 1

   * - mutated logic
     - what shows at the pins
     - caught by
   * - history bypass of T2 in ``rae_seq_check`` taken without a valid
       write
     - a table read of origin 0 during a hold puts ``TABLE_DATA`` into the
       fragment's check, and the sequence check drops the fragment, which
       leaves its line open
     - ``sequence``, reads during bursts
   * - one reorder slot in ``slice_pick`` never freed (slot 33 of slice 0,
       slot 19 of slice 3)
     - with all 64 slots in use the first origin overwrites a parked
       fragment, and the line is never written
     - ``one_slice``, every slot in use (and ``random +seed=2`` for slice 3)
   * - half 1 of queue entry 5 in ``slice_ingress`` of slice 0 marked
       written by other entries' writes and not by its own
     - the half never reaches the RAM, the entry is freed and reused, and
       the forwarded fragment carries the new entry's data into a wrong line
     - ``one_slice``, shuffled bursts
   * - read data in ``rae_regs`` loaded in every cycle but the access's
     - a read acknowledged just before a core reset returns the reset value
       (0) instead of the register's value
     - ``reset_sweep``, ``TABLE_DATA_LO`` reads

Entry 5 is the sixth entry of the ingress queue and is only taken inside the
margin that ``in_stall`` keeps, so the queue mutant needs the shuffled bursts
to reach it often. The first check had missed it from the all-ones start it
uses, although the old ``one_slice`` caught it from a zero start. With 160
bursts it was caught from each of nine seeds on the mutated netlist.

Two survivors cannot be seen at the pins:

- ``rae_fp32_add``, ``pair_valid[2]`` of the leading-zero count inverted
  (lane 2 of slice 1). The bit changes the count only when the raw sum and
  the limit mask have no bit set above bit 1. The raw sum of operands whose
  exponents are at most one apart is a multiple of 4, and that of operands
  further apart has a high bit set, so the raw sum is then 0. That is an
  exact cancellation, whose result is forced to +0 (or to a NaN or infinity)
  whatever the count. A yosys miter
  of the adder against the mutated copy (``sat -seq 5`` from a zero state)
  finds no difference. The same script finds one when ``pair_valid[5]`` is
  inverted instead.
- ``rae_apb``, ``request_addr`` loaded in every idle ``apb_pclk`` cycle
  instead of only at the start of an access. The core reads the address
  only in the cycle in which it takes the request, within three ``clk``
  edges of the request rising. The request falls at least one ``apb_pclk``
  edge before the first extra load (two after a normal access, one after an
  APB reset), and the core has stopped seeing it within three ``clk`` edges.
  The extra loads could only reach the core with a ``clk`` period above a
  third of the ``apb_pclk`` period, which the specification's clocks rule
  out.

The third survivor of the second check was new in that draw. With one term
of ``in_stall`` of slice 1 lost, four used queue entries split two and two
over entries 0 to 3 and 4 to 7 do not stall the top. Nothing is lost, because
five used entries always stall, but the slice then takes one word more than
the threshold allows. The queue patterns of ``stall`` (see the slice mutants
below) now run on every slice, and the pattern that leaves waiting fragments
in entries 0, 1, 4 and 5 holds 10 credits with this mutant instead of 9.

.. list-table:: Mutants caught
   :header-rows: 1

   * - draw
     - first check (earlier RTL, old bench)
     - second check (current RTL)
     - third check (queue patterns)
   * - all modules
     - 28 of 30 (93%)
     - 28 of 30 (93%)
     - 29 of 30 (97%)
   * - control logic
     - 15 of 20 (75%), 1 proved equivalent
     - 19 of 20 (95%), 2 proved equivalent
     - 19 of 20 (95%), 2 proved equivalent

Slice mutants
~~~~~~~~~~~~~

The slice's own check draws its mutants over the slice's modules and runs
them in the top bench, where every slice instance carries the mutant. Its
first draw caught 22 of 30 over all modules and 18 of 20 in control logic.
Most survivors changed logic that the bench reached only rarely or only
through random sums, so new parts of the existing runs were aimed at them:

.. list-table::
   :header-rows: 1

   * - mutated logic
     - what shows at the pins
     - caught by
   * - host address bit 3 of line entry 63 in ``slice_lines`` stuck at 1
     - entry 63 is taken only with 64 lines open, and the one line that
       reliably took it before (in ``stall``) had bit 3 set. Now a line is
       written to a host address where no line is open
     - ``one_slice``, every line entry twice
   * - ``rae_fp32_add`` of lane 3, exponent arm for a normal result whose
       rounding carries never taken
     - the sum leaves with its exponent one low (0x0B800000 for 0x0C000000)
     - ``pipeline``, adder corners
   * - ``rae_fp32_add`` of lane 3, ``sticky_mask[11]`` stuck at 0
     - a tie that only bit 11 of the smaller significand breaks, at a
       distance of 14 or more, rounds to even (one unit low)
     - ``pipeline``, adder corners
   * - ``fetch_forward`` into ``slice_ingress`` stuck at 1
     - every cycle one half of the queue's RAM writes is given to a
       forwarded beat that is not there, so parked fragments are written at
       half rate. 63 parked fragments take 118 cycles
     - ``one_slice``, limit on parked fragments
   * - bit 2 of the line lookup of queue entry 0 inverted while the entry
       waits
     - a fragment of an open line that waits in entry 0 behind a refused
       one is added to the wrong line. The refused fragment used to sit in
       entry 0 itself
     - ``stall``, 65 lines
   * - one term of ``in_stall`` in ``slice_credit`` lost
     - waiting fragments in entries 0, 1, 4 and 5 do not stall the slice,
       and 11 credits are held instead of 9
     - ``stall``, queue patterns
   * - ``used_two[0]`` of ``in_stall`` stuck at 1 (control)
     - the slice stalls one entry early, with 10 credits held instead of 11
       and 6 instead of 7
     - ``stall``, queue patterns

The check was then run again on the same RTL and draw. Two survivors remain
in the draw over all modules and one in control logic:

- ``slice_drain``, ``busy`` stuck at 0 in the open-line count. ``SLICE_STATUS``
  then reads one line low during the three cycles in which a line's last beats
  leave the drain, and nothing else changes. The bench cannot place the cycle
  in which a register read samples the status, and the specification does not
  give it, so there is no value to compare against.
- ``slice_pick``, the load enable of slot 39 with ``look_valid`` stuck at 1.
  Slot 39 is then loaded in cycles without a lookup while it is the lowest
  free slot. Its valid bit takes ``admit``, which is 0 without a lookup, and
  every other field is loaded again when the slot is next admitted, so this
  mutant is read as equivalent. The sign-off's proof did not finish within
  its time.
- ``slice_credit``, ``used_two[1]`` stuck at 0 (control). None of the four
  queue patterns changes the credits held with it, and no arrival order has
  been found in which the lost count is the only one that matters.

.. list-table:: Slice mutants caught
   :header-rows: 1

   * - draw
     - first check
     - second check (new stimulus)
   * - slice modules
     - 22 of 30 (73%)
     - 28 of 30 (93%)
   * - control logic
     - 18 of 20 (90%)
     - 19 of 20 (95%)

Coverage
--------

All twelve runs together reach every line of the RTL at both levels. The only
branch that is not reached is in ``rae_regs`` (line 179), the return to idle
at the end of a table command whose request has already been withdrawn. That
needs an APB reset that lands within the three cycles of the command. The
APB-reset sweep meets a table read only at every fourth ``clk`` offset, and
none of those lands in the window.

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
     - check time (two threads, idle machine)
   * - ``rae_slice``
     - 530 of 530 (100%)
     - 194 of 194 (100%)
     - 85 s
   * - ``rae_top``
     - 959 of 959 (100%)
     - 385 of 386 (99.7%)
     - 93 s

Not checked
-----------

- The order of lines on ``lw`` within one slice, because the order in which
  lines complete is not visible at the pins. A line reopened after its
  completion must follow the first one, and that is checked.
- That ``SLICE_STATUS`` leaves out of its open lines those that have left
  the slice but are not yet written.
- A cause set in exactly the cycle of its clear is only checked loosely, with
  a stream of drops across the clear.
- Which of two waiting copies of one origin is added, because both carry the
  same data and the specification leaves the choice free. The stall in
  ``stall`` is held for 3,000 cycles, not indefinitely.
- Counter wrap at 2^32, header bit 63 and scan mode. The bench reads
  ``LANES`` from ``ID`` and scales its figures, but the RTL has been run at 4
  lanes only.

Scan shift flush
----------------

Scan flops are placed by the flow (every plain flop becomes an ``SDFHx*``
after the floorplan, and the chains are stitched by location after global
placement), so the RTL has no chains to simulate. ``make scan-flush`` shifts
the netlists instead. For each level, ``scripts/scan_flush/run.py`` writes a
Verilog netlist from the database with OpenROAD, builds cell models from the
slow-corner ASAP7 Liberty files with yosys ``read_liberty``, and simulates the
netlist with Verilator. The SRAMs use their models in ``rtl/macros/``. The
integrated clock gates are not modelled by ``read_liberty``, so their model
(enable latched while ``CLK`` is low, ``SE`` ORed in) is written by the
script. Physical cells without pins get empty modules.

The bench holds the functional inputs idle, runs ``clk`` and ``apb_pclk`` at
10 ns with the same edges, and raises ``scan_en`` and ``test_mode`` together.
Every chain is then shifted in parallel with 0011 followed by a pseudo-random
sequence of its own, for as many shifts as the longest chain plus 256. A chain
passes when every bit driven on ``scan_in`` appears on ``scan_out`` after
exactly the chain's length, with the polarity that its inversion count gives
(``SDFH`` has only ``QN``, so a chain inverts at every flop). The lengths and
inversion counts are read from the chain report (``3_scan_chains.rpt``). The
top's chains 5 to 20 run through the slices, and where the top's report does
not list them they are taken from the slice's report. When a chain fails,
the bench searches every delay and both polarities and prints where the
pattern really arrives. The script also checks that the flops named in the
report are exactly the scan flops of the netlist, because a flop that is on
no chain would not show in the shift.

The flow constrains ``scan_en`` and ``test_mode`` with a setup multicycle of
nine core periods, which is valid only if they never change later than that
before a clock edge. The bench asserts this. At every rising edge of either
clock, the time since the last change of ``scan_en`` or ``test_mode`` must be
at least 9.999 ns (9 x 1.111 ns). The bench changes them at a rising edge,
which leaves the full 10 ns.

The check fails on a chain that does not flush, on a missing netlist, report
or tool, on a build or simulator error, and on a time-out (30 minutes for
each tool by default).

.. list-table:: Chains of the stitched placements (``3_3_place_gp``)
   :header-rows: 1

   * - level
     - chains
     - flops
     - polarity at ``scan_out``
     - result
   * - ``rae_slice``
     - 0, 2
     - 4,435
     - inverted
     - pass
   * - ``rae_slice``
     - 1, 3
     - 4,436
     - not inverted
     - pass
   * - ``rae_top``
     - 0
     - 3,339
     - inverted
     - pass
   * - ``rae_top``
     - 1 to 3
     - 3,340
     - not inverted
     - pass
   * - ``rae_top``
     - 4 (``apb_pclk``)
     - 81
     - inverted
     - pass
   * - ``rae_top``
     - 5 to 20 (slices)
     - 4,435 and 4,436
     - as in the slice
     - pass

All 17,742 scan flops of the slice and all 13,440 of the top are on their
chains. The top's report lists chains 0 to 4, and chains 5 to 20 were taken
from the slice's report. The top is simulated with the stitched slice
netlist in each of its four slice instances, and Verilator builds the slice
once as a hierarchical block. The slice after its clock tree (``4_cts``)
passes in the same way, and so does the slice's final netlist of run
slice-6 (``6_final.odb``, with its 16,731 hold buffers and fill; 232 s on one
thread). The first flush of that run's netlist, taken after global routing,
stopped in Verilator on ``Instance has the same name as variable:
'hold_mend21853'``: the hold step had given buffers and their nets one
prefix, and 2,629 nets carried an instance's name. The flow now renames them
before the final views (``flow/scripts/unique_names.tcl``). The top's final
netlist has not been flushed, as the top is not routed yet.

.. list-table:: Run times on one thread
   :header-rows: 1

   * - level
     - netlist and models
     - build
     - shift
     - total
   * - ``rae_slice``
     - 7 s
     - 252 s
     - 11 s
     - 271 s
   * - ``rae_top``
     - 8 s
     - 481 s
     - 38 s
     - 526 s

Almost all of the time is the C++ build of the netlist, which is compiled
without optimization for this reason (with the default optimization the
slice took 930 s).

To show that the checks fire, the slice was run with two faults:

- A copy of the netlist in which a script moved ``SI`` of flop 101 of
  chain 2 to the net that drives ``SI`` of flop 100, so the chain skips one
  flop. The run failed with ``SCAN FAIL chain 2: 116 of 258 bits wrong
  after 4435 shifts`` and found the pattern after 4,434 shifts, not
  inverted. The other chains passed.
- The unchanged netlist with ``scan_en`` and ``test_mode`` changed 3 ns after
  the edge (``SCAN_FLUSH_OPTIONS=--plusarg=control_delay_ps=3000``). The
  assertion failed at the first edge after ``scan_en`` rose, with 7 ns
  left. A delay of 1 ps passes and one of 2 ps fails.

Four-state reset
----------------

Verilator starts every register at a known value, so it cannot show a
register that reset leaves unknown. ``make reset-four-state`` runs the RTL in
Icarus Verilog (``iverilog -g2012``), where every register starts as X. The
script installs Icarus if it is missing. Icarus reads the RTL as it is
(versions 12.0 and 13.0 both pass), and its notes about constant selects in
``always_*`` blocks only widen their sensitivity.

Two benches are run:

- ``rae_top`` with its slices and the SRAM models. Both resets are asserted
  from time 0 for 60 ns (six ``apb_pclk`` periods, which is longer than 16
  ``clk`` periods) and released together. Inputs are held idle at 0, with
  ``lw_ready`` high. From the release on, ``frag_ready``, ``credit_return``,
  ``lw_valid``, ``apb_pready``, ``apb_pslverr``, ``irq`` and ``scan_out`` must
  be 0 or 1 at every edge of either clock for about 400 ``clk`` cycles.
  ``lw_addr`` and ``lw_data`` are checked only while ``lw_valid`` is high and
  ``apb_prdata`` only when an access phase ends. The bench also requires
  ``frag_ready`` high by edge 262 after ``rst_n`` rises, and then reads
  ``ID``.
- ``rae_slice`` alone, with ``rst_n`` low for its first 16 edges. From the
  release on, ``in_stall``, ``out_valid``, ``out_last``, ``credit_free``,
  ``stat_open_lines``, ``stat_rob_used``, ``stat_reuse_drop`` and
  ``scan_out`` must be known for 320 cycles, and ``out_addr`` and
  ``out_data`` while ``out_valid`` is high. The slice must then report no
  open lines, no slots in use and no stall.

Each bench first checks that a registered output is X before the first
clock edge, so that a two-state simulator cannot pass it.

.. list-table::
   :header-rows: 1

   * - bench
     - result
     - time
   * - ``rae_slice``
     - pass
     - 1 s
   * - ``rae_top``
     - pass, ``frag_ready`` high at edge 259
     - 4 s

With the reset of ``waiting`` removed from ``slice_credit`` in a scratch
copy of the RTL, ``credit_free`` of the slice was unknown from the first
edges after the release, and so was ``credit_return`` at the top. Both
benches failed.

Own static checks
-----------------

Three checks cover what sign-off does not judge. Each is a make target
(``scripts/static.mk``) that exits non-zero when its figure is over the bar
or when it cannot run, because a missing database, report, netlist or
parasitics file, a tool error or a time-out is never a pass.

.. list-table::
   :header-rows: 1

   * - target
     - reads
     - fails when
   * - ``slvt-share``
     - ``6_final.odb`` of both levels (``SLVT_SLICE_DB``, ``SLVT_TOP_DB``
       name others)
     - SLVT cells are over 28% of the cells of the slice, of the top, or of
       the block (top cells plus four times the slice cells)
   * - ``ir-split``
     - ``build/signoff/rae_slice/report.json`` and
       ``build/signoff/rae_top/report.json``
     - ``ir_drop_pct`` is over 0.5% in the slice or over 2.5% at the top, or
       a rail's slice and top drops add up to over 3%
   * - ``flat-timing``
     - both levels' ``layout/final.v`` and ``parasitics/CORNER.spef`` from
       their sign-off runs
     - any setup or hold slack is negative, or a loaded net has no
       parasitics

SLVT share
~~~~~~~~~~

The share counts every standard cell with a logic function by the flavour
in its name (``_SL`` is SLVT), tie cells included. Taps, fill and decap (LEF
class CORE WELLTAP and CORE SPACER) are left out. They carry no logic, are
placed by free area rather than chosen by timing repair, and are left out of
sign-off's own ``placed_cells`` too. The SRAMs and the slice blocks are not
standard cells. The script prints the share with the physical cells counted
as well, for comparison.

IR split
~~~~~~~~

The static drop budget of 3% per rail is shared out as 0.5% in the slice,
measured from its own pins, and 2.5% at the top, from the bumps to the slice
pins and the top's cells (R12). The two drops add. The script reads each
level's ``ir_drop_pct`` and the ``drop/NET`` items of its ``ir`` check. A
report from an early run, from a run that left out ``ir``, or whose ``ir``
check could not measure, fails.

Flat timing
~~~~~~~~~~~

Sign-off times the top with the slices as their Liberty views, so it never
sees a path across the slice boundary with both clock trees in it. The flat
check links ``rae_top`` with all four ``rae_slice`` instances as the slice's
own netlist, reads the top's SPEF and the slice's SPEF once for each
instance (``read_spef -path u_sliceN``), and reads ``constraints/rae_top.sdc``
with ``::clock_tree_built`` set, so that every clock is propagated. Each mode
(``func``, ``shift``) at each corner (SS and FF, TT on request) is an OpenSTA
session of its own. The slice RAMs keep the 10% derate of the slice's own
constraints.

Besides WNS and TNS for setup and hold over the whole block, the check
reports the worst path into and out of each slice, with its full clock path
in ``build/stachk/flat/MODE_CORNER/``. The hold of the slice-to-top paths at
FF is the figure that R13 asks for, and the check fails when any path into or
out of a slice has less than the plan's 6 ps of hold at any corner (it does on
top-20 with slice-9: +0.3 ps out of ``u_slice1`` at FF). In mode ``func`` it
also reports the clock arrivals of ``clk`` at every register: the mean
insertion delay and spread of the top's own registers and of each slice's,
and each slice's mean against the top's; it fails when a register has no
clock arrival.

The constraints count each port budget from the register nearest the mean
clock arrival (``at_mean_arrival``). The top's flow, its sign-off and its
hand-off constraints read the slices and the RAMs as macros and leave their
registers out of that mean. Read flat, the slices' registers would join it
and move the reference: on top-22's first closure pass the mean of ``clk``
at SS fell from 711.2 ps (the clock pins outside the slices) to 670.4 ps, and
an input's hold path into ``u_regs`` read -38.6 ps instead of +2.8 ps. So the
check sources sign-off's helper once, keeps only the top's own registers in
its list (no slice's, no RAM's), and reads the constraints without their
first line, which would source the helper again. It stops when that line is
not the first or when the list has nothing to leave out. The reference
register is still chosen for each corner, as sign-off chooses it.

On the routed databases of top-22's first closure pass with slice-9
(388,000 cells) a session took 5.5 to 6 minutes, four at a time; on the
placed databases of earlier runs (330,000 cells) it took about 25 minutes
and 13 GB. Two sessions run at a time by default (``FLAT_JOBS``), and TT is
added with ``FLAT_CORNERS="SS TT FF"``.

Each check was seen to fail on a bad input:

- ``slvt-share`` on a copy of the slice's database with every third LVT cell
  swapped to SLVT (34.3% in the slice, 30.2% over the block), and with no
  final databases.
- ``ir-split`` on a report whose slice drop was 0.62%, on a report from a
  run that left out ``ir``, on an early run's report, and on the current
  reports, whose ``ir`` checks could not run for want of a final database.
- ``flat-timing`` on a copy of the constraints whose first line had a
  comment added (stopped after the parasitics were read, 116 s), with the
  SPEF of ``u_slice2`` missing (stopped after the
  parasitics were read, 40 s), with three nets taken out of the SPEF of
  ``u_slice1`` (three loaded nets reported without parasitics), and on the
  placed databases, whose negative slack it reports.

Revision B
----------

Revision B's testbench is revision A's with the changes below, kept as a
patch in ``eco/`` that ``make eco-tree`` applies after the RTL patches to the
copy in ``build/eco/revb``. It runs from the project's root on the patched
RTL and reads the case files of that copy. Both revision B sign-off
configurations run it with the same twelve runs, and ``+test=`` may name
several tests, separated by commas, which then follow each other in one
simulation.

What changes in the bench:

- ``gen_cases.py --revision B`` writes ``sequence.hex`` with ``NONFINITE``
  among the model's causes, and ``nonfinite.hex``, 40 lines of one or two
  contributors. The other case files are revision A's. The bench loads the
  non-finite lines above the generated templates and checks the model's flag
  of each one against the line's data.
- Every line taken whose expected value has an element with all ones in bits
  [30:23] sets the bench's copy of ``NONFINITE``, so every counter check also
  checks the flag. ``ID`` must read revision 2.
- The runs of revision A keep revision A's sender (rule 5 included), which
  the interface specification allows on revision B. With it, up to three
  fragments that are not next can find 60 slots in use and wait in the
  ingress queue, so random traffic can reach the held-back path. The bench
  cannot see at the pins how often it does. Parts marked "split" below use the sender rule
  of revision B: with four or fewer credits of a slice, only a ready fragment
  or one that the sequence or group check drops. The bench checks its own
  sender against the split at every accepted fragment, except for fragments
  that break it on purpose.
- A reuse copy in random traffic carries the data of the contribution that it
  repeats. In revision B the original can wait for a slot while its copy is
  looked up, and then either one is added (interface specification, section
  Ordering in revision B).

Runs
~~~~

.. list-table::
   :header-rows: 1

   * - run
     - what revision B adds or changes
   * - ``+test=workload``, ``+test=random +seed=1``, ``+seed=2``,
       ``+test=pipeline``, ``+test=reuse``, ``+test=backpressure``
     - revision A's traffic, with ``NONFINITE`` expected after every line that
       holds an infinity or a NaN (the adder corners include overflows)
   * - ``+test=one_slice``
     - 63 fragments that are not next on each slice: 60 take slots and three
       wait (``SLICE_STATUS`` reads 60). Then, twice on each slice, 60
       fragments that are not ready under the split, ``lw_ready`` held low
       and one-contributor lines sent until the engine holds all 64 credits:
       next fragments fill the four held-back slots and ``SLICE_STATUS`` reads
       64 slots in use. All lines complete once ``lw_ready`` is released.
   * - ``+test=groups``
     - ``ID`` 0x5241_02nn among the register reset values
   * - ``+test=sequence,nonfinite``
     - ``sequence`` with the model's revision B totals and ``INT_STATUS`` and
       ``INT_ENABLE`` of five bits, then ``nonfinite`` (below)
   * - ``+test=resets +seed=3 +verilator+rand+reset+2``
     - revision A's resets, with the flag expected in traffic
   * - ``+test=reset_sweep``
     - Adds the two counterexamples of the protocol model found on the way.
       A descriptor write whose access starts in each of the first nine pclk
       cycles after ``rst_n`` falls (minimum core reset) must end, and after
       the walk the group must drop a fragment and read 0. ``TABLE_INDEX``
       and ``TABLE_DATA`` are loaded again in the walk, because the core
       reset clears them and a write performed late would otherwise write
       zeros. An APB reset of minimum length in a core reset while a write
       waits, at four offsets, then writes in the core reset and in the
       first pclk cycle after both, which must end, and a write after the
       walk that must take effect.
   * - ``+test=stall``
     - Revision A's traffic on slice 2 (64 fragments, none next): 60 take
       slots and four wait, ``SLICE_STATUS`` reads two lines and 60 slots, no
       credit of slice 2 comes back in 3,000 cycles while the other slices
       complete 1,800 fragments, and a core reset clears it. The same three
       lines under the split complete. Revision A's sender with 63 held: 60
       slots, and the short line completes past the three waiting fragments,
       leaving 62 credits held. Part 2 under the split on slice 1: 64 lines
       open, origin 2 of 60 of them, then the four ready origins of a 65th
       line, which wait for a line entry: ``SLICE_STATUS`` reads 64 lines and
       60 slots, no credit comes back in 1,000 cycles, and a core reset
       clears it. Revision A's 65-line, refused-order and queue parts
       unchanged. Two copies of origin 1 sent before origin 0 of their line
       on slices 0 and 3 (back to back and 16 cycles apart): both wait with
       62 credits held and no reuse counted, origin 0 goes ahead, exactly one
       copy is added and one dropped as a reuse. Random traffic to one slice
       or mostly one slice under the split, with drops of every kind, four
       phases.
   * - ``+test=reuse,readiness``
     - ``reuse`` as above, then readiness counted per line under the split.
       Slice 0, count 2: four lines are written with both origins, and
       origin 1 of 60 other lines takes the general credits (``SLICE_STATUS``
       60 lines and 60 slots). The earlier origin 0 does not count, so origin
       0 of the same four addresses goes on the last four credits. It is
       admitted and combined (60 credits held, 64 lines and 60 slots), and
       all 64 lines complete with the model's sums and no reuse drop. Slice
       1: the same order with origin 1 on the last four credits, which breaks
       the split. The four wait without a line entry (60 lines and 60
       slots), no credit comes back in 3,000 cycles while the other slices
       complete 1,800 fragments, and a core reset of minimum length clears
       it, with every register at its reset value. Slice 2: origin 0 of four
       lines, the last taken in the first edge after ``rst_n`` falls, then a
       minimum core reset. The bench's sender starts afresh (64 credits,
       sequence 0, origin 0's entry reads 0), and slice 0's order completes
       with new data at the four addresses and ``CNT_ACCEPTED`` counting only
       what was sent after the reset.
   * - ``+test=pipeline,sequence_rewrite``
     - ``pipeline`` as above, then a sequence entry rewritten under rule 3 on
       slice 3 (count 2). Origin 0 sends sequences 0 to 7, a duplicate (6)
       and a gap (20), and origin 1 completes the eight lines. With origin 0
       stopped, its entry is read until it reads 8 with one duplicate and one
       gap, then written with 0x8000. After 60 fragments of origin 1 are
       parked, a fragment with the old sequence 8 takes one of the last four
       credits and is dropped as a duplicate, with its credit back. Origin 0
       then completes the 60 lines from 0x8000, and the entry reads 0x803C
       with one duplicate and no gap. The rewrite racing a stream of the same
       origin is not in the bench yet.
   * - ``+test=stall,register_bits``
     - ``stall`` as above, then every register but ``TABLE_CMD`` written with
       0xFFFFFFFF and then 0: ``INT_ENABLE`` reads 0x1F and then 0,
       ``TABLE_INDEX`` 0x1FF and then 0, ``TABLE_DATA_LO`` and
       ``TABLE_DATA_HI`` all 32 bits, and the read-only registers keep their
       values, with ``ID`` 0x5241_0204 and ``STATUS`` 0. ``TABLE_CMD``
       written with 0xFFFFFFFF or 0 ends with ``apb_pslverr`` and changes
       neither ``TABLE_DATA`` nor the entry. With every cause set, a write of
       0xFFFFFFE0 to ``INT_STATUS`` clears none. Every ``SLICE_STATUS`` read
       of every revision B run must have bit 7 and bits [31:15] at 0, reads
       at 64 open lines included. Then a revision A driver with
       ``INT_ENABLE`` at 0xF: a line with a NaN sets ``INT_STATUS`` to 0x10
       and ``irq`` stays low for 100 pclk cycles, a duplicate raises it, and
       a clear of 0xF lowers it and leaves 0x10. With all enables written
       ``irq`` rises, stays high after a clear of 0xF and falls after a clear
       of 0x10. Because this follows ``stall`` in one simulation, a top with
       ECO 2 over slices without ECO 1 fails the run.

``nonfinite`` runs these parts:

- Each of the 40 lines of the model alone, on all four slices: positive and
  negative infinity, quiet and signalling NaNs of both signs in three
  positions each as one contributor and in the second of two contributors,
  overflow of two finite values (0x7F7FFFFF + 0x7F7FFFFF, 0xFF7FFFFF +
  0xFF000000, 0x7F000000 + 0x7F000000, and the tie 0x7F7FFFFF + 0x73000000),
  infinities of opposite sign, and finite lines at the top of the range that
  must not set the flag (0x7F7FFFFF + 0x72FFFFFF included). ``INT_STATUS``
  and ``CNT_LINES`` are read after each line, and a set flag is cleared.
- A flagged line held on ``lw_valid`` for 200 cycles does not set the flag.
  Taken at edge E, it raises ``irq`` within 3 ``clk`` cycles and 30 ns with
  the cause enabled, and the first access set up after E + 1 reads the flag
  and ``CNT_LINES`` with the line counted.
- Writes to ``INT_STATUS`` without bit 4 leave it, ``INT_ENABLE`` written
  with all ones reads 0x1F, ``irq`` follows bit 4 only while it is enabled,
  and a finite line leaves the flag clear.
- A clearing write with a flagged line taken at every edge from before its
  setup edge to ten edges after it ends. A line taken before the setup edge
  must leave the flag clear and one taken after ``apb_pready`` must leave it
  set. Lines taken in between may do either, and the bench prints how many
  did which.
- An ``INT_ENABLE`` write of bit 4, set and cleared, with a flagged line
  taken at eight edges across it. The flag is set afterwards and ``irq``
  follows the new enable.
- ``rst_n`` alone at five offsets to the edge that takes a flagged line, from
  two edges before its fall to two edges after it, with the flag already set
  and enabled. The flag, its enable and ``irq`` are 0 after the reset, and
  an access in the first pclk cycle after it reads ``INT_STATUS`` as 0 or
  ends with ``apb_pslverr``.
- ``apb_presetn`` alone with the flag set, and with a flagged line taken
  during the reset: ``irq`` is low from 30 ns into the reset, the first
  access after it reads the flag and its enable, and ``irq`` is high six
  pclk cycles after the rise. Clearing writes cut by the reset at six
  offsets take effect or are lost, and ``irq`` matches the result.
- Both resets with the flag set: everything 0 and ``irq`` low, with an access
  in the first pclk cycle after them.
- Each reset alone and both together at their minimum length in traffic of
  flagged and finite lines, with a fragment held on ``frag_valid`` through
  the core reset, as in ``resets``.

Expectations changed from revision A
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - run and check
     - revision A
     - revision B
   * - every run, ``ID`` after reset
     - 0x5241_01nn
     - 0x5241_02nn
   * - every counter check, ``INT_STATUS``
     - causes 0 to 3
     - bit 4 set by any line taken with an infinity or a NaN
   * - ``sequence``, totals of the model and the writes that enable and clear
       every cause
     - causes 0x07, writes of 0xF
     - causes 0x17, writes of 0x1F
   * - ``one_slice``, 63 fragments that are not next
     - ``SLICE_STATUS`` 63 slots
     - 60 slots, three fragments waiting
   * - ``stall``, 64 fragments that are not next
     - three lines, 64 slots
     - two lines, 60 slots, four fragments waiting
   * - ``stall``, 63 that are not next after the core reset
     - three lines, 63 slots
     - two lines, 60 slots, and 60 slots with 62 credits held once the short
       line is written
   * - random traffic, reuse copies
     - random data, the first copy kept
     - the data of the original, as either copy may be added

Murphi failures
~~~~~~~~~~~~~~~

The known failures of revision A keep their runs (see the models note,
section Known failures). Revision B's failures and the counterexamples found
while its runs were built are replayed at the pins here:

.. list-table::
   :header-rows: 1

   * - model failure
     - run and part
   * - ``protocol_b_split``, ``pipeline_b_split``
     - ``stall``, slice 2 with revision A's traffic, then the same lines under
       the split
   * - ``protocol_b_rule4``
     - ``stall``, 65 lines under the split on slice 1
   * - two waiting copies of one contribution, no cover in the models
     - ``stall``, copies held back on slices 0 and 3
   * - ``protocol_core_reset``, three-thread traces
     - ``reset_sweep``, descriptor writes in the first pclk cycles after
       ``rst_n`` falls
   * - ``protocol_request_low``, three-thread deadlock
     - ``reset_sweep``, APB reset in a core reset while a write waits

Reference model
~~~~~~~~~~~~~~~

``rae_model.py`` takes ``--revision A`` (the default) or ``B``. Its engine
then tracks slots, line entries and waiting words per slice, holds the last
four slots back for next fragments in revision B, and sets ``NONFINITE``
when it writes a line with an infinity or a NaN. Run on its own with
``--revision B`` it also checks the stall cases of the bench against the
slice status that they must leave, and the flag of eight single lines. With
the default the model prints what it printed before, and
``gen_cases.py`` writes the four case files of revision A unchanged (compared
byte for byte with the committed files).

Results
~~~~~~~

On the patched RTL every run passes, in the bench's own runs and in
``signoff run --only lock,design,bench`` of both revision B configurations.
The machine was also routing (load average about 15), so the times are
high. Sign-off's bench check counted 30.3 s of simulation for
``rae_top_eco2`` and 30.0 s for ``rae_slice_eco1``, against 22.3 s for
revision A's bench in its last sign-off run.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - time
   * - ``workload``
     - pass, 1,000 fragments per 1,000 cycles
     - 1.1 s
   * - ``random`` (both), ``pipeline``, ``groups``, ``reuse``,
       ``backpressure``, ``resets``
     - pass
     - 13.1 s
   * - ``one_slice``
     - pass
     - 4.9 s
   * - ``sequence,nonfinite``
     - pass, 34 of the 45 lines taken inside a clearing write left the flag
       set
     - 3.5 s
   * - ``reset_sweep``
     - pass
     - 5.6 s
   * - ``stall``
     - pass
     - 4.3 s

``stall`` also passed with seeds 2 to 5 (two of them from a random start
state), ``nonfinite`` with seeds 2 to 4, ``one_slice`` with seeds 6 and 7,
``random`` with seeds 3, 4 and 7, ``reuse`` with seed 5, ``resets`` with seed
8 and ``reset_sweep`` with seed 5 from a random start state.

An earlier draft of the bench gave random reuse copies random data.
``stall +seed=2`` then failed in the random traffic under the split, with
element 0 of a six-contributor line written as 0x4C57880A where 0xC6777B5D
was expected. The copy had been added in place of an original that waited
for a slot, which the specification allows, so the copies now carry the
original's data.

Each new check was seen to fail on a bad input:

- Revision A's RTL fails every run at the ``ID`` check. With revision 1
  accepted in a scratch copy of the bench, every run but ``reset_sweep``
  fails on the flag (``INT_STATUS`` reads 0x0 where 0x10 is expected).
- With the flag checks also switched off and failures made non-fatal,
  revision A's RTL fails ``one_slice`` on 63 slots in use, ``stall`` on 64
  and 63 slots with three lines, and both held-back pairs (61 credits held,
  the copy dropped at once), ``sequence`` on the model's totals, and
  ``nonfinite`` on all 32 flagged lines and on ``irq`` after a taken line.
  The split re-send, the 65 lines under the split, the held-back slots filled
  by next fragments and the random traffic under the split pass on revision
  A as well, as the models note predicts.
- The descriptor replay of ``reset_sweep`` fails on a scratch register block
  that performs a table write refused in the walk once the walk ends
  (starts 7 and 8: the fragment passes and the group reads count 2).
- The APB reset replay fails on a scratch APB slave whose request is not
  cleared by ``apb_presetn``: the next access never ends.
- The model's own check with ``--revision B`` fails with three held-back
  slots instead of four (4 of 16 scenarios) and with NaNs left out of the
  flag (2 of 16).

Not checked in revision B
~~~~~~~~~~~~~~~~~~~~~~~~~

- The edge C at which the core performs a clearing write is not visible at
  the pins, so a set and a clear in the same ``clk`` cycle are checked only
  through the bounds above.
- A slot freed in the cycle of a lookup, and a fragment looked up while the
  origin below it is being picked, are not told apart from other timings at
  the pins.
- Which of two waiting copies is added, as in revision A.
- ``SLICE_STATUS`` open lines while ``lw_ready`` is held low, where lines in
  the drain count and those in the top's buffers do not. Only the slot count
  is checked there.

Weaknesses
----------

These were found by reading the RTL while the tests were written. None of
them is fixed, and none shows at the pins while the sender keeps its rules.

- With all 64 reorder slots full, a lookup still loads slot 0 and clears a
  parked fragment there. Only the sender's credit rule keeps this from
  happening, so the ``admit_ok`` guard never acts, and a sender that broke
  the credit rule would lose a fragment silently instead of being refused.
- The open-line count of ``SLICE_STATUS`` counts line entries and lines in
  the slice's drain, but not lines held in the top's merge buffers. It is
  therefore neither the sender's open-line count nor the line table's.
- The stall threshold and the two words that can still arrive behind it fill
  at most 6 of the 8 ingress queue entries, so two entries are never used.

Running
-------

The case files are regenerated with ``python3 tests/model/gen_cases.py`` and
the model's self-test runs with ``python3 tests/model/rae_model.py``. The
bench builds from the project's root::

   verilator --binary --timing -Wno-fatal --top-module rae_top_tb \
     rtl/*.sv rtl/macros/*.sv tb/rae_top_tb.sv

and each run is started from the root with its options and
``+period_ns=1.111``. The sign-off's coverage and mutation checks run with
``signoff run signoff/rae_slice.toml --only coverage,mutants -j 2``, and the
same for ``rae_top``. On two threads the slice's mutation check takes about
15 minutes and the top's about 25.
