include = "signoff/rae_slice.limits.toml"
design = "designs/rae_slice_eco1.json"

[[macro]]
name = "fakeram7_64x256"
model = ["build/eco/revb/rtl/macros/fakeram7_64x256.sv"]

# Revision B's slice: ECO 1 on revision A's routed slice (make eco-slice),
# which keeps revision A's placement, pins and outline. Its synthesized
# netlist is that of the patched RTL (make eco-tree), which equivalence
# proves the database against.
[vars]
start = "build/flow/rae_slice/results/asap7/rae_slice/base"
eco = "build/flow/rae_slice/results/asap7/rae_slice/eco1"

[files]
synth = "$eco/1_2_yosys.v"
odb = "$eco/6_final.odb"
gds = "$eco/6_final.gds"

[frozen]
start = "$start/6_final.odb"
keep = ["pins", "outline"]
reason = "ECO 1 is placed and routed on revision A's slice; pins and outline stay, and the added, removed and moved cells are held to 2% of the start's instances by the goals below"

# 2% of the 82,657 instances of revision A's routed slice (slice-9), fill and taps aside
[[goal]]
figure = "cells_added"
max = 1653

[[goal]]
figure = "cells_removed"
max = 1653

[[goal]]
figure = "cells_moved"
max = 1653

# Slice budgets: every input is launched and every output captured by a band
# register of the top, up to 290 um of buffered wire away.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[mode]]
name = "func"
sdc = ["constraints/rae_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rae_slice.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode is part of every level's test interface in the plan; the slice's clock gates take their test enable from scan_en, which equals test_mode in both modes, so the slice reads only scan_en"
