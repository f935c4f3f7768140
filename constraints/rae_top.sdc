source /opt/signoff/sdc.tcl

# Sign-off names the mode. The flow reads this file without one and gets the
# functional clocks with the test controls left free, so that repair buffers
# scan_en and the shift paths are timed at speed.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne "flow"} {
  set mode [expr {$::env(SIGNOFF_MODE) eq "shift" ? "shift" : "func"}]
}

# CLOCKS
if {$mode eq "shift"} {
  set core_period 10000
} else {
  set core_period 1111
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk apb_pclk}]
set_clock_uncertainty -hold 10 [get_clocks {clk apb_pclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
if {$mode eq "flow"} {
  # Scan enable and test mode change only between shift and capture, under
  # the 10 ns shift clock, so the flow gives their paths nine core cycles.
  set_multicycle_path 9 -setup -from [get_ports {scan_en test_mode}]
  # Their hold check stays at the launch edge.
  set_multicycle_path 8 -hold -from [get_ports {scan_en test_mode}]
} else {
  set test_value [expr {$mode eq "shift" ? 1 : 0}]
  # Scan enable is static within a mode: 0 in func, 1 in shift.
  set_case_analysis $test_value [get_ports scan_en]
  # Test mode follows scan enable.
  set_case_analysis $test_value [get_ports test_mode]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The RAMs have a typical view only, so they take 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
# The slice's views give each output one arc, its latest path, which the
# early side would read as the earliest change, up to 24 ps late at SS. An
# early derate of 10% brings every output arc to or below the earliest
# change in flat timing (floorplan notes, section Slice views). Flat timing
# reads the slice's netlist, where no such cell exists.
set slice_models [get_lib_cells -quiet */rae_slice]
if {[llength $slice_models]} {
  set_timing_derate -early 0.90 -cell_delay $slice_models
}

# PORT ELECTRICALS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_max_transition 320 [current_design]

# FRAGMENTS AND CREDITS
set core [at_mean_arrival clk]
set fragment_inputs [get_ports {frag_valid frag_header[*] frag_data[*]}]
set_input_delay {*}$core -max 430 $fragment_inputs
set_input_delay {*}$core -min 0 $fragment_inputs
set flow_outputs [get_ports {frag_ready credit_return[*]}]
set_output_delay {*}$core -max 450 $flow_outputs
set_output_delay {*}$core -min 0 $flow_outputs

# LINE WRITES
set line_outputs [get_ports {lw_valid lw_addr[*] lw_data[*]}]
set_output_delay {*}$core -max 500 $line_outputs
set_output_delay {*}$core -min 0 $line_outputs
set_input_delay {*}$core -max 500 [get_ports lw_ready]
set_input_delay {*}$core -min 0 [get_ports lw_ready]

# APB
set apb [at_mean_arrival apb_pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb -max 5000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
set_output_delay {*}$apb -max 5000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# TEST
# Chain 4 is the APB domain's own; every other chain is clocked by clk.
set core_chains {}
for {set chain 0} {$chain < 21} {incr chain} {
  if {$chain != 4} {
    lappend core_chains $chain
  }
}
set core_scan_inputs [get_ports [concat {scan_en test_mode} [lmap chain $core_chains {format {scan_in[%d]} $chain}]]]
set_input_delay {*}$core -max 500 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set core_scan_outputs [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]
set_output_delay {*}$core -max 500 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$apb -max 5000 [get_ports {scan_in[4]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[4]}]
set_output_delay {*}$apb -max 5000 [get_ports {scan_out[4]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[4]}]
# Scan data moves only in mode shift, where both clocks run at 10 ns and the
# budgets above are timed. A slice's chain runs from the west pins to its
# slice and back, up to 850 um each way, which no 1.111 ns cycle holds beside
# the slice's own 350 ps port budgets. Outside shift, scan_en is 0, and an
# SDFH captures D, never SI, while SE is 0 (its Liberty function), so no value
# from scan_in is captured and scan_out is defined only while scan_en is 1
# (interface specification). In func and in the flow their paths keep hold
# but have no setup relation.
if {$mode ne "shift"} {
  # scan_in reaches only SI pins and the slices' scan_in pins, deselected outside shift.
  set_false_path -setup -from [get_ports {scan_in[*]}]
  # scan_out is read by the tester only in shift.
  set_false_path -setup -to [get_ports {scan_out[*]}]
}

# RESETS
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$apb 0 [get_ports apb_presetn]
# Both resets are asynchronous at the pins and enter two-flop synchronizers in
# both domains. Bound them to one core period so that every synchronizer sees
# an edge in the same cycle, and drop the hold check.
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_n apb_presetn}]
# Hold of the asynchronous resets, as above.
set_false_path -hold -from [get_ports {rst_n apb_presetn}]

# CLOCK CROSSINGS
# clk and apb_pclk are asynchronous. Each crossing enters a two-flop
# synchronizer or is held stable until a synchronized request qualifies it,
# so each path is bounded to one core period.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
# Same bound from APB to the core.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
# Crossings have no hold relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
# Crossings have no hold relation, APB to core.
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
if {$mode eq "flow"} {
  # In the flow, scan enable and test mode also reach the scan flops of the
  # APB domain, where the core bound above would apply. They change only
  # under the shift clock, so they keep the nine core cycles given above.
  set_max_delay 9999 -from [get_ports {scan_en test_mode}] -to [get_clocks apb_pclk]
}
