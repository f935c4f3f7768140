export RAE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export RAE_SCRIPTS = $(RAE_ROOT)/flow/scripts
export RAE_SLICE_VIEWS = $(RAE_ROOT)/build/flow/rae_slice/results/asap7/rae_slice/base
export RAE_SLICE_GDS = $(RAE_ROOT)/build/flow/rae_slice/results/asap7/rae_slice/base/6_final.gds

# DESIGN
export DESIGN_NAME = rae_top
export DESIGN_NICKNAME = rae_top
export PLATFORM = asap7
export WORK_HOME = $(RAE_ROOT)/build/flow/rae_top

# The slice's own files stay out, so that its instances bind to the abstract.
export VERILOG_FILES = $(filter-out %/rae_clock_gate.sv %/rae_slice.sv %/rae_fp32_add.sv $(RAE_ROOT)/rtl/slice_%.sv, \
                         $(wildcard $(RAE_ROOT)/rtl/*.sv)) \
                       $(wildcard $(RAE_ROOT)/rtl/macros/*.sv) \
                       $(RAE_ROOT)/flow/cells/rae_clock_gate.sv
export SDC_FILE = $(RAE_ROOT)/constraints/rae_top.sdc
export RAE_SDC = $(SDC_FILE)

# The slice is read as the abstract and Liberty views of its routed database.
# The RAMs have a typical view only, which serves both corners.
export RAE_RAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                      $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(RAE_SLICE_VIEWS)/rae_slice.lef
export ADDITIONAL_LIBS = $(RAE_RAM_LIBS) $(RAE_SLICE_VIEWS)/rae_slice_WC.lib
export ADDITIONAL_GDS = $(RAE_SLICE_GDS)
export GDS_ALLOW_EMPTY = fake.*

# SYNTHESIS
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export SYNTH_HDL_FRONTEND = slang
# Hierarchical synthesis keeps register names for equivalence and keeps
# equal registers of different lanes apart.
export SYNTH_HIERARCHICAL = 1
export SYNTH_ARGS = -noabc
export SYNTH_CANONICALIZE_TCL = $(RAE_SCRIPTS)/synth_canonicalize.tcl
export ADDER_MAP_FILE =
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 1111

# FLOORPLAN
# Four slices of 190.08 um, two channels of 10.368 um, a centre gap of 75.6 um
# and a north band of 56.7 um over a slice height of 189.81 um, derived in the
# floorplan notes.
export DIE_AREA = 0 0 859.248 248.67
export CORE_AREA = 1.296 1.08 857.952 247.59
export MACRO_PLACEMENT_TCL = $(RAE_SCRIPTS)/top_macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export POST_FLOORPLAN_TCL = $(RAE_SCRIPTS)/scan_swap.tcl
export POST_TAPCELL_TCL = $(RAE_SCRIPTS)/row_keepouts.tcl
export PDN_TCL = $(RAE_SCRIPTS)/top_pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PRE_IO_PLACEMENT_TCL = $(RAE_SCRIPTS)/top_pins.tcl
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks
# The top's cells gather at the head of the gap, where the fragment pins,
# the band and the slices' pins meet. At a target density of 0.60 that
# cluster was packed, and with the tree's hold buffers added global routing
# did not converge there (runs top-4 and top-5), while most of the band
# stayed empty. A lower target spreads it over more of the band.
export PLACE_DENSITY = 0.40
# Global routing of the placed top leaves the band at under 60% of its tracks
# with no overflow, so the placer's routability passes, which take most of
# its time here, are left out.
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(RAE_SCRIPTS)/top_global_place.tcl
export POST_RESIZE_TCL = $(RAE_SCRIPTS)/supply_connect.tcl
export POST_DETAIL_PLACE_TCL = $(RAE_SCRIPTS)/supply_connect.tcl

# SCAN
# Four core chains and the APB domain's chain, stitched by location after
# global placement. Chains 5 to 20 are the slices' own, joined in the RTL.
export RAE_SCAN_CHAINS = clk:0 clk:1 clk:2 clk:3 apb_pclk:4
export RAE_SCAN_BUFFER = BUFx4_ASAP7_75t_L

# CORNERS
# Setup is repaired at the slow corner and hold at both.
export CORNERS = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(RAE_RAM_LIBS) $(RAE_SLICE_VIEWS)/rae_slice_WC.lib
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(RAE_RAM_LIBS) $(RAE_SLICE_VIEWS)/rae_slice_BC.lib
# Every scan flop's SI is a short path from its neighbour and needs a hold
# buffer or two at BC, so the margin is kept small (10 ps failed 11,283
# endpoints).
export HOLD_SLACK_MARGIN = 5
# Slew repair keeps 20% under the SDC's 320 ps: sign-off of the routed top-9,
# repaired without a margin, found 485 pins over 320 ps at SS (worst 435.5 ps
# at u_steer/east_data[290]), on nets that global-route parasitics had judged
# fine. The slice keeps 10%; the top's nets are longer. Not yet through a
# whole run.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# CLOCK TREE
# Port budgets follow the tree, so timing is repaired in the hook, after the
# constraints are read again with the tree built.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
# Leaf clusters of at most 25 um. The tree builder's own choice was 50 um
# (20 sinks), and global routing puts the leaf nets on M2 and M3, about 2.7
# times the resistance that the tree is sized for (M5): on top-8, at global
# routing, 139 of the 1,368 leaf nets on the register tree took 10 to 56 ps
# from their buffer to the farthest clock pin at WC (clknet_leaf_85_clk_regs:
# ten registers over 82 um), far from the tree step's estimate that hold was
# repaired on.
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 25
export PRE_CTS_TCL = $(RAE_SCRIPTS)/top_pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(RAE_SCRIPTS)/top_post_cts.tcl
export RAE_SLICE_LATENCY = $(WORK_HOME)/slice_latency.tcl

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(RAE_SCRIPTS)/top_pre_grt.tcl
# The flow's repair on global-route parasitics found 3,872 hold endpoints on
# top-6 (the tree step had left none under its 5 ps margin) and worked
# through them at about 20 a minute, with the worst, a slice output into the
# merge buffers, stuck at -80 ps. It stays off, and the hook below repeats it
# for design rules and setup, then for hold once the tree's cells are held in
# place and the port registers are set.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(RAE_SCRIPTS)/top_post_grt.tcl

# FINISHING
# Hold on the routed top is mended by threshold swaps before the final
# database is written, as on the slice (slice_hold_vt.tcl), with the flow's
# hold margin; the final stage reads RVT and the typical corner as well
# (TOP_FINAL_ARGS in the flow's make file). On top-9's routed database, hold
# missed by up to 25.7 ps at BC on 346 endpoints, most of them scan paths
# between the merge buffers' registers.
export TC_LIB_FILES = $(TC_NLDM_LIB_FILES) $(RAE_RAM_LIBS) $(RAE_SLICE_VIEWS)/rae_slice_TC.lib
export RAE_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)
export PRE_FINAL_REPORT_TCL = $(RAE_SCRIPTS)/top_final.tcl
export POST_FINAL_REPORT_TCL = $(RAE_SCRIPTS)/top_final_report.tcl
export PWR_NETS_VOLTAGES = VDD 0.63
export GND_NETS_VOLTAGES = VSS 0.0
