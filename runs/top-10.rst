top-10: top-9's tree with the clock-pin slew split, a setup margin, the hold mend and the M8 and M9 straps
==========================================================================================================

top-10 starts from top-9's tree database (``4_cts.odb``, flow of commit
fef5b02, against slice-8's views) and runs the flow of commit cf9f69c from
global routing on: the clock-pin slew split after global routing, setup
repaired there to a 40 ps margin, the threshold hold mend in the final stage
and the second pair of M8 and M9 straps. It was built in a variant folder
of its own (``t10``) with ORFS's step targets, so that top-9's results stayed
in place for its sign-off; the flow's own make targets would run the same
steps on the same inputs. Global routing ran on three threads, detailed
routing on fourteen and the final stage on eight.

Global routing and its repairs
------------------------------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - first global route
     - as top-9 (same input): no overflow, 20.5% of the derated tracks
   * - design rules
     - 472 buffers on 376 nets, 66 cells resized
   * - clock-pin slew split (over 50 ps at WC)
     - round 1: 658 pins on 111 nets over 50 ps (worst 593.6 ps), 168 leaf
       buffers added; round 2: 50 pins on 4 nets (worst 105.7 ps), 2 added;
       round 3: 45 pins on 3 nets, none could be split
   * - setup to a 40 ps margin
     - +40.1 ps at WC after 131 resizes and 9 buffers (66 s)
   * - port registers
     - within 39.9 ps of the mean at WC, none moved
   * - hold
     - before: 216 endpoints under 0 ps at WC (worst -73.6) and 2,039 at BC
       (worst -81.9); 909 delay cells in 38 min; after: 2 at WC (worst -5.9)
       and 8 at BC (worst -23.4)
   * - total
     - 63 min on three threads

The three nets left over 50 ps at WC (a probe on ``5_1_grt.odb``): the two
leaf nets that carry the table RAMs' clock pins (``clknet_leaf_76_clk_regs``
and ``clknet_leaf_77_clk_regs``, 38 pins at 67 to 106 ps, the RAM pins'
load rather than distance), and a port delay buffer (``clk_port_delay33745``,
a BUFx4 on 20 registers, 60 to 61 ps).

Detailed routing took 39.5 minutes on fourteen threads (30.0 GB) and ended
clean after seven passes (23,225, 3,531, 2,754, 41, 20, 20, 0).

Final stage
-----------

The threshold mend (``slice_hold_vt.tcl``, in a session of its own on the
fill database):

- clock-pin slew at TC: 28 pins over 55 ps, worst 87.3 ps; 7 clock drivers
  went one threshold faster, which left the worst at 85.7 ps;
- hold: 947 endpoints under the 5 ps margin, worst -40.7 ps; 1,266 cells
  slowed in eight rounds, none taken back for setup; the mend's own session
  then read -0.3 ps at WC, -7.2 ps at TC and -15.8 ps at BC, and 11
  endpoints under 0 ps.

The final report (``6_corners.rpt``, the SPEF read for each corner):

.. list-table::
   :header-rows: 1

   * - corner
     - setup worst (ps)
     - hold worst (ps)
   * - WC
     - -45.5 (TNS -133.7)
     - -11.5
   * - TC
     - +175.2
     - -8.9
   * - BC
     - +240.3
     - -28.6 (TNS -179.9)

The final report reads hold 12 to 13 ps worse at BC than the mend's own
session did, here and on top-9's copy. The cause, found afterwards: the
final stage renames the nets that share an instance's name (204 here) before
it extracts, and the mend's session did not. On top-10's fill database the
extraction read hold at BC -38.6 ps without the renaming and -42.0 ps with
it, at another endpoint (the one that sign-off reports), and reading the
mend's SPEF on the final database gave -15.8 ps at BC where the final SPEF
gave -28.6 ps. With the mend's session renaming first (commit after
top-10), the final stage run again on a copy of top-10's fill database
(``t10m``, not signed off) read in the mend's session -10.3 ps at WC and
-28.9 ps at BC after 1,134 swaps, and in the final report -10.6 ps (TNS
-10.6) at WC and -28.5 ps (TNS -75.6) at BC: the two now agree, and the
worst endpoints are ones where no cell on the path can be slowed further. The final stage took 13.6
minutes and the GDS merge half a minute; the design area is 154,580 um2
(73%).

Sign-off
--------

``signoff run signoff/rae_top.toml -j 12 --record -D top_results=...t10``
(50 minutes, DRC 25 of them): **SIGNOFF FAIL**, 25 items passed, among them
DRC (0 judged markers; 281,277 in 18 rules that stock blocks break too, on
430 of 2,150 windows), LVS, routing, equivalence, crossings, gatesim,
levels, power and the bench's checks. Both static-drop items passed
(2.03% on VDD, 2.30% on VSS, against 2.5%); ``ir`` failed only because its
pending row, written for top-9, no longer had anything under it, and the row
is gone. Open: ``slack``, ``clocks``, ``electrical``. Its figures replace
top-9's in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - item
     - top-10
     - top-9
   * - setup, func, SS
     - -45.5 ps (7 endpoints), ``u_merge/select[8]`` into
       ``u_merge/lw_data[96]``
     - -58.2 ps (42)
   * - setup, shift, SS
     - met
     - -40.5 ps (16)
   * - hold, SS / TT / FF
     - -11.5 ps (6) / -8.9 ps (9) / -28.6 ps (28)
     - -22.0 ps (5) / -14.1 ps (17) / -25.7 ps (344)
   * - port skew, SS
     - 63.1 ps, 59 of 1,705 port registers over 55.6 ps
     - 65.3 ps, 80 over
   * - clock-pin slew, TT
     - 85.7 ps, 20 of 13,452 pins over 60 ps (the group table RAM's leaf)
     - 242.2 ps, 399 over
   * - data slew
     - 456 pins over 320 ps at SS (worst 427.4 ps), 147 at TT, 154 at FF
     - 485, 166, 176
   * - static drop
     - 2.03% VDD, 2.30% VSS (pass)
     - 3.10%, 3.25%
   * - power
     - 217.3 mW
     - 217.1 mW

The worst setup path: ``u_merge/select[8]`` is clocked 829.6 ps after the
edge at SS, through a long-wire buffer that the tree step put on the
register tree (``wire23426``, 45.7 ps), its leaf net (83.9 ps to the split
buffer) and the slew-split buffer (49.6 ps), while the line-write registers
that it feeds are port registers held near the port mean (667 ps) and read
the clock at 588 ps. Its 890 ps of data path (the select's fan-out to 128
line-write bits) then misses by 45.5 ps. The split is a cascade below the
leaf; a buffer beside the far group driven from the net above the leaf,
like the RAMs' buffers now, would not add that stage.

``make ir-split`` on slice-8's and top-10's reports: PASS, slice and top
together 2.41% on VDD and 2.65% on VSS against 3.0%.

Own checks on top-10
--------------------

- ``make slvt-share`` on slice-8's and top-10's final databases: PASS,
  SLVT 1.85% of the slice's cells, 0.51% of the top's and 1.66% over the
  block (limit 28%).
- ``make scan-flush-top`` on top-10's final database with slice-8's: PASS,
  21 chains flushed in 4,692 shifts (384 s).
- ``make flat-timing`` on the sign-off netlists and SPEF of slice-8 and
  top-10 (every net annotated, 5 to 7 minutes a session, two at once):
  FAIL. Setup -102.3 ps at SS in func, the core reset synchronizer's output
  into registers of ``u_slice0`` (``u_pick/slot_taken[11]``), -48.2 ps into
  ``u_slice1`` and -71.8 ps into ``u_slice3``; shift +6.7 ps. Hold -19.9 ps
  at SS and -28.6 ps at FF, the slices' outputs into the top as at the top's
  own sign-off. The top's sign-off, which times the slices by their views,
  read no setup path worse than -45.5 ps, so the views understate the reset
  path into the slices.
- ``make ir-split``: PASS (above).

top-11: a trial to global routing
---------------------------------

From top-9's placement, with the flow of commit 8c7dfb2 (each table RAM's
clock pin on a BUFx12 of its own, the 20% slew margin), two threads, stopped
during the hold repair after global routing:

- the tree step: hold +5.0 ps with 9,564 delay cells;
- the slew repair at global routing inserted 1,383 buffers on 997 nets (top-10:
  472 on 376), and setup after the repair to a 40 ps margin stood at -57.8
  ps at WC, on a clock gate's enable (``u_merge/u_output_gate``);
- the clock-pin slew split left 31 pins on 3 nets over 50 ps, worst 73.9 ps
  (top-10: 45 pins, worst 105.7 ps), the RAM pins no longer among them;
- the port registers needed three rounds (122.7 ps before, 45.2 ps after,
  against the 40 ps window);
- hold before its repair: 678 endpoints under 0 ps at WC (worst -132.0) and
  2,277 at BC (worst -135.9), against top-10's 216 and 2,039.

So the 20% slew margin buys its slews with setup and hold that the later
steps then have to win back; it has not been taken through a whole run.

What the figures point to next
------------------------------

- The select registers' late clock: a split buffer beside the far group
  that is driven from the net above the leaf (as the RAMs' buffers now are)
  would take out the cascade stage, but it adds a pin to an upper net, whose
  incremental reroute left the upper layers in top-8; that reroute has to
  be kept on M6 and M7 first.
- Port skew: the port registers moved from within 39.9 to 41.5 ps of the
  mean at global routing (WC) to 63.1 to 65.3 ps at sign-off (SS) in both
  runs, about 23 ps of drift against the 40 ps window used at global
  routing.
- Hold at FF: once the mend reads the same parasitics as sign-off, about
  28 ps remain on paths whose cells are all at their slowest threshold;
  those need delay cells, at global routing with a larger hold margin or
  by an ECO on the routed top.
- Data slew: the 20% margin of top-11 cost setup and hold at global
  routing; a margin between the slice's 10% and that is untried.
- The core reset into the slices (flat timing, -102.3 ps): the slices' views
  understate it, so the top's own repair does not see it.
