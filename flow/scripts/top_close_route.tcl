# DETAILED ROUTE OF THE CLOSURE STAGE OVER KEPT WIRES
# Reads the edited database of top_close.tcl and routes what has no wire:
# the nets that the edits touched (6_0_close_unwire.txt), whose wires were
# taken off there, and the nets below. Every other wire is kept.
# The top's functional ECO routes the same way, from its own edit: with
# RAE_ROUTE_STEM=6_0_eco the files are 6_0_eco_edit.odb, 6_0_eco_unwire.txt
# and 6_0_eco_access.txt.
#
# PINS WITHOUT AN ACCESS POINT
# A detailed route over kept wires stopped on DRT-1231 (a pin without an
# access point) in top-12 and top-15, each time on the scan-enable pin of a
# merge-buffer register whose net the round had not touched; with a net's wire
# taken off, its pins are accessed afresh. So the scan-enable nets lose their
# wires too (RAE_CLOSE_UNWIRE_SCAN_ENABLE, on by default; their timing is held
# constant in every mode), and each pin named by DRT-1231 in an earlier
# attempt (6_0_close_access.txt, appended by make) loses its net's wire.

set stem 6_0_close
if {[info exists ::env(RAE_ROUTE_STEM)] && $::env(RAE_ROUTE_STEM) ne ""} {
  set stem $::env(RAE_ROUTE_STEM)
}
source $::env(SCRIPTS_DIR)/load.tcl
load_design ${stem}_edit.odb ${stem}_edit.sdc

set block [ord::get_db_block]
set names {}
set handle [open $::env(RESULTS_DIR)/${stem}_unwire.txt]
foreach name [split [string trim [read $handle]] "\n"] {
  if {$name ne ""} {
    dict set names $name touched
  }
}
close $handle

if {![info exists ::env(RAE_CLOSE_UNWIRE_SCAN_ENABLE)] || $::env(RAE_CLOSE_UNWIRE_SCAN_ENABLE) != 0} {
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm SE] getNet]
    if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $names [$net getName]]} {
      dict set names [$net getName] scan_enable
    }
  }
}

set access_file $::env(RESULTS_DIR)/${stem}_access.txt
if {[file exists $access_file]} {
  set handle [open $access_file]
  foreach line [split [string trim [read $handle]] "\n"] {
    if {$line eq ""} {
      continue
    }
    # The log names the pin as the database does, with the brackets of a
    # hierarchical name escaped; a name without them is tried too.
    set slash [string last / $line]
    set inst_name [string range $line 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    set name $line
    if {$inst eq "NULL"} {
      utl::error FLW 1010 "no instance for the pin $name of an earlier DRT-1231"
    }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 1011 "no pin or net for $name of an earlier DRT-1231"
    }
    dict set names [[$iterm getNet] getName] access
  }
  close $handle
}

set counts {touched 0 scan_enable 0 access 0}
set unwired 0
dict for {name why} $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 1012 "no net $name to take the wire off"
  }
  dict incr counts $why
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unwired
  }
}
utl::info FLW 1013 "nets to route: [dict get $counts touched] touched by the edit, [dict get $counts scan_enable] scan-enable, [dict get $counts access] named by DRT-1231; $unwired wires taken off here"

# ROUTE AND FILL
# With the route stage's own arguments.
set route_args ""
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route -output_drc $::env(REPORTS_DIR)/${stem}_drc.rpt {*}$route_args -verbose 1
if {![design_is_routed]} {
  utl::error FLW 1014 "the closure route left unrouted nets"
}
# The router writes its violations left after its last iteration, three
# lines a record; a route that leaves any, or no report, stops here.
set drc_report $::env(REPORTS_DIR)/${stem}_drc.rpt
if {![file exists $drc_report]} {
  utl::error FLW 1308 "the route wrote no violation report $drc_report"
}
set handle [open $drc_report]
set records [regexp -all -- {violation type:} [read $handle]]
close $handle
if {$records} {
  utl::error FLW 1309 "the route left $records violations ($drc_report)"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
