top-4: scan, clock trunk and hold repair, to global routing
===========================================================

The top was run from synthesis through placement, scan stitching, its clock
tree and hold repair into global routing, with the scripts of commit
c42f313 on three threads. The routed slice did not exist in time, so the
slice views were written from the slice's database after its tree (slice-6),
one corner a session and without driving cells. They carry the slice's tree
and hold repair with placement wires.

Clock
-----

The slice's insertion is measured from its clock pin to the mean of its
registers at each corner (``make top-slice-latency``). The slice pins hang
on a trunk of their own: one BUFx12 at the clock port, one for each side,
one for each pair of slices and one over each slice pin. The register tree
is delayed at its root until the slices' registers and the top's agree at
WC within 8 ps.

.. list-table::
   :header-rows: 1

   * - corner
     - slice insertion (ps)
     - slice pins (ps)
     - top registers mean / min / max (ps)
     - skew (ps)
     - top minus slice registers (ps)
   * - WC
     - 318.5
     - 282.4 to 284.1
     - 600.0 / 554.3 / 676.9
     - 122.5
     - -1.7
   * - BC
     - 202.1
     - 190.9 to 192.3
     - 357.8 / 330.5 / 413.1
     - 82.6
     - -35.8

At BC the slices' registers are 36 ps late, because the top's tree with its
eight root delay buffers scales by 0.60 from WC to BC and the slice's by
0.63. The tree was balanced at WC, where the slice inputs are tight, and BC was
left to hold repair. In a first trial the tree builder left the clock gates' branch
145 ps ahead of the free registers (266 ps of skew); a step after the tree
now delays the early branch, and in top-4 the branches came out within 5 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - setup WNS / TNS at WC (ps)
     - hold
     - time
   * - global placement with the stitch
     - 44,107
     - -311 / -1,762
     -
     - 7 min
   * - resize and detailed placement
     - 44,579
     - -261 / -1,441
     -
     - 6 min
   * - placement repair
     - 44,643
     - -213 / -903, 11 endpoints, all scan ports
     - 69 buffers
     - 4 min
   * - tree, balance and repair
     - 58,271
     - 18 endpoints left
     - 16,536 buffers for 9,427 endpoints, worst -32.6 ps at an ``SI`` pin
     - 12 min

Every setup endpoint left is a scan port in the flow's mode. The worst,
``scan_out[20]`` (-207 ps after placement), is the last chain of
``u_slice3``, whose pins are at the east end of its north edge, about 800 um
from the top's scan pins on the west edge. Chains 0 to 3 also start and end
at the north edge of their columns, far from those pins. Either the stitch
takes a start and an end point for each chain, or the scan pins move under
the gap. Neither is done yet.

Not done
--------

- Global routing was still in its overflow passes after 45 minutes, with
  the 16,536 hold buffers in the gap and the band. Its overflow and the
  per-corner slack after repair were not read.
- Detailed routing, GDS, IR drop and the sign-off run have not run, and the
  top has not been built against routed slice views.
- Hold on the scan paths dominates the tree step. Margins of 10 ps and 5 ps
  with the resizer's default buffer limit both stopped on RSZ-0060, so the
  flow uses 5 ps and allows buffers up to the cell count.

Picture
-------

``top_cts.png`` shows top-4 after its tree. The top's cells fill the centre
gap and the band over the gap, and spread thinly along the band. Both
channels are packed full of buffers from end to end.
