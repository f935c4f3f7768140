# SETUP AND HOLD OF THE SLICE'S INPUTS, FROM ITS PATHS
# Run after write_timing_model (do-generate_abstract) in a session of its own
# for one corner (CORNERS), on the same database, parasitics and constraints
# (6_9_view), and writes rae_slice_CORNER_constraints.tsv: for each input but
# the clock, its setup and hold constraints for a rising and a falling data
# edge, relative to the clock edge at the clock pin, as the Liberty model
# gives them. scripts/slice_view_patch.py puts them into the model.
#
# Why: write_timing_model gives each input's constraint against the slice's
# latest (setup) and earliest (hold) clock arrival, its max and min clock
# tree paths (376.8 and 296.5 ps at WC for slice-9), not against the
# registers that the input's paths reach. For in_tag[65] the model read
# 290.0 ps of setup at WC at a 245 ps transition, where the path into
# u_ingress/entry_hit[1], whose clock arrives at 310.6 ps, needs 350.3 ps;
# flat timing of top-16 read -71.1 ps there, the top's own timing through
# the model +5.9 ps.
#
# Each input is given an input delay of 0 at the clock edge, the clock no
# uncertainty (the top applies its own) and the outputs no requirement. The
# setup constraint is then the period less the input's setup slack, the
# hold constraint its hold slack negated, for each data edge.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_9_view.odb 6_9_view.sdc
read_spef $::env(RESULTS_DIR)/6_9_view.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  utl::error FLW 1030 "one corner per session, not '$corner'"
}
set clock [get_clocks clk]
set period [get_property $clock period]
set_clock_uncertainty -setup 0 $clock
set_clock_uncertainty -hold 0 $clock
set_false_path -to [all_outputs]

set inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name ni {clk VDD VSS}} {
    lappend inputs $port
  }
}
set_input_delay 0 -clock $clock $inputs

# A slack this large means no constrained path.
proc constraint {value} {
  if {$value eq "" || abs($value) > 1e6} {
    return none
  }
  return [format %.5f $value]
}

set out [open $::env(RESULTS_DIR)/rae_slice_${corner}_constraints.tsv w]
puts $out "pin\tsetup_rise\tsetup_fall\thold_rise\thold_fall"
set constrained 0
foreach port $inputs {
  set setup_rise [get_property $port slack_max_rise]
  set setup_fall [get_property $port slack_max_fall]
  set hold_rise [get_property $port slack_min_rise]
  set hold_fall [get_property $port slack_min_fall]
  set row [list [get_full_name $port]]
  foreach slack [list $setup_rise $setup_fall] {
    lappend row [constraint [expr {$slack eq "" || abs($slack) > 1e6 ? "" : $period - $slack}]]
  }
  foreach slack [list $hold_rise $hold_fall] {
    lappend row [constraint [expr {$slack eq "" || abs($slack) > 1e6 ? "" : -$slack}]]
  }
  if {[lindex $row 1] ne "none"} {
    incr constrained
  }
  puts $out [join $row \t]
}
close $out
utl::info FLW 1031 "$corner: [llength $inputs] inputs, $constrained with a setup path; period $period"
