set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(RAE_SLICE_LATENCY)
set ::rae_trunk_cell BUFx12_ASAP7_75t_L
set ::rae_delay_cell BUFx4_ASAP7_75t_L

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# RAM CLOCK PINS
# Each RAM clock pin joins the leaf net of the nearest flop of its own
# wrapper, which registers the read data beside the macro.
set clock_port_net [$block findNet clk]
set slice_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach name {clk rclk wclk} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] ne "NULL"} {
      continue
    }
    if {[[$inst getMaster] getName] eq "rae_slice"} {
      lappend slice_pins $iterm
      continue
    }
    if {![regexp {^(.*)[./]u_macro$} [$inst getName] -> wrapper]} {
      utl::error FLW 950 "no wrapper found for RAM [$inst getName]"
    }
    lassign [pin_center $iterm] pin_x pin_y
    set best ""
    set best_distance 1e9
    foreach flop [$block getInsts] {
      set flop_name [$flop getName]
      if {[string first $wrapper $flop_name] != 0 || [string index $flop_name [string length $wrapper]] ni {. /}} {
        continue
      }
      set clock [$flop findITerm CLK]
      if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
        continue
      }
      set driver [[$clock getNet] getFirstOutput]
      if {$driver eq "NULL" || [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      lassign [pin_center $clock] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best_distance} {
        set best [$clock getNet]
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      utl::error FLW 951 "no clock leaf found for [$inst getName]/$name"
    }
    # The RAM's clock pin (about 25 fF) gets a BUFx12 of its own beside it,
    # driven from the net that drives the leaf's buffer, so that it is
    # clocked with the leaf's registers. Hung on the leaf nets themselves,
    # the table RAMs' pins and their registers read 98 to 106 ps of slew at
    # WC on top-10's global route, where sign-off allows 60 ps at TT.
    set leaf_driver [$best getFirstOutput]
    set parent [[[$leaf_driver getInst] findITerm A] getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::rae_trunk_cell] "clkbuf_ram_[incr ::rae_ram_buffers]"]
    set ram_net [odb::dbNet_create $block "clknet_ram_$::rae_ram_buffers"]
    $ram_net setSigType CLOCK
    $buffer setLocation [expr {round(($pin_x - 1.0) * $dbu)}] [expr {round($pin_y * $dbu)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $ram_net
    $iterm connect $ram_net
    utl::info FLW 952 [format "%s/%s on a buffer of its own from the parent of leaf net %s, %.1f um away" \
      [$inst getName] $name [$best getName] $best_distance]
  }
}
if {[llength $slice_pins] != 4} {
  utl::error FLW 953 "expected 4 slice clock pins off the tree, found [llength $slice_pins]"
}

# SLICE TRUNK
# A buffered trunk along the band: one buffer at the clock port, one for each
# side, one for each pair of slices and one above each slice pin.
set die [$block getDieArea]
set port_x 0
foreach bterm [$clock_port_net getBTerms] {
  foreach pin [$bterm getBPins] {
    set port_x [microns [expr {([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2}]]
  }
}
set die_top [microns [$die yMax]]
set slice_top 0
set west {}
set east {}
foreach iterm $slice_pins {
  $iterm connect $clock_port_net
}

# The pins were moved in the database, under the resizer's parasitics.
set ::clock_tree_built 1
read_sdc $::env(RAE_SDC)
estimate_parasitics -placement

foreach iterm $slice_pins {
  lassign [pin_center $iterm] x y
  set slice_top [expr {max($slice_top, $y)}]
  set pin [get_pins [[$iterm getInst] getName]/clk]
  if {$x < $port_x} {
    lappend west [list $x $pin]
  } else {
    lappend east [list $x $pin]
  }
}
set trunk_y [expr {$slice_top + 4.0}]

# insert_buffer appends a number to the names it is given, so each buffer is
# found by the instance that it returns.
proc trunk_buffer {pins x y name} {
  set net [get_full_name [get_nets -of_objects [lindex $pins 0]]]
  set buffer [insert_buffer -net $net -load_pins $pins -buffer_cell $::rae_trunk_cell \
    -location [list $x $y] -buffer_name $name -net_name $name]
  return [get_full_name $buffer]
}

set all_slice_pins [lmap entry [concat $west $east] {lindex $entry 1}]
set trunk_root [trunk_buffer $all_slice_pins $port_x [expr {$die_top - 4.0}] clk_trunk_root]
foreach side {west east} {
  set entries [lsort -real -index 0 [set $side]]
  set pins [lmap entry $entries {lindex $entry 1}]
  set pair_x [expr {([lindex $entries 0 0] + [lindex $entries end 0]) / 2}]
  trunk_buffer $pins [expr {($port_x + $pair_x) / 2}] [expr {($trunk_y + $die_top) / 2}] clk_trunk_$side
  trunk_buffer $pins $pair_x $trunk_y clk_trunk_${side}_pair
  foreach entry $entries {
    trunk_buffer [lindex $entry 1] [lindex $entry 0] $trunk_y clk_trunk_[get_full_name [[lindex $entry 1] instance]]
  }
}

# BRANCHES
# The tree builder puts the clock gates on a macro tree of its own and the
# free registers on another, and balances the two coarsely (about 150 ps
# apart on this block). Each branch at the clock port that is early gets
# delay buffers at its root.
proc delay_buffer {loads} {
  set net [get_full_name [get_nets -of_objects [lindex $loads 0]]]
  set location [[sta::sta_to_db_inst [[lindex $loads 0] instance]] getLocation]
  set x [microns [lindex $location 0]]
  set y [microns [lindex $location 1]]
  insert_buffer -net $net -load_pins $loads -buffer_cell $::rae_delay_cell \
    -location [list $x $y] -buffer_name clk_delay -net_name clk_delay
}

proc branch_root {pin} {
  set net [get_full_name [get_nets -of_objects $pin]]
  if {$net eq "clk"} {
    return $pin
  }
  if {[info exists ::rae_branch($net)]} {
    return $::rae_branch($net)
  }
  set driver [get_pins -of_objects [get_nets $net] -filter "direction == output"]
  set cell [get_cells -of_objects $driver]
  set input [get_pins -of_objects $cell -filter "direction == input"]
  if {[llength $input] > 1} {
    set input [get_pins -of_objects $cell -filter "name == CLK"]
  }
  set root [branch_root $input]
  set ::rae_branch($net) $root
  return $root
}

proc branch_means {} {
  array unset ::rae_branch
  lassign [::clock_arrival::measure clk] name pins means
  set sums {}
  dict for {pin corners} $pins {
    set root [get_full_name [branch_root $pin]]
    dict lappend sums $root [dict get $corners WC]
  }
  set result {}
  dict for {root times} $sums {
    dict set result $root [sta::time_sta_ui [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
  }
  return $result
}

set roots {}
for {set step 0} {$step < 20} {incr step} {
  set means [branch_means]
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  set early {}
  dict for {root mean} $means {
    utl::info FLW 956 [format "branch %s: mean arrival %.1f ps at WC" $root $mean]
    if {$latest - $mean > 15.0} {
      lappend early $root
    }
  }
  if {![llength $early]} {
    break
  }
  foreach root $early {
    if {![dict exists $roots $root]} {
      dict set roots $root [get_pins $root]
    }
    delay_buffer [dict get $roots $root]
  }
  estimate_parasitics -placement
}
# BALANCE
# The slice pins must lead the top's registers by the slice's own insertion
# delay. The tree builder ignores latencies set on pins, so delay buffers go
# ahead of whichever side is early, at the clock port.

proc slice_offset {corner pins} {
  set registers [mean_clock_arrival clk $corner]
  set sum 0.0
  foreach pin $pins {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    set sum [expr {$sum + [dict get $times clk $corner]}]
  }
  set slice_registers [expr {[sta::time_sta_ui [expr {$sum / [llength $pins]}]] + $::rae_slice_latency($corner)}]
  return [expr {$registers - $slice_registers}]
}

set trunk_loads [get_pins $trunk_root/A]
set register_loads {}
foreach pin [get_pins -of_objects [get_nets clk]] {
  if {[get_property $pin direction] eq "input" && [get_full_name $pin] ne "$trunk_root/A"} {
    lappend register_loads $pin
  }
}
# One delay buffer moves the offset by about 24 ps at WC. Once its sign
# flips, the offset is within one buffer of zero, and each further buffer
# would only flip it back while adding insertion delay to both sides.
set delays 0
set previous 0.0
set flipped 0
for {set step 0} {$step < 40} {incr step} {
  set offset [slice_offset WC $all_slice_pins]
  utl::info FLW 954 [format "top registers trail the slice registers by %.1f ps at WC, %d delay buffers" $offset $delays]
  if {abs($offset) < 8.0} {
    break
  }
  if {$previous * $offset < 0} {
    set flipped 1
    break
  }
  set previous $offset
  delay_buffer [expr {$offset > 0 ? $trunk_loads : $register_loads}]
  incr delays
  estimate_parasitics -placement
}
if {abs($offset) >= 8.0 && !$flipped} {
  utl::error FLW 955 [format "slice pins not balanced after %d delay buffers, %.1f ps off" $delays $offset]
}

# CLOCK REPORT
set report [open $::env(REPORTS_DIR)/4_clock_balance.rpt w]
lassign [::clock_arrival::measure clk] name register_pins means
foreach corner $::env(CORNERS) {
  set times {}
  dict for {pin corners} $register_pins {
    lappend times [sta::time_sta_ui [dict get $corners $corner]]
  }
  puts $report [format "%s registers %d mean %.1f min %.1f max %.1f skew %.1f ps" $corner [llength $times] \
    [sta::time_sta_ui [dict get $means $corner]] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
    [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
  foreach pin $all_slice_pins {
    set time [sta::time_sta_ui [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk $corner]]
    puts $report [format "%s %s %.1f ps, slice registers %.1f ps" $corner [get_full_name $pin] $time \
      [expr {$time + $::rae_slice_latency($corner)}]]
  }
  puts $report [format "%s slice latency %.1f ps, top registers minus slice registers %.1f ps" $corner \
    $::rae_slice_latency($corner) [slice_offset $corner $all_slice_pins]]
}
puts $report "delay buffers $delays"
close $report

# TIMING AFTER THE TREE
# Port budgets count from the mean clock arrival at the registers, which
# exists only once the tree is built, so the constraints are read again now
# that it is balanced.
read_sdc $::env(RAE_SDC)
estimate_parasitics -placement
repair_timing_helper -max_buffer_percent 100

# SLICE OFFSETS
# A slice whose input paths keep less setup slack after the repair than its
# output paths is clocked later, by delay buffers ahead of the trunk buffer
# over its pin, so that the two sides share the slack. Each buffer moves the
# slice by about 26 ps at WC and 13 ps at BC, and takes as much hold slack
# at BC from its inputs, so the count also leaves the inputs 10 ps of hold
# at BC: run top-18 read only +3.4 ps of hold into u_slice0, and a delay
# there would have cost a hold buffer on each of its late inputs. Top-18
# needed four for u_slice3 once the slice's views read its inputs' own
# paths; at most four are put in front of a slice.
proc slice_slack {slice direction kind args} {
  set pins [get_pins $slice/* -filter "direction == $direction"]
  set pins [lsearch -all -inline -not -glob [lmap pin $pins {get_full_name $pin}] $slice/clk]
  if {$direction eq "input"} {
    set path [lindex [find_timing_paths -to [get_pins $pins] -path_delay $kind -sort_by_slack {*}$args] 0]
  } else {
    set path [lindex [find_timing_paths -through [get_pins $pins] -path_delay $kind -sort_by_slack {*}$args] 0]
  }
  if {$path eq ""} {
    utl::error FLW 957 "no $kind path at the ${direction}s of $slice"
  }
  return [get_property $path slack]
}

set offsets [open $::env(REPORTS_DIR)/4_slice_offsets.rpt w]
set offset_buffers 0
foreach entry [concat $west $east] {
  set pin [lindex $entry 1]
  set slice [get_full_name [$pin instance]]
  set inputs [slice_slack $slice input max]
  set outputs [slice_slack $slice output max]
  set hold [slice_slack $slice input min -scenes BC]
  set count [expr {min(4, max(0, int(floor(($outputs - $inputs) / 2.0 / 26.0))), max(0, int(floor(($hold - 10.0) / 13.0))))}]
  set line [format "%s: setup at WC inputs %.1f ps, outputs %.1f ps; hold at BC inputs %.1f ps; %d delay buffers" \
    $slice $inputs $outputs $hold $count]
  puts $offsets $line
  utl::info FLW 958 $line
  if {$count == 0} {
    continue
  }
  set trunk [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
  set trunk_input [get_pins -of_objects $trunk -filter "direction == input"]
  for {set index 0} {$index < $count} {incr index} {
    delay_buffer $trunk_input
  }
  incr offset_buffers $count
}
if {$offset_buffers > 0} {
  estimate_parasitics -placement
  repair_timing_helper -max_buffer_percent 100
  foreach entry [concat $west $east] {
    set slice [get_full_name [[lindex $entry 1] instance]]
    puts $offsets [format "%s after the offsets: setup at WC inputs %.1f ps, outputs %.1f ps; hold at BC inputs %.1f ps" \
      $slice [slice_slack $slice input max] [slice_slack $slice output max] [slice_slack $slice input min -scenes BC]]
  }
}
close $offsets
detailed_placement

# Clock and repair buffers start with open supply pins.
global_connect
