include = "signoff/rae_top.limits.toml"
design = "designs/rae_top_eco2.json"

# Revision B's top: ECO 2 on revision A's routed top (make eco-top), whose
# four slices are revision B's slice (ECO 1): its views and GDS come from
# that slice's own folder, and the check 'levels' reads its whole run on
# signoff/rae_slice_eco1.toml. The synthesized netlist is that of the
# patched RTL (make eco-tree), which equivalence proves the database against.
[vars]
slice_views = "build/flow/rae_slice/results/asap7/rae_slice/eco1"
slice_gds = "build/flow/rae_slice/results/asap7/rae_slice/eco1/6_final.gds"
start = "build/flow/rae_top/results/asap7/rae_top/close4"
top_results = "build/flow/rae_top/results/asap7/rae_top/eco2"

[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco/revb/rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["build/eco/revb/rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["build/eco/revb/rtl/macros/fakeram7_64x256.sv"]

[files]
synth = "$top_results/1_2_yosys.v"
odb = "$top_results/6_final.odb"
gds = "$top_results/6_final.gds"

[frozen]
start = "$start/6_final.odb"
keep = ["pins", "outline"]
reason = "ECO 2 is placed and routed on revision A's top; pins and outline stay, and the added, removed and moved cells are held to 2% of the start's instances by the goals below"

# 2% of the 60,700 instances of top-20, fill and taps aside; the start is now
# close4, of which the ECO stage counts 62,100 cells (fill aside, taps in), so the goals hold the change
# slightly under 2% of it
[[goal]]
figure = "cells_added"
max = 1214

[[goal]]
figure = "cells_removed"
max = 1214

[[goal]]
figure = "cells_moved"
max = 1214

[[macro]]
name = "rae_slice"
lef = "$slice_views/rae_slice.lef"
gds = "$slice_gds"
lib = { slow = "$slice_views/rae_slice_WC.lib", typical = "$slice_views/rae_slice_TC.lib", fast = "$slice_views/rae_slice_BC.lib" }

# Bumps of each rail on a 50 um pitch, VSS half a pitch east of VDD, each a
# 16 um square pad feeding the M9 strap of its rail at five points over its
# height. Each column sits on the nearest strap of its rail (at most 10.8 um
# away, as the straps run on a 21.6 um pitch). The sources below are written
# by flow/scripts/top_bumps.tcl, and make -f flow/flow.mk top-bumps
# fails when they no longer match the floorplan.
[power]
sources.VDD = [
  ["M9", 30.096, 17.0], ["M9", 30.096, 21.0], ["M9", 30.096, 25.0], ["M9", 30.096, 29.0], ["M9", 30.096, 33.0],
  ["M9", 73.296, 17.0], ["M9", 73.296, 21.0], ["M9", 73.296, 25.0], ["M9", 73.296, 29.0], ["M9", 73.296, 33.0],
  ["M9", 116.496, 17.0], ["M9", 116.496, 21.0], ["M9", 116.496, 25.0], ["M9", 116.496, 29.0], ["M9", 116.496, 33.0],
  ["M9", 181.296, 17.0], ["M9", 181.296, 21.0], ["M9", 181.296, 25.0], ["M9", 181.296, 29.0], ["M9", 181.296, 33.0],
  ["M9", 224.496, 17.0], ["M9", 224.496, 21.0], ["M9", 224.496, 25.0], ["M9", 224.496, 29.0], ["M9", 224.496, 33.0],
  ["M9", 267.696, 17.0], ["M9", 267.696, 21.0], ["M9", 267.696, 25.0], ["M9", 267.696, 29.0], ["M9", 267.696, 33.0],
  ["M9", 332.496, 17.0], ["M9", 332.496, 21.0], ["M9", 332.496, 25.0], ["M9", 332.496, 29.0], ["M9", 332.496, 33.0],
  ["M9", 375.696, 17.0], ["M9", 375.696, 21.0], ["M9", 375.696, 25.0], ["M9", 375.696, 29.0], ["M9", 375.696, 33.0],
  ["M9", 418.896, 17.0], ["M9", 418.896, 21.0], ["M9", 418.896, 25.0], ["M9", 418.896, 29.0], ["M9", 418.896, 33.0],
  ["M9", 483.696, 17.0], ["M9", 483.696, 21.0], ["M9", 483.696, 25.0], ["M9", 483.696, 29.0], ["M9", 483.696, 33.0],
  ["M9", 526.896, 17.0], ["M9", 526.896, 21.0], ["M9", 526.896, 25.0], ["M9", 526.896, 29.0], ["M9", 526.896, 33.0],
  ["M9", 570.096, 17.0], ["M9", 570.096, 21.0], ["M9", 570.096, 25.0], ["M9", 570.096, 29.0], ["M9", 570.096, 33.0],
  ["M9", 634.896, 17.0], ["M9", 634.896, 21.0], ["M9", 634.896, 25.0], ["M9", 634.896, 29.0], ["M9", 634.896, 33.0],
  ["M9", 678.096, 17.0], ["M9", 678.096, 21.0], ["M9", 678.096, 25.0], ["M9", 678.096, 29.0], ["M9", 678.096, 33.0],
  ["M9", 721.296, 17.0], ["M9", 721.296, 21.0], ["M9", 721.296, 25.0], ["M9", 721.296, 29.0], ["M9", 721.296, 33.0],
  ["M9", 764.496, 17.0], ["M9", 764.496, 21.0], ["M9", 764.496, 25.0], ["M9", 764.496, 29.0], ["M9", 764.496, 33.0],
  ["M9", 829.296, 17.0], ["M9", 829.296, 21.0], ["M9", 829.296, 25.0], ["M9", 829.296, 29.0], ["M9", 829.296, 33.0],
  ["M9", 30.096, 67.0], ["M9", 30.096, 71.0], ["M9", 30.096, 75.0], ["M9", 30.096, 79.0], ["M9", 30.096, 83.0],
  ["M9", 73.296, 67.0], ["M9", 73.296, 71.0], ["M9", 73.296, 75.0], ["M9", 73.296, 79.0], ["M9", 73.296, 83.0],
  ["M9", 116.496, 67.0], ["M9", 116.496, 71.0], ["M9", 116.496, 75.0], ["M9", 116.496, 79.0], ["M9", 116.496, 83.0],
  ["M9", 181.296, 67.0], ["M9", 181.296, 71.0], ["M9", 181.296, 75.0], ["M9", 181.296, 79.0], ["M9", 181.296, 83.0],
  ["M9", 224.496, 67.0], ["M9", 224.496, 71.0], ["M9", 224.496, 75.0], ["M9", 224.496, 79.0], ["M9", 224.496, 83.0],
  ["M9", 267.696, 67.0], ["M9", 267.696, 71.0], ["M9", 267.696, 75.0], ["M9", 267.696, 79.0], ["M9", 267.696, 83.0],
  ["M9", 332.496, 67.0], ["M9", 332.496, 71.0], ["M9", 332.496, 75.0], ["M9", 332.496, 79.0], ["M9", 332.496, 83.0],
  ["M9", 375.696, 67.0], ["M9", 375.696, 71.0], ["M9", 375.696, 75.0], ["M9", 375.696, 79.0], ["M9", 375.696, 83.0],
  ["M9", 418.896, 67.0], ["M9", 418.896, 71.0], ["M9", 418.896, 75.0], ["M9", 418.896, 79.0], ["M9", 418.896, 83.0],
  ["M9", 483.696, 67.0], ["M9", 483.696, 71.0], ["M9", 483.696, 75.0], ["M9", 483.696, 79.0], ["M9", 483.696, 83.0],
  ["M9", 526.896, 67.0], ["M9", 526.896, 71.0], ["M9", 526.896, 75.0], ["M9", 526.896, 79.0], ["M9", 526.896, 83.0],
  ["M9", 570.096, 67.0], ["M9", 570.096, 71.0], ["M9", 570.096, 75.0], ["M9", 570.096, 79.0], ["M9", 570.096, 83.0],
  ["M9", 634.896, 67.0], ["M9", 634.896, 71.0], ["M9", 634.896, 75.0], ["M9", 634.896, 79.0], ["M9", 634.896, 83.0],
  ["M9", 678.096, 67.0], ["M9", 678.096, 71.0], ["M9", 678.096, 75.0], ["M9", 678.096, 79.0], ["M9", 678.096, 83.0],
  ["M9", 721.296, 67.0], ["M9", 721.296, 71.0], ["M9", 721.296, 75.0], ["M9", 721.296, 79.0], ["M9", 721.296, 83.0],
  ["M9", 764.496, 67.0], ["M9", 764.496, 71.0], ["M9", 764.496, 75.0], ["M9", 764.496, 79.0], ["M9", 764.496, 83.0],
  ["M9", 829.296, 67.0], ["M9", 829.296, 71.0], ["M9", 829.296, 75.0], ["M9", 829.296, 79.0], ["M9", 829.296, 83.0],
  ["M9", 30.096, 117.0], ["M9", 30.096, 121.0], ["M9", 30.096, 125.0], ["M9", 30.096, 129.0], ["M9", 30.096, 133.0],
  ["M9", 73.296, 117.0], ["M9", 73.296, 121.0], ["M9", 73.296, 125.0], ["M9", 73.296, 129.0], ["M9", 73.296, 133.0],
  ["M9", 116.496, 117.0], ["M9", 116.496, 121.0], ["M9", 116.496, 125.0], ["M9", 116.496, 129.0], ["M9", 116.496, 133.0],
  ["M9", 181.296, 117.0], ["M9", 181.296, 121.0], ["M9", 181.296, 125.0], ["M9", 181.296, 129.0], ["M9", 181.296, 133.0],
  ["M9", 224.496, 117.0], ["M9", 224.496, 121.0], ["M9", 224.496, 125.0], ["M9", 224.496, 129.0], ["M9", 224.496, 133.0],
  ["M9", 267.696, 117.0], ["M9", 267.696, 121.0], ["M9", 267.696, 125.0], ["M9", 267.696, 129.0], ["M9", 267.696, 133.0],
  ["M9", 332.496, 117.0], ["M9", 332.496, 121.0], ["M9", 332.496, 125.0], ["M9", 332.496, 129.0], ["M9", 332.496, 133.0],
  ["M9", 375.696, 117.0], ["M9", 375.696, 121.0], ["M9", 375.696, 125.0], ["M9", 375.696, 129.0], ["M9", 375.696, 133.0],
  ["M9", 418.896, 117.0], ["M9", 418.896, 121.0], ["M9", 418.896, 125.0], ["M9", 418.896, 129.0], ["M9", 418.896, 133.0],
  ["M9", 483.696, 117.0], ["M9", 483.696, 121.0], ["M9", 483.696, 125.0], ["M9", 483.696, 129.0], ["M9", 483.696, 133.0],
  ["M9", 526.896, 117.0], ["M9", 526.896, 121.0], ["M9", 526.896, 125.0], ["M9", 526.896, 129.0], ["M9", 526.896, 133.0],
  ["M9", 570.096, 117.0], ["M9", 570.096, 121.0], ["M9", 570.096, 125.0], ["M9", 570.096, 129.0], ["M9", 570.096, 133.0],
  ["M9", 634.896, 117.0], ["M9", 634.896, 121.0], ["M9", 634.896, 125.0], ["M9", 634.896, 129.0], ["M9", 634.896, 133.0],
  ["M9", 678.096, 117.0], ["M9", 678.096, 121.0], ["M9", 678.096, 125.0], ["M9", 678.096, 129.0], ["M9", 678.096, 133.0],
  ["M9", 721.296, 117.0], ["M9", 721.296, 121.0], ["M9", 721.296, 125.0], ["M9", 721.296, 129.0], ["M9", 721.296, 133.0],
  ["M9", 764.496, 117.0], ["M9", 764.496, 121.0], ["M9", 764.496, 125.0], ["M9", 764.496, 129.0], ["M9", 764.496, 133.0],
  ["M9", 829.296, 117.0], ["M9", 829.296, 121.0], ["M9", 829.296, 125.0], ["M9", 829.296, 129.0], ["M9", 829.296, 133.0],
  ["M9", 30.096, 167.0], ["M9", 30.096, 171.0], ["M9", 30.096, 175.0], ["M9", 30.096, 179.0], ["M9", 30.096, 183.0],
  ["M9", 73.296, 167.0], ["M9", 73.296, 171.0], ["M9", 73.296, 175.0], ["M9", 73.296, 179.0], ["M9", 73.296, 183.0],
  ["M9", 116.496, 167.0], ["M9", 116.496, 171.0], ["M9", 116.496, 175.0], ["M9", 116.496, 179.0], ["M9", 116.496, 183.0],
  ["M9", 181.296, 167.0], ["M9", 181.296, 171.0], ["M9", 181.296, 175.0], ["M9", 181.296, 179.0], ["M9", 181.296, 183.0],
  ["M9", 224.496, 167.0], ["M9", 224.496, 171.0], ["M9", 224.496, 175.0], ["M9", 224.496, 179.0], ["M9", 224.496, 183.0],
  ["M9", 267.696, 167.0], ["M9", 267.696, 171.0], ["M9", 267.696, 175.0], ["M9", 267.696, 179.0], ["M9", 267.696, 183.0],
  ["M9", 332.496, 167.0], ["M9", 332.496, 171.0], ["M9", 332.496, 175.0], ["M9", 332.496, 179.0], ["M9", 332.496, 183.0],
  ["M9", 375.696, 167.0], ["M9", 375.696, 171.0], ["M9", 375.696, 175.0], ["M9", 375.696, 179.0], ["M9", 375.696, 183.0],
  ["M9", 418.896, 167.0], ["M9", 418.896, 171.0], ["M9", 418.896, 175.0], ["M9", 418.896, 179.0], ["M9", 418.896, 183.0],
  ["M9", 483.696, 167.0], ["M9", 483.696, 171.0], ["M9", 483.696, 175.0], ["M9", 483.696, 179.0], ["M9", 483.696, 183.0],
  ["M9", 526.896, 167.0], ["M9", 526.896, 171.0], ["M9", 526.896, 175.0], ["M9", 526.896, 179.0], ["M9", 526.896, 183.0],
  ["M9", 570.096, 167.0], ["M9", 570.096, 171.0], ["M9", 570.096, 175.0], ["M9", 570.096, 179.0], ["M9", 570.096, 183.0],
  ["M9", 634.896, 167.0], ["M9", 634.896, 171.0], ["M9", 634.896, 175.0], ["M9", 634.896, 179.0], ["M9", 634.896, 183.0],
  ["M9", 678.096, 167.0], ["M9", 678.096, 171.0], ["M9", 678.096, 175.0], ["M9", 678.096, 179.0], ["M9", 678.096, 183.0],
  ["M9", 721.296, 167.0], ["M9", 721.296, 171.0], ["M9", 721.296, 175.0], ["M9", 721.296, 179.0], ["M9", 721.296, 183.0],
  ["M9", 764.496, 167.0], ["M9", 764.496, 171.0], ["M9", 764.496, 175.0], ["M9", 764.496, 179.0], ["M9", 764.496, 183.0],
  ["M9", 829.296, 167.0], ["M9", 829.296, 171.0], ["M9", 829.296, 175.0], ["M9", 829.296, 179.0], ["M9", 829.296, 183.0],
  ["M9", 30.096, 217.0], ["M9", 30.096, 221.0], ["M9", 30.096, 225.0], ["M9", 30.096, 229.0], ["M9", 30.096, 233.0],
  ["M9", 73.296, 217.0], ["M9", 73.296, 221.0], ["M9", 73.296, 225.0], ["M9", 73.296, 229.0], ["M9", 73.296, 233.0],
  ["M9", 116.496, 217.0], ["M9", 116.496, 221.0], ["M9", 116.496, 225.0], ["M9", 116.496, 229.0], ["M9", 116.496, 233.0],
  ["M9", 181.296, 217.0], ["M9", 181.296, 221.0], ["M9", 181.296, 225.0], ["M9", 181.296, 229.0], ["M9", 181.296, 233.0],
  ["M9", 224.496, 217.0], ["M9", 224.496, 221.0], ["M9", 224.496, 225.0], ["M9", 224.496, 229.0], ["M9", 224.496, 233.0],
  ["M9", 267.696, 217.0], ["M9", 267.696, 221.0], ["M9", 267.696, 225.0], ["M9", 267.696, 229.0], ["M9", 267.696, 233.0],
  ["M9", 332.496, 217.0], ["M9", 332.496, 221.0], ["M9", 332.496, 225.0], ["M9", 332.496, 229.0], ["M9", 332.496, 233.0],
  ["M9", 375.696, 217.0], ["M9", 375.696, 221.0], ["M9", 375.696, 225.0], ["M9", 375.696, 229.0], ["M9", 375.696, 233.0],
  ["M9", 418.896, 217.0], ["M9", 418.896, 221.0], ["M9", 418.896, 225.0], ["M9", 418.896, 229.0], ["M9", 418.896, 233.0],
  ["M9", 483.696, 217.0], ["M9", 483.696, 221.0], ["M9", 483.696, 225.0], ["M9", 483.696, 229.0], ["M9", 483.696, 233.0],
  ["M9", 526.896, 217.0], ["M9", 526.896, 221.0], ["M9", 526.896, 225.0], ["M9", 526.896, 229.0], ["M9", 526.896, 233.0],
  ["M9", 570.096, 217.0], ["M9", 570.096, 221.0], ["M9", 570.096, 225.0], ["M9", 570.096, 229.0], ["M9", 570.096, 233.0],
  ["M9", 634.896, 217.0], ["M9", 634.896, 221.0], ["M9", 634.896, 225.0], ["M9", 634.896, 229.0], ["M9", 634.896, 233.0],
  ["M9", 678.096, 217.0], ["M9", 678.096, 221.0], ["M9", 678.096, 225.0], ["M9", 678.096, 229.0], ["M9", 678.096, 233.0],
  ["M9", 721.296, 217.0], ["M9", 721.296, 221.0], ["M9", 721.296, 225.0], ["M9", 721.296, 229.0], ["M9", 721.296, 233.0],
  ["M9", 764.496, 217.0], ["M9", 764.496, 221.0], ["M9", 764.496, 225.0], ["M9", 764.496, 229.0], ["M9", 764.496, 233.0],
  ["M9", 829.296, 217.0], ["M9", 829.296, 221.0], ["M9", 829.296, 225.0], ["M9", 829.296, 229.0], ["M9", 829.296, 233.0]
]
sources.VSS = [
  ["M9", 48.496, 17.0], ["M9", 48.496, 21.0], ["M9", 48.496, 25.0], ["M9", 48.496, 29.0], ["M9", 48.496, 33.0],
  ["M9", 91.696, 17.0], ["M9", 91.696, 21.0], ["M9", 91.696, 25.0], ["M9", 91.696, 29.0], ["M9", 91.696, 33.0],
  ["M9", 156.496, 17.0], ["M9", 156.496, 21.0], ["M9", 156.496, 25.0], ["M9", 156.496, 29.0], ["M9", 156.496, 33.0],
  ["M9", 199.696, 17.0], ["M9", 199.696, 21.0], ["M9", 199.696, 25.0], ["M9", 199.696, 29.0], ["M9", 199.696, 33.0],
  ["M9", 242.896, 17.0], ["M9", 242.896, 21.0], ["M9", 242.896, 25.0], ["M9", 242.896, 29.0], ["M9", 242.896, 33.0],
  ["M9", 307.696, 17.0], ["M9", 307.696, 21.0], ["M9", 307.696, 25.0], ["M9", 307.696, 29.0], ["M9", 307.696, 33.0],
  ["M9", 350.896, 17.0], ["M9", 350.896, 21.0], ["M9", 350.896, 25.0], ["M9", 350.896, 29.0], ["M9", 350.896, 33.0],
  ["M9", 394.096, 17.0], ["M9", 394.096, 21.0], ["M9", 394.096, 25.0], ["M9", 394.096, 29.0], ["M9", 394.096, 33.0],
  ["M9", 458.896, 17.0], ["M9", 458.896, 21.0], ["M9", 458.896, 25.0], ["M9", 458.896, 29.0], ["M9", 458.896, 33.0],
  ["M9", 502.096, 17.0], ["M9", 502.096, 21.0], ["M9", 502.096, 25.0], ["M9", 502.096, 29.0], ["M9", 502.096, 33.0],
  ["M9", 545.296, 17.0], ["M9", 545.296, 21.0], ["M9", 545.296, 25.0], ["M9", 545.296, 29.0], ["M9", 545.296, 33.0],
  ["M9", 610.096, 17.0], ["M9", 610.096, 21.0], ["M9", 610.096, 25.0], ["M9", 610.096, 29.0], ["M9", 610.096, 33.0],
  ["M9", 653.296, 17.0], ["M9", 653.296, 21.0], ["M9", 653.296, 25.0], ["M9", 653.296, 29.0], ["M9", 653.296, 33.0],
  ["M9", 696.496, 17.0], ["M9", 696.496, 21.0], ["M9", 696.496, 25.0], ["M9", 696.496, 29.0], ["M9", 696.496, 33.0],
  ["M9", 739.696, 17.0], ["M9", 739.696, 21.0], ["M9", 739.696, 25.0], ["M9", 739.696, 29.0], ["M9", 739.696, 33.0],
  ["M9", 804.496, 17.0], ["M9", 804.496, 21.0], ["M9", 804.496, 25.0], ["M9", 804.496, 29.0], ["M9", 804.496, 33.0],
  ["M9", 847.696, 17.0], ["M9", 847.696, 21.0], ["M9", 847.696, 25.0], ["M9", 847.696, 29.0], ["M9", 847.696, 33.0],
  ["M9", 48.496, 67.0], ["M9", 48.496, 71.0], ["M9", 48.496, 75.0], ["M9", 48.496, 79.0], ["M9", 48.496, 83.0],
  ["M9", 91.696, 67.0], ["M9", 91.696, 71.0], ["M9", 91.696, 75.0], ["M9", 91.696, 79.0], ["M9", 91.696, 83.0],
  ["M9", 156.496, 67.0], ["M9", 156.496, 71.0], ["M9", 156.496, 75.0], ["M9", 156.496, 79.0], ["M9", 156.496, 83.0],
  ["M9", 199.696, 67.0], ["M9", 199.696, 71.0], ["M9", 199.696, 75.0], ["M9", 199.696, 79.0], ["M9", 199.696, 83.0],
  ["M9", 242.896, 67.0], ["M9", 242.896, 71.0], ["M9", 242.896, 75.0], ["M9", 242.896, 79.0], ["M9", 242.896, 83.0],
  ["M9", 307.696, 67.0], ["M9", 307.696, 71.0], ["M9", 307.696, 75.0], ["M9", 307.696, 79.0], ["M9", 307.696, 83.0],
  ["M9", 350.896, 67.0], ["M9", 350.896, 71.0], ["M9", 350.896, 75.0], ["M9", 350.896, 79.0], ["M9", 350.896, 83.0],
  ["M9", 394.096, 67.0], ["M9", 394.096, 71.0], ["M9", 394.096, 75.0], ["M9", 394.096, 79.0], ["M9", 394.096, 83.0],
  ["M9", 458.896, 67.0], ["M9", 458.896, 71.0], ["M9", 458.896, 75.0], ["M9", 458.896, 79.0], ["M9", 458.896, 83.0],
  ["M9", 502.096, 67.0], ["M9", 502.096, 71.0], ["M9", 502.096, 75.0], ["M9", 502.096, 79.0], ["M9", 502.096, 83.0],
  ["M9", 545.296, 67.0], ["M9", 545.296, 71.0], ["M9", 545.296, 75.0], ["M9", 545.296, 79.0], ["M9", 545.296, 83.0],
  ["M9", 610.096, 67.0], ["M9", 610.096, 71.0], ["M9", 610.096, 75.0], ["M9", 610.096, 79.0], ["M9", 610.096, 83.0],
  ["M9", 653.296, 67.0], ["M9", 653.296, 71.0], ["M9", 653.296, 75.0], ["M9", 653.296, 79.0], ["M9", 653.296, 83.0],
  ["M9", 696.496, 67.0], ["M9", 696.496, 71.0], ["M9", 696.496, 75.0], ["M9", 696.496, 79.0], ["M9", 696.496, 83.0],
  ["M9", 739.696, 67.0], ["M9", 739.696, 71.0], ["M9", 739.696, 75.0], ["M9", 739.696, 79.0], ["M9", 739.696, 83.0],
  ["M9", 804.496, 67.0], ["M9", 804.496, 71.0], ["M9", 804.496, 75.0], ["M9", 804.496, 79.0], ["M9", 804.496, 83.0],
  ["M9", 847.696, 67.0], ["M9", 847.696, 71.0], ["M9", 847.696, 75.0], ["M9", 847.696, 79.0], ["M9", 847.696, 83.0],
  ["M9", 48.496, 117.0], ["M9", 48.496, 121.0], ["M9", 48.496, 125.0], ["M9", 48.496, 129.0], ["M9", 48.496, 133.0],
  ["M9", 91.696, 117.0], ["M9", 91.696, 121.0], ["M9", 91.696, 125.0], ["M9", 91.696, 129.0], ["M9", 91.696, 133.0],
  ["M9", 156.496, 117.0], ["M9", 156.496, 121.0], ["M9", 156.496, 125.0], ["M9", 156.496, 129.0], ["M9", 156.496, 133.0],
  ["M9", 199.696, 117.0], ["M9", 199.696, 121.0], ["M9", 199.696, 125.0], ["M9", 199.696, 129.0], ["M9", 199.696, 133.0],
  ["M9", 242.896, 117.0], ["M9", 242.896, 121.0], ["M9", 242.896, 125.0], ["M9", 242.896, 129.0], ["M9", 242.896, 133.0],
  ["M9", 307.696, 117.0], ["M9", 307.696, 121.0], ["M9", 307.696, 125.0], ["M9", 307.696, 129.0], ["M9", 307.696, 133.0],
  ["M9", 350.896, 117.0], ["M9", 350.896, 121.0], ["M9", 350.896, 125.0], ["M9", 350.896, 129.0], ["M9", 350.896, 133.0],
  ["M9", 394.096, 117.0], ["M9", 394.096, 121.0], ["M9", 394.096, 125.0], ["M9", 394.096, 129.0], ["M9", 394.096, 133.0],
  ["M9", 458.896, 117.0], ["M9", 458.896, 121.0], ["M9", 458.896, 125.0], ["M9", 458.896, 129.0], ["M9", 458.896, 133.0],
  ["M9", 502.096, 117.0], ["M9", 502.096, 121.0], ["M9", 502.096, 125.0], ["M9", 502.096, 129.0], ["M9", 502.096, 133.0],
  ["M9", 545.296, 117.0], ["M9", 545.296, 121.0], ["M9", 545.296, 125.0], ["M9", 545.296, 129.0], ["M9", 545.296, 133.0],
  ["M9", 610.096, 117.0], ["M9", 610.096, 121.0], ["M9", 610.096, 125.0], ["M9", 610.096, 129.0], ["M9", 610.096, 133.0],
  ["M9", 653.296, 117.0], ["M9", 653.296, 121.0], ["M9", 653.296, 125.0], ["M9", 653.296, 129.0], ["M9", 653.296, 133.0],
  ["M9", 696.496, 117.0], ["M9", 696.496, 121.0], ["M9", 696.496, 125.0], ["M9", 696.496, 129.0], ["M9", 696.496, 133.0],
  ["M9", 739.696, 117.0], ["M9", 739.696, 121.0], ["M9", 739.696, 125.0], ["M9", 739.696, 129.0], ["M9", 739.696, 133.0],
  ["M9", 804.496, 117.0], ["M9", 804.496, 121.0], ["M9", 804.496, 125.0], ["M9", 804.496, 129.0], ["M9", 804.496, 133.0],
  ["M9", 847.696, 117.0], ["M9", 847.696, 121.0], ["M9", 847.696, 125.0], ["M9", 847.696, 129.0], ["M9", 847.696, 133.0],
  ["M9", 48.496, 167.0], ["M9", 48.496, 171.0], ["M9", 48.496, 175.0], ["M9", 48.496, 179.0], ["M9", 48.496, 183.0],
  ["M9", 91.696, 167.0], ["M9", 91.696, 171.0], ["M9", 91.696, 175.0], ["M9", 91.696, 179.0], ["M9", 91.696, 183.0],
  ["M9", 156.496, 167.0], ["M9", 156.496, 171.0], ["M9", 156.496, 175.0], ["M9", 156.496, 179.0], ["M9", 156.496, 183.0],
  ["M9", 199.696, 167.0], ["M9", 199.696, 171.0], ["M9", 199.696, 175.0], ["M9", 199.696, 179.0], ["M9", 199.696, 183.0],
  ["M9", 242.896, 167.0], ["M9", 242.896, 171.0], ["M9", 242.896, 175.0], ["M9", 242.896, 179.0], ["M9", 242.896, 183.0],
  ["M9", 307.696, 167.0], ["M9", 307.696, 171.0], ["M9", 307.696, 175.0], ["M9", 307.696, 179.0], ["M9", 307.696, 183.0],
  ["M9", 350.896, 167.0], ["M9", 350.896, 171.0], ["M9", 350.896, 175.0], ["M9", 350.896, 179.0], ["M9", 350.896, 183.0],
  ["M9", 394.096, 167.0], ["M9", 394.096, 171.0], ["M9", 394.096, 175.0], ["M9", 394.096, 179.0], ["M9", 394.096, 183.0],
  ["M9", 458.896, 167.0], ["M9", 458.896, 171.0], ["M9", 458.896, 175.0], ["M9", 458.896, 179.0], ["M9", 458.896, 183.0],
  ["M9", 502.096, 167.0], ["M9", 502.096, 171.0], ["M9", 502.096, 175.0], ["M9", 502.096, 179.0], ["M9", 502.096, 183.0],
  ["M9", 545.296, 167.0], ["M9", 545.296, 171.0], ["M9", 545.296, 175.0], ["M9", 545.296, 179.0], ["M9", 545.296, 183.0],
  ["M9", 610.096, 167.0], ["M9", 610.096, 171.0], ["M9", 610.096, 175.0], ["M9", 610.096, 179.0], ["M9", 610.096, 183.0],
  ["M9", 653.296, 167.0], ["M9", 653.296, 171.0], ["M9", 653.296, 175.0], ["M9", 653.296, 179.0], ["M9", 653.296, 183.0],
  ["M9", 696.496, 167.0], ["M9", 696.496, 171.0], ["M9", 696.496, 175.0], ["M9", 696.496, 179.0], ["M9", 696.496, 183.0],
  ["M9", 739.696, 167.0], ["M9", 739.696, 171.0], ["M9", 739.696, 175.0], ["M9", 739.696, 179.0], ["M9", 739.696, 183.0],
  ["M9", 804.496, 167.0], ["M9", 804.496, 171.0], ["M9", 804.496, 175.0], ["M9", 804.496, 179.0], ["M9", 804.496, 183.0],
  ["M9", 847.696, 167.0], ["M9", 847.696, 171.0], ["M9", 847.696, 175.0], ["M9", 847.696, 179.0], ["M9", 847.696, 183.0],
  ["M9", 48.496, 217.0], ["M9", 48.496, 221.0], ["M9", 48.496, 225.0], ["M9", 48.496, 229.0], ["M9", 48.496, 233.0],
  ["M9", 91.696, 217.0], ["M9", 91.696, 221.0], ["M9", 91.696, 225.0], ["M9", 91.696, 229.0], ["M9", 91.696, 233.0],
  ["M9", 156.496, 217.0], ["M9", 156.496, 221.0], ["M9", 156.496, 225.0], ["M9", 156.496, 229.0], ["M9", 156.496, 233.0],
  ["M9", 199.696, 217.0], ["M9", 199.696, 221.0], ["M9", 199.696, 225.0], ["M9", 199.696, 229.0], ["M9", 199.696, 233.0],
  ["M9", 242.896, 217.0], ["M9", 242.896, 221.0], ["M9", 242.896, 225.0], ["M9", 242.896, 229.0], ["M9", 242.896, 233.0],
  ["M9", 307.696, 217.0], ["M9", 307.696, 221.0], ["M9", 307.696, 225.0], ["M9", 307.696, 229.0], ["M9", 307.696, 233.0],
  ["M9", 350.896, 217.0], ["M9", 350.896, 221.0], ["M9", 350.896, 225.0], ["M9", 350.896, 229.0], ["M9", 350.896, 233.0],
  ["M9", 394.096, 217.0], ["M9", 394.096, 221.0], ["M9", 394.096, 225.0], ["M9", 394.096, 229.0], ["M9", 394.096, 233.0],
  ["M9", 458.896, 217.0], ["M9", 458.896, 221.0], ["M9", 458.896, 225.0], ["M9", 458.896, 229.0], ["M9", 458.896, 233.0],
  ["M9", 502.096, 217.0], ["M9", 502.096, 221.0], ["M9", 502.096, 225.0], ["M9", 502.096, 229.0], ["M9", 502.096, 233.0],
  ["M9", 545.296, 217.0], ["M9", 545.296, 221.0], ["M9", 545.296, 225.0], ["M9", 545.296, 229.0], ["M9", 545.296, 233.0],
  ["M9", 610.096, 217.0], ["M9", 610.096, 221.0], ["M9", 610.096, 225.0], ["M9", 610.096, 229.0], ["M9", 610.096, 233.0],
  ["M9", 653.296, 217.0], ["M9", 653.296, 221.0], ["M9", 653.296, 225.0], ["M9", 653.296, 229.0], ["M9", 653.296, 233.0],
  ["M9", 696.496, 217.0], ["M9", 696.496, 221.0], ["M9", 696.496, 225.0], ["M9", 696.496, 229.0], ["M9", 696.496, 233.0],
  ["M9", 739.696, 217.0], ["M9", 739.696, 221.0], ["M9", 739.696, 225.0], ["M9", 739.696, 229.0], ["M9", 739.696, 233.0],
  ["M9", 804.496, 217.0], ["M9", 804.496, 221.0], ["M9", 804.496, 225.0], ["M9", 804.496, 229.0], ["M9", 804.496, 233.0],
  ["M9", 847.696, 217.0], ["M9", 847.696, 221.0], ["M9", 847.696, 225.0], ["M9", 847.696, 229.0], ["M9", 847.696, 233.0]
]

# Drivers and loads of every port, and the budgets that the specification
# leaves to the plan: scan ports in both modes, and the functional ports in
# shift, where they keep their func figures.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = ["scan_en", "test_mode", "scan_in", "scan_out"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["frag_valid", "frag_header", "frag_data"]
modes = ["shift"]
input_ns = [0.0, 0.430]

[[timing.port]]
name = ["frag_ready", "credit_return"]
modes = ["shift"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["lw_valid", "lw_addr", "lw_data"]
modes = ["shift"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["lw_ready"]
modes = ["shift"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = ["apb_psel", "apb_penable", "apb_pwrite", "apb_paddr", "apb_pwdata", "apb_prdata", "apb_pready", "apb_pslverr", "irq"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[mode]]
name = "func"
sdc = ["constraints/rae_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rae_top.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_presetn"]
reason = "both resets are asynchronous at the pins and pass a two-flop synchronizer in each domain that uses them"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_regs.acknowledge", "u_regs.interrupt"]
reason = "the APB access's request into the core, its acknowledge back and the interrupt level each enter a two-flop synchronizer of the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_addr", "u_apb.request_wdata", "u_apb.request_write"]
reason = "address, data and direction are held stable from before the request rises until the acknowledge returns, and the core reads them only once its synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_regs.response_rdata", "u_regs.response_error"]
to = ["u_apb.apb_prdata", "u_apb.apb_pslverr"]
reason = "the core holds the response before it raises the acknowledge, and the APB side loads it only once its synchronized acknowledge is high"

[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "outside shift no SI pin is selected (scan_en is 0 and an SDFH captures D), so the slices' chains take nothing from scan_in; its setup is left to mode shift, which makes the port asynchronous in func"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32 bits wide at word addresses, so the byte offset of apb_paddr is ignored (interface specification, top ports)"

[[allow]]
what = "unread_input"
names = ["frag_header[63]"]
reason = "header bit 63 is reserved, sent as 0 and ignored by the engine (interface specification, fragment format)"

