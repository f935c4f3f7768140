# Saltpond-RAE

Saltpond-RAE is the deterministic remote-accumulate engine of the NIC, in ASAP7 at 900 MHz. It takes 512-bit accumulate fragments from the fabric port, checks each origin's sequence, parks fragments in four hardened slices until their origin is next in canonical order for their line, adds them in binary32 with round to nearest even, and writes each completed 64-byte line to the host interface. Every line is summed in ascending origin order, so results are bitwise identical for any arrival order.

![Top routed](runs/top20_route.png)

The top signed off (run top-20, after its six ECO rounds), in the flow's own routing image: four slices on the south edge, the band with the spine over them, the centre gap with its RAMs, ingress, check, merge and APB logic, the line-write pins south of the gap.

![Slice routed](runs/slice8_route.png)

The slice signed off (run slice-8), in the flow's own routing image: the four RAMs in two stacks at the west and east edges of the southern half, the pins on the north edge.

## Status

Both levels are signed off: **SIGNOFF PASS** on `signoff/rae_slice.toml` (run slice-9) and on `signoff/rae_top.toml` (run top-20). Still open, in `signoff/pending`: `make signoff` has not run from a clean checkout to its end (each level was built by make's recipes on the flow's step targets in variant folders); the slice utilization and channel checks ran at placement only; the slice's own ECO stage was never routed. Flat timing's slice-to-top hold at FF is +0.3 ps, short of the 6 ps margin that the plan leaves for it.

The slice (run slice-9: slice-8's final stage rebuilt by make with the flow of commit c6042e1, whose threshold mend now renames nets before it extracts and weighs any swap on a launch clock path against the whole design) has passed its whole sign-off run: **SIGNOFF PASS** on `signoff/rae_slice.toml`, with slice-8's figures: setup +11.7 ps at SS, hold +1.7 ps at FF, clock-pin slew 54.3 ps at TT against 60, port registers within 24.4 ps of the mean, 0.38% static drop, DRC 0 and LVS, equivalence, RTL comparison, gatesim, bench, coverage and mutants passing; its figures stand in `runs/signoff.csv`. What closed it after slice-6 and slice-7: a gap in the RAM stacks (routing), setup and slew margins and the array suffix in synthesis (slack, electrical, RTL comparison), a clock buffer of its own for each RAM and a faster threshold for clock drivers over 55 ps (clock-pin slew), and, in the final stage, a hold mend by threshold swaps on the routed and extracted slice, run in a session of its own so that the routed wires stay as they are (hold).

The top (run top-20) has passed its whole sign-off run: **SIGNOFF PASS** on `signoff/rae_top.toml`, 29 passed, its figures recorded in `runs/signoff.csv`: setup +1.8 ps at SS in func and +20.1 ps in shift, hold +5.5 ps at FF, clock-pin slew 53.0 ps at TT against 60, port registers within 44.6 ps of the mean against 55.6, no pin over its slew, capacitance or fanout limit, 2.30% static drop against 2.5%, DRC 0 judged (430 windows), LVS, equivalence, RTL comparison, gatesim, bench, coverage, mutants and levels passing. It is top-10's routed database carried through six rounds of the ECO stage, each followed by the final stage with its threshold mends: two rounds that route the whole top again from its guides (`top_eco.tcl`; top-13, top-16), then four that change only the nets that need it and route them over every other wire (`top_eco_rules.tcl` and `top_eco_route.tcl`; top-17: slew and capacitance; top-18: setup into the slices against their rewritten views, with `u_slice3` clocked four delay buffers later; top-19: the last setup paths; top-20: one buffer on an ICG enable that `repair_design` had left at 403.6 ps). Such a route stopped on `DRT-1231` (a pin without an access point) on pins of nets that it had not touched; those nets lose their wires and the route starts again, and the scan-enable nets lose theirs from the start. Records: `runs/top-12.rst` to `runs/top-20.rst`. The slice's Liberty views now give each input the setup and hold of its own paths: `write_timing_model` computes them against the slice's latest and earliest clock arrival and at no input transition, which read in_tag[65] 85 ps short at WC (265.2 ps against the 350.3 ps that its path needs at the 245 ps transition that top-16 drives it with), and flat timing of top-16 had read -71.1 ps into `u_slice3` where the top's timing through the views read +5.9 ps (doc/floorplan.rst, Slice views). Flat timing of the whole block on the sign-off netlists of slice-9 and top-20 (`scripts/flat_timing.py`) passes: setup +19.9 ps at SS, hold +10.3 ps at SS and +0.3 ps at FF (the slice-to-top paths of `u_slice1`, short of the plan's 6 ps). The other own checks on top-20 pass (SLVT 0.82% top, 1.69% block; IR split 2.41% on VDD and 2.65% on VSS together; the top's 21 scan chains flush). The RTL is frozen at commit f5fc465 (see below).

| target | goal | measured | run, commit |
|---|---|---|---|
| core clock at SS with 5% OCV and uncertainty, slice | WNS 0 at sign-off | +11.7 ps in func, +8.90 ns in shift | run slice-8, sign-off (SIGNOFF PASS) |
| hold at SS and FF, slice | WNS 0 at sign-off | +4.1 ps at SS, +7.7 ps at TT, +1.7 ps at FF | run slice-8, sign-off |
| core clock at SS with 5% OCV and uncertainty, top | WNS 0 at sign-off | setup +1.8 ps in func, +20.1 ps in shift; hold +13.1 ps at SS, +5.5 ps at FF; routed; flat timing of the block +19.9 ps setup at SS, +0.3 ps hold at FF | run top-20, sign-off (SIGNOFF PASS) |
| throughput at 4 lanes | 1,000 fragments per kcycle | 1,000 | sign-off bench of slice-8 |
| RTL line and branch coverage | 90% | slice 100% lines and branches, top 100% lines and 99.7% branches | signoff coverage on both levels, bench of commit 1d02dc1 |
| mutants caught, top draw | 85% of 30, 70% of 20 in control | 97%, 95% | signoff mutants on rae_top, bench of commit 1d02dc1 |
| mutants caught, slice draw | 85% of 30, 70% of 20 in control | 93%, 95% | signoff mutants on rae_slice, bench of commit 1d02dc1 |
| slice cells | 28,000 (estimate) | 65,610 after synthesis at 4 lanes; 82,653 placed with the tree and hold cells | run slice-8, sign-off |
| in-order latency | 18 cycles | 18 (first sum at edge 14, last at 17) | doc/slice.rst, bench `pipeline` |
| SLVT share | at most 28% of cells | slice 1.85%, top 0.82%, block 1.69%, on the final databases of slice-9 and top-20 (`make slvt-share`) | runs slice-9, top-20 |
| slice starting utilization | 46% | 46.3%: 16,162 um2 of cells and RAMs after synthesis over a 187.92 x 187.65 um core (46.5% in slice-6, before the array suffix); 56.2% routed | runs slice-6, slice-7, slice-8 |
| top channels | at most 12 um | 10.4 um (flow/rae_top/config.mk) | run top-1 |
| static IR drop | 0.5% slice, 2.5% top | slice 0.38% (2.7 mV); top 2.03% on VDD and 2.30% on VSS; together 2.41% and 2.65% against 3% (`make ir-split`, PASS) | runs slice-9, top-20, sign-off |
| slice power | about 175 mW for the block | 44.1 mW a slice at 900 MHz on the bench's workload, 26.3 mW of it RAM (estimate: RAMs typical-only) | run slice-8, sign-off |
| slice DRC and LVS | clean beyond a stock block's classes | DRC 0 (30,384 markers in 15 stock-block rules not judged, 76 of 380 windows); LVS pass | run slice-8, sign-off |
| scan chains flush | every chain | slice's 4 chains on slice-8's final netlist (`make scan-flush-slice`); top's 21 chains on top-20's with slice-9's (`make scan-flush-top`, 362 s) | runs slice-8, top-20 |
| no control output unknown after reset | none | none, both levels (`make reset-four-state`, Icarus) | commit 1d02dc1 |

RTL freeze: declared at commit f5fc465, the last that changed `rtl/`. The runs called for no RTL change that the flow could not make: slice-8 closed with flow changes alone, including the in_tag line lookup that had missed by 34.4 ps in slice-6. The top's last misses, data slew and setup into the slices, were closed in the layout and in the slice's views; the core reset's flat path into the slices (-102.3 ps on top-10), which an RTL change might have served, was closed at the flow's level by clocking the synchronizer's output register near the mean (the ECO stage). The RTL comparison's 1,638 registers of slice-6 came from synthesis naming the flip-flops of joined array words after the words; synthesis now renames every array first (commit 8da9954), and the check passes on a slice synthesized so. Slice outline at 46% starting utilization from that netlist: die 190.08 x 189.81 um (36,079 um2), core 187.92 x 187.65 um (35,263 um2). Top outline from it (3.5:1): die 859.248 x 248.67 um (213,670 um2), with four slices, two 10.4 um channels, a 75.6 um centre gap and a 56.7 um band (doc/floorplan.rst).

`LANES` stays at 4, the least that the specification accepts: the slice synthesizes to 65,779 cells there, well above the 28,000 estimate, because its ingress queue and line table hold about 10,600 of its 17,700 flops.

## Documents

- `doc/plan.rst`: the specification's architecture part, with clocking, power, test and floorplan.
- `doc/floorplan.rst`: the slice core at 46%, the top outline, channels and band height from the count of band wires, pins and power grid.
- `doc/interface.rst`: ports, formats, registers, resets, ordering, latency; the testbench is written from it.
- `doc/slice.rst`, `doc/top.rst`: microarchitecture notes.
- `doc/models.rst`: the Murphi models, their counterexamples and the decisions they settled.
- `doc/verification.rst`: the test plan and the mutants.
- `doc/design_review.rst`: the review table.
- `runs/`: the run table and records.

## Tools

Required, all installed on the build machine: `signoff` (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with its OpenROAD and Yosys (read_slang built in), Verilator, Icarus Verilog (installed by `make reset-four-state` when missing), KLayout, Python 3 with NumPy, and rumur (installed by `make model` from Debian's packages). The ASAP7 kit is used where the flow installs it; none of its files are copied here.

## Tests

```
bash .ci/run
```

CI runs, in parallel: the binary32 adder unit test; `signoff run --only lock,design,bench,coverage,mutants` on both levels; the slice flow through global placement with its placement, constraint and floorplan checks (`make ci-slice-place`); and `signoff run --early` on the slice's placement and the top's synthesized netlist. On a clean clone of commit 6a85439 it gave 3 passed, 0 failed in 70 minutes while a fourteen-thread detailed route held the machine, and 27 minutes for commit 8da9954 with a lighter load; on the new build machine, a clean clone of commit 184a084 gave 3 passed, 0 failed in 15 minutes with only a short two-thread query beside it, the top's coverage and mutants being the longest step, and clean clones of commits cf9f69c, 2775976, bf21fa0, 23dffb9, a2e4d79 and ea1aca3 gave 3 passed, 0 failed in 16 to 19 minutes each, at low priority beside the top's sign-off and a detailed route; b950a08 and b2a0508 gave 3 passed, 0 failed in 16 minutes each.

Outside CI: `make bench` (the bench alone), `make model` (the Murphi models, about 8 minutes), the flow targets in `flow/slice.mk` and `flow/top.mk` (`slice-place`, `slice-gds`, `slice-views`, `slice-eco`, `top-place`, `top-gds`, the top's ECO rounds `top-eco` and `top-eco-fix`, and the stages between), the project's own checks (`make scan-flush`, `make reset-four-state`, `make slvt-share`, `make ir-split`, `make flat-timing`), and `make signoff`, which rebuilds both levels to GDS and runs the whole sign-off and the own checks (hours). `make signoff` has not yet run to its end.
