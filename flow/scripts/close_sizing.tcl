# SIZING ON THE EXTRACTED WIRES
# Setup and slew mended by cell sizing alone, judged on the extraction. A
# replace_cell keeps the extracted parasitics of the cell's nets (on
# close2 of top-21, the nets of seven buffers of the APB read path kept
# their caps while the path went from -69.1 ps to +2.4 ps at WC), where the
# resizer's own repair gives every net that it touches a placement estimate
# again, which read rerouted nets of the top's centre gap at about half of
# their routed capacitance (top-21's first and second closure passes).
# Each resized cell moves only as far as its legalisation takes it, and its
# nets are routed again by the route session.

# The family of a combinational cell (name before its drive and threshold)
# and its threshold suffix; empty for the cells that are never resized here:
# sequential cells, clock gates, delay cells, tie cells and fill.
proc size_family {master} {
  if {[regexp {^(SDF|DFF|DHL|DLL|ICG|HB|TIE|FILL|DECAP|TAP|ASYNC)} $master]} {
    return ""
  }
  if {![regexp {^(.+?)(x[0-9p]+f?)_ASAP7_75t_(SL|L|R)$} $master -> family drive vt]} {
    return ""
  }
  return [list $family $vt]
}

# Masters of each family in the libraries that are loaded, the dont-use
# patterns aside.
proc size_candidates {master} {
  set key [size_family $master]
  if {$key eq ""} {
    return {}
  }
  if {[info exists ::size_candidates_of($key)]} {
    return $::size_candidates_of($key)
  }
  set dont_use {}
  if {[info exists ::env(DONT_USE_CELLS)]} {
    set dont_use $::env(DONT_USE_CELLS)
  }
  set result {}
  foreach lib [[ord::get_db] getLibs] {
    foreach cell [$lib getMasters] {
      set name [$cell getName]
      if {[size_family $name] ne $key} {
        continue
      }
      set skip 0
      foreach pattern $dont_use {
        if {[string match $pattern $name]} {
          set skip 1
        }
      }
      if {!$skip && [get_lib_cells -quiet */$name] ne ""} {
        lappend result $name
      }
    }
  }
  set ::size_candidates_of($key) [lsort -command size_by_drive [lsort -unique $result]]
  return $::size_candidates_of($key)
}

# Drive strength from the name: x12f is 12, x1p5 is 1.5, xp33 is 0.33.
proc size_drive {master} {
  regexp {x([0-9p]+)f?_ASAP7} $master -> drive
  if {[string index $drive 0] eq "p"} {
    set drive "0$drive"
  }
  return [string map {p .} $drive]
}
proc size_by_drive {a b} {
  set order [expr {[size_drive $a] < [size_drive $b] ? -1 : ([size_drive $a] > [size_drive $b] ? 1 : 0)}]
  return [expr {$order != 0 ? $order : [string compare $a $b]}]
}

# The worst slew at a pin over the given scenes (ps).
proc pin_slew {pin scenes} {
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach rf {rise fall} {
      set slew [$vertex slew_scenes_string $rf $scenes max 0 3]
      if {![string is double -strict $slew]} {
        utl::error FLW 1030 "unparsed slew '$slew' at [get_full_name $pin]"
      }
      set worst [expr {max($worst, $slew)}]
    }
  }
  return $worst
}

# Pins over their slew limit, or over the share of the design's limit that
# is set while they are read, with the limit that the report gives each.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+([0-9.]+)\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name limit]} {
      dict set pins $name $limit
    }
  }
  return $pins
}

# Whether a cell drives a clock net: the clock tree's cells keep their
# sizes, since a resize there moves the clock arrival of every register
# below it.
proc size_on_clock {inst} {
  foreach iterm [[sta::sta_to_db_inst [get_cells $inst]] getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc size_slack {pin} {
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack]} {
    utl::error FLW 1040 "unparsed setup slack '$slack' at [get_full_name $pin]"
  }
  return $slack
}

# The objective of a round: the sum of each focus endpoint's shortfall
# under the margin (ps, at most 0).
proc size_shortfall {endpoints margin} {
  set sum 0.0
  foreach pin $endpoints {
    set sum [expr {$sum + min(0.0, [size_slack $pin] - $margin)}]
  }
  return $sum
}

proc size_hold {} {
  set worst 1e9
  foreach corner $::env(CORNERS) {
    set worst [expr {min($worst, [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]])}]
  }
  return $worst
}

# Tries every candidate master on one instance; keeps the best when it
# lowers the shortfall by at least 0.2 ps, leaves the hold slack at or over
# its floor and adds no slew or capacitance violation.
proc size_try {inst endpoints margin hold_floor} {
  set cell [get_cells $inst]
  set original [get_property $cell ref_name]
  set start [size_shortfall $endpoints $margin]
  set best $original
  set best_value $start
  foreach candidate [size_candidates $original] {
    if {$candidate eq $original} {
      continue
    }
    replace_cell $cell [lindex [get_lib_cells */$candidate] 0]
    set value [size_shortfall $endpoints $margin]
    if {$value > $best_value + 0.2} {
      set best $candidate
      set best_value $value
    }
  }
  replace_cell $cell [lindex [get_lib_cells */$best] 0]
  if {$best eq $original} {
    return 0
  }
  if {[size_hold] < $hold_floor
      || [sta::max_slew_violation_count] > $::size_slew_count
      || [sta::max_capacitance_violation_count] > $::size_cap_count} {
    replace_cell $cell [lindex [get_lib_cells */$original] 0]
    return 0
  }
  utl::info FLW 1041 [format "%s %s -> %s: shortfall %.1f -> %.1f ps" $inst $original $best $start $best_value]
  return 1
}

# Setup: rounds over the endpoints under the margin at any corner, worst
# first; in each, every sizable cell on the worst path of each endpoint.
proc size_for_setup {margin rounds} {
  set hold_floor [expr {min(0.0, [size_hold])}]
  set ::size_slew_count [sta::max_slew_violation_count]
  set ::size_cap_count [sta::max_capacitance_violation_count]
  set resized 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
      -sort_by_slack -slack_max $margin]
    # The paths are read whole first: any later query of the timing can
    # free them.
    set endpoints {}
    set insts {}
    foreach path $paths {
      lappend endpoints [get_property $path endpoint]
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} {
          continue
        }
        set inst [$pin instance]
        if {$inst eq "" || [sta::sta_to_db_inst $inst] eq "NULL"} {
          continue
        }
        dict set insts [get_full_name $inst] 1
      }
    }
    utl::info FLW 1042 [format "sizing round %d: %d endpoints under %.1f ps of setup slack, shortfall %.1f ps" \
      $round [llength $endpoints] $margin [size_shortfall $endpoints $margin]]
    if {$endpoints eq ""} {
      break
    }
    set changed 0
    foreach name [dict keys $insts] {
      if {[size_candidates [get_property [get_cells $name] ref_name]] eq "" || [size_on_clock $name]} {
        continue
      }
      incr changed [size_try $name $endpoints $margin $hold_floor]
    }
    incr resized $changed
    if {$changed == 0} {
      break
    }
  }
  return $resized
}

# Slew: the driver of each pin over the share of its limit (the design's
# limit, or the pin's own where it is lower, as at the slices' inputs)
# takes the smallest candidate that brings the pin under that share, with
# the setup shortfall of the endpoints under the margin no worse.
proc size_for_slew {share margin} {
  array set keys {}
  set scenes [sta::parse_scenes_or_all keys]
  set_max_transition [expr {$::close_slew_limit * $share}] [current_design]
  set over [slew_violators]
  set_max_transition $::close_slew_limit [current_design]
  set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -sort_by_slack -slack_max $margin]
  set endpoints {}
  foreach path $paths {
    lappend endpoints [get_property $path endpoint]
  }
  utl::info FLW 1046 [format "%d pins over %.0f%% of their slew limit" [dict size $over] [expr {$share * 100}]]
  set resized 0
  set done {}
  dict for {name limit} $over {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      utl::warn FLW 1043 "slew violator $name is not a pin"
      continue
    }
    # The report gives the lowered limit for the pins that the design's
    # limit binds, and a pin's own where it is lower.
    set lowered [expr {$::close_slew_limit * $share}]
    set real [expr {abs($limit - $lowered) < 0.01 ? $::close_slew_limit : min($limit, $::close_slew_limit)}]
    set target [expr {$real * $share}]
    set net [get_nets -quiet -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1 || [sta::sta_to_db_inst [$driver instance]] eq "NULL"} {
      utl::warn FLW 1043 "$name has no driver to resize"
      continue
    }
    set inst [get_full_name [$driver instance]]
    if {[dict exists $done $inst]} {
      continue
    }
    dict set done $inst 1
    if {[size_on_clock $inst]} {
      utl::warn FLW 1055 [format "%s over %.0f ps is on the clock tree, whose cells keep their sizes" $name $target]
      continue
    }
    set cell [get_cells $inst]
    set original [get_property $cell ref_name]
    set start [size_shortfall $endpoints $margin]
    set before [pin_slew $pin $scenes]
    # The smallest size that reaches the target; failing that, the one with
    # the lowest slew, if that is under the limit itself.
    set chosen ""
    set lowest ""
    set lowest_slew $before
    foreach candidate [size_candidates $original] {
      if {[size_drive $candidate] < [size_drive $original]} {
        continue
      }
      replace_cell $cell [lindex [get_lib_cells */$candidate] 0]
      set slew [pin_slew $pin $scenes]
      if {[size_shortfall $endpoints $margin] < $start - 0.1} {
        continue
      }
      if {$slew <= $target} {
        set chosen $candidate
        break
      }
      if {$slew < $lowest_slew} {
        set lowest $candidate
        set lowest_slew $slew
      }
    }
    if {$chosen eq "" && $lowest ne "" && $lowest_slew < $real} {
      utl::warn FLW 1049 [format "%s reaches only %.1f ps at %s with %s, under its limit of %.1f ps" \
        $inst $lowest_slew $name $lowest $real]
      set chosen $lowest
    }
    if {$chosen eq ""} {
      replace_cell $cell [lindex [get_lib_cells */$original] 0]
      utl::warn FLW 1044 [format "no size of %s (%s) brings %s from %.1f ps under %.1f ps" \
        $inst $original $name $before $target]
      continue
    }
    replace_cell $cell [lindex [get_lib_cells */$chosen] 0]
    if {$chosen ne $original} {
      utl::info FLW 1045 [format "%s %s -> %s: %s from %.1f to %.1f ps" $inst $original $chosen $name \
        $before [pin_slew $pin $scenes]]
      incr resized
    }
  }
  return $resized
}

# USEFUL SKEW INTO THE SLICES
# A register that launches into a slice's input under the setup margin,
# and whose own D pin has slack to spare, moves to the leaf net of an
# earlier leaf buffer of the same clock gate nearby. On close2 of top-21
# the tag registers of u_steer into u_slice3 read -37.5 ps at WC with every
# cell on their paths already SLVT and sized: their leaves, on the west
# half of the east clock's tree, reach them 830 to 855 ps after the clock
# at WC, where leaves of the east half 10 to 40 um away reach theirs at 762
# to 775 ps, and they had 570 ps or more of setup slack at their D pins.
# The leaf taken is the latest one that still gives the shift needed and
# the cushion (so that hold loses no more than it must), within 40 um, with
# fewer than 24 register clock pins on it, and only for a shift of 5 ps or
# more; the sizing below takes the rest. The tree step builds leaves of at
# most 20 registers: close3's clknet_leaf_24_u_steer/east_clk with 24 read
# 52.6 ps of clock-pin slew at TC, and close4's first run, which allowed four
# more a pass, put 28 on it and read 68.0 ps against sign-off's 60 ps. The scan outputs' hold, which the earlier launch
# shortens, is left to the hold repair. Needs clock_gate (top_close.tcl).
# The cushion: close3 of top-21 moved registers by the shift needed alone,
# and its route then took 15.7 ps from the worst of them (u_steer/east_tag[43]
# into u_slice3, -7.9 ps at WC after the final stage), as the leaves that
# took them gained load and were routed again.
# Returns the nets whose pins changed (old leaf, new leaf), for rerouting.
proc retap_slice_launchers {margin spare {cushion 0.0}} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set slice_inputs {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "rae_slice"} {
      foreach pin [get_pins [$inst getName]/*] {
        if {[get_property $pin direction] eq "input" && [get_property $pin lib_pin_name] ni {clk rst_n}} {
          lappend slice_inputs $pin
        }
      }
    }
  }
  set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -sort_by_slack -slack_max $margin -to $slice_inputs]
  # Read whole first: later queries can free the paths.
  set worst {}
  foreach path $paths {
    set start [get_property $path startpoint]
    set slack [get_property $path slack]
    set name [get_full_name [get_cells -of_objects $start]]
    if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
      dict set worst $name $slack
    }
  }
  # The leaf nets: driven by a buffer, with register clock pins on them.
  set leaves {}
  foreach pin [all_registers -clock_pins] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set name [get_full_name $net]
    if {![dict exists $leaves $name]} {
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $driver] != 1 || ![string match BUF* [get_property [get_cells -of_objects $driver] ref_name]]} {
        continue
      }
      set box [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getBBox]
      dict set leaves $name [list [clock_gate $name] [expr {[$box xMin] / double($dbu)}] \
        [expr {[$box yMin] / double($dbu)}] 0.0 0]
    }
    set entry [dict get $leaves $name]
    lset entry 3 [expr {max([lindex $entry 3], [get_property $pin arrival_max_rise])}]
    lset entry 4 [expr {[lindex $entry 4] + 1}]
    dict set leaves $name $entry
  }
  set moved {}
  dict for {name slack} $worst {
    set clock_pin [get_pins -quiet $name/CLK]
    if {$clock_pin eq "" || [info exists ::rae_port_register($name)]} {
      utl::warn FLW 1050 [format "%s (%.1f ps into a slice) is a port register or has no CLK pin; not moved" $name $slack]
      continue
    }
    set own [get_full_name [get_nets -of_objects $clock_pin]]
    if {![dict exists $leaves $own]} {
      utl::warn FLW 1051 "$name is not on a buffered leaf net; not moved"
      continue
    }
    set gate [lindex [dict get $leaves $own] 0]
    set arrival [get_property $clock_pin arrival_max_rise]
    set need [expr {$margin - $slack}]
    if {$need < 5.0} {
      continue
    }
    set box [[sta::sta_to_db_inst [get_cells $name]] getBBox]
    set x [expr {[$box xMin] / double($dbu)}]
    set y [expr {[$box yMin] / double($dbu)}]
    set data_slack 1e9
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] eq "D"} {
        set data_slack [expr {min($data_slack, [get_property $pin slack_max])}]
      }
    }
    set best ""
    set best_arrival -1e9
    dict for {leaf entry} $leaves {
      lassign $entry leaf_gate leaf_x leaf_y leaf_arrival added
      # added: the leaf's register clock pins
      if {$leaf eq $own || $leaf_gate ne $gate || $added >= 24
          || abs($leaf_x - $x) + abs($leaf_y - $y) > 40.0
          || $leaf_arrival > $arrival - $need - $cushion || $leaf_arrival <= $best_arrival} {
        continue
      }
      set best $leaf
      set best_arrival $leaf_arrival
    }
    if {$best eq ""} {
      utl::warn FLW 1052 [format "%s (%.1f ps into a slice) has no leaf within 40 um that is %.1f ps earlier; not moved" \
        $name $slack $need]
      continue
    }
    set shift [expr {$arrival - $best_arrival}]
    if {$data_slack < $shift + $spare} {
      utl::warn FLW 1054 [format "%s (%.1f ps into a slice) has %.1f ps at its D pin, under the %.1f ps shift and %.1f ps to spare; not moved" \
        $name $slack $data_slack $shift $spare]
      continue
    }
    set entry [dict get $leaves $best]
    lset entry 4 [expr {[lindex $entry 4] + 1}]
    dict set leaves $best $entry
    set iterm [[sta::sta_to_db_inst [get_cells $name]] findITerm CLK]
    set old_net [$iterm getNet]
    set new_net [sta::sta_to_db_net [get_nets $best]]
    $iterm disconnect
    $iterm connect $new_net
    lappend moved $old_net $new_net
    utl::info FLW 1053 [format "%s (%.1f ps into a slice) moved from %s to %s, about %.1f ps earlier at WC" \
      $name $slack $own $best $shift]
  }
  return $moved
}
