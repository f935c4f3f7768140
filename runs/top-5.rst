top-5: delay cells for hold, stopped in global routing
======================================================

The placement of top-4's scripts was run again (commit 85a9b43, placer
target 0.60, slice views from the slice's database after its tree in
slice-6, one corner a session), and the tree step then took the delay cells
HB1xp67 to HB4xp67 for hold repair (commit 37b8253). The slice's insertion
was the figure of top-4 (318.5 ps at WC, 202.1 ps at BC). Four threads.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS at WC (ps)
     - hold
     - time
   * - placement repair
     - -206.9 / -867, 11 endpoints, all scan ports
     - 71 endpoints
     - 3 min
   * - tree, balance and repair
     - -254.9 / -1,624, 13 endpoints, all scan ports
     - 9,113 buffers for 9,426 endpoints (top-4: 16,536), +4.97 ps left
       against a 5 ps margin
     - 11 min

The tree came out as in top-4: 13,363 registers, a mean of 600.0 ps at WC
with 114.4 ps of skew, eight delay buffers at the root of the register tree,
and the slices' registers within 1.7 ps of the top's at WC.

Scan ports
----------

The report of ``scan_out[20]`` after the tree, read again in a session of
its own at WC with placement parasitics, showed why the scan ports miss:

::

  406.0 ^ u_slice3/clk (rae_slice)
  1032.4 v u_slice3/scan_out[3] (rae_slice)
  ...six buffers along the band...
  1581.6 v scan_out[20] (out)
  1252.1   data required time (500 ps output budget, from the mean arrival)
  -329.5   slack (VIOLATED)

The slice takes 626 ps from its clock pin to ``scan_out[3]``, within its own
350 ps output budget, and the wire from the east end of ``u_slice3`` to the
west scan pins takes another 550 ps. No buffering fits both into one
1.111 ns cycle beside a 500 ps budget. Scan data moves only in mode
``shift``, at 10 ns, and outside it no SDFH captures SI, so the constraints
now give ``scan_in`` and ``scan_out`` a setup false path outside ``shift``
(commit f117d1c); ``shift`` still times them against the same budgets.

Global routing
--------------

Global routing was in the 8th of its 30 extra overflow passes after 16
minutes and was stopped: the placement picture of top-4 shows the top's cells packed at the
head of the gap at the placer's target of 0.60 while most of the band is
empty, and the constraint change above needed a new placement anyway. The
next run (top-6) lowers the target to 0.40.
