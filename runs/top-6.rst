top-6: spread placement, scan data timed in shift, routed
=========================================================

The top was placed again with the placer's target density lowered from 0.60
to 0.40 and with a setup false path on ``scan_in`` and ``scan_out`` outside
mode ``shift`` (commit f117d1c), then built its tree with the delay cells
for hold (as top-5), and was routed. Slice views: the slice's database after
its tree in slice-6, one corner a session; the slice's insertion, 318.5 ps
at WC and 202.1 ps at BC, is the figure of top-4. Four threads.

Placement and tree
------------------

The placement's setup repair ended at 0.0 ps with 210 cells resized, since
the scan ports no longer set the figure. The tree's balance between the
top's registers and the slice pins swung between -16.0 and +8.1 ps at WC,
adding a delay buffer to each side in turn, and was stopped at 26 buffers;
the loop now stops at the first change of sign (commit 2f9770f), which
left +9.4 ps with 7 buffers.

.. list-table::
   :header-rows: 1

   * - corner
     - registers: mean / min / max (ps)
     - skew (ps)
     - top registers minus slice registers (ps)
   * - WC
     - 611.6 / 555.3 / 665.1
     - 109.9
     - +9.4
   * - BC
     - 366.1 / 338.7 / 404.3
     - 65.6
     - -27.8

After the tree, setup was +7.0 ps and hold +5.0 ps against the 5 ps
margin, with 9,770 hold buffers for 9,589 endpoints.

Global routing
--------------

The flow's first global route ran its overflow passes for more than twenty
minutes. A route of the same database in a session of its own, with a
congestion report, ended with three gcells in the band east of the gap, one
track over each, at 21.9% of all tracks in use; the router suggested a
layer adjustment of 22% in place of 25%, which the next attempt took
(commit 9817937). That attempt overflowed by hundreds of tracks beside the
group table's RAM at the head of the gap, on root nets of the merge
buffers' 48 gated trees, which carry the tree builder's double-spacing rule;
it dropped those rules one at a time and then stopped:

::

  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_merge\/g_slice\[0\]...
  [ERROR GRT-0183] Net east_data\[24\]: heap underflow during 3D maze routing.

With the rules taken off all 363 clock nets before routing (commit
5368b20), global routing converged after four overflow passes with no
overflow, at 20.5% of the tracks (M2 26.6%, M4 27.4%, M6 23.7%).

The flow's repair on global-route parasitics then repaired setup to
+0.17 ps and went on to 3,872 hold endpoints at about 20 a minute, the
worst (-80 ps, ``u_slice1`` output data into ``u_merge``) not moving. It was
stopped and the top routed without it (commit f0c133e). Without that
repair, global routing reads -322.7 ps of setup (TNS -20,086 ps), the worst
on the APB-to-core crossing bound, where a 690 ps slew on a long wire that
the placement's estimate had judged fine now costs 232 ps. The next run
keeps a setup-only repair after global routing.

Detailed routing and final report
---------------------------------

Detailed routing started on four threads beside the slice's ECO and was
restarted on eleven once that stopped; it took 1 h 31 min with a peak of
28.1 GB and ended clean:

.. list-table::
   :header-rows: 1

   * - pass
     - violations after it
   * - 0
     - 21,137 (M2 eolKeepOut 3,195, M2 recheck 2,935, M2 short 2,323)
   * - 1
     - 3,251
   * - 2
     - 2,060
   * - 3
     - 45
   * - 4 and stubborn tiles
     - 9, then 0

The final stage merged the slice's GDS of slice-6 (``6_final.gds``,
commit f0c133e of the flow), renamed 6 nets apart from instances of the same
name, and reported 154,271 um2 of design area (73% of the core with the
slices and RAMs) and a static drop of 1.64% (10.3 mV) from the M9 straps.
Its timing, with the SPEF read for each corner (``6_corners.rpt``)::

  WC setup WNS -347.0 ps TNS -27512.4 ps, hold WNS -203.4 ps TNS -28049.8 ps
  BC setup WNS 81.9 ps TNS 0.0 ps, hold WNS -165.5 ps TNS -110667.1 ps

Both follow from the two shortcuts of this run: no repair after global
routing (setup, long wires of the crossing bounds and the band), and a tree
balanced against the slice's post-tree views and latency with hold repaired
on placement parasitics only (hold at the slice ports). The picture
``top_route.png`` is the flow's own routing image of this database, scaled
down.


Sign-off
--------

A whole ``signoff run signoff/rae_top.toml`` was started on this database,
with the timing groups (slack, clocks, electrical, sdc, constrained,
exceptions) also run apart (``--only``, own ``--out``). What they read:

- slack: setup -388.6 ps at SS in func (227 of 29,510 endpoints; the worst
  from the core reset synchronizer's output to ``u_slice0/rst_n``) and
  -347.0 ps in shift (the APB-to-core bound of the path above); hold
  -252.8 ps at SS and -172.3 ps at FF (3,682 endpoints at FF; the worst
  from ``u_slice1/out_data[45]`` into ``u_merge``), in both modes.
- electrical: 2,223 pins over the 320 ps slew limit at SS, the worst the SE
  pins of the merge buffers' clock gates at 720 ps on the ``scan_en`` net,
  and 5 output pins of ``u_regs`` over their capacitance limit.
- crossings: 1,688 crossings had no entry: the APB access's request,
  acknowledge and interrupt synchronizers, the held words they qualify, and
  ``scan_in``, which the setup false path outside shift makes asynchronous
  in func. With an entry for each (commit 14d189b)
  the check passes on this netlist.
- structure: ``apb_paddr[1:0]`` and ``frag_header[63]`` unread, as the
  interface specification has them; listed under ``[[allow]]``, the check
  passes.
- macros: the routed slice's LEF differs from the one this run was built
  with (obstructions of the implant layers and M1 to M6), as expected from
  the post-tree views.
- ir: static drop 3.45% on VDD (24.1 mV) and 2.86% on VSS against the
  top's 2.5% share, worst at the sequence table's RAM at the west side of
  the gap; the flow's own report had read 1.64%.
- clocks: port registers up to 158.8 ps from the mean at SS against the
  5% bound of 55.6 ps (943 of 1,705 over; worst ``u_merge/lw_valid``), and
  clock-pin slew at TT up to 235.6 ps against 60 on 275 of 13,452 pins
  (worst in ``u_steer``), in both modes.
- Nothing fails in bench, size, coverage, mutants, gatesim, equiv, rtl,
  grid, antenna, placement, routing, LVS (the slice traced to its pins),
  power, parasitics, corners, sdc, constrained or exceptions. DRC had not
  reported when the runs ended.

``make scan-flush-top`` passes on the final netlist: 21 chains, 13,440 flops
of the top and the slices' chains through the slice's final netlist
(568 s on one thread).
