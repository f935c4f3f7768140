if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

set res_aware {}
append_env_var res_aware ENABLE_RESISTANCE_AWARE -resistance_aware 0

# CLOCK TREE CELLS HELD IN PLACE
# Each repair below legalises its new cells with detailed_placement, which
# shifts their neighbours, and global routing then reroutes every net whose
# pins moved. Those incremental reroutes do not keep the tree's upper nets to
# their layer range: on top-8 the upper net clknet_4_13__leaf_clk_regs, on M4
# to M7 after the first global route, ended on M2 to M4 (79 um of guides on
# M2), and its registers were clocked up to 171 ps late. The cells that drive
# clock nets (tree buffers and clock gates) are held in place while the
# repairs run, so that the tree's upper nets keep their first routes. New
# port tap buffers are not held.
proc clock_drivers {} {
  set drivers {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      }
    }
  }
  return $drivers
}
set held_clock_cells {}
foreach inst [clock_drivers] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held_clock_cells $inst
  }
}
utl::info FLW 986 "[llength $held_clock_cells] clock tree cells held in place during the repairs"

# Guides of the nets above the leaves (no register, clock gate or macro
# among their loads), by layer, in um
proc upper_clock_guides {} {
  set lengths {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set upper 1
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && ([string match SDF* [$master getName]] ||
          [string match ICG* [$master getName]] || [$master isBlock])} {
        set upper 0
        break
      }
    }
    if {!$upper} {
      continue
    }
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      dict incr lengths [[$guide getLayer] getName] [expr {max([$box dx], [$box dy])}]
    }
  }
  return [dict map {layer length} $lengths {format %.0f [microns $length]}]
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

utl::info FLW 987 "upper clock net guides after the first global route (um): [upper_clock_guides]"

# DESIGN RULES
estimate_parasitics -global_routing
repair_design_helper

# LONG TWO-PIN NETS
# Read at the constraints' limit less the flow's slew margin, as
# repair_design aims.
source $::env(RAE_SCRIPTS)/long_wires.tcl
set slew_limit [exec sed -n {s/^set_max_transition \([0-9.]*\) \[current_design\]$/\1/p} $::env(RAE_SDC)]
if {![string is double -strict $slew_limit]} {
  utl::error FLW 990 "no single set_max_transition on the design in $::env(RAE_SDC)"
}
set_max_transition [expr {$slew_limit * (1.0 - $::env(SLEW_MARGIN) / 100.0)}] [current_design]
set long_wires [buffer_long_wires grt_long_wire]
set_max_transition $slew_limit [current_design]
utl::info FLW 989 "$long_wires long two-pin nets buffered halfway"

global_route -start_incremental
detailed_placement
global_route -end_incremental {*}$res_aware \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

# UPPER CLOCK NETS
# Sign-off holds every pin to the constraints' slew limit (320 ps). On
# top-22, clknet_3_4_0_clk_regs, a BUFx12 of the register tree at x 525 um
# driving 13 BUFx12 (ten leaf buffers and three RAM clock buffers) spread
# from x 402 to 560 um beside the table RAMs, read up to 424 ps at its
# loads in sign-off, and its global route had clocked them 145 ps later
# than the placement estimate. The tree builder places and sizes such a
# driver on placement estimates, and no later stage changes a tree cell's
# size. Each upper net with a load over the limit less the flow's slew
# margin (256 ps, as repair_design aims) at any corner, on global-route
# parasitics, gets a buffer of its driver's cell ahead of its far loads
# (clock_clone.tcl), seated among them. With half the limit as the target,
# top-23's first start cloned five drivers, the slice trunk's root among them,
# and then their parents in two more rounds. Registers' own leaf nets are
# mended below.
source $::env(RAE_SCRIPTS)/clock_clone.tcl
array set upper_slew_keys {}
set upper_slew_scenes [sta::parse_scenes_or_all upper_slew_keys]
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -global_routing
  foreach corner $::env(CORNERS) {
    sta::worst_slack_scene [sta::find_scene $corner] max
  }
  global_route -start_incremental
  set cloned [clone_slow_clock_drivers [expr {$slew_limit * (1.0 - $::env(SLEW_MARGIN) / 100.0)}] \
    $upper_slew_scenes clk_clone]
  utl::info FLW 1307 "upper clock nets, round $round: $cloned split"
  if {$cloned} {
    detailed_placement
  }
  global_route -end_incremental {*}$res_aware
  if {!$cloned} {
    break
  }
}

# CLOCK-PIN SLEW
# Sign-off holds every clock pin to 60 ps of slew at the typical corner. On
# top-9's global route, 480 register clock pins read over 60 ps at WC, up to
# 288 ps: leaf nets of up to 140 um (clknet_leaf_54_clk_regs: nine registers
# at x 528 to 542 um and eleven at 448 to 453 um, its buffer between them at
# 488 um), routed on M2 and M3, and the gated trees of the merge buffers,
# which the tree builder does not cluster. The slew there is the wire's, so a
# faster driver does not help. The pins over the target are grouped by place
# (within 20 um of a group's centre), and each group away from the leaf
# driver gets a BUFx12 of its own at its centre, driven from the leaf net.
# Those registers are then clocked one buffer later; setup and hold are
# repaired after this. The target at WC is 10 ps under sign-off's limit, for
# the detailed route. The slices' clock pins are left to their trunk.
proc clock_pin_slew {pin scenes} {
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach rf {rise fall} {
      set slew [$vertex slew_scenes_string $rf $scenes max 0 3]
      if {![string is double -strict $slew]} {
        utl::error FLW 989 "unparsed slew '$slew' at [get_full_name $pin]"
      }
      set worst [expr {max($worst, $slew)}]
    }
  }
  return $worst
}

proc pin_location {pin} {
  set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set slew_target 50.0
array set slew_keys [list -scenes WC]
set slew_scenes [sta::parse_scenes_or_all slew_keys]
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -global_routing
  # Slews read from the graph are those of its last update: a slack query
  # updates it.
  sta::worst_slack_scene [sta::find_scene WC] max
  set over {}
  set worst 0.0
  foreach pin [all_registers -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      continue
    }
    set slew [clock_pin_slew $pin $slew_scenes]
    set worst [expr {max($worst, $slew)}]
    if {$slew > $slew_target} {
      set net [get_nets -of_objects $pin]
      set ::rae_slew_net([get_full_name $net]) $net
      dict lappend over [get_full_name $net] $pin
    }
  }
  set count [tcl::mathop::+ 0 {*}[lmap {net pins} $over {llength $pins}]]
  utl::info FLW 990 [format "clock-pin slew at WC, round %d: worst %.1f ps, %d pins on %d nets over %.0f ps" \
    $round $worst $count [dict size $over] $slew_target]
  if {![dict size $over]} {
    break
  }
  global_route -start_incremental
  set added 0
  dict for {name pins} $over {
    set net $::rae_slew_net($name)
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    lassign [pin_location $driver] driver_x driver_y
    # Groups of {pins sum_x sum_y}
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
        -location [list $x $y] -buffer_name clk_slew -net_name clk_slew
      incr added
    }
  }
  utl::info FLW 991 "clock-pin slew, round $round: $added leaf buffers added"
  if {!$added} {
    global_route -end_incremental {*}$res_aware
    break
  }
  detailed_placement
  global_route -end_incremental {*}$res_aware
}

# PORT BUDGETS
# The constraints count every port budget from the clock arrival at one
# register, the one clocked nearest the mean (at_mean_arrival), and that
# register was chosen when the tree step read them, on placement parasitics.
# On top-22's global route it was clocked 30 ps (BC) and 37 ps (WC) before
# the mean, so that 1,139 fragment inputs read hold misses at BC that
# sign-off, which chooses the register on the routed clock, would not see,
# and the hold repair below worked on them. The design's constraints are
# read again on global-route parasitics before the setup repair and before
# the hold repair, after the tree's last change.
proc read_port_budgets {} {
  set ::clock_tree_built 1
  read_sdc $::env(RAE_SDC)
  foreach clock {clk apb_pclk} {
    set chosen [array names ::clock_arrival::chosen $clock,*]
    if {[llength $chosen] != 1} {
      utl::error FLW 1221 "the constraints chose [llength $chosen] reference registers for $clock"
    }
    utl::info FLW 1222 "port budgets of $clock count from [lindex [split [lindex $chosen 0] ,] 1]"
    array unset ::clock_arrival::chosen $clock,*
  }
}

# SETUP
# Repaired to a margin of 40 ps. On top-9, with none, setup fell from -0.9 ps
# at global routing to -58.2 ps at WC once routed and extracted: -40.5 ps on
# the APB request into the u_regs response (a max_delay of one core period,
# whose long wires gained about 40 ps), and the merge's select registers,
# clocked late by a 140 um leaf net (the clock-pin slew split above). The
# hold repair below keeps the flow's margin of 0 for setup, so that it is
# not stopped by this one.
estimate_parasitics -global_routing
read_port_budgets
set flow_setup_margin [expr {[info exists ::env(SETUP_SLACK_MARGIN)] ? $::env(SETUP_SLACK_MARGIN) : 0}]
set ::env(SETUP_SLACK_MARGIN) 40
repair_timing_helper -setup
set ::env(SETUP_SLACK_MARGIN) $flow_setup_margin

global_route -start_incremental
detailed_placement
global_route -end_incremental {*}$res_aware \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

# PORT REGISTERS
# Port budgets count from the mean clock arrival, and sign-off allows a
# register on a port path 5% of the period (55.5 ps) either side of it. The
# tree step balances on placement parasitics, which missed by up to 157 ps on
# top-6 where the register tree's branches detour around the head of the gap.
# Global-route parasitics see those detours, so the port registers are held
# to 40 ps here, at WC and BC. An early register gets a delay buffer ahead of
# its clock pin. A late one moves to the leaf net of a nearby register that
# is close to the mean and behind the same clock gate, so gating is unchanged.
# Where there is none, the late registers of a leaf net are split off onto a
# buffer of their own, driven from the tap up the tree (through buffers only)
# whose arrival comes closest to the mean.
# The registers' offsets are measured with the same procedures that the
# constraints use to choose the port budgets' reference register.
set port_window 40.0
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
# The core reset synchronizer's output register launches into every slice's
# rst_n, whose budget in the slice's constraints counts from the mean clock
# arrival too. top-21 left it 116.3 ps after the mean (the closure stage
# found no register near the mean within 30 um to move it to); top-10's flat
# timing read -102.3 ps on that path. It is held to the same window here.
set reset_registers [get_fanin -to [get_pins u_slice*/rst_n] -flat -only_cells -startpoints_only]
if {![llength $reset_registers]} {
  utl::error FLW 1213 "no register drives the slices' rst_n"
}
foreach cell $reset_registers {
  set ::rae_port_register([get_full_name $cell]) 1
}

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

# {pin {net gate x y offsets}} for every register on clk, with its offset
# from the mean in ps at each corner.
proc register_offsets {} {
  lassign [::clock_arrival::measure clk] name pins means
  set ::rae_means [dict map {corner time} $means {sta::time_sta_ui $time}]
  set result {}
  dict for {pin corners} $pins {
    set offsets {}
    dict for {corner time} $corners {
      lappend offsets [sta::time_sta_ui [expr {$time - [dict get $means $corner]}]]
    }
    set net [get_full_name [get_nets -of_objects $pin]]
    set location [[sta::sta_to_db_inst [$pin instance]] getLocation]
    dict set result $pin [list $net [clock_gate $net] [microns [lindex $location 0]] \
      [microns [lindex $location 1]] $offsets]
  }
  return $result
}

proc clock_iterm {pin} {
  return [[sta::sta_to_db_inst [$pin instance]] findITerm [get_property $pin lib_pin_name]]
}

# Load pins above a leaf net, nearest first, up to the next clock gate
proc buffer_taps {net} {
  set taps {}
  while {[llength $taps] < 3} {
    set driver [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
    if {$driver eq ""} {
      break
    }
    set cell [get_cells -of_objects $driver]
    if {![string match BUF* [get_property $cell ref_name]]} {
      break
    }
    set input [get_pins -of_objects $cell -filter "direction == input"]
    lappend taps $input
    set net [get_full_name [get_nets -of_objects $input]]
  }
  return $taps
}

proc pin_arrivals {pin} {
  set times [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk]
  return [dict map {corner time} $times {sta::time_sta_ui $time}]
}

# The new buffer is taken to cost what the leaf driver's own cell does.
proc best_tap {net means} {
  set taps [buffer_taps $net]
  if {![llength $taps]} {
    return ""
  }
  set driver [get_pins -of_objects [get_nets $net] -filter "direction == output"]
  set driver_times [pin_arrivals $driver]
  set leaf_input [pin_arrivals [lindex $taps 0]]
  set best ""
  set best_offset 1e9
  foreach tap $taps {
    set tap_times [pin_arrivals $tap]
    set offset 0.0
    dict for {corner mean} $means {
      set cell [expr {[dict get $driver_times $corner] - [dict get $leaf_input $corner]}]
      set predicted [expr {[dict get $tap_times $corner] + $cell - $mean}]
      set offset [expr {max($offset, abs($predicted))}]
    }
    if {$offset < $best_offset} {
      set best $tap
      set best_offset $offset
    }
  }
  return $best
}

for {set step 0} {$step < 5} {incr step} {
  set registers [register_offsets]
  set early {}
  set late {}
  set worst 0.0
  dict for {pin entry} $registers {
    if {![info exists ::rae_port_register([get_full_name [$pin instance]])]} {
      continue
    }
    set offsets [lindex $entry 4]
    set low [tcl::mathfunc::min {*}$offsets]
    set high [tcl::mathfunc::max {*}$offsets]
    set worst [expr {max($worst, -$low, $high)}]
    if {$low < -$port_window && $high < $port_window - 25.0} {
      dict lappend early [lindex $entry 0] $pin
    } elseif {$high > $port_window && $low > -$port_window} {
      lappend late $pin
    }
  }
  utl::info FLW 980 [format "port registers %.1f ps from the mean at worst, %d leaf nets early, %d registers late" \
    $worst [dict size $early] [llength $late]]
  if {![dict size $early] && ![llength $late]} {
    break
  }
  global_route -start_incremental

  # Early registers
  dict for {net pins} $early {
    set location [[sta::sta_to_db_inst [[lindex $pins 0] instance]] getLocation]
    insert_buffer -net $net -load_pins $pins -buffer_cell BUFx4_ASAP7_75t_L \
      -location [list [microns [lindex $location 0]] [microns [lindex $location 1]]] \
      -buffer_name clk_port_delay -net_name clk_port_delay
  }

  # Late registers
  set targets {}
  dict for {pin entry} $registers {
    lassign $entry net gate x y offsets
    if {[tcl::mathfunc::max {*}[lmap offset $offsets {expr {abs($offset)}}]] <= $port_window / 2} {
      dict lappend targets $gate [list $pin $net $x $y]
    }
  }
  set moved 0
  set stranded {}
  foreach pin $late {
    lassign [dict get $registers $pin] net gate x y
    if {![dict exists $targets $gate]} {
      continue
    }
    set best ""
    set best_distance 30.0
    foreach target [dict get $targets $gate] {
      lassign $target other other_net other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$other_net ne $net && $distance < $best_distance} {
        set best $other
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      dict lappend stranded $net $pin
      continue
    }
    set target_net [[clock_iterm $best] getNet]
    set iterm [clock_iterm $pin]
    $iterm disconnect
    $iterm connect $target_net
    incr moved
  }
  utl::info FLW 981 "$moved late port registers moved to earlier leaf nets"

  # Late registers without a neighbour
  dict for {net pins} $stranded {
    set tap [best_tap $net $::rae_means]
    if {$tap eq ""} {
      continue
    }
    set tap_net [[clock_iterm $tap] getNet]
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets $net] -filter "direction == output"]]
    set loads [get_pins -of_objects [get_nets $net] -filter "direction == input"]
    if {[string match clk_port_tap* [get_full_name $driver]] || [llength $loads] == [llength $pins]} {
      # A driver whose loads would all leave (a buffer of an earlier pass, as
      # a rule) moves up the tree itself rather than being left unloaded.
      set input [clock_iterm [get_pins -of_objects $driver -filter "direction == input"]]
      if {[$input getNet] ne $tap_net} {
        $input disconnect
        $input connect $tap_net
        utl::info FLW 982 [format "%d late port registers of %s driven from %s" [llength $pins] $net [get_full_name $tap]]
      }
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $pins {
      set iterm [clock_iterm $pin]
      $iterm disconnect
      $iterm connect $tap_net
      lassign [lrange [dict get $registers $pin] 2 3] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    insert_buffer -net [$tap_net getName] -load_pins $pins -buffer_cell BUFx4_ASAP7_75t_L \
      -location [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]] \
      -buffer_name clk_port_tap -net_name clk_port_tap
    utl::info FLW 982 [format "%d late port registers of %s driven from %s" [llength $pins] $net [get_full_name $tap]]
  }

  # Tap buffers whose registers moved on
  set unloaded {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clk_port_tap* [$inst getName]] && [llength [[[$inst findITerm Y] getNet] getITerms]] == 1} {
      lappend unloaded $inst
    }
  }
  foreach inst $unloaded {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }

  detailed_placement
  global_route -end_incremental {*}$res_aware
  estimate_parasitics -global_routing
}

utl::info FLW 988 "upper clock net guides after the repairs (um): [upper_clock_guides]"

# HOLD ON GLOBAL-ROUTE PARASITICS
# The tree step repaired hold on placement parasitics. Hold is counted at
# each corner on the routed clock nets, repaired there, and counted again.
# The tree's cells stay held while the hold buffers are placed.
proc count_hold {when} {
  foreach corner $::env(CORNERS) {
    set paths [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
    set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
    utl::info FLW 985 "hold at $corner on global-route parasitics $when: [llength $paths] endpoints under 0 ps, worst $worst"
  }
}
estimate_parasitics -global_routing
read_port_budgets
count_hold "before its repair"
global_route -start_incremental
repair_timing_helper -hold
detailed_placement
global_route -end_incremental {*}$res_aware \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_hold.rpt
estimate_parasitics -global_routing
count_hold "after its repair"
utl::info FLW 988 "upper clock net guides after the hold repair (um): [upper_clock_guides]"

foreach inst $held_clock_cells {
  $inst setPlacementStatus PLACED
}

# Repair and clock buffers start with open supply pins.
global_connect

report_tns
report_wns

# The flow wrote its guides before this hook.
write_guides $::env(RESULTS_DIR)/route.guide
