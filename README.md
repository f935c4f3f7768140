# Saltpond-RAE

Saltpond-RAE is the deterministic remote-accumulate engine of the NIC, in ASAP7 at 900 MHz. It takes 512-bit accumulate fragments from the fabric port, checks each origin's sequence, parks fragments in four hardened slices until their origin is next in canonical order for their line, adds them in binary32 with round to nearest even, and writes each completed 64-byte line to the host interface. Every line is summed in ascending origin order, so results are bitwise identical for any arrival order.

![Top routed](runs/top21_close4_route.png)

The routed top of run top-21 after its fourth closure pass, `close4` (the flow's own routing image): four slices on the south edge, the band with the spine over them, and the centre gap with the table RAMs and the ingress, check, merge and APB logic.

## Targets and results

| target | goal | measured | run, commit |
|---|---|---|---|
| core clock, slice, SS with 5% OCV | setup and hold WNS 0 | setup +11.7 ps, hold +1.7 ps at FF | slice-9, commit 23dffb9; its sign-off run again with the locked die-area goals, SIGNOFF PASS |
| core clock, top, SS with 5% OCV | setup and hold WNS 0 | setup +5.9 ps in func, +12.6 ps in shift; hold +13.0 ps at SS, +4.8 ps at FF | top-21 `close4` (make-built, scripts of commit 217d523), SIGNOFF PASS, recorded |
| flat timing of the block | WNS 0; 6 ps of hold at the slice boundary | setup +12.6 ps at SS; hold +1.1 ps at SS, +0.5 ps at FF, both out of `u_slice1`; 21 boundary hold paths under 6 ps (18 at FF, 3 at SS) | top-21 `close4` with slice-9 (`make flat-timing`, commit fe51cbe's listing) |
| flat timing, top-22 (not signed off) | as above | boundary hold +16.4 ps at FF, +24.2 ps at SS; setup -39.5 ps at SS and hold -2.4 ps at FF inside the top, repaired by later passes | top-22 first closure pass `close` with slice-9 (flat timing of commit f1ba68b) |
| slice views against the slice netlist | no output's earliest change later in a view | 0.2 to 13.9 ps earlier at SS, 1.6 to 9.2 ps at FF, with the top's 10% early derate | slice-9 rebuilt (`make view-gap`, commit 991dd01) |
| revision B slice (ECO 1) | SIGNOFF PASS; at most 2% of instances added, removed or moved | SIGNOFF PASS; setup +17.9 ps, hold +1.5 ps; 14 added, 2 removed, 0 moved of 82,657 | eco1-1, route of 090247c, recorded |
| revision B top (ECO 2) | SIGNOFF PASS; at most 2% | not routed clean; 121 added, 59 removed, 0 moved at the edit | eco2-1 (runs/eco2-1.rst) |
| throughput at 4 lanes | 1,000 fragments per kcycle | 1,000 | sign-off bench, slice-9 and top-20 |
| in-order latency | 18 cycles | 18 | bench `pipeline`, commit 1d02dc1 |
| SLVT share | at most 28% of cells | slice 1.85%, top 1.16%, block 1.75% | slice-9, top-21 `close4` (`make slvt-share`) |
| static IR drop | 0.5% slice, 2.5% top, 3% together | 0.38% slice, 2.30% top; 2.41% on VDD and 2.65% on VSS together | slice-9, top-21 `close4` (`make ir-split`) |
| slice starting utilization | 46% | 46.3% | slice-9, final database (`make check-slice-floorplan`) |
| top channels | at most 12 um | 10.368 um | top-21 `close4`, final database (`make check-final-floorplan`) |
| die area | slice 36,080 um2, top 213,670 um2 | 36,079 um2, 213,669 um2 | slice-9, top-21 `close4`, sign-off |
| RTL coverage | 90% lines and branches | slice 100% and 100%, top 100% and 99.7% | sign-off coverage, commit 1d02dc1 |
| mutants caught | 85% of 30, 70% of 20 in control | top 97% and 95%, slice 93% and 95% | sign-off mutants, commit 1d02dc1 |
| scan chains flush | every chain | 4 slice chains, 21 top chains | slice-9, top-21 `close4` (`make scan-flush`) |
| no control output unknown after reset | none | none, both levels | commit 1d02dc1 (`make reset-four-state`) |
| power | about 175 mW for the block | 218.3 mW, 192.0 mW of it the slices and RAMs (estimate: RAMs typical-only) | top-21 `close4`, sign-off |
| slice cells | 28,000 (estimate) | 65,610 after synthesis, 82,653 placed | slice-8 |

## Status

Signed off: `signoff/rae_slice.toml` (slice-9: **SIGNOFF PASS**, 29 passed), `signoff/rae_top.toml` on the make-built top, run top-21's fourth closure pass `close4` (**SIGNOFF PASS**, 29 passed, recorded in runs/signoff.csv), and revision B's slice, `signoff/rae_slice_eco1.toml` on run eco1-1 (**SIGNOFF PASS**, 29 passed, recorded: setup +17.9 ps, hold +1.5 ps, 14 cells added, 2 removed, none moved). `close4` was built by the flow's make targets from synthesis, but its four closure passes ran one at a time, with the scripts of four commits (7e871ef, be89e29, bb37b4e, 217d523). The scan flush, four-state reset, SLVT share, IR split and floorplan checks pass on `close4` and slice-9.

`close4` is signed off under the constraints and closure scripts it was built with (scripts of commit 217d523), and it is the last finished and signed-off top; it misses the plan's 6 ps at the slice boundary (below). Since commit 991dd01 the top's constraints derate the slice's models by 10% on the early side, because each model output has only its latest arc, and every closure pass repairs the slice boundary's hold to 12 ps (runs/top-22.rst). The top built with them, top-22, reached its fourth closure pass (the shift pass: setup +6.9 ps at WC; flat timing of its first pass kept the boundary's hold at +16.4 ps at FF), but sign-off's timing checks alone read ten clock pins of one upper clock net over the 320 ps slew limit (up to 424 ps) and one port path at -0.6 ps of hold at FF (runs/top-22.rst). Its databases, and those of top-21, were lost with the build machine before its closure ended. The top is being built again from synthesis as top-23, whose global-route stage now puts a buffer of the driver's own cell ahead of the far half of the loads of any upper clock net with a load over the limit less the flow's 20% slew margin (`flow/scripts/clock_clone.tcl`; floorplan notes, section Clock trees): on top-23's global route that net read 435.5 ps, and no other upper net was over 256 ps (runs/top-23.rst). The top's functional ECO now routes its touched nets over every other wire, as the closure passes do (floorplan notes, section Functional ECOs). Flat timing counts port budgets from the top's own registers, as the top's sign-off does (doc/verification.rst, section Flat timing). The slice, rebuilt from an empty build folder twice, signed off again with its recorded figures both times (runs/top-22.rst, runs/top-23.rst); ECO 1 on the first rebuild signed off again (**SIGNOFF PASS**, 30 passed, without `--record`; its record check passed), and has not been made again on the second. Open, in `signoff/pending`:

- `make signoff-base` has not run whole from a clean checkout: its slice part has (twice), and its top part (top-23) stops in its global-route stage at the hold repair on `EST-0104` (the parasitics estimator's inconsistent state, three starts: the port-register step's clock-pin moves by odb calls, reproduced on slice-9's database, runs/top-23.rst); the detailed route, the final stage, the five closure passes, the top's sign-off and the own checks follow.
- Flat timing of `close4` meets WNS 0 (setup +12.6 ps, hold +0.5 ps at FF), but 21 boundary hold paths are under the plan's 6 ps (18 at FF, 3 at SS), so `make flat-timing` fails on it. The closure passes three and four had dropped the boundary repair, and the slice models read each output's earliest change up to 24.2 ps late. Flat timing of a top closed with the boundary repair in every pass has not run.
- Revision B: ECO 2 must be made again on top-23's closed top, since `close4`, its start, is replaced. Its route on `close4` (eco2-1, runs/eco2-1.rst) had no clean attempt. Release 1.0 has not run.

The top's closure (runs/top-21.rst) took five attempts. The first two repaired on placement estimates and ended at -84.7 and -69.1 ps, since their new nets were routed again over the kept wires with detours. The third and fourth passes insert nothing for setup or slew. They move registers that launch into a slice onto an earlier leaf of their own clock gate nearby, and size cells on the extracted wires, which `replace_cell` keeps. They took setup to -7.9 and then +5.9 ps.

Revision B (ECO 1 in the slice, ECO 2 in the top) is specified, model-checked, reviewed (doc/design_review.rst, rows B1 to B7) and written as patches in `eco/`. Run eco1-1 (runs/eco1-1.rst) made ECO 1 on slice-9's routed database with hand-written cell edits (`eco/eco1_slice.tcl`), which the stage proves endpoint by endpoint against the patched netlist. Its route over held wires came out clean once each violation with a held wire became a routing keep-out of the next attempt, or released the held net where it was a short (four attempts). The hand-off views were built from slice-9 and eco1-1 (`make -f flow/flow.mk handoff-slice`, with `HANDOFF_REVISION=B` for eco1-1) and, for the top, from `close4` (`handoff-top`, 6.5 minutes, 2.9 GB); the checks on the views in doc/integration.rst were read on top-20's and slice-9's and not repeated on the later ones.

The RTL of revision A is frozen at commit f5fc465. The outlines are locked: slice die 190.08 x 189.81 um, core 187.92 x 187.65 um at 46% starting utilization; top die 859.248 x 248.67 um (3.5:1). `LANES` is 4.

## Build and test

Tools, all installed on the build machine: `signoff` (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang built in), Verilator, Icarus Verilog (installed by `make reset-four-state` when missing), KLayout, Python 3 with NumPy, and rumur (installed by `make model`). The ASAP7 kit is used where the flow installs it.

```
bash .ci/run          # CI: function, coverage and mutants on both levels; the slice flow through global placement; early sign-off
make signoff          # both levels to GDS and views, whole sign-off, own checks (hours; stages in build/stages.tsv)
make model            # the Murphi models (about 8 minutes)
```

`make signoff` runs `signoff-base` and then `signoff-revb`. `signoff-base` builds the slice to GDS and views and signs it off beside the top's build up to global route. It then takes the top through its closure stage (five passes) and signs it off, and runs the own checks: scan flush, four-state reset, SLVT share, IR split, flat timing with clock arrivals, the slice views against the slice netlist (`make view-gap`), and floorplan checks on the final databases. `signoff-revb` starts from revision A's build folder. It makes ECO 1 on the routed slice (`make eco-slice`) and signs it off, makes ECO 2 on the closed top with those views (`make eco-top`) and signs it off, then runs the scan flush, SLVT share and flat timing on revision B. A run stopped part-way goes on from its last finished stage. Every flow stage runs on 12 threads.

CI (`bash .ci/run`) runs, in parallel: the binary32 adder unit test and `signoff run --only lock,design,bench,coverage,mutants` on both levels; revision B's patched copy (`make eco-tree`) and `signoff run --only lock,design,bench` on `signoff/rae_slice_eco1.toml` and `signoff/rae_top_eco2.toml`; and the slice flow through global placement with its checks, then `signoff run --early` on both levels. On a clean clone of commit 3716db0 it gave 4 passed, 0 failed in about 16 minutes, beside ECO 2's route.

Documents: `doc/plan.rst` (architecture, clocking, power, test, the ECOs), `doc/interface.rst` (the specification, revision B included), `doc/integration.rst` (integration notes), `doc/floorplan.rst`, `doc/slice.rst` and `doc/top.rst` (microarchitecture), `doc/models.rst`, `doc/verification.rst`, `doc/design_review.rst`, and `runs/` (the run table and records).
