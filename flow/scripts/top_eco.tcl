# ECO ON THE ROUTED TOP
# A last round on the routed and filled top (6_0_eco_in.odb, a copy of the
# fill stage's database), in a variant of its own: its output takes the
# place of the fill stage's database (6_1_fill.odb), so the final stage then
# adds the M8 and M9 mesh, mends hold and clock-pin slew by threshold swaps,
# and writes the final database, parasitics, reports and GDS as usual.
#
# Sign-off of top-10 left, on the routed top:
# - 59 port registers (u_merge's line-write outputs, on three leaf nets)
#   clocked up to 63.1 ps before the mean at SS, against 55.6 ps;
# - clock-pin slew at TT up to 85.7 ps against 60 ps, on two leaf nets
#   (clknet_leaf_76_clk_regs and clknet_leaf_77_clk_regs, by the group and
#   sequence table RAMs);
# - 456 pins over the 320 ps slew limit at SS, on nets that global-route
#   parasitics had judged fine;
# - setup -45.5 ps at SS (u_merge's select registers into the line-write
#   outputs) and hold down to -28.6 ps at FF on paths whose cells were all at
#   their slowest threshold already.
# Each is mended here on the extracted parasitics of the routed top, which is
# what sign-off reads; the top is then routed again in detail from its
# guides (ROUTING FROM THE GUIDES below).
#
# Two sessions, as in the threshold mend: the extraction reorders the routed
# wires of the database it runs in, so it runs in a session of its own that
# writes the parasitics to a file (6_0_eco.spef) and nothing else.

# MARGINS
# The first round takes the defaults. A second round on the first one's
# routed database (make top-eco-fix) gives wider ones, for the drift that a
# detailed route of the whole top brings: top-13's final stage read setup
# 49 ps below the ECO's own figure, hold 12 ps below, 79 pins over the slew
# limit against 12, and a clock pin at 80.3 ps of slew that had read 50.0.
proc eco_margin {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set clock_slew_target [eco_margin RAE_ECO_CLOCK_SLEW 50.0]
set slew_margin [eco_margin RAE_ECO_SLEW_MARGIN 10]
set eco_hold_margin [eco_margin RAE_ECO_HOLD_MARGIN $::env(RAE_HOLD_MARGIN)]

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
  utl::error FLW 940 "the extraction session wrote no parasitics"
}

# The threshold mend's procedures, without its session code, which follows
# the marker below in its file.
set handle [open $::env(RAE_SCRIPTS)/slice_hold_vt.tcl]
set text [read $handle]
close $handle
set marker [string first "# TWO SESSIONS" $text]
if {$marker < 0} {
  utl::error FLW 941 "slice_hold_vt.tcl has no '# TWO SESSIONS' marker"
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

# HOLD BY THRESHOLD VOLTAGE
# The final stage's threshold mend first, on the extracted parasitics alone:
# a swap keeps each net's extracted parasitics only while no estimate is set
# up. (In the first ECO, run top-12, the mend ran after the estimates below,
# and hold at BC fell from -54.7 to -91.6 ps over four rounds, which slowing
# data-path cells alone cannot do: either cells of launch clock paths were
# slowed (the mend now keeps such a swap only if the whole design gains) or
# each swap replaced its nets' extracted parasitics with placement
# estimates; both are ruled out here.) What it
# leaves, and what the clock changes below add, gets delay cells.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
rae_hold_vt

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

# Nets whose pins the ECO changes without a new, resized or moved cell on
# them; their wires are taken off with the others before routing.
set moved_pin_nets {}

proc eco_report {when} {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    utl::info FLW 942 [format "%s, %s: setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" $when $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
  utl::info FLW 943 "$when: [sta::max_slew_violation_count] pins over their slew limit"
}
eco_report "after the threshold mend"

# The database as it was, to tell new, resized and moved cells afterwards.
# A threshold swap keeps the cell's layout, so masters are compared without
# their threshold suffix.
proc footprint {master} {
  regsub {_ASAP7_75t_(SL|L|R)$} $master {} stem
  return $stem
}
set masters {}
set locations {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters [$inst getName] [footprint [[$inst getMaster] getName]]
  dict set locations [$inst getName] [$inst getLocation]
}

remove_fillers
global_route -start_incremental

# PORT REGISTERS
# Sign-off holds each register on a port path to 5% of the period (55.6 ps)
# from the mean clock arrival at every corner. A port register more than the
# window below before the mean at some corner, and not late at any, gets a
# buffer ahead of its clock pin (one for the early registers of each leaf
# net). On top-10's routed database the early ones were the line-write
# outputs, 60 to 63 ps early at SS; a BUFx4 there adds about 20 ps at SS.
# The window leaves room for the clock nets that the ECO reroutes.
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
dict for {net pins} $early {
  set box [[sta::sta_to_db_inst [[lindex $pins 0] instance]] getBBox]
  insert_buffer -net $net -load_pins $pins -buffer_cell BUFx4_ASAP7_75t_L \
    -location [list [microns [$box xMin]] [microns [$box yMin]]] \
    -buffer_name eco_port_delay -net_name eco_port_delay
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
# Sign-off holds every clock pin to 60 ps at the typical corner; the final
# stage's threshold swaps had left 20 pins over it on two long leaf nets.
# Their slew is the wire's, so the pins over a target of 50 ps are grouped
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
  set slew [rae_pin_slew $pin $slew_scenes]
  set worst [expr {max($worst, $slew)}]
  if {$slew > $clock_slew_target} {
    dict lappend over [get_full_name [get_nets -of_objects $pin]] $pin
  }
}
utl::info FLW 945 [format "clock-pin slew at TC: worst %.1f ps, %d nets with pins over %.0f ps" $worst [dict size $over] $clock_slew_target]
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
    if {abs($x - $driver_x) + abs($y - $driver_y) < 10.0} {
      continue
    }
    insert_buffer -net $net -load_pins $members -buffer_cell BUFx12_ASAP7_75t_L \
      -location [list $x $y] -buffer_name eco_clk_slew -net_name eco_clk_slew
    incr added
  }
}
utl::info FLW 946 "$added leaf buffers added for clock-pin slew"

# PARASITICS
# Placement estimates, so that the nets that the repairs below create or
# change get an estimate; the extracted parasitics then replace them on every
# net that the ECO leaves alone (a threshold swap leaves a net's wires as
# they are). The clock changes above are made before: with the estimates set
# up, insert_buffer stopped on EST-0104 (inconsistent parasitics state) in
# the second round of run top-16.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# DESIGN RULES
# The slew of the nets that sign-off found over the limit is read from the
# extracted parasitics here, so the slice's margin of 10% serves.
eco_report "after the clock changes"
repair_design -slew_margin $slew_margin -cap_margin 0 -verbose
eco_report "after the design rules"

# SETUP
# To a margin of 20 ps, for the nets that the ECO reroutes.
repair_timing -setup -setup_margin 20 -skip_pin_swap -skip_buffer_removal -verbose
eco_report "after setup"

# HOLD
# Delay cells for the endpoints still under the margin.
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 10 -verbose
eco_report "after hold"

# LEGALISATION
# Unchanged cells are locked, so that only the new and resized ones move.
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [footprint [[$inst getMaster] getName]]} {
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
# The wires of every net on a new, resized or moved cell are taken off, so
# that detailed routing connects their pins afresh and leaves no stub.
set touched {}
set new_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    incr new_cells
  } elseif {[dict get $masters $name] eq [footprint [[$inst getMaster] getName]]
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
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unwired
  }
}
utl::info FLW 947 "$new_cells new cells; [dict size $touched] nets touched by the ECO, $unwired of them unwired"
global_route -end_incremental {*}$res_aware \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# ROUTING FROM THE GUIDES
# The first ECO (run top-12) kept the wires of the nets that it had not
# touched, and its detailed route stopped in its third pass, after 40
# minutes, on a flop's scan-enable pin without an access point (DRT-1231),
# on a net that the ECO had not touched. That route reworked the whole top
# all the same (31,044 violations after its first pass, against 23,225 in
# top-10's own route, and 29.5 GB). So every signal wire is taken off, and
# the top is routed again from its guides: global routing's, with the ECO's
# nets rerouted incrementally.
set unwired 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unwired
  }
}
utl::info FLW 951 "signal wires taken off $unwired nets"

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
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt {*}$route_args -verbose 1
if {![design_is_routed]} {
  utl::error FLW 948 "the ECO left unrouted nets"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
