include = "signoff/rae_slice.limits.toml"
design = "designs/rae_slice.json"

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

# The routed slice of the flow, or with -D variant=eco the same database
# after the ECO stage (make slice-eco), which keeps the synthesized netlist.
[vars]
variant = "base"

[files]
synth = "build/flow/rae_slice/results/asap7/rae_slice/base/1_2_yosys.v"
odb = "build/flow/rae_slice/results/asap7/rae_slice/$variant/6_final.odb"
gds = "build/flow/rae_slice/results/asap7/rae_slice/$variant/6_final.gds"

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
