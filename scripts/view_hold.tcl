# Hold slack through the slice views at the top's listed endpoints, to set
# beside flat timing's (scripts/flat_timing.tcl writes the endpoints under
# the boundary margin to hold_*_under_margin.tsv). make -f flow/flow.mk
# view-hold runs it in an ORFS session of the closed top with the three
# corners loaded. Each output row: register, hold slack at BC and at WC in ps ("none" when no
# path ends there). An endpoint that matches no register stops the script.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set_propagated_clock [all_clocks]
report_worst_slack -min
set handle [open $::env(RAE_VIEW_HOLD_ENDS)]
set ends [split [string trim [read $handle]] "\n"]
close $handle
if {![llength $ends]} {
  error "no endpoints in $::env(RAE_VIEW_HOLD_ENDS)"
}
set out [open $::env(RAE_VIEW_HOLD_OUT) w]
puts $out "register\thold_BC_ps\thold_WC_ps"
foreach end $ends {
  set pin [get_pins -quiet $end/D]
  if {![llength $pin]} {
    error "no D pin on $end"
  }
  set row [list $end]
  foreach corner {BC WC} {
    set paths [find_timing_paths -path_delay min -corner $corner -to $pin -group_path_count 1]
    lappend row [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
  }
  puts $out [join $row "\t"]
}
close $out
puts "VIEW HOLD DONE [llength $ends] endpoints"
