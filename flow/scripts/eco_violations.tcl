# The router's violation reports (detailed_route -output_drc, drt::check_drc
# -output_file), read for the ECO route: each record is three lines, its
# type, its sources and its box on a layer. A record that does not read
# stops the stage, so that no violation is skipped unseen.
proc eco_read_violations {text} {
  set records [regexp -all -- {violation type:} $text]
  set violations {}
  foreach {- type sources x_min y_min x_max y_max layer} [regexp -all -inline -line -- \
      {^\s*violation type:\s*(.*?)\s*\n\s*srcs:(.*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)\s*$} \
      $text] {
    lappend violations [dict create type $type sources [split [string trim $sources]] layer $layer \
      box [list $x_min $y_min $x_max $y_max]]
  }
  if {[llength $violations] != $records} {
    utl::error FLW 1223 "[llength $violations] of $records violation records read"
  }
  return $violations
}

# A source that is neither a net nor an instance is one of the route's own
# keep-outs (a blockage), which is not in the layout.
proc eco_keepout_source {source} {
  return [expr {![string match net:* $source] && ![string match inst:* $source]\
    && ![string match iterm:* $source] && ![string match bterm:* $source]}]
}

# Each violation's box, grown by more than the corner-spacing (20 nm) and
# end-of-line keep-out (25 and 31 nm) rules of M2 to M7, is appended to the
# keep-out file in database units, one "layer x_min y_min x_max y_max" a line,
# followed by the list of held nets that the violation names.
proc eco_write_keepouts {file violations} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set grow 0.04
  set handle [open $file a]
  foreach violation $violations {
    lassign [dict get $violation box] x_min y_min x_max y_max
    set line [list [dict get $violation layer] \
      [expr {round(($x_min - $grow) * $dbu)}] [expr {round(($y_min - $grow) * $dbu)}] \
      [expr {round(($x_max + $grow) * $dbu)}] [expr {round(($y_max + $grow) * $dbu)}]]
    if {[dict exists $violation held]} {
      lappend line [dict get $violation held]
    }
    puts $handle $line
  }
  close $handle
}

# A violation whose sources are one net alone (end-of-line, spacing or width
# within a wire) is of the kind that every routed database holds: the
# router's check reads hundreds of them in the held wires of the start,
# which sign-off's routing check passed. It does not fail the route.
proc eco_one_net {violation} {
  set nets {}
  foreach source [dict get $violation sources] {
    if {$source eq ""} {
      continue
    }
    if {![string match net:* $source]} {
      return 0
    }
    dict set nets [string map {\\ {}} [string range $source 4 end]] 1
  }
  return [expr {[dict size $nets] == 1}]
}

# What the next attempt does about each violation that touches the change.
# A short to a held net is a crowded pin access (eco1-1: the hold term's pin
# between a clock leaf and a held signal), which only that held net's own
# route can make room for: the held net is written to the release file and
# routed too. Any other rule with a held net (corner spacing, end-of-line
# keep-out, spacing) is one that the router does not apply against held
# wires: its box becomes a keep-out. A keep-out at a short between routed
# nets crowded their pins further (eco2, second attempt), so a violation
# between routed nets alone gets neither. routed holds the routed nets' names
# as the report spells them, without backslashes. Returns the number of
# keep-outs and of released nets.
proc eco_plan_next {results violations routed} {
  # A violation at an earlier keep-out stands at a routed net's pin, which
  # the keep-out cannot move (eco2: one end-of-line violation came back
  # inside its keep-out in four attempts), so its held net is released.
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set earlier {}
  if {[file exists $results/6_0_eco_keepout.txt]} {
    set handle [open $results/6_0_eco_keepout.txt]
    foreach line [split [string trim [read $handle]] "\n"] {
      if {[llength $line] == 5 || [llength $line] == 6} {
        lappend earlier [lrange $line 0 4]
      }
    }
    close $handle
  }
  set keepouts {}
  set release {}
  foreach violation $violations {
    set held_here {}
    foreach source [dict get $violation sources] {
      if {[string match net:* $source]} {
        set raw [string range $source 4 end]
        if {![dict exists $routed [string map {\\ {}} $raw]]} {
          lappend held_here $raw
        }
      }
    }
    if {![llength $held_here]} {
      continue
    }
    set again 0
    lassign [dict get $violation box] x_min y_min x_max y_max
    foreach box $earlier {
      lassign $box layer left bottom right top
      if {$layer eq [dict get $violation layer] && $x_min * $dbu <= $right && $x_max * $dbu >= $left
          && $y_min * $dbu <= $top && $y_max * $dbu >= $bottom} {
        set again 1
        break
      }
    }
    if {[dict get $violation type] eq "Short" || $again} {
      foreach name $held_here {
        dict set release $name 1
      }
    } else {
      lappend keepouts [dict merge $violation [dict create held $held_here]]
    }
  }
  eco_write_keepouts $results/6_0_eco_keepout.txt $keepouts
  set handle [open $results/6_0_eco_release.txt a]
  dict for {name -} $release {
    puts $handle $name
  }
  close $handle
  return [list [llength $keepouts] [dict size $release]]
}

# The stage's error for violations that touch the change: FLW-1207 when the
# next attempt has a new keep-out or release, which make reads to start it,
# and FLW-1226 when it has none, since the next attempt would repeat this one.
proc eco_fail_violations {violations added released where} {
  set first [lindex $violations 0]
  if {$added + $released} {
    utl::error FLW 1207 "[llength $violations] routing violations touch the change ($added keep-outs and\
      $released held nets released for the next attempt), first: $first ($where)"
  }
  utl::error FLW 1226 "[llength $violations] routing violations touch the change, none with a held net\
    that a keep-out or release could mend, first: $first ($where)"
}
