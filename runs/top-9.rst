top-9: the top against slice-8, routed and signed off in full
==============================================================

The top was built from synthesis with the flow of commit fef5b02 (RTL
f5fc465) against the final views of slice-8, eight threads up to global
routing, fourteen for detailed routing and eight for the final stage. New
since top-8:

- leaf clusters of at most 20 sinks and 25 um (``CTS_CLUSTER_SIZE``,
  ``CTS_CLUSTER_DIAMETER``); the tree builder's own choice had been 50 um;
- the cells that drive clock nets held in place (``FIRM``) while the repairs
  after global routing run, so that the incremental reroutes leave the
  tree's upper nets alone (top-8's ``clknet_4_13__leaf_clk_regs`` had gone
  from M4 to M7 down to M2 to M4 there);
- hold repaired on global-route parasitics after the port registers are set.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at WC (ps)
     - hold
     - design area (um2)
     - time
   * - placement repair
     -
     -
     - 152,719 (72%)
     - 9 min from synthesis
   * - tree and its repair
     - after the repair: met
     - 9,509 endpoints, 9,636 delay cells, +5.0 ps on placement parasitics
     - 153,194 (73%)
     - 4.6 min
   * - global route and its repairs
     - -0.9
     - before its repair: 172 endpoints under 0 ps at WC (worst -80.9) and
       2,004 at BC (worst -82.8); after it (909 delay cells in 29 min): none
       at WC, 4 at BC (worst -13.5, scan paths between the merge buffers)
     - 154,181 (73%) before the repairs (the flow reports the area before
       its hook)
     - 43 min
   * - detailed route
     -
     -
     -
     - 39 min, 29.9 GB
   * - final stage (flow's report, WC and BC)
     - -58.2 (42 endpoints)
     - -22.0 at WC, -25.7 at BC (346 endpoints)
     - 154,534 (73%)
     - 8 min and the GDS merge

Global routing ended without overflow at 20.5% of the derated tracks (M2
26.8%, M4 27.3%). The upper clock nets kept their first routes through the
repairs (guides by layer unchanged within 1%). The port registers lay within
41.5 ps of the mean at WC after global routing; one late register had no
earlier neighbour behind its clock gate. Detailed routing ended clean after
seven passes (22,913, 3,623, 2,512, 67, 15, 14, 14 and 0 violations).

Sign-off
--------

``signoff run signoff/rae_top.toml -j 8 --record`` on the final database:

**SIGNOFF FAIL**: 23 items passed; DRC, LVS, routing, equivalence, bench,
coverage, mutants, gatesim, crossings, corners, constraints and power among
them; ``levels`` (the slice signed off as slice-8), ``drc`` (0 judged
markers; 228,890 markers in 18 rules that stock blocks break too, on 430 of
2,150 windows) and ``record`` passed for the first time, which left their
pending rows stale (the run's only failures). Open: ``slack``, ``clocks``,
``electrical`` and ``ir``. The run took 65 minutes on eight jobs, DRC 45 of
them. Its figures are in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - setup, func, SS
     - -58.2 ps (42 endpoints), ``u_merge/select[8]`` into
       ``u_merge/lw_data[96]``
   * - setup, shift, SS
     - -40.5 ps (16 endpoints), APB request address into
       ``u_regs/response_rdata[10]``
   * - hold, func
     - -22.0 ps at SS (5 endpoints), -14.1 ps at TT (17), -25.7 ps at FF
       (344; slice outputs into ``u_merge`` and scan paths between the
       merge buffers' registers); output hold -0.01 ps at FF on
       ``lw_data[45]``
   * - port skew
     - 65.3 ps at SS against 55.6 ps, 80 of 1,705 port registers over
   * - clock-pin slew at TT
     - 242.2 ps against 60 ps, 399 of 13,452 pins over
   * - data slew
     - 485 pins over 320 ps at SS (worst 435.5 ps), 166 at TT, 176 at FF
   * - static drop
     - VDD 3.10%, VSS 3.25% against 2.5%
   * - power
     - 217.1 mW (each slice at its own run's 44.12 mW)

``make ir-split`` on this run's report: FAIL, slice and top together 3.48%
on VDD and 3.60% on VSS against 3.0%.

Causes read from the reports
----------------------------

- Setup: the worst path at SS, -40.5 ps, is the APB request address into
  ``u_regs/response_rdata`` (a ``set_max_delay`` of one core period, 1,133.9
  ps of logic against 1,093.3 ps). At global routing it met; its long wires
  lost about 40 ps once routed and extracted. The flow's worst path at WC,
  -58.2 ps, ``u_merge/select[8]`` into ``u_merge/lw_data[96]``, is launched
  through ``clknet_leaf_54_clk_regs``, a leaf net of 20 registers in two
  groups 85 um apart (x 448 to 453 and 528 to 542 um) with its buffer
  between them: 63.3 ps of wire and 193.9 ps of slew at the launching clock
  pin.
- Clock-pin slew: 399 of 13,452 pins over 60 ps at TT, worst 242.2 ps at
  ``u_credit.freed[2]``. On the global route 764 register clock pins read
  over 50 ps at WC, on leaf nets of up to 140 um on M2 and M3 (the cluster
  limit did not hold in the band's narrow strip of registers) and on the
  gated trees of the merge buffers, which the tree builder does not cluster.
- Port skew: ``u_merge/lw_data[4]`` 65.3 ps before the mean at SS; 80 of
  1,705 port registers outside 55.6 ps, after 41.5 ps at WC on global-route
  parasitics.
- Static drop: 3.10% on VDD and 3.25% on VSS at the middle of the slices
  (u_slice1 at 296.8, 94.9 um; u_slice3), against the top's 2.5%. Each slice
  counts 44.12 mW from its own run; at sign-off's 0.4 ohm a square, a 1.6 um
  strap of M8 or M9 has 0.25 ohm/um, with one strap of each layer per rail
  every 21.6 um. top-7 read 2.72% against slice-6's lower power.
- Hold: sign-off's figures equal the flow's final report at WC and BC
  (-22.0 and -25.7 ps); the tree step and global routing had repaired hold
  on estimated parasitics only.

Trials on top-9's databases
---------------------------

- Clock-pin slew split (``top_post_grt.tcl``): pins over 50 ps at WC are
  grouped by place (within 20 um of a group's centre), and each group away
  from its leaf driver gets a BUFx12 of its own, driven from the leaf net. On
  top-9's global route, one round took the pins over 50 ps from 764 to 169
  (worst 110.9 ps); slews had to be read after a timing update, which the
  first trial missed (no change seen).
- Threshold hold mend in the final stage (``slice_hold_vt.tcl``, as on the
  slice), on a copy of top-9's fill database (variant ``t9m``): 346 clock
  drivers of pins over 55 ps at TC went one threshold faster (slew is the
  wires' there, so the worst stayed at 240 ps), then 1,066 cells went one
  threshold slower; the final report then read hold -0.3 ps at WC, -5.8 ps
  at TC and -13.1 ps at BC, and setup -40.5 ps at WC.
- A second pair of M8 and M9 straps at 14.8 um between the first, added by
  ``pdngen`` to top-9's final database: ``signoff --only ir`` read 2.03% on
  VDD and 2.30% on VSS (pass).
- A fresh global route of top-8's global-route database, after its repairs
  (no incremental reroutes), put top-8's slow upper net on M6 and M7 but
  read setup -82.1 ps at WC and hold -121.4 ps at BC, since every repair had
  been made on the earlier routes; it was not taken further.
