# SLICE CLOCK SHIFT ON THE ROUTED TOP
# A closure pass of its own (top.mk, top-close-pass with this edit script),
# on the routed and filled top (6_0_close_in.odb) with its own extraction.
# A slice whose inputs keep less setup slack at WC than the margin
# (RAE_SKEW_SETUP_MARGIN) is clocked later by delay buffers
# (BUFx4_ASAP7_75t_L, as at the tree step: about 26 ps each at WC and 13 ps
# at BC) put between its trunk buffer and the chain ahead of it, as many as
# bring its inputs to the margin. Every register of the slice then captures
# and launches later by the same amount: setup into the slice and hold out of
# it gain it, setup out of it and hold into it lose it, so the count is
# bounded by the setup slack of its outputs at WC (less the margin) and by the
# hold slack of its inputs at BC (less the boundary's hold margin). The tree
# step makes the same move on placement parasitics (top_post_cts.tcl); on the
# routed top the views read the inputs of u_slice3 and u_slice2 short again
# (top-22). The buffers stand beside the trunk buffer, every other cell is
# locked, and only the nets so split lose their wires; the pass's route
# (top_close_route.tcl) routes them over every kept wire, and its final stage
# times the result.

proc skew_margin {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set setup_margin [skew_margin RAE_SKEW_SETUP_MARGIN 10.0]
if {![info exists ::env(RAE_BOUNDARY_HOLD_MARGIN)] || ![string is double -strict $::env(RAE_BOUNDARY_HOLD_MARGIN)]} {
  utl::error FLW 1063 "RAE_BOUNDARY_HOLD_MARGIN is not set to a number"
}
set hold_margin $::env(RAE_BOUNDARY_HOLD_MARGIN)
set stage_setup 26.0
set stage_hold 13.0

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_close_in.odb 6_0_close_in.sdc
source $::env(RAE_SCRIPTS)/unique_names.tcl

# EXTRACTION
# In a session of its own, as in top_close.tcl.
set spef $::env(RESULTS_DIR)/6_0_close.spef
file delete -force $spef
exec [info nameofexecutable] -exit -no_init -no_splash -threads $::env(NUM_CORES) \
  $::env(RAE_SCRIPTS)/top_extract.tcl >@ stdout 2>@ stderr
if {![file exists $spef]} {
  utl::error FLW 1071 "the extraction session wrote no parasitics"
}

set block [ord::get_db_block]
set delay_cell BUFx4_ASAP7_75t_L

# THE PREVIOUS FINAL STAGE'S SWAPS
# The fill database lacks the threshold swaps that the previous final stage
# made (6_0_close_in_swaps.txt); they are made again, as in top_close.tcl,
# so that this pass's final stage starts from the timing that was reported.
if {[[ord::get_db] findMaster BUFx2_ASAP7_75t_R] eq "NULL"} {
  foreach lef $::env(ADDITIONAL_LEFS) {
    if {[string match *asap7sc7p5t_28_R_1x_* [file tail $lef]]} {
      read_lef $lef
    }
  }
}
set swaps_file $::env(RESULTS_DIR)/6_0_close_in_swaps.txt
if {![file exists $swaps_file]} {
  utl::error FLW 1060 "no 6_0_close_in_swaps.txt"
}
set count 0
set handle [open $swaps_file]
while {[gets $handle line] >= 0} {
  if {[string trim $line] eq ""} {
    continue
  }
  lassign $line name master
  set inst [$block findInst $name]
  set cell [[ord::get_db] findMaster $master]
  if {$inst eq "NULL" || $cell eq "NULL"} {
    utl::error FLW 1061 "unknown swap of the previous final stage: $line"
  }
  $inst swapMaster $cell
  incr count
}
close $handle
utl::info FLW 1062 "$count threshold swaps of the previous final stage made again"

set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# THE COUNT
proc slice_slack {slice direction kind args} {
  set pins [get_pins $slice/* -filter "direction == $direction"]
  set pins [lsearch -all -inline -not -glob [lmap pin $pins {get_full_name $pin}] $slice/clk]
  if {$direction eq "input"} {
    set path [lindex [find_timing_paths -to [get_pins $pins] -path_delay $kind -sort_by_slack {*}$args] 0]
  } else {
    set path [lindex [find_timing_paths -through [get_pins $pins] -path_delay $kind -sort_by_slack {*}$args] 0]
  }
  if {$path eq ""} {
    utl::error FLW 1072 "no $kind path at the ${direction}s of $slice"
  }
  return [get_property $path slack]
}
set counts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rae_slice"} {
    continue
  }
  set slice [$inst getName]
  set inputs [slice_slack $slice input max -scenes WC]
  set outputs [slice_slack $slice output max -scenes WC]
  set hold [slice_slack $slice input min -scenes BC]
  set need [expr {$inputs >= $setup_margin ? 0 : int(ceil(($setup_margin - $inputs) / $stage_setup))}]
  set room [expr {max(0, min(int(floor(($outputs - $setup_margin) / $stage_setup)), int(floor(($hold - $hold_margin) / $stage_hold))))}]
  set count [expr {min($need, $room)}]
  utl::info FLW 1073 [format "%s: setup at WC inputs %.1f ps, outputs %.1f ps; hold at BC inputs %.1f ps; %d delay buffers needed, room for %d" \
    $slice $inputs $outputs $hold $need $room]
  if {$count < $need} {
    utl::warn FLW 1074 "$slice gets $count delay buffers of the $need that its inputs need"
  }
  if {$count > 0} {
    dict set counts $slice $count
  }
}

# The database as it was, to tell new and moved cells afterwards.
set locations {}
foreach inst [$block getInsts] {
  dict set locations [$inst getName] [$inst getLocation]
}

source $::env(RAE_SCRIPTS)/top_pre_grt.tcl
remove_fillers
global_route -start_incremental

# THE SHIFT
set touched {}
dict for {slice stages} $counts {
  set inst [$block findInst $slice]
  set clock_net [[$inst findITerm clk] getNet]
  set trunk [[$clock_net getFirstOutput] getInst]
  if {![string match clk_trunk_* [$trunk getName]]} {
    utl::error FLW 1066 "the clock of $slice is driven by [$trunk getName], not by its trunk buffer"
  }
  set trunk_input [$trunk findITerm A]
  set location [$trunk getLocation]
  set x [expr {[lindex $location 0] / double([$block getDbUnitsPerMicron])}]
  set y [expr {[lindex $location 1] / double([$block getDbUnitsPerMicron])}]
  set load [get_pins [$trunk getName]/A]
  for {set stage 0} {$stage < $stages} {incr stage} {
    dict set touched [[$trunk_input getNet] getName] 1
    insert_buffer -net [get_full_name [get_nets -of_objects $load]] -load_pins $load \
      -buffer_cell $delay_cell -location [list $x $y] -buffer_name clk_shift -net_name clk_shift
    dict set touched [[$trunk_input getNet] getName] 1
  }
  utl::info FLW 1067 "$slice: $stages delay buffers ahead of [$trunk getName]"
}
if {![dict size $counts]} {
  utl::warn FLW 1075 "no slice needs a later clock; the database is written unchanged"
}

# LEGALISATION
# Every cell that was there is locked, so that only the new ones move.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $locations [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# TOUCHED NETS
set new_cells 0
foreach inst [$block getInsts] {
  if {[dict exists $locations [$inst getName]]} {
    if {[dict get $locations [$inst getName]] ne [$inst getLocation]} {
      utl::error FLW 1068 "[$inst getName] moved, though it was locked"
    }
    continue
  }
  if {[[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  incr new_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
set unwired 0
set handle [open $::env(RESULTS_DIR)/6_0_close_unwire.txt w]
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 1069 "no net $name"
  }
  puts $handle $name
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unwired
  }
}
close $handle
utl::info FLW 1070 "$new_cells new cells; [dict size $touched] nets touched, $unwired of them unwired"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_close.rpt

write_db $::env(RESULTS_DIR)/6_0_close_edit.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_0_close_edit.sdc
