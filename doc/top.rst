Top-level microarchitecture
===========================

``rae_top`` checks every fragment against its origin's sequence entry and its
group descriptor, steers it to the slice that its line address selects, and
collects the slices' completed lines onto the line-write port. These notes
cover the top's own logic. The ports and registers are defined in the
interface specification, and the floorplan and clocking in the plan.

Units
-----

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - stage
     - contents
   * - ``u_reset``
     - ``rae_reset``
     -
     - two-flop synchronizers for ``rst_n`` (core), ``apb_presetn`` (APB) and
       the APB side's copy of ``rst_n``
   * - ``u_ingress``
     - ``rae_ingress``
     - T1
     - two-entry skid buffer, registered ``frag_ready``
   * - ``u_seq_check``
     - ``rae_seq_check``
     - T2, T3
     - stage registers, ``u_seq_table``, write register and bypass, verdict
   * - ``u_group_lookup``
     - ``rae_group_table``
     - T2, T3
     - ``u_group_table`` and the descriptor copies of the two stages
   * - ``u_steer``
     - ``rae_steer``
     - T4, T5
     - spine register, stall flags, west and east band registers
   * - ``u_credit``
     - ``rae_credit``
     -
     - per-slice credit merge
   * - ``u_merge``
     - ``rae_merge``
     -
     - band beat registers, three line buffers per slice, output stage
   * - ``u_apb``
     - ``rae_apb``
     -
     - APB slave in the ``apb_pclk`` domain, ``irq``
   * - ``u_regs``
     - ``rae_regs``
     -
     - register file, counters, table commands and the reset walk

The SRAM macros are ``u_seq_check/u_seq_table/u_macro``
(``fakeregfile_128x64``) and ``u_group_lookup/u_group_table/u_macro``
(``fakeram_256x64``).

Pipeline
--------

Edge 0 is the edge at which ``frag_valid`` and ``frag_ready`` are both high.
Without stalls a fragment moves one stage per edge.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
     - loaded at this edge
     - work in the following cycle
   * - 0
     - T1
     - skid buffer entry
     - the head entry drives both SRAM read addresses
   * - 1
     - T2
     - T2 register, both macros sample the read
     - bypass compares for T3
   * - 2
     - T3
     - T3 register, both wrappers' read registers
     - verdict, next sequence entry, host line address
   * - 3
     - T4
     - spine register, sequence write register, events
     - hold if the target slice is stalled
   * - 4
     - T5
     - west or east band register, sequence write in the macro, counters
     - ``in_valid``, ``in_data`` and ``in_tag`` at the slice pins
   * - 5
     - S1
     - the slice's ingress queue
     -

The host line address is the descriptor's base plus the line address, added
in T3. A contributor count above 128 is sent to the slice as 128. T4 holds the
target slice as ``line[1:0]``.

Sequence table hazards
----------------------

Every fragment that leaves T3 writes its origin's entry through the write
register, which commits at the next edge. The macro returns the old word when
a read and a write of one address meet at an edge. A read issued at edge r
therefore misses the writes that commit at r and later. The last two
writes are kept in a history and compare the fragment's origin with all three.

.. list-table::
   :header-rows: 1

   * - source of the newer entry
     - committed at
     - used when
   * - write register
     - the next edge
     - always
   * - history 0
     - the current edge
     - data straight from the wrapper
   * - history 1
     - the previous edge
     - data straight from the wrapper

The newest match wins. The selects for T3 are registered one cycle ahead,
from the T2 origin and the write register as they will be, so the verdict
starts from settled selects. The duplicate and gap counts are incremented
after the write register (on the way to the macro and the bypass) to keep the
saturating increment off the verdict path. Two fragments of one origin can
therefore follow each other on consecutive edges.

A stalled stage keeps its own copy of the entry and the descriptor. A later
read or table operation would overwrite the wrapper's read register, so T2
copies the data in the cycle after it returns and T3 copies its bypassed
entry every cycle it holds. A held copy needs only the write register as a
bypass, because it is refreshed every cycle.

Table operations from APB use the same write register and bypass. A fragment
in T2 or T3 during a sequence write from APB is checked against the new
entry, so the outcome is always one of the two orders. Descriptors have no
bypass, because the group must be idle while its descriptor changes.

Stalls
------

.. list-table::
   :header-rows: 1

   * - cause
     - effect
   * - ``in_stall`` of the target slice, after its band register
     - T4 holds its word, T1 to T3 stand still, the skid buffer fills and
       ``frag_ready`` falls
   * - table command from APB
     - T1 to T3 stand still for one cycle while the command uses the SRAM
       ports
   * - reset walk
     - T1 to T3 stand still and ``frag_ready`` stays low for 256 cycles

A table command never waits for the pipeline. It takes its cycle even while
T4 is held for a stalled slice, so table accesses complete while
``lw_ready`` is held low or the slices have stopped.

``frag_ready`` is registered and falls when both skid entries will be taken
after the edge. It stays high at one fragment per cycle.

Slice link and band registers
-----------------------------

.. list-table::
   :header-rows: 1

   * - register
     - place
     - contents
   * - T4 spine
     - centre
     - fragment, ``in_tag``, target slice
   * - T5 west
     - over the inner end of ``u_slice1``
     - data and tag for slices 0 and 1, one valid per slice
   * - T5 east
     - over the inner end of ``u_slice2``
     - data and tag for slices 2 and 3, one valid per slice
   * - stall flags
     - band
     - ``in_stall`` of each slice
   * - free flags
     - band
     - ``credit_free`` of each slice
   * - beat registers
     - band
     - ``out_valid``, ``out_data``, ``out_addr``, ``out_last`` of each slice
   * - status registers
     - band
     - ``stat_open_lines``, ``stat_rob_used``, ``stat_reuse_drop``

The band registers load only when a word for their side moves, so the bus of
the other side keeps its value.

When ``in_stall`` rises after edge k, the band flag is set at k + 1 and T4
holds from k + 2. The slice then takes at most two more words, at edges k + 1
(from T5) and k + 2 (from T4 through T5). The slice's queue allows four, so
there are two words of margin.

Credits
-------

A dropped fragment returns its credit to slice ``line[1:0]``. The drop is
registered as it leaves T3 (edge 3), and ``credit_return`` pulses in the cycle
after edge 4. A ``credit_free`` pulse of a slice is registered in the band and
leaves on ``credit_return`` two edges after the slice raised it. Each slice
has a 7-bit count of credits owed, so a drop and a freed slot in one cycle
leave on two consecutive cycles.

Line buffers
------------

Each slice has three 512-bit line buffers, filled in turn beat by beat and
emptied in the same order, so the lines of one slice leave in completion
order. A round-robin arbiter chooses between the slices whose oldest buffer
is full. The grant and the twelve buffer selects are computed from the next
state and registered, and a chosen line goes to the output register or, when
``lw_ready`` is low, to the skid register. Only the valid flags and the output
register's clock gate depend on ``lw_ready``.

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - a
     - beat 0 at the slice's ``out_*`` pins
   * - a + 1
     - beat 0 in the band register
   * - a + 2
     - beat 0 in the line buffer
   * - a + 5
     - beat 3 in the line buffer, buffer full, grant registered
   * - a + 6
     - ``lw_valid`` high with the line, ``out_credit`` pulse registered
   * - a + 7
     - the slice sees the credit

The credit round trip is seven edges from the first beat, and a slice needs a
buffer every four cycles for lines of one contributor. Three buffers cover 12
cycles, which leaves five cycles for the slice's own credit handling and for
waiting on the other slices. The output stage takes one line per cycle.

APB handshake
-------------

Every access is carried to ``rae_regs`` by a four-phase request and
acknowledge, each through a ``rae_sync`` two-flop synchronizer. The address,
write flag and write data are held in ``apb_pclk`` registers while the request
is high, and the core samples them only while its synchronized request is
high. The core registers the read data and error when it takes the access and
holds them until its next access. The handshake keeps that access back until
the APB side has registered the response and dropped the request.

.. list-table::
   :header-rows: 1

   * - step
     - side
     - action
   * - 1
     - APB
     - in the access phase, capture the access and raise the request (only
       once the acknowledge is seen low)
   * - 2
     - core
     - on the synchronized request, execute the access, register the
       response and raise the acknowledge
   * - 3
     - APB
     - on the synchronized acknowledge, register ``apb_prdata`` and
       ``apb_pslverr``, drive ``apb_pready`` for one cycle, drop the request
   * - 4
     - core
     - on the request seen low, drop the acknowledge

A ``TABLE_CMD`` access adds three core cycles between steps 2 and 3 (the
command's stolen cycle and the two-edge SRAM read). In simulation an
access phase took 2 to 8 ``apb_pclk`` edges.

``irq`` is registered in the ``apb_pclk`` domain behind a synchronizer of the
core's registered OR of ``INT_STATUS`` and ``INT_ENABLE``.

Resets
------

Both resets are synchronized by two flops in their own domain and then used
as synchronous resets. The slices take the synchronized core reset. The APB
side has a third synchronizer that copies ``rst_n`` from the pin into the
``apb_pclk`` domain.

.. list-table::
   :header-rows: 1

   * - case
     - APB side
     - core side
   * - core reset copy asserted
     - an access completes with ``apb_pslverr`` one edge after its access
       phase is seen, and a waiting access ends the same way and drops the
       request
     - the acknowledge is low, and the request synchronizer resets to 1, so
       the core acts on a request only after it has seen it low
   * - APB reset
     - request, ``apb_pready``, ``apb_pslverr``, ``apb_prdata`` and ``irq``
       clear, and the acknowledge synchronizer resets to 1, so a new request
       waits for the acknowledge to be seen low
     - an access already seen completes, but no acknowledge is raised if the
       request has already fallen

The core and the APB side see ``rst_n`` through separate synchronizers. The
core is in reset within three ``clk`` edges of the pin, but the APB side's
copy asserts two or three ``apb_pclk`` edges after it. An acknowledge raised
just before the core reset can therefore already be in the APB side's
acknowledge synchronizer when the reset clears it. The APB side can then take
the acknowledge and end the access normally in the same edge at which its copy
asserts. For this reason the response registers in ``rae_regs`` have no reset
and load only on an access taken out of reset, so such an access returns the
value read before the reset. An access whose acknowledge had not reached the
APB side when the core reset cleared it ends with ``apb_pslverr``.

After the core reset releases, ``rae_regs`` walks all 256 indices and writes
0 to every group descriptor and to sequence entries 0 to 127 (in the first 128
cycles). ``STATUS[0]`` is 1 from reset until the walk ends, and table
commands fail during it. In simulation ``frag_ready`` rose 259 ``clk`` cycles
after ``rst_n``.

Decisions beyond the interface specification
--------------------------------------------

- A failing table command leaves ``TABLE_DATA_LO`` and ``TABLE_DATA_HI``
  unchanged.
- A write from APB writes all 64 bits of a sequence entry, reserved bits
  included. The engine writes 0 to bits [63:48] with every fragment.

Size
----

Generic synthesis with the hierarchy kept gives the following flip-flop
counts. A trial mapping to the ASAP7 LVT cells gives about 24,700 cells
before buffering and scan, against the plan's estimate of 16,000. These
figures are estimates until the first run of the flow.

.. list-table::
   :header-rows: 1

   * - unit
     - flip-flops
     - clock gates
   * - ``u_ingress``
     - 1,155
     - 2
   * - ``u_seq_check``
     - 1,512
     - 2
   * - ``u_group_lookup``
     - 145
     -
   * - ``u_steer``
     - 1,802
     - 3
   * - ``u_merge``
     - 8,325
     - 62
   * - ``u_credit``
     - 36
     -
   * - ``u_regs``
     - 388
     -
   * - ``u_apb``
     - 86
     -
   * - synchronizers in ``u_reset``
     - 6
     -
   * - total
     - 13,455
     - 69

The line buffers alone take 6,528 flops.

Revision B non-finite flag
--------------------------

ECO 2 adds the ``NONFINITE`` cause (interface specification, section
Revision B) with three flops in ``u_merge`` and ``u_regs``. The slices are
not touched, and ECO 1 needs nothing from the top.

The flag is taken from ``lw_data``, the output register of ``u_merge``.
That register holds the line unchanged from its load until the edge at
which it is taken, and its elements are already canonical, since
``slice_drain`` replaces NaNs before the line leaves the slice. A NaN keeps
its all-ones exponent through that replacement, so the detect does not care
which form it sees.

- ``u_merge``: ``nonfinite`` is the OR over the 16 elements of
  ``&lw_data[32i+30:32i+23]``. A new flop ``event_nonfinite`` beside
  ``event_line`` loads ``lw_valid & lw_ready & nonfinite`` at every edge and
  is cleared by the core reset like ``event_line``. Only ``lw_ready`` is
  late in that cone, as it already is for ``event_line``.
- ``u_regs``: a new input ``event_nonfinite``. ``int_status`` and
  ``int_enable`` widen to five bits, ``int_set[4]`` is ``event_nonfinite``
  and ``int_clear[4]`` is ``request_wdata[4]`` of a write to
  ``INT_STATUS``. A write to ``INT_ENABLE`` takes ``request_wdata[4:0]``.
  Both registers read back five bits, and ``interrupt`` is the OR of all
  five enabled causes. The ``ID`` read value carries revision 8'h02.

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - E
     - ``lw_valid`` and ``lw_ready`` high, the line is taken. ``event_line``
       and ``event_nonfinite`` load.
   * - E + 1
     - ``int_status[4]`` set, ``count_lines`` counts the line
   * - E + 2
     - ``interrupt`` high if bit 4 is enabled
   * - then
     - two ``apb_pclk`` edges in ``u_interrupt_sync`` and one into ``irq``

A clearing write is performed at the edge C at which ``rae_regs`` takes the
access. ``int_status`` loads ``(int_status & ~int_clear) | int_set`` there,
so ``event_nonfinite`` from a line taken at C - 1 wins over the clear. The
reset behaviour needs no new logic. ``event_nonfinite``, ``int_status`` and
``int_enable`` are reset by the core reset, and the APB side, which resets
``irq`` and the interrupt synchronizer, is unchanged.

The three new flops sit on the ungated ``clk`` leaves that already clock
``event_line`` and ``int_status``, and each joins the core scan chain that
passes its neighbours, one flop longer. The detect is about 50 cells and
the register changes about 20, against the budget of 2% of the top's own
instances (about 1,200 of the 60,439 placed in run top-16).

The bench can check these:

- A line with one element 0x7F800000, 0xFF800000 or 0x7FC00000 in any of the
  16 positions sets bit 4, and a line of finite elements, 0x7F7FFFFF
  included, does not.
- The flag reads 1 from the access that starts after edge E + 1, with
  ``CNT_LINES`` already counting the line.
- With a probe on ``u_regs``, a clear performed at an edge at which
  ``event_nonfinite`` is high leaves ``int_status[4]`` set.
- The flag survives ``apb_presetn``, and ``irq`` returns within six
  ``apb_pclk`` cycles after it when bit 4 is enabled.
- The flag, ``INT_ENABLE`` bit 4 and ``irq`` are 0 after ``rst_n``.
- ``ID`` reads 0x5241_0204 at 4 lanes.
