# CLOSURE ON THE ROUTED TOP
# One stage on the routed and filled top (6_0_close_in.odb, a copy of the
# fill database), with its extracted parasitics. Port registers far from
# the mean clock arrival get a delay buffer, a slice reset register off the
# mean moves to a leaf near it, clock pins over the slew target get leaf
# buffers of their own (as the first ECO round did on top-13), and then the
# nets near or over a slew or capacitance limit, the data nets of the setup
# and hold paths under their margins, and the hold paths across the slice
# boundary under theirs are repaired; every other net is held and keeps its
# wire. A whole detailed
# route from the guides moved each net by up to ~50 ps on this top (top-13,
# top-16), more than the hold margin at FF can take. The edits are made here;
# the detailed route over the kept wires runs in a session of its own
# (top_close_route.tcl), so that it can be started again with the wires of
# more nets taken off when it meets a pin without an access point.
# With RAE_CLOSE_SIZE_ONLY set, the stage makes no clock edit, inserts no
# buffer for setup or slew, and mends both by sizing cells on the extracted
# wires instead (close_sizing.tcl); only the hold repairs insert cells.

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
# Every hold path into or out of a slice under the boundary's own margin
# (ps, from the final stage's arguments) is repaired to it last. The views
# read boundary hold better than flat timing does (floorplan notes, section
# Closure).
if {![info exists ::env(RAE_BOUNDARY_HOLD_MARGIN)] || ![string is double -strict $::env(RAE_BOUNDARY_HOLD_MARGIN)]} {
  utl::error FLW 1032 "RAE_BOUNDARY_HOLD_MARGIN is not set to a number"
}
set boundary_margin $::env(RAE_BOUNDARY_HOLD_MARGIN)
set size_only [close_margin RAE_CLOSE_SIZE_ONLY 0]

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
# The fill database was written before the final stage made its swaps, some
# of them to RVT, so it lacks the RVT library.
if {[[ord::get_db] findMaster BUFx2_ASAP7_75t_R] eq "NULL"} {
  foreach lef $::env(ADDITIONAL_LEFS) {
    if {[string match *asap7sc7p5t_28_R_1x_* [file tail $lef]]} {
      read_lef $lef
    }
  }
}
if {[[ord::get_db] findMaster BUFx2_ASAP7_75t_R] eq "NULL"} {
  utl::error FLW 1031 "no RVT library among ADDITIONAL_LEFS, so the final stage's swaps cannot be made again"
}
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

proc worst_slack {kind} {
  set path [lindex [find_timing_paths -path_delay $kind -sort_by_slack] 0]
  return [expr {$path eq "" ? 1e9 : [get_property $path slack]}]
}

# The database as it was, to tell new, resized and moved cells afterwards.
set masters {}
set locations {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set locations [$inst getName] [$inst getLocation]
}

remove_fillers
global_route -start_incremental

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc pin_location {pin} {
  set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc clock_iterm {pin} {
  return [[sta::sta_to_db_inst [$pin instance]] findITerm [get_property $pin lib_pin_name]]
}

source $::env(RAE_SCRIPTS)/close_sizing.tcl

# Nets whose pins the stage changes without a new, resized or moved cell on
# them; their wires are taken off with the others.
set moved_pin_nets {}
set clock_slew_target [close_margin RAE_CLOSE_CLOCK_SLEW 45.0]

# PORT REGISTERS
# Sign-off holds each register on a port path to 5% of the period (55.6 ps)
# from the mean clock arrival at every corner. A port register more than the
# window below before the mean at some corner, and not late at any, gets a
# buffer ahead of its clock pin (one for the early registers of each leaf
# net). On top-10's routed database the early ones were the line-write
# outputs, 60 to 63 ps early at SS; a BUFx4 there adds about 20 ps at SS.
# The window leaves room for the clock nets that the stage reroutes.
source /opt/signoff/sdc.tcl
set port_window 45.0
set port_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk apb_pclk scan_en test_mode}} {
    lappend port_inputs $port
  }
}
array unset ::rae_port_register
foreach cell [concat [get_fanout -from $port_inputs -flat -only_cells -endpoints_only] \
                [get_fanin -to [all_outputs] -flat -only_cells -startpoints_only]] {
  set ::rae_port_register([get_full_name $cell]) 1
}
proc port_offsets {} {
  lassign [::clock_arrival::measure clk] name pins means
  set result {}
  dict for {pin corners} $pins {
    if {![info exists ::rae_port_register([get_full_name [$pin instance]])]} {
      continue
    }
    set offsets {}
    dict for {corner time} $corners {
      lappend offsets [sta::time_sta_ui [expr {$time - [dict get $means $corner]}]]
    }
    dict set result $pin $offsets
  }
  return $result
}
set early {}
set late 0
set worst 0.0
dict for {pin offsets} [port_offsets] {
  set low [tcl::mathfunc::min {*}$offsets]
  set high [tcl::mathfunc::max {*}$offsets]
  set worst [expr {max($worst, -$low, $high)}]
  if {$low < -$port_window && $high < $port_window - 25.0} {
    dict lappend early [get_full_name [get_nets -of_objects $pin]] $pin
  } elseif {$high > $port_window} {
    incr late
  }
}
utl::info FLW 944 [format "port registers %.1f ps from the mean at worst; %d leaf nets with early ones, %d late ones" \
  $worst [dict size $early] $late]
if {$size_only} {
  set early {}
}
dict for {net pins} $early {
  set box [[sta::sta_to_db_inst [[lindex $pins 0] instance]] getBBox]
  insert_buffer -net $net -load_pins $pins -buffer_cell BUFx4_ASAP7_75t_L \
    -location [list [microns [$box xMin]] [microns [$box yMin]]] \
    -buffer_name close_port_delay -net_name close_port_delay
}

# SLICE RESET
# The core reset synchronizer's output register launches into every slice's
# rst_n, whose budget in the slice's constraints counts from the mean clock
# arrival, as from a band register. Flat timing of top-10 with slice-8 read
# -102.3 ps of setup at SS into u_slice0, with that register clocked 148 ps
# after the mean (leaf net clknet_leaf_48_clk_regs), while the slice's view
# (a scalar setup of 94 ps at rst_n at WC, where the flat path through the
# slice's reset buffers needs about 200) let the top's own timing pass. A
# register that drives a slice's rst_n and is clocked more than 10 ps from
# the mean at some corner moves to the leaf net of the nearest register
# within 30 um that is within 10 ps of the mean at every corner and behind
# the same clock gate.
proc clock_gate {net} {
  if {[info exists ::rae_gate($net)]} {
    return $::rae_gate($net)
  }
  set gate ""
  set driver [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
  if {$driver ne ""} {
    set cell [get_cells -of_objects $driver]
    if {[string match ICG* [get_property $cell ref_name]]} {
      set gate [get_full_name $cell]
    } else {
      set input [get_pins -of_objects $cell -filter "direction == input"]
      set gate [clock_gate [get_full_name [get_nets -of_objects [lindex $input 0]]]]
    }
  }
  set ::rae_gate($net) $gate
  return $gate
}
set reset_registers {}
foreach cell [get_fanin -to [get_pins u_slice*/rst_n] -flat -only_cells -startpoints_only] {
  dict set reset_registers [get_full_name $cell] 1
}
lassign [::clock_arrival::measure clk] name pins means
set near_mean {}
set off_mean {}
dict for {pin corners} $pins {
  set offset 0.0
  dict for {corner time} $corners {
    set offset [expr {max($offset, abs([sta::time_sta_ui [expr {$time - [dict get $means $corner]}]]))}]
  }
  set net [get_full_name [get_nets -of_objects $pin]]
  set entry [list $pin $net [clock_gate $net] {*}[pin_location $pin]]
  if {$offset <= 10.0} {
    lappend near_mean $entry
  } elseif {[dict exists $reset_registers [get_full_name [$pin instance]]]} {
    lappend off_mean [concat $entry [list $offset]]
  }
}
if {$size_only} {
  set off_mean {}
}
foreach entry $off_mean {
  lassign $entry pin net gate x y offset
  set best ""
  set best_distance 30.0
  foreach target $near_mean {
    lassign $target other other_net other_gate other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$other_gate eq $gate && $other_net ne $net && $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::warn FLW 949 [format "%s, %.1f ps from the mean, has no register near the mean within 30 um" \
      [get_full_name $pin] $offset]
    continue
  }
  set iterm [clock_iterm $pin]
  set old_net [$iterm getNet]
  set new_net [[clock_iterm $best] getNet]
  $iterm disconnect
  $iterm connect $new_net
  lappend moved_pin_nets $old_net $new_net
  utl::info FLW 950 [format "%s, %.1f ps from the mean, moved from %s to %s (%.1f um away)" \
    [get_full_name $pin] $offset $net [$new_net getName] $best_distance]
}

# CLOCK-PIN SLEW
# Sign-off holds every clock pin to 60 ps at the typical corner; on top-10
# the final stage's threshold swaps had left 20 pins over it on two long
# leaf nets. Their slew is the wire's, so the pins over a target of 45 ps are grouped
# by place (within 20 um of a group's centre), and each group away from the
# leaf driver gets a BUFx12 of its own at its centre, driven from the leaf
# net, as at global routing. Those sinks are then clocked one buffer later,
# and less the long wire; the repairs below follow.
array set slew_keys [list -scenes TC]
set slew_scenes [sta::parse_scenes_or_all slew_keys]
sta::worst_slack_scene [sta::find_scene TC] max
set over {}
set worst 0.0
foreach pin [all_registers -clock_pins] {
  set slew [pin_slew $pin $slew_scenes]
  set worst [expr {max($worst, $slew)}]
  if {$slew > $clock_slew_target} {
    dict lappend over [get_full_name [get_nets -of_objects $pin]] $pin
  }
}
utl::info FLW 945 [format "clock-pin slew at TC: worst %.1f ps, %d nets with pins over %.0f ps" $worst [dict size $over] $clock_slew_target]
set added 0
if {$size_only} {
  set over {}
}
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
    if {abs($x - $driver_x) + abs($y - $driver_y) < 10.0} {
      continue
    }
    insert_buffer -net $net -load_pins $members -buffer_cell BUFx12_ASAP7_75t_L \
      -location [list $x $y] -buffer_name close_clock_slew -net_name close_clock_slew
    incr added
  }
}
utl::info FLW 946 "$added leaf buffers added for clock-pin slew"

# LONG TWO-PIN NETS
# On the extraction, before the estimates are set up (long_wires.tcl).
if {!$size_only} {
  set long_wires [buffer_long_wires close_long_wire]
} else {
  # SIZING
  # On the extraction alone, before the estimates are set up, so that the
  # extracted parasitics that are read over them below keep every resized
  # cell's nets.
  set ::close_slew_limit $limit
  if {$setup_margin ne ""} {
    foreach net [retap_slice_launchers $setup_margin 100.0 [close_margin RAE_CLOSE_RETAP_CUSHION 0.0]] {
      lappend moved_pin_nets $net
    }
    utl::info FLW 1047 "[size_for_setup $setup_margin 3] cells resized for setup"
    utl::info FLW 1048 "[size_for_slew 0.9 $setup_margin] cells resized for slew"
    utl::info FLW 1016 [format "after the sizing: worst setup %.1f ps" [worst_slack max]]
  }
}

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
      set db_net [sta::sta_to_db_net $net]
      if {$db_net ne "NULL"} {
        dict set selected [$db_net getName] 1
      }
    }
  }
}
set_max_transition $limit [current_design]
utl::info FLW 1005 [format "%d nets with a pin over %.0f ps of slew or over its capacitance limit" \
  [dict size $selected] [expr {$limit * (1.0 - $select_margin / 100.0)}]]

# The data nets of the paths under the setup or hold margin: the nets that
# the outputs on each path drive, clock nets aside, by their names in the
# database.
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
      # The database's own name: it escapes a bus bit's brackets
      # (beat_data\[42\]), the timer's does not, and findNet or a compare
      # with getName on the timer's name misses every such net.
      set db_net [sta::sta_to_db_net $net]
      if {$db_net eq "NULL" || [$db_net getSigType] eq "CLOCK"} {
        continue
      }
      dict set nets [$db_net getName] 1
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
if {!$size_only} {
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin -verbose
}
if {$setup_margin ne "" && !$size_only} {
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
# BOUNDARY HOLD
# Only the data nets of boundary paths may change here: every other net is
# held again, since the repair would otherwise take every endpoint with a
# net released above to the boundary's margin.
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
if {![llength $slice_inputs] || ![llength $slice_outputs]} {
  utl::error FLW 1033 "no slice pins found for the boundary hold repair"
}
set boundary_nets {}
foreach name [concat [path_nets min $boundary_margin -to $slice_inputs] \
                     [path_nets min $boundary_margin -through $slice_outputs]] {
  dict set boundary_nets $name 1
}
set released 0
set held_again {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[dict exists $boundary_nets [$net getName]]} {
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      incr released
    }
  } elseif {![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_again $net
  }
}
utl::info FLW 1028 "$released held nets released and [llength $held_again] nets held for the boundary hold repair"
repair_timing -hold -hold_margin $boundary_margin -setup_margin 0 -verbose
utl::info FLW 1029 [format "after the boundary hold repair: worst hold %.1f ps, worst setup %.1f ps" \
  [worst_slack min] [worst_slack max]]
foreach net $held_again {
  $net setDoNotTouch 0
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
      && [regsub {_ASAP7_75t_(L|SL|R)$} [dict get $masters $name] {}]
         eq [regsub {_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] {}]} {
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
# route session reads their names too. A threshold swap in place keeps them,
# since the kit's three threshold libraries share every cell's outline and
# pin shapes.
set touched {}
set new_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    incr new_cells
  } elseif {[regsub {_ASAP7_75t_(L|SL|R)$} [dict get $masters $name] {}]
              eq [regsub {_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] {}]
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
foreach net $moved_pin_nets {
  dict set touched [$net getName] $net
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
