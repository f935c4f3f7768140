# CLOSURE ON THE ROUTED TOP
# One stage on the routed and filled top (6_0_close_in.odb, a copy of the
# fill database), with its extracted parasitics: the nets near or over a
# slew or capacitance limit, the data nets of the setup and hold paths under
# their margins, and the hold paths across the slice boundary under theirs
# are repaired; every other net is held and keeps its wire. A whole detailed
# route from the guides moved each net by up to ~50 ps on this top (top-13,
# top-16), more than the hold margin at FF can take. The edits are made here;
# the detailed route over the kept wires runs in a session of its own
# (top_close_route.tcl), so that it can be started again with the wires of
# more nets taken off when it meets a pin without an access point.

proc close_margin {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
# Nets with a pin within this share of the slew limit at any corner are
# repaired; the repair aims this much further under it, since the new nets
# are judged on placement estimates, which read repair nets of an earlier
# closure round (top-16) at about half of their routed slew.
set select_margin [close_margin RAE_CLOSE_SELECT_MARGIN 20]
set slew_margin [close_margin RAE_CLOSE_SLEW_MARGIN 50]
set cap_margin [close_margin RAE_CLOSE_CAP_MARGIN 20]
# With a setup margin (ps), the data nets of every path under it at any
# corner are repaired for setup too; none by default.
set setup_margin [close_margin RAE_CLOSE_SETUP_MARGIN ""]
# With a hold margin (ps), likewise for hold, after the setup repair. The
# design-rule repair resizes delay cells that drive long nets (top-17 took
# u_seq_check/u_seq_table/hold24151 from a delay cell to a BUFx2), which the
# final stage's threshold mend could not make up for at the sequence
# table's RAM inputs (hold -18.1 ps at BC on two endpoints).
set hold_margin [close_margin RAE_CLOSE_HOLD_MARGIN ""]
# With a boundary hold margin (ps), every hold path into or out of a slice
# under it is repaired to it last. Flat timing of top-20 with slice-9 read
# +0.3 ps of hold at FF out of u_slice1, where the top's own timing through
# the slice's fast view read +5.5 ps, and the plan keeps 6 ps at the
# slice's ports: the views read hold at the boundary about 5 ps better than
# flat timing does.
set boundary_margin [close_margin RAE_CLOSE_BOUNDARY_HOLD_MARGIN ""]

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_close_in.odb 6_0_close_in.sdc
source $::env(RAE_SCRIPTS)/unique_names.tcl

# EXTRACTION
# In a session of its own (top_extract.tcl), since an extraction reorders
# the routed wires of the database it runs in.
set spef $::env(RESULTS_DIR)/6_0_close.spef
file delete -force $spef
exec [info nameofexecutable] -exit -no_init -no_splash -threads $::env(NUM_CORES) \
  $::env(RAE_SCRIPTS)/top_extract.tcl >@ stdout 2>@ stderr
if {![file exists $spef]} {
  utl::error FLW 1001 "the extraction session wrote no parasitics"
}

# THE FINAL STAGE'S SWAPS
# The stage starts from the fill database, which lacks the threshold swaps
# that the final stage made (its hold, setup and slew mends,
# 6_0_vt_swaps.txt and 6_0_setup_swaps.txt, copied here as
# 6_0_close_in_swaps.txt). They are made again first, so that the stage sees
# the timing of the final report: without them, top-18's session read setup
# -66.0 ps at WC, which the final stage had mended by swaps, and its repair
# spent itself there.
# A swap keeps a cell's layout and its nets' extracted parasitics.
set swaps_file $::env(RESULTS_DIR)/6_0_close_in_swaps.txt
if {[file exists $swaps_file]} {
  set block [ord::get_db_block]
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
      utl::error FLW 1024 "unknown swap of the previous final stage: $line"
    }
    $inst swapMaster $cell
    incr count
  }
  close $handle
  utl::info FLW 1025 "$count threshold swaps of the previous final stage made again"
}

if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set_propagated_clock [all_clocks]
source $::env(RAE_SCRIPTS)/top_pre_grt.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# The design's slew limit, from its constraints.
set limit ""
set handle [open $::env(RESULTS_DIR)/6_0_close_in.sdc]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^set_max_transition\s+([0-9.]+)\s+\[current_design\]} $line -> value]} {
    set limit $value
  }
}
close $handle
if {$limit eq ""} {
  utl::error FLW 1002 "no set_max_transition on the design in 6_0_close_in.sdc"
}

source $::env(RAE_SCRIPTS)/long_wires.tcl
proc close_report {when} {
  utl::info FLW 1003 "$when: [sta::max_slew_violation_count] pins over their slew limit, [sta::max_capacitance_violation_count] over their capacitance limit"
}
close_report "as read"

# The database as it was, to tell new, resized and moved cells afterwards.
set masters {}
set locations {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set locations [$inst getName] [$inst getLocation]
}

remove_fillers
global_route -start_incremental

# SLICE CLOCK OFFSETS
# RAE_CLOSE_SLICE_DELAYS lists slices, each with a number of BUFx4 delay
# buffers (u_slice3:4, comma-separated: a value with spaces does not survive
# make's passing of command-line variables to the flow's own sub-makes), put
# ahead of the trunk buffer that drives the slice's clock pin, so
# that the slice's registers are clocked later than the top's: each adds
# about 26 ps at WC and 13 ps at BC (top-16). That moves setup slack from
# the slice's outputs to its inputs, and hold slack from its inputs to its
# outputs. None by default.
set slice_delays {}
foreach entry [split [close_margin RAE_CLOSE_SLICE_DELAYS ""] ","] {
  if {![regexp {^(u_slice[0-3]):([1-9][0-9]*)$} $entry -> slice count]} {
    utl::error FLW 1023 "unread entry '$entry' in RAE_CLOSE_SLICE_DELAYS"
  }
  lappend slice_delays $slice $count
}
foreach {slice count} $slice_delays {
  set pin [get_pins $slice/clk]
  set trunk [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $trunk] != 1} {
    utl::error FLW 1017 "the clock net of $slice has [llength $trunk] drivers"
  }
  set trunk_cell [get_cells -of_objects $trunk]
  set trunk_input [get_pins -of_objects $trunk_cell -filter "direction == input"]
  set box [[sta::sta_to_db_inst $trunk_cell] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -net [get_full_name [get_nets -of_objects $trunk_input]] -load_pins $trunk_input \
      -buffer_cell BUFx4_ASAP7_75t_L -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
      -buffer_name close_slice_delay -net_name close_slice_delay
  }
  utl::info FLW 1018 "$count delay buffers ahead of [get_full_name $trunk_cell], which clocks $slice"
}

# LONG TWO-PIN NETS
# On the extraction, before the estimates are set up (long_wires.tcl).
set long_wires [buffer_long_wires close_long_wire]

# PARASITICS
# Placement estimates, so that the nets that the stage creates or changes get
# one; the extracted parasitics then replace them on every other net. Any
# clock edit above is made first: with the estimates set up, insert_buffer
# stopped on EST-0104 in an earlier closure round (top-16).
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# SELECTION
# The limit is lowered by the selection margin while the violators are read.
set_max_transition [expr {$limit * (1.0 - $select_margin / 100.0)}] [current_design]
set selected {}
foreach kind {max_slew max_capacitance} {
  foreach name [violators $kind] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      utl::error FLW 1004 "violator $name is neither a pin nor a port"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      dict set selected [get_full_name $net] 1
    }
  }
}
set_max_transition $limit [current_design]
utl::info FLW 1005 [format "%d nets with a pin over %.0f ps of slew or over its capacitance limit" \
  [dict size $selected] [expr {$limit * (1.0 - $select_margin / 100.0)}]]

# The data nets of the paths under the setup or hold margin: the nets that
# the outputs on each path drive, clock nets aside.
proc worst_slack {kind} {
  set path [lindex [find_timing_paths -path_delay $kind -sort_by_slack] 0]
  return [expr {$path eq "" ? 1e9 : [get_property $path slack]}]
}
proc path_nets {kind margin args} {
  set paths [find_timing_paths -path_delay $kind -group_path_count 100000 -endpoint_path_count 1 \
    -sort_by_slack -slack_max $margin {*}$args]
  set nets {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} {
        continue
      }
      set name [get_full_name $net]
      set db_net [[ord::get_db_block] findNet $name]
      if {$db_net eq "NULL" || [$db_net getSigType] eq "CLOCK"} {
        continue
      }
      dict set nets $name 1
    }
  }
  utl::info FLW 1015 [format "%d endpoints under %s ps of %s slack (worst %.1f ps); %d data nets on their paths" \
    [llength $paths] $margin [expr {$kind eq "max" ? "setup" : "hold"}] [worst_slack $kind] [dict size $nets]]
  return [dict keys $nets]
}
foreach {kind margin} [list max $setup_margin min $hold_margin] {
  if {$margin ne ""} {
    foreach name [path_nets $kind $margin] {
      dict set selected $name 1
    }
  }
}

# REPAIR
# Every other net is held (dont_touch) while the design rules and setup are
# repaired, then released.
set held {}
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && ![dict exists $selected [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -verbose
if {$setup_margin ne ""} {
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_buffer_removal -verbose
  utl::info FLW 1016 [format "after the setup repair: worst setup %.1f ps" [worst_slack max]]
}
if {$hold_margin ne ""} {
  # The setup repair can leave hold misses on nets that are held (top-19's
  # first start: 3 endpoints under 0 ps at BC after it, 2 of them left by
  # the hold repair). The data nets of every path now under the hold margin
  # are released first.
  set released 0
  foreach name [path_nets min $hold_margin] {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
      incr released
    }
  }
  utl::info FLW 1026 "$released held nets released for the hold repair"
  repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -verbose
  utl::info FLW 1019 [format "after the hold repair: worst hold %.1f ps, worst setup %.1f ps" \
    [worst_slack min] [worst_slack max]]
}
if {$boundary_margin ne ""} {
  set slice_inputs {}
  set slice_outputs {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "rae_slice"} {
      continue
    }
    foreach pin [get_pins [$inst getName]/*] {
      set port [get_property $pin lib_pin_name]
      if {$port in {clk VDD VSS}} {
        continue
      }
      if {[get_property $pin direction] eq "input"} {
        lappend slice_inputs $pin
      } else {
        lappend slice_outputs $pin
      }
    }
  }
  set released 0
  foreach name [concat [path_nets min $boundary_margin -to $slice_inputs] \
                       [path_nets min $boundary_margin -through $slice_outputs]] {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
      incr released
    }
  }
  utl::info FLW 1028 "$released held nets released for the boundary hold repair"
  repair_timing -hold -hold_margin $boundary_margin -setup_margin 0 -verbose
  utl::info FLW 1029 [format "after the boundary hold repair: worst hold %.1f ps, worst setup %.1f ps" \
    [worst_slack min] [worst_slack max]]
}
foreach net $held {
  $net setDoNotTouch 0
}
close_report "after the repair, new nets on placement estimates"
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  utl::info FLW 1006 [format "after the repair, %s: setup %.1f ps, hold %.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}

# LEGALISATION
# Unchanged cells are locked, so that only the new and resized ones move.
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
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
# The wires of every net on a new, resized or moved cell are taken off; the
# route session reads their names too.
set touched {}
set new_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    incr new_cells
  } elseif {[dict get $masters $name] eq [[$inst getMaster] getName]
            && [dict get $locations $name] eq [$inst getLocation]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set unwired 0
set handle [open $::env(RESULTS_DIR)/6_0_close_unwire.txt w]
dict for {name net} $touched {
  puts $handle $name
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unwired
  }
}
close $handle
utl::info FLW 1007 "$new_cells new cells; [dict size $touched] nets touched, $unwired of them unwired"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_close.rpt

write_db $::env(RESULTS_DIR)/6_0_close_edit.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_0_close_edit.sdc
