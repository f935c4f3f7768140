source $::env(RAE_SCRIPTS)/open_design.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc find_insts {pattern} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# The side of an instance that its signal pins are on.
proc pin_side {inst} {
  set box [$inst getBBox]
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    set x [expr {$x + ([$pin xMin] + [$pin xMax]) / 2.0}]
    set y [expr {$y + ([$pin yMin] + [$pin yMax]) / 2.0}]
    incr count
  }
  set dx [expr {$x / $count - ([$box xMin] + [$box xMax]) / 2.0}]
  set dy [expr {$y / $count - ([$box yMin] + [$box yMax]) / 2.0}]
  if {abs($dx) > abs($dy)} {
    return [expr {$dx > 0 ? "east" : "west"}]
  }
  return [expr {$dy > 0 ? "north" : "south"}]
}

# The die edge that a port lies on, and the layers of its shapes.
proc port_edge {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}

proc port_layers {bterm} {
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  return [lsort -unique $layers]
}

# TARGETS
# Macro patterns with the core edge they stand on, their orientation and the
# side their pins face; port patterns with their edge and span in um.
switch $::env(DESIGN_NAME) {
  rae_slice {
    set start_utilization 0.46
    set macros {
      *u_rob0*  west MY east
      *u_rob1*  west MY east
      *u_psum0* east R0 west
      *u_psum1* east R0 west
    }
    set middle [expr {([um [$die xMin]] + [um [$die xMax]]) / 2}]
    set ports [list \
      {clk rst_n} north [expr {$middle - 1}] [expr {$middle + 1}] \
      {in_valid in_tag* in_data*} north [expr {$middle - 50}] [expr {$middle + 36}] \
      {out_*} north [expr {$middle + 38}] [um [$die xMax]] \
      {in_stall credit_free stat_* scan_* test_mode} north [um [$die xMin]] [expr {$middle - 52}]]
    set signal_layers {M3 M5}
    set supply_layer M6
    set routing {M2 M6}
  }
  rae_top {
    set start_utilization {}
    set macros {
      u_slice0 south R0 north
      u_slice1 south R0 north
      u_slice2 south R0 north
      u_slice3 south R0 north
    }
    set gap_left [um [[[lindex [find_insts u_slice1] 0] getBBox] xMax]]
    set gap_right [um [[[lindex [find_insts u_slice2] 0] getBBox] xMin]]
    set band_bottom [um [[[lindex [find_insts u_slice0] 0] getBBox] yMax]]
    set ports [list \
      {clk rst_n frag_* credit_return*} north $gap_left $gap_right \
      {lw_*} south $gap_left $gap_right \
      {apb_* irq scan_* test_mode} west $band_bottom [um [$die yMax]]]
    set signal_layers {M3 M4 M5 M6}
    set supply_layer M9
    set routing {M2 M7}
  }
  default {
    utl::error FLW 940 "no floorplan targets for $::env(DESIGN_NAME)"
  }
}

# STARTING UTILIZATION
# As initialize_floorplan counted it on the synthesized netlist, before scan
# and repair: cells and macros over the core.
if {$start_utilization ne ""} {
  set log [open $::env(LOG_DIR)/2_1_floorplan.log]
  set text [read $log]
  close $log
  if {![regexp {IFP-0104\] Effective utilization:\s+([0-9.]+)} $text -> measured]} {
    fail "no starting utilization in the floorplan log"
  } elseif {abs($measured - $start_utilization) > 0.01} {
    fail "starting utilization [format %.1f [expr {100 * $measured}]]%, target [expr {100 * $start_utilization}]% within 1 point"
  } else {
    puts "starting utilization [format %.1f [expr {100 * $measured}]]%"
  }
}

# MACROS
# Each stands flush with its edge (within one site), in its orientation, with
# its pins toward the logic, and no row comes within the halo.
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set halo [expr {round(2.0 * $dbu)}]
foreach {pattern edge orient side} $macros {
  set found [find_insts $pattern]
  if {[llength $found] != 1} {
    fail "[llength $found] macros match $pattern"
    continue
  }
  set inst [lindex $found 0]
  set box [$inst getBBox]
  switch $edge {
    west  { set gap [expr {[$box xMin] - [$core xMin]}] }
    east  { set gap [expr {[$core xMax] - [$box xMax]}] }
    south { set gap [expr {[$box yMin] - [$core yMin]}] }
    north { set gap [expr {[$core yMax] - [$box yMax]}] }
  }
  if {$gap < 0 || $gap >= $site_width} {
    fail "[$inst getName] stands [um $gap] um off the $edge edge"
  }
  if {[$inst getOrient] ne $orient} {
    fail "[$inst getName] is in [$inst getOrient], not $orient"
  }
  if {[pin_side $inst] ne $side} {
    fail "[$inst getName] has its pins on the [pin_side $inst] side, not $side"
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$box xMax] + $halo && [$row_box xMax] > [$box xMin] - $halo &&
        [$row_box yMin] < [$box yMax] + $halo && [$row_box yMax] > [$box yMin] - $halo} {
      fail "row [$row getName] comes within the 2 um halo of [$inst getName]"
      break
    }
  }
}

# SHORT ROWS
set shortest [expr {round(14.0 * $dbu)}]
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[$row_box dx] >= $shortest} {
    continue
  }
  set covered 0
  foreach blockage [$block getBlockages] {
    set blocked [$blockage getBBox]
    if {[$blocked xMin] <= [$row_box xMin] && [$blocked xMax] >= [$row_box xMax] &&
        [$blocked yMin] <= [$row_box yMin] && [$blocked yMax] >= [$row_box yMax]} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "row [$row getName] is [um [$row_box dx]] um long and not blocked"
  }
}

# PORTS
# Every signal port lies on its edge, inside its span, on a routing layer of
# the right direction. Supply ports are the grid's pins on its top layer.
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    if {[port_layers $bterm] ne $supply_layer} {
      fail "supply port $name on [port_layers $bterm], not $supply_layer"
    }
    continue
  }
  set matched 0
  foreach {patterns edge from to} $ports {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    set box [$bterm getBBox]
    if {$edge in {north south}} {
      set position [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    } else {
      set position [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {[port_edge $bterm] ne $edge || $position < $from || $position > $to} {
      fail [format "port %s on the %s edge at %.3f um, not %s within %.3f to %.3f" $name [port_edge $bterm] $position $edge $from $to]
    }
    foreach layer [port_layers $bterm] {
      if {$layer ni $signal_layers} {
        fail "port $name on $layer"
      }
    }
    break
  }
  if {!$matched} {
    fail "port $name has no edge in the floorplan"
  }
}

# ROUTING LAYERS
if {[list $::env(MIN_ROUTING_LAYER) $::env(MAX_ROUTING_LAYER)] ne $routing} {
  fail "routing layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), not [join $routing { to }]"
}

# SCAN
# Every flop but the synchronizer stages is a scan flop.
source $::env(RAE_SCRIPTS)/synchronizers.tcl
set synchronizer [synchronizer_flops $block]
set scan 0
set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr scan
  } elseif {[regexp {^(DFF|DHL|DLL)} $master] && ![dict exists $synchronizer [$inst getName]]} {
    incr plain
  }
}
if {$scan == 0 || $plain > 0} {
  fail "$scan scan flops and $plain other flops"
} else {
  puts "scan flops $scan, share 100%"
}

# CHANNELS
# Between neighbouring slices of the top, apart from the centre gap between
# u_slice1 and u_slice2, which holds the top's logic.
if {$::env(DESIGN_NAME) eq "rae_top"} {
  set channel_limit [expr {[info exists ::env(RAE_CHANNEL_LIMIT)] ? $::env(RAE_CHANNEL_LIMIT) : 12.0}]
  foreach {west east} {u_slice0 u_slice1 u_slice2 u_slice3} {
    set west_inst [lindex [find_insts $west] 0]
    set east_inst [lindex [find_insts $east] 0]
    if {$west_inst eq "" || $east_inst eq ""} {
      fail "no instance $west or $east for the channel between them"
      continue
    }
    set width [expr {[um [[$east_inst getBBox] xMin]] - [um [[$west_inst getBBox] xMax]]}]
    if {$width > $channel_limit} {
      fail [format "channel between %s and %s is %.3f um, over %.1f um" $west $east $width $channel_limit]
    } else {
      puts [format "channel between %s and %s %.3f um" $west $east $width]
    }
  }
}

if {$failures} {
  utl::error FLW 941 "$failures floorplan checks failed"
}
puts "PASS floorplan checks"
