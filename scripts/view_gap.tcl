set kind $::env(GAP_KIND)
set corner $::env(GAP_CORNER)

# LIBRARIES
suppress_msg 1212
set lib_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
if {$kind eq "flat"} {
  foreach flavour {L SL R} {
    foreach stem {AO_%sVT_%s_nldm_211120.lib.gz INVBUF_%sVT_%s_nldm_220122.lib.gz OA_%sVT_%s_nldm_211120.lib.gz
                  SIMPLE_%sVT_%s_nldm_211120.lib.gz SEQ_%sVT_%s_nldm_220123.lib} {
      read_liberty [file join $lib_dir asap7sc7p5t_[format $stem $flavour $corner]]
    }
  }
  read_liberty [file join $lib_dir fakeram7_64x256.lib]
  read_verilog $::env(GAP_NETLIST)
  link_design rae_slice
  read_spef $::env(GAP_SPEF)
} else {
  read_liberty $::env(GAP_VIEW)
  read_verilog $::env(GAP_WRAPPER)
  link_design rae_slice_wrapper
}

# CONSTRAINTS
# An ideal edge at the clock pin, outputs timed against the edge itself.
create_clock -name clk -period 1111 [get_ports clk]
set_propagated_clock [get_clocks clk]
set_clock_uncertainty 0 [get_clocks clk]
set_timing_derate -early $::env(GAP_EARLY) -cell_delay
set_timing_derate -late $::env(GAP_LATE) -cell_delay
set_timing_derate -early $::env(GAP_EARLY) -net_delay
set_timing_derate -late $::env(GAP_LATE) -net_delay
if {$kind eq "flat"} {
  set_timing_derate -early [expr {2 * $::env(GAP_EARLY) - 1}] -cell_delay [get_lib_cells */fakeram7_64x256]
  set_timing_derate -late [expr {2 * $::env(GAP_LATE) - 1}] -cell_delay [get_lib_cells */fakeram7_64x256]
}
set_input_transition 0 [get_ports clk]
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk VDD VSS}} {
    lappend inputs $port
  }
}
set_input_delay 0 -clock clk $inputs
set_input_transition $::env(GAP_INPUT_SLEW) $inputs
set_output_delay 0 -clock clk [all_outputs]
set_load 2 [all_outputs]
set_case_analysis 0 [get_ports {scan_en test_mode}]

# SLACK
set out [open $::env(GAP_OUT) w]
foreach port [concat $inputs [all_outputs]] {
  puts $out [join [list [get_full_name $port] [get_property $port direction] \
    [get_property $port slack_min] [get_property $port slack_max]] \t]
}
close $out
puts "VIEW GAP DONE $kind $corner"
