# SECOND ECO ON THE ROUTED TOP: A FEW CELLS, WIRES KEPT
# After the first ECO (top_eco.tcl) and its detailed route of the whole top,
# top-13's final stage left two misses that no threshold swap can mend:
# - one clock pin at 80.3 ps of slew at TC against 60 ps
#   (u_merge/g_slice[3].g_buffer[0].g_quarter[3].stored_data[76], on a gated
#   leaf net whose route the first ECO's reroute had lengthened);
# - one hold endpoint at -6.8 ps at BC whose data path was all at its slowest
#   threshold already (u_merge/g_slice[2].g_buffer[2].g_quarter[3]
#   .stored_data[107]).
# This round adds only the cells for those: a leaf buffer for each group of
# clock pins over 55 ps at TC, and delay cells ahead of each endpoint that
# the threshold mend leaves under 0 ps. Every other cell is locked, every
# other wire is kept, and only the nets on the new cells are routed again,
# so that the rest of the top keeps the timing that the first ECO's route
# gave it. The final stage then mends hold, setup and slew by thresholds as
# usual.
#
# The threshold mend runs here only to find the endpoints that it cannot
# mend; its swaps are taken back before routing, as the final stage makes
# them again (a cell whose master changes before a detailed route over kept
# wires is one that the router may find without an access point, as in
# top-12's route).
#
# Extraction in a session of its own, as in the first ECO.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_in.odb 6_0_eco_in.sdc
source $::env(RAE_SCRIPTS)/unique_names.tcl

if {[info exists ::env(RAE_ECO_EXTRACT)]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/6_0_eco.spef
  exit
}
set spef $::env(RESULTS_DIR)/6_0_eco.spef
file delete -force $spef
set ::env(RAE_ECO_EXTRACT) 1
exec [info nameofexecutable] -exit -no_init -no_splash -threads $::env(NUM_CORES) [info script] >@ stdout 2>@ stderr
unset ::env(RAE_ECO_EXTRACT)
if {![file exists $spef]} {
  utl::error FLW 930 "the extraction session wrote no parasitics"
}

set handle [open $::env(RAE_SCRIPTS)/slice_hold_vt.tcl]
set text [read $handle]
close $handle
set marker [string first "# TWO SESSIONS" $text]
if {$marker < 0} {
  utl::error FLW 931 "slice_hold_vt.tcl has no '# TWO SESSIONS' marker"
}
eval [string range $text 0 [expr {$marker - 1}]]
rae_read_rvt

if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set_propagated_clock [all_clocks]
source $::env(RAE_SCRIPTS)/top_pre_grt.tcl
set res_aware {}
append_env_var res_aware ENABLE_RESISTANCE_AWARE -resistance_aware 0

# Extracted parasitics alone, with no estimate set up: a new net has none.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
proc pin_location {pin} {
  set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set masters {}
set locations {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set locations [$inst getName] [$inst getLocation]
}

remove_fillers
global_route -start_incremental

# HOLD THAT THE THRESHOLD MEND CANNOT MEND
# The endpoints still under 0 ps after the mend get delay cells
# (HB1xp67) ahead of their pin, one for each 12 ps under the hold margin, at
# most three, if their setup slack leaves 60 ps a cell. The count is taken
# from the extracted parasitics before any cell is added: a new net has
# none here, and the nets that it splits lose theirs.
rae_hold_vt
set endpoints {}
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set pin [get_property $path endpoint]
  lappend endpoints [list [get_full_name $pin] [get_property $pin slack_min] [get_property $pin slack_max]]
}
set delay_cells 0
foreach entry $endpoints {
  lassign $entry name hold setup
  set cells [expr {min(3, int(ceil(($::env(RAE_HOLD_MARGIN) - $hold) / 12.0)))}]
  if {$setup < 60.0 * $cells} {
    utl::warn FLW 934 [format "%s: hold %.1f ps, setup %.1f ps, too little setup slack for %d delay cells" \
      $name $hold $setup $cells]
    continue
  }
  for {set count 0} {$count < $cells} {incr count} {
    set pin [get_pins $name]
    lassign [pin_location $pin] x y
    insert_buffer -load_pins $pin -buffer_cell HB1xp67_ASAP7_75t_L \
      -location [list $x $y] -buffer_name eco_fix_hold -net_name eco_fix_hold
    incr delay_cells
  }
  utl::info FLW 935 [format "%s: hold %.1f ps, setup %.1f ps: %d delay cells" $name $hold $setup $cells]
}
utl::info FLW 936 "$delay_cells delay cells"

# CLOCK-PIN SLEW
# As in the first ECO, with the final stage's own target of 55 ps at TC:
# the pins over it are grouped by place (within 20 um of a group's centre),
# and each group away from the leaf driver gets a BUFx12 at its centre,
# driven from the leaf net.
array set slew_keys [list -scenes TC]
set slew_scenes [sta::parse_scenes_or_all slew_keys]
sta::worst_slack_scene [sta::find_scene TC] max
set over {}
set worst 0.0
foreach pin [all_registers -clock_pins] {
  set slew [rae_pin_slew $pin $slew_scenes]
  set worst [expr {max($worst, $slew)}]
  if {$slew > 55.0} {
    dict lappend over [get_full_name [get_nets -of_objects $pin]] $pin
  }
}
utl::info FLW 932 [format "clock-pin slew at TC: worst %.1f ps, %d nets with pins over 55 ps" $worst [dict size $over]]
set added 0
dict for {name pins} $over {
  set net [get_nets $name]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    continue
  }
  lassign [pin_location $driver] driver_x driver_y
  set groups {}
  foreach pin $pins {
    lassign [pin_location $pin] x y
    set placed 0
    for {set i 0} {$i < [llength $groups]} {incr i} {
      lassign [lindex $groups $i] members sum_x sum_y
      set n [llength $members]
      if {abs($sum_x / $n - $x) + abs($sum_y / $n - $y) <= 20.0} {
        lset groups $i [list [concat $members [list $pin]] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list [list $pin] $x $y]
    }
  }
  foreach group $groups {
    lassign $group members sum_x sum_y
    set n [llength $members]
    set x [expr {$sum_x / $n}]
    set y [expr {$sum_y / $n}]
    if {abs($x - $driver_x) + abs($y - $driver_y) < 5.0} {
      continue
    }
    insert_buffer -net $net -load_pins $members -buffer_cell BUFx12_ASAP7_75t_L \
      -location [list $x $y] -buffer_name eco_fix_clk_slew -net_name eco_fix_clk_slew
    incr added
  }
}
utl::info FLW 933 "$added leaf buffers added for clock-pin slew"

# The mend's swaps are taken back.
set restored 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
    $inst swapMaster [[ord::get_db] findMaster [dict get $masters $name]]
    incr restored
  }
}
utl::info FLW 937 "$restored threshold swaps taken back"

# LEGALISATION AND ROUTING
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set touched {}
set new_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name]} {
    if {[dict get $locations $name] ne [$inst getLocation]} {
      utl::error FLW 938 "$name moved"
    }
    continue
  }
  incr new_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 939 "$new_cells new cells, [dict size $touched] nets routed again"
global_route -end_incremental {*}$res_aware \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_fix.rpt

set route_args ""
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_fix_drc.rpt {*}$route_args -verbose 1
if {![design_is_routed]} {
  utl::error FLW 929 "the ECO left unrouted nets"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
