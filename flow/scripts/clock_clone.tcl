# Upper clock nets over a slew target, mended by splitting their loads.
#
# An upper clock net is one whose loads are all clock-tree cells: buffers,
# inverters and clock gates, no register and no macro. The tree builder
# sizes and places their drivers on placement estimates, and no later stage
# of the flow changes a clock-tree cell's size. Where such a net's loads are
# spread wide, its wire alone can break the slew limit once routed. The
# loads are split in two by place (two means, seeded from the two loads
# furthest apart along the wider axis), and the group whose centre lies
# further from the driver gets a buffer of the driver's own cell, seated on
# that group's load nearest its centre. The caller legalises the buffer and
# routes the nets again.

proc clone_microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Worst slew at a pin over both edges and the given scenes, in ps
proc clone_pin_slew {pin scenes} {
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach rf {rise fall} {
      set slew [$vertex slew_scenes_string $rf $scenes max 0 3]
      if {![string is double -strict $slew]} {
        utl::error FLW 1301 "unparsed slew '$slew' at [get_full_name $pin]"
      }
      set worst [expr {max($worst, $slew)}]
    }
  }
  return $worst
}

proc clone_is_tree_cell {master} {
  set name [$master getName]
  return [expr {![$master isBlock] && ([string match BUF* $name] || [string match INV* $name] ||
    [string match ICG* $name])}]
}

# {net_name driver_iterm load_iterms} of every upper clock net, by name
proc upper_clock_nets {} {
  set result {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set loads {}
    set upper 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        if {![clone_is_tree_cell [[$iterm getInst] getMaster]]} {
          set upper 0
          break
        }
        lappend loads $iterm
      }
    }
    if {$upper && $driver ne "" && [llength $loads] >= 2 && [llength [$net getBTerms]] == 0 &&
        [clone_is_tree_cell [[$driver getInst] getMaster]] &&
        ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      lappend result [list [$net getName] $driver $loads]
    }
  }
  return [lsort -index 0 $result]
}

proc clone_iterm_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [clone_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [clone_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Two groups of load iterms by place: {near far}, far being the group whose
# centre lies further from (x, y)
proc clone_split {loads x y} {
  set points [lmap iterm $loads {clone_iterm_location $iterm}]
  set xs [lmap p $points {lindex $p 0}]
  set ys [lmap p $points {lindex $p 1}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                  ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set order [lsort -real -indices [lmap p $points {lindex $p $axis}]]
  set centres [list [lindex $points [lindex $order 0]] [lindex $points [lindex $order end]]]
  set assign {}
  for {set round 0} {$round < 20} {incr round} {
    set next {}
    foreach p $points {
      set best 0
      set best_distance 1e30
      for {set k 0} {$k < 2} {incr k} {
        lassign [lindex $centres $k] cx cy
        set distance [expr {abs([lindex $p 0] - $cx) + abs([lindex $p 1] - $cy)}]
        if {$distance < $best_distance} {
          set best $k
          set best_distance $distance
        }
      }
      lappend next $best
    }
    if {$next eq $assign} {
      break
    }
    set assign $next
    set centres {}
    for {set k 0} {$k < 2} {incr k} {
      set sx 0.0
      set sy 0.0
      set n 0
      foreach p $points a $assign {
        if {$a == $k} {
          set sx [expr {$sx + [lindex $p 0]}]
          set sy [expr {$sy + [lindex $p 1]}]
          incr n
        }
      }
      if {!$n} {
        utl::error FLW 1302 "an empty group in splitting [llength $loads] clock loads"
      }
      lappend centres [list [expr {$sx / $n}] [expr {$sy / $n}]]
    }
  }
  set groups [list {} {}]
  foreach iterm $loads a $assign {
    lset groups $a [concat [lindex $groups $a] [list $iterm]]
  }
  set distances [lmap c $centres {expr {abs([lindex $c 0] - $x) + abs([lindex $c 1] - $y)}}]
  if {[lindex $distances 0] > [lindex $distances 1]} {
    return [list [lindex $groups 1] [lindex $groups 0] [lindex $centres 0]]
  }
  return [list [lindex $groups 0] [lindex $groups 1] [lindex $centres 1]]
}

# Clones the driver of every upper clock net with a load over target ps in
# any of the scenes. Returns the number of clones made. The STA graph must
# be up to date (a slack query updates it).
proc clone_slow_clock_drivers {target scenes prefix} {
  set block [ord::get_db_block]
  set made 0
  set report {}
  foreach entry [upper_clock_nets] {
    lassign $entry name driver loads
    set net [get_nets -quiet $name]
    if {$net eq ""} {
      utl::error FLW 1303 "clock net $name of the database not found by the timer"
    }
    set worst 0.0
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set worst [expr {max($worst, [clone_pin_slew $pin $scenes])}]
    }
    lappend report [list $name $worst [llength $loads]]
    if {$worst <= $target} {
      continue
    }
    set inst [$driver getInst]
    lassign [clone_iterm_location $driver] x y
    lassign [clone_split $loads $x $y] near far centre
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input $iterm
      }
    }
    if {$input eq "" || [$input getNet] eq "NULL"} {
      utl::error FLW 1304 "clock driver [$inst getName] has no connected input"
    }
    # On the far load nearest the group's centre, which stands on a row:
    # the centre itself may lie over a macro.
    set seat ""
    set seat_distance 1e30
    foreach iterm $far {
      lassign [clone_iterm_location $iterm] lx ly
      set distance [expr {abs($lx - [lindex $centre 0]) + abs($ly - [lindex $centre 1])}]
      if {$distance < $seat_distance} {
        set seat [$iterm getInst]
        set seat_distance $distance
      }
    }
    set master [$inst getMaster]
    # The resizer puts a buffer of the driver's own cell ahead of the far
    # loads, and nothing else edits the database here. A clone of the driver
    # made with odb calls stopped the next insert_buffer on EST-0104
    # (inconsistent parasitics state: an edit outside the resizer leaves
    # nets marked invalid), and one made by insert_buffer with its input
    # then moved up to the driver's input net stopped the stage's hold
    # repair on it (top-23's first and second starts). The far loads are
    # clocked one buffer later, which the port register and hold steps after
    # this take up, as for the leaf buffers of the clock-pin split.
    set far_pins {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      if {[lsearch -exact $far [sta::sta_to_db_pin $pin]] >= 0} {
        lappend far_pins $pin
      }
    }
    if {[llength $far_pins] != [llength $far]} {
      utl::error FLW 1310 "[llength $far_pins] of [llength $far] far loads of $name found by the timer"
    }
    lassign [$seat getLocation] seat_x seat_y
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -net $net -load_pins $far_pins -buffer_cell [$master getName] \
      -location [list [expr {$seat_x / double($dbu)}] [expr {$seat_y / double($dbu)}]] \
      -buffer_name $prefix -net_name $prefix
    set clone_net [[lindex $far 0] getNet]
    set clone ""
    foreach iterm [$clone_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set clone [$iterm getInst]
      }
    }
    if {$clone eq "" || $clone_net eq [$driver getNet]} {
      utl::error FLW 1311 "no clone buffer found ahead of the far loads of $name"
    }
    utl::info FLW 1305 [format "%s: loads up to %.1f ps; %s (%s) split with %s beside %s for %d of its %d loads" \
      $name $worst [$inst getName] [$master getName] [$clone getName] [$seat getName] [llength $far] [llength $loads]]
    incr made
  }
  set report [lsort -real -decreasing -index 1 $report]
  foreach row [lrange $report 0 4] {
    utl::info FLW 1306 [format "upper clock net %s: worst load slew %.1f ps, %d loads" {*}$row]
  }
  return $made
}
