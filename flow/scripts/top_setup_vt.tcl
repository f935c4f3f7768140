# SETUP AND SLEW BY THRESHOLD VOLTAGE, ON THE ROUTED TOP
# Sourced by the top's final stage after the hold mend (slice_hold_vt.tcl).
# The ECO's detailed route of the whole top moves every wire, and top-13's
# final report read setup -28.9 ps at WC (the APB request address into
# u_regs, whose buffers the ECO had added on placement estimates) where the
# ECO had left +20.2 ps. The kit's thresholds share one layout, so cells are
# swapped to the next faster threshold in place (RVT to LVT, LVT to SLVT),
# and no wire changes:
# - each endpoint under the setup margin, a round at a time, gets the cell of
#   its data path with the most hold slack swapped;
# - each pin over the slew limit at WC gets its net's driver swapped.
# A swap that leaves the cell's output with less hold slack than the hold
# margin (or than it had, if less already) is taken back. On the top, a cell
# on a hold path into or out of a slice is held to the boundary's margin
# instead (RAE_BOUNDARY_HOLD_MARGIN), which the closure repairs to.
#
# As the hold mend, this runs in a session of its own: the extraction
# reorders the routed wires of its session's database, which the final
# session writes afterwards. The final session writes its database as it
# stands after the hold swaps to a file, this script's own session reads
# that, extracts it and writes the swaps to a list, and the final session
# applies them.

# Worst setup slack over the loaded corners, in ps, from the path search:
# in this session's first form (top-14), sta::worst_slack_scene read -179.3
# ps at WC after the swaps where the path search and the final report read
# +5.0 ps.
proc rae_worst_setup {} {
  set path [lindex [find_timing_paths -path_delay max -sort_by_slack] 0]
  return [expr {$path eq "" ? 1e9 : [get_property $path slack]}]
}

# Output pins on hold paths into or out of a slice with less than the
# boundary's margin and 20 ps of slack, as a dict
proc rae_boundary_pins {} {
  set inputs {}
  set outputs {}
  foreach cell [get_cells -quiet -filter "ref_name == rae_slice" *] {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin direction] eq "output"} {
        lappend outputs $pin
      } elseif {[get_property $pin lib_pin_name] ne "clk"} {
        lappend inputs $pin
      }
    }
  }
  set pins {}
  if {![llength $inputs]} {
    return $pins
  }
  set limit [expr {$::rae_boundary_margin + 20.0}]
  # The path search has crashed in get_property on a session whose timing
  # had not been updated yet, and a search leaves the paths of the one
  # before it stale, so each is read before the next.
  sta::worst_slack_cmd min
  foreach search [list [list -to $inputs] [list -through $outputs]] {
    foreach path [find_timing_paths -path_delay min {*}$search -group_path_count 100000 -endpoint_path_count 1 \
                    -slack_max $limit] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output"} {
          dict set pins [get_full_name $pin] 1
        }
      }
    }
  }
  return $pins
}

proc rae_setup_vt {} {
  set setup_margin 5.0
  set hold_margin $::env(RAE_HOLD_MARGIN)
  set swapped 0
  set refused {}

  # BOUNDARY
  set ::rae_boundary_margin 0.0
  if {[llength [get_cells -quiet -filter "ref_name == rae_slice" *]]} {
    if {![info exists ::env(RAE_BOUNDARY_HOLD_MARGIN)] || ![string is double -strict $::env(RAE_BOUNDARY_HOLD_MARGIN)]} {
      utl::error FLW 976 "RAE_BOUNDARY_HOLD_MARGIN is not set to a number"
    }
    set ::rae_boundary_margin $::env(RAE_BOUNDARY_HOLD_MARGIN)
  }
  set ::rae_boundary [rae_boundary_pins]
  utl::info FLW 977 "[dict size $::rae_boundary] pins on boundary hold paths under [expr {$::rae_boundary_margin + 20.0}] ps"

  # Keeps the swap of inst to master if no output of inst then has less hold
  # slack than the margin (or than before, if less already).
  proc rae_try_faster {inst master hold_margin} {
    set old [get_property $inst ref_name]
    set outputs [get_pins -of_objects $inst -filter "direction == output"]
    set before 1e9
    foreach pin $outputs {
      set before [expr {min($before, [get_property $pin slack_min])}]
      if {[dict exists $::rae_boundary [get_full_name $pin]]} {
        set hold_margin [expr {max($hold_margin, $::rae_boundary_margin)}]
      }
    }
    replace_cell $inst $master
    set after 1e9
    foreach pin $outputs {
      set after [expr {min($after, [get_property $pin slack_min])}]
    }
    if {$after < min($before, $hold_margin)} {
      replace_cell $inst $old
      return 0
    }
    return 1
  }

  for {set round 1} {$round <= 10} {incr round} {
    if {$round > 1} {
      set ::rae_boundary [rae_boundary_pins]
    }
    set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack \
      -slack_max $setup_margin]
    set worst [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
    utl::info FLW 952 "setup round $round: [llength $paths] endpoints under the setup margin of $setup_margin ps, worst $worst"
    if {![llength $paths]} {
      break
    }
    set path_cells {}
    foreach path $paths {
      set start [get_full_name [get_property $path startpoint]]
      set on_data 0
      set cells {}
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_full_name $pin] eq $start} {
          set on_data 1
        }
        # A port of the design is no cell's pin (get_cells names the cell
        # that drives it): an output port ends a path at the top.
        if {!$on_data || [get_property $pin direction] ne "output" || [get_property $pin is_port]
            || [catch {get_cells -of_objects $pin} cell]} {
          continue
        }
        lappend cells [list [get_full_name $cell] [get_full_name $pin]]
      }
      lappend path_cells $cells
    }
    set changed 0
    set done {}
    foreach cells $path_cells {
      set best ""
      set best_slack -1e9
      foreach entry $cells {
        lassign $entry name pin_name
        if {[dict exists $done $name] || [dict exists $refused $name]} {
          continue
        }
        set master [get_property [get_cells $name] ref_name]
        if {[rae_faster_master $master] eq "" || [string match ICG* $master]} {
          continue
        }
        set slack [get_property [get_pins $pin_name] slack_min]
        if {$slack > $best_slack} {
          set best $name
          set best_slack $slack
        }
      }
      if {$best eq ""} {
        continue
      }
      dict set done $best 1
      set inst [get_cells $best]
      if {[rae_try_faster $inst [rae_faster_master [get_property $inst ref_name]] $hold_margin]} {
        incr changed
        incr swapped
      } else {
        dict set refused $best 1
      }
    }
    utl::info FLW 953 "setup round $round: $changed cells one threshold step faster"
    if {!$changed} {
      break
    }
  }

  # SLEW
  set slew_swaps 0
  for {set round 1} {$round <= 3} {incr round} {
    set drivers {}
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text "\n"] {
      if {[regexp {^\s*(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
        lappend pins $name
      }
    }
    foreach name $pins {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} {
        continue
      }
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        if {![catch {get_cells -of_objects $driver} cell]} {
          dict set drivers [get_full_name $cell] 1
        }
      }
    }
    utl::info FLW 954 "slew round $round: [sta::max_slew_violation_count] pins over their slew limit, [dict size $drivers] drivers"
    set changed 0
    foreach name [dict keys $drivers] {
      if {[dict exists $refused $name]} {
        continue
      }
      set inst [get_cells $name]
      set faster [rae_faster_master [get_property $inst ref_name]]
      if {$faster eq "" || [string match ICG* [get_property $inst ref_name]]} {
        continue
      }
      # A driver on a clock path moves the registers below it, so a swap
      # is kept only if the worst setup slack over the corners stays above
      # the setup margin (or where it was). (Without this check, on top-13's
      # routed database, the slew swaps took setup at WC from +4.7 to
      # -179.3 ps.)
      set setup_before [rae_worst_setup]
      set old [get_property $inst ref_name]
      if {[rae_try_faster $inst $faster $hold_margin]} {
        if {[rae_worst_setup] < min($setup_before, $setup_margin)} {
          replace_cell $inst $old
          dict set refused $name 1
          continue
        }
        incr changed
        incr slew_swaps
      } else {
        dict set refused $name 1
      }
    }
    if {!$changed} {
      break
    }
  }

  utl::info FLW 955 "$swapped threshold swaps for setup and $slew_swaps for slew, [dict size $refused] refused for hold"
  foreach corner $::env(CORNERS) {
    set setup [get_property [lindex [find_timing_paths -path_delay max -scenes $corner -sort_by_slack] 0] slack]
    set hold [get_property [lindex [find_timing_paths -path_delay min -scenes $corner -sort_by_slack] 0] slack]
    utl::info FLW 955 [format "%s: setup %.1f ps, hold %.1f ps" $corner $setup $hold]
  }
  utl::info FLW 954 "after the swaps: [sta::max_slew_violation_count] pins over their slew limit"
}

if {[info exists ::env(RAE_SETUP_SWAPS)] && [info exists ::env(RAE_SETUP_SESSION)]} {
  # The session of its own, on the final session's database after the hold
  # swaps. Its nets are already renamed apart from its instances.
  source $::env(SCRIPTS_DIR)/load.tcl
  load_design [file tail $::env(RAE_SETUP_DB)] 6_1_fill.sdc
  set handle [open $::env(RAE_SCRIPTS)/slice_hold_vt.tcl]
  set text [read $handle]
  close $handle
  set marker [string first "# TWO SESSIONS" $text]
  if {$marker < 0} {
    utl::error FLW 956 "slice_hold_vt.tcl has no '# TWO SESSIONS' marker"
  }
  eval [string range $text 0 [expr {$marker - 1}]]
  set before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  rae_vt_setup
  rae_setup_vt
  set handle [open $::env(RAE_SETUP_SWAPS) w]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict get $before [$inst getName]] ne $master} {
      puts $handle [list [$inst getName] $master]
    }
  }
  close $handle
} else {
  # The final session
  set db $::env(RESULTS_DIR)/6_0_setup_vt.odb
  set swaps $::env(RESULTS_DIR)/6_0_setup_swaps.txt
  file delete -force $swaps
  write_db $db
  set ::env(RAE_SETUP_DB) $db
  set ::env(RAE_SETUP_SWAPS) $swaps
  set ::env(RAE_SETUP_SESSION) 1
  exec [info nameofexecutable] -exit -no_init -no_splash -threads $::env(NUM_CORES) [info script] >@ stdout 2>@ stderr
  unset ::env(RAE_SETUP_SESSION)
  file delete -force $db
  if {![file exists $swaps]} {
    utl::error FLW 957 "the setup mend wrote no list of swaps"
  }
  set block [ord::get_db_block]
  set count 0
  set handle [open $swaps]
  while {[gets $handle line] >= 0} {
    lassign $line name master
    set inst [$block findInst $name]
    set cell [[ord::get_db] findMaster $master]
    if {$inst eq "NULL" || $cell eq "NULL"} {
      utl::error FLW 958 "unknown swap: $line"
    }
    $inst swapMaster $cell
    incr count
  }
  close $handle
  utl::info FLW 959 "$count threshold swaps applied from [file tail $swaps]"
}
