# HOLD BY THRESHOLD VOLTAGE, ON THE ROUTED SLICE
# The routed slice-7 missed hold by up to 7.7 ps at the fast corner (86
# endpoints, the partial-sum registers into the RAMs' write data) and by
# 1.0 ps at the typical one, on extracted parasitics. A buffer there would
# cost a new detailed route of the whole slice (about 2.6 hours). The kit's
# RVT, LVT and SLVT cells share one layout but for the threshold layers, so a
# cell on a short path is swapped to the next slower threshold (SLVT to LVT,
# LVT to RVT) in place, and no wire changes.
#
# The stage extracts the routed slice and reads the parasitics for every
# corner, as the final report and sign-off do. Each round takes every
# endpoint under the hold margin, and on its worst path the cell with the
# most setup slack that can still be slowed; a swap that leaves the cell's
# setup slack under the setup margin is taken back. Rounds end when no
# endpoint is under the margin or no cell can be swapped.
#
# Clock pins over the sign-off slew target at the typical corner get the
# opposite swap first: their driver goes to the next faster threshold (see
# CLOCK-PIN SLEW below).
#
# Sourced before the final database is written; RVT must be among the
# thresholds read (ASAP7_USE_VT). On slice-7's routed database it made 383
# swaps in four rounds (7.7 minutes with the extraction) and left hold at
# +3.6 ps at BC, +9.9 ps at TC and +8.4 ps at WC, with setup at WC +13.7 ps.

proc rae_slower_master {name} {
  if {[regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $name -> stem vt]} {
    switch $vt {
      SL { set next L }
      L { set next R }
      default { return "" }
    }
    set master [[ord::get_db] findMaster $stem$next]
    if {$master ne "NULL"} {
      return $stem$next
    }
  }
  return ""
}

proc rae_faster_master {name} {
  if {[regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem vt]} {
    set next [expr {$vt eq "R" ? "L" : "SL"}]
    if {[[ord::get_db] findMaster $stem$next] ne "NULL"} {
      return $stem$next
    }
  }
  return ""
}

# The database holds the cell libraries of the thresholds that it was built
# with; RVT's is added from the list of the flow's LEFs.
proc rae_read_rvt {} {
  if {[[ord::get_db] findMaster BUFx2_ASAP7_75t_R] eq "NULL"} {
    foreach lef $::env(ADDITIONAL_LEFS) {
      if {[string match *asap7sc7p5t_28_R_1x_* [file tail $lef]]} {
        read_lef $lef
      }
    }
  }
  if {[rae_slower_master BUFx2_ASAP7_75t_L] eq ""} {
    utl::error FLW 960 "no RVT cells are loaded, so no cell can be slowed"
  }
}

# The routed slice, extracted, with the parasitics read for every corner.
proc rae_vt_setup {} {
  set_propagated_clock [all_clocks]
  rae_read_rvt
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/6_0_hold_vt.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# CLOCK-PIN SLEW
# Sign-off holds the slew at every clock pin to 60 ps at the typical corner
# (slice-6: 72.4 ps on 8 pins behind one leaf buffer). A clock pin over the
# target gets its net's driver swapped to the next faster threshold, in
# place; a pin still over in the next round gets the driver of that driver's
# input too. Done before the hold mend, which then sees the new arrivals.
proc rae_pin_slew {pin scenes} {
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach rf {rise fall} {
      set slew [$vertex slew_scenes_string $rf $scenes max 0 3]
      if {![string is double -strict $slew]} {
        utl::error FLW 965 "unparsed slew '$slew' at [get_full_name $pin]"
      }
      set worst [expr {max($worst, $slew)}]
    }
  }
  return $worst
}

proc rae_driver_of {pin} {
  set net [get_nets -of_objects $pin]
  foreach driver [get_pins -of_objects $net -filter "direction==output"] {
    return $driver
  }
  return ""
}

proc rae_clock_slew_vt {} {
  set target 55.0
  set corner TC
  if {[lsearch -exact $::env(CORNERS) $corner] < 0} {
    utl::error FLW 966 "the typical corner $corner is not loaded, so clock-pin slew can't be judged"
  }
  array set keys [list -scenes $corner]
  set scenes [sta::parse_scenes_or_all keys]
  set clock_pins [all_registers -clock_pins]
  set swapped 0
  set depth {}
  for {set round 1} {$round <= 6} {incr round} {
    set over {}
    set worst 0.0
    foreach pin $clock_pins {
      set slew [rae_pin_slew $pin $scenes]
      set worst [expr {max($worst, $slew)}]
      if {$slew > $target} {
        lappend over $pin
      }
    }
    utl::info FLW 967 [format "clock-pin slew at %s, round %d: worst %.1f ps, %d pins over %.0f ps" \
      $corner $round $worst [llength $over] $target]
    if {![llength $over]} {
      break
    }
    # Each pin walks up its clock path one driver further each round that
    # it stays over; the first driver that can still be sped up is swapped.
    set drivers {}
    foreach pin $over {
      set name [get_full_name $pin]
      set level [expr {[dict exists $depth $name] ? [dict get $depth $name] + 1 : 0}]
      dict set depth $name $level
      set at $pin
      for {set step 0} {$step <= $level} {incr step} {
        set driver [rae_driver_of $at]
        if {$driver eq ""} {
          break
        }
        set cell [get_cells -of_objects $driver]
        if {[rae_faster_master [get_property $cell ref_name]] ne ""} {
          dict set drivers [get_full_name $cell] 1
          break
        }
        set inputs [get_pins -of_objects $cell -filter "direction==input"]
        if {![llength $inputs]} {
          break
        }
        set at [lindex $inputs 0]
      }
    }
    if {![dict size $drivers]} {
      utl::warn FLW 968 "no driver of the [llength $over] pins over the target can be sped up"
      break
    }
    foreach name [dict keys $drivers] {
      set cell [get_cells $name]
      replace_cell $cell [rae_faster_master [get_property $cell ref_name]]
      incr swapped
    }
  }
  utl::info FLW 969 "$swapped clock cells sped up by one threshold step"
}

# Worst hold slack and total negative hold slack over the loaded corners,
# and the worst setup slack, in ps
proc rae_hold_state {} {
  set worst 1e9
  set tns 0.0
  set setup 1e9
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    set worst [expr {min($worst, [sta::time_sta_ui [sta::worst_slack_scene $scene min]])}]
    set tns [expr {$tns + [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]}]
    set setup [expr {min($setup, [sta::time_sta_ui [sta::worst_slack_scene $scene max]])}]
  }
  return [list $worst $tns $setup]
}

proc rae_hold_vt {} {
  # The stage's variables leave out HOLD_SLACK_MARGIN: the flow's margin
  # comes under a name of its own.
  set hold_margin $::env(RAE_HOLD_MARGIN)
  set setup_margin 20.0

  set swapped 0
  set clock_swaps 0
  set refused {}
  for {set round 1} {$round <= 20} {incr round} {
    set paths [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack \
      -slack_max $hold_margin]
    set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
    utl::info FLW 961 "round $round: [llength $paths] endpoints under the hold margin of $hold_margin ps, worst $worst"
    if {![llength $paths]} {
      break
    }
    # Path objects go stale once a cell changes, so every path's cells are
    # listed first, each marked as of the data path (from the startpoint on)
    # or of the launch clock's network before it.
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
        if {[get_property $pin direction] ne "output" || [get_property $pin is_port]
            || [catch {get_cells -of_objects $pin} cell]} {
          continue
        }
        lappend cells [list [get_full_name $cell] [get_full_name $pin] [expr {!$on_data}]]
      }
      if {!$on_data} {
        utl::error FLW 974 "the startpoint $start is not among its path's points"
      }
      lappend path_cells $cells
    }
    set changed 0
    set done {}
    set clock_trials 0
    foreach cells $path_cells {
      # The cell of the path with the most setup slack
      set best ""
      set best_slack -1e9
      foreach entry $cells {
        lassign $entry name pin_name on_clock
        if {[dict exists $done $name] || [dict exists $refused $name]} {
          continue
        }
        set inst [get_cells $name]
        set master [get_property $inst ref_name]
        if {[rae_slower_master $master] eq "" || [string match ICG* $master]} {
          continue
        }
        set slack [get_property [get_pins $pin_name] slack_max]
        if {$slack > $best_slack} {
          set best $name
          set best_slack $slack
          set best_pin $pin_name
          set best_clock $on_clock
        }
      }
      if {$best eq "" || $best_slack < $setup_margin + 20.0} {
        continue
      }
      # A cell of the launch clock's network moves every register below it,
      # capture as well as launch, so it may put other endpoints under. One
      # is kept only if the worst hold slack over the corners does not fall,
      # the total negative hold slack rises and the worst setup slack stays
      # above the setup margin (or where it was); at most 100 are tried a
      # round, since each trial times the whole design again.
      if {$best_clock} {
        if {$clock_trials >= 100} {
          continue
        }
        incr clock_trials
        lassign [rae_hold_state] worst_before tns_before setup_before
      }
      set inst [get_cells $best]
      set old [get_property $inst ref_name]
      replace_cell $inst [rae_slower_master $old]
      dict set done $best 1
      if {[get_property [get_pins $best_pin] slack_max] < $setup_margin} {
        replace_cell $inst $old
        dict set refused $best 1
        continue
      }
      if {$best_clock} {
        lassign [rae_hold_state] worst_after tns_after setup_after
        if {$worst_after < $worst_before || $tns_after <= $tns_before
            || $setup_after < min($setup_before, $setup_margin)} {
          replace_cell $inst $old
          dict set refused $best 1
          continue
        }
        incr clock_swaps
      }
      incr changed
      incr swapped
    }
    utl::info FLW 962 "round $round: $changed cells slowed by one threshold step"
    if {!$changed} {
      break
    }
  }

  set paths [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
  utl::info FLW 963 "$swapped threshold swaps for hold ($clock_swaps of them on launch clock paths), [dict size $refused] taken back; [llength $paths] endpoints under 0 ps after them"
  foreach corner $::env(CORNERS) {
    set setup [get_property [lindex [find_timing_paths -path_delay max -scenes $corner -sort_by_slack] 0] slack]
    set hold [get_property [lindex [find_timing_paths -path_delay min -scenes $corner -sort_by_slack] 0] slack]
    utl::info FLW 964 [format "%s: setup %.1f ps, hold %.1f ps" $corner $setup $hold]
  }
}
# TWO SESSIONS
# Extraction reorders every routed wire in the database, and the final
# database and DEF are written before the flow's own extraction for that
# reason: slice-8's first final stage extracted in this session and wrote
# them after it, and 34 wire ends of the database were then missing from the
# GDS made from the DEF (sign-off's LVS). So the mend runs in a session of
# its own on the fill stage's database and writes the swaps to a file, and
# this session only swaps the masters.
proc rae_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

if {[info exists ::env(RAE_VT_SWAPS)] && [info exists ::env(RAE_VT_SESSION)]} {
  # The mend's own session. Nets are renamed apart from instances first, as
  # the final stage's session does before its extraction: on top-10's fill
  # database, 204 nets shared an instance's name, and the extraction read
  # hold at BC 3.4 ps better without the renaming, at another endpoint, so
  # the mend had worked on parasitics that sign-off does not see (its own
  # session read -15.8 ps after the swaps, the final report -28.6 ps).
  source $::env(SCRIPTS_DIR)/load.tcl
  load_design 6_1_fill.odb 6_1_fill.sdc
  source $::env(RAE_SCRIPTS)/unique_names.tcl
  set before [rae_masters]
  rae_vt_setup
  rae_clock_slew_vt
  rae_hold_vt
  set handle [open $::env(RAE_VT_SWAPS) w]
  dict for {name master} [rae_masters] {
    if {[dict get $before $name] ne $master} {
      puts $handle [list $name $master]
    }
  }
  close $handle
} else {
  # The final stage's session
  set swaps $::env(RESULTS_DIR)/6_0_vt_swaps.txt
  file delete -force $swaps
  set ::env(RAE_VT_SWAPS) $swaps
  set ::env(RAE_VT_SESSION) 1
  exec [info nameofexecutable] -exit -no_init -no_splash -threads $::env(NUM_CORES) [info script] >@ stdout 2>@ stderr
  unset ::env(RAE_VT_SESSION)
  if {![file exists $swaps]} {
    utl::error FLW 971 "the threshold mend wrote no list of swaps"
  }
  rae_read_rvt
  set block [ord::get_db_block]
  set count 0
  set handle [open $swaps]
  while {[gets $handle line] >= 0} {
    lassign $line name master
    set inst [$block findInst $name]
    set cell [[ord::get_db] findMaster $master]
    if {$inst eq "NULL" || $cell eq "NULL"} {
      utl::error FLW 972 "unknown swap: $line"
    }
    $inst swapMaster $cell
    incr count
  }
  close $handle
  utl::info FLW 973 "$count threshold swaps applied from [file tail $swaps]"
}
