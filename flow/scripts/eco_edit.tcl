source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_in.odb 6_0_eco_in.sdc

set db [ord::get_db]
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set prefix $::env(RAE_ECO_PREFIX)

# START STATE
# Masters and locations of every cell but fill, to tell added, removed,
# resized and moved cells afterwards.
set masters {}
set locations {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set locations [$inst getName] [$inst getLocation]
  }
}
set start_count [dict size $masters]

# FILL
# The fill is kept in a list and put back after the route wherever it still
# fits, so that the layout away from the change stays as it was.
set handle [open $results/6_0_eco_fill.txt w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    puts $handle [join [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] "\t"]
  }
}
close $handle
remove_fillers
global_route -start_incremental

# NETLIST DUMP
set handle [open $results/6_0_eco_dump.tsv w]
foreach inst [$block getInsts] {
  set lines {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    lappend lines [join [list T [$inst getName] [[$iterm getMTerm] getName] [$iterm getIoType] \
      [expr {$net eq "NULL" ? "" : [$net getName]}]] "\t"]
  }
  if {![llength $lines]} {
    continue
  }
  set box [$inst getBBox]
  puts $handle [join [list C [$inst getName] [[$inst getMaster] getName] [[$inst getMaster] getType] \
    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] "\t"]
  puts $handle [join $lines "\n"]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set net [$bterm getNet]
  set box [$bterm getBBox]
  puts $handle [join [list B [$bterm getName] [$bterm getIoType] [expr {$net eq "NULL" ? "" : [$net getName]}] \
    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] "\t"]
}
set halo_x 0
set halo_y 0
if {[env_var_exists_and_non_empty MACRO_ROWS_HALO_X]} {
  set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * [$block getDbUnitsPerMicron])}]
  set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * [$block getDbUnitsPerMicron])}]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $handle [join [list M [$inst getName] [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]] "\t"]
  }
}
set core [$block getCoreArea]
puts $handle [join [list A [$core xMin] [$core yMin] [$core xMax] [$core yMax]] "\t"]
close $handle

# PATCH
# Copied from the patched netlist's cones, or written by an ECO script of
# its own where resynthesis restructures the changed module; both are
# checked against the patched netlist endpoint by endpoint.
set libraries [glob -directory $::env(PLATFORM_DIR)/lib/NLDM {asap7sc7p5t_*_[LRS]*VT_SS_nldm_2*.lib*}]
set options {}
if {[env_var_exists_and_non_empty RAE_ECO_PATCH_ARGS]} {
  set options $::env(RAE_ECO_PATCH_ARGS)
}
if {[env_var_exists_and_non_empty RAE_ECO_SCRIPT]} {
  source $::env(RAE_ECO_SCRIPT)
  exec python3 $::env(RAE_ROOT)/scripts/eco_check.py --top $::env(DESIGN_NAME) --liberty {*}$libraries \
    --patched-json $results/6_0_eco_patched.json --compare $results/6_0_eco_compare.json \
    --dump $results/6_0_eco_dump.tsv --scan-ports {*}[split $::env(RAE_ECO_SCAN_PORTS) ,] \
    --patch $results/6_0_eco_patch.tsv --report $::env(REPORTS_DIR)/6_0_eco_patch.rpt >@ stdout 2>@ stderr
} else {
  exec python3 $::env(RAE_ROOT)/scripts/eco_patch.py --top $::env(DESIGN_NAME) --liberty {*}$libraries \
    --patched-json $results/6_0_eco_patched.json --compare $results/6_0_eco_compare.json \
    --dump $results/6_0_eco_dump.tsv --scan-ports {*}[split $::env(RAE_ECO_SCAN_PORTS) ,] --prefix $prefix \
    {*}$options --patch $results/6_0_eco_patch.tsv --report $::env(REPORTS_DIR)/6_0_eco_patch.rpt >@ stdout 2>@ stderr
}

# APPLY
# Nets whose pins change are touched and lose their wires later; a net that
# loses a load is a seed of the sweep.
set touched {}
set seeds {}
set new_cells {}
set new_registers {}
set handle [open $results/6_0_eco_patch.tsv]
while {[gets $handle line] >= 0} {
  set fields [split $line "\t"]
  switch [lindex $fields 0] {
    N {
      set name [lindex $fields 1]
      if {[$block findNet $name] ne "NULL"} {
        utl::error FLW 1101 "net $name exists already"
      }
      odb::dbNet_create $block $name
    }
    I {
      lassign $fields - name master_name x y
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        utl::error FLW 1102 "no master $master_name for $name"
      }
      set inst [odb::dbInst_create $block $master $name]
      if {$inst eq "NULL"} {
        utl::error FLW 1103 "instance $name could not be created"
      }
      $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $inst setPlacementStatus PLACED
      dict set new_cells $name 1
      if {[string match SDF* $master_name]} {
        lappend new_registers $name
      }
    }
    C {
      lassign $fields - name pin net_name
      set inst [$block findInst $name]
      set net [$block findNet $net_name]
      if {$inst eq "NULL" || $net eq "NULL"} {
        utl::error FLW 1104 "unread patch line: $line"
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        utl::error FLW 1105 "$name has no pin $pin"
      }
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        if {[$old getName] eq $net_name} {
          continue
        }
        dict set touched [$old getName] 1
        if {[$iterm isInputSignal]} {
          lappend seeds [$old getName]
        }
        $iterm disconnect
      }
      $iterm connect $net
      dict set touched $net_name 1
    }
    R {
      set inst [$block findInst [lindex $fields 1]]
      if {$inst eq "NULL"} {
        utl::error FLW 1106 "no instance [lindex $fields 1] to remove"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] 1
          lappend seeds [$net getName]
        }
      }
      odb::dbInst_destroy $inst
    }
    default {
      utl::error FLW 1107 "unread patch line: $line"
    }
  }
}
close $handle

# SWEEP
# Logic left without loads goes, back from each seed, and so do nets left
# without pins.
proc eco_sweepable {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] eq "CORE" && ![$master isFiller]
                && ![regexp {^(SDF|DFF|ICG|DHL|DLL|ASYNC)} [$master getName]]}]
}
proc eco_has_loads {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}
set swept 0
while {[llength $seeds]} {
  set net [$block findNet [lindex $seeds end]]
  set seeds [lrange $seeds 0 end-1]
  if {$net eq "NULL" || [$net isSpecial] || [eco_has_loads $net]} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![eco_sweepable $driver]} {
    if {$driver eq "" && ![llength [$net getITerms]]} {
      dict unset touched [$net getName]
      odb::dbNet_destroy $net
    }
    continue
  }
  set dead 1
  set inputs {}
  foreach iterm [$driver getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net eq "NULL" || [$pin_net isSpecial]} {
      continue
    }
    if {[$iterm isOutputSignal] && [eco_has_loads $pin_net]} {
      set dead 0
    }
    if {[$iterm isInputSignal]} {
      lappend inputs [$pin_net getName]
    }
  }
  if {!$dead} {
    continue
  }
  set outputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs [[$iterm getNet] getName]
    }
  }
  odb::dbInst_destroy $driver
  incr swept
  foreach name $outputs {
    set output [$block findNet $name]
    if {$output ne "NULL" && ![llength [$output getITerms]] && ![llength [$output getBTerms]]} {
      dict unset touched $name
      odb::dbNet_destroy $output
    }
  }
  foreach name $inputs {
    dict set touched $name 1
    lappend seeds $name
  }
}
utl::info FLW 1108 "$swept cells swept"

# CHECKS
# Every pin of a new cell is connected, and every touched net with a load
# has a driver.
dict for {name -} $new_cells {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      utl::error FLW 1109 "input [[$iterm getMTerm] getName] of new cell $name is open"
    }
  }
}
dict for {name -} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL" || ![eco_has_loads $net]} {
    continue
  }
  set driven 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr driven
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr driven
    }
  }
  if {$driven != 1} {
    utl::error FLW 1110 "net $name has $driven drivers after the edit"
  }
}
source $::env(RAE_SCRIPTS)/supply_connect.tcl

# LEGALISATION
# Every cell of the start is locked, so that only the new ones move.
proc eco_legalise {block new_cells} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_cells [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
eco_legalise $block $new_cells
check_placement -verbose

# TIMING OF THE NEW LOGIC
# New nets get placement estimates and every other net the start's extracted
# parasitics. Paths through the new cells that miss setup or hold are
# repaired on the new nets alone, every other net being held. The scan input
# of a new register sits on a held net, so it is named apart.
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $results/6_0_eco_in.spef
}
proc eco_worst {kind pins} {
  set path [lindex [find_timing_paths -path_delay $kind -through $pins -sort_by_slack] 0]
  return [expr {$path eq "" ? 1e9 : [get_property $path slack]}]
}
proc eco_new_pins {prefix registers} {
  set pins [get_pins -quiet -of_objects [get_nets -quiet ${prefix}_net*]]
  foreach name $registers {
    lappend pins {*}[get_pins -quiet $name/SI]
  }
  return $pins
}
set new_pins [eco_new_pins $prefix $new_registers]
if {[llength $new_pins]} {
  set held {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && ![$net isDoNotTouch] && ![string match ${prefix}_net* $name]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }

  # read_spef drops the estimates of nets that it does not name, so the new
  # nets carry no wire until repair_design estimates them again; the paths
  # are timed after it.
  repair_design -verbose
  set setup [eco_worst max $new_pins]
  set hold [eco_worst min $new_pins]
  utl::info FLW 1111 [format "through the new cells: setup %.1f ps, hold %.1f ps" $setup $hold]
  if {$setup < 0} {
    repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_buffer_removal -verbose
  }
  if {$hold < 0} {
    repair_timing -hold -hold_margin 0 -setup_margin 0 -verbose
  }
  foreach net $held {
    $net setDoNotTouch 0
  }

  # HOLD MEND
  # repair_timing leaves endpoints under the margin (the test change's first
  # run kept one at -8.1 ps: the copied cone has none of the start's hold
  # buffers). Each such endpoint with setup to spare gets delay cells ahead
  # of its pin, as the flow's own hold mend before routing does.
  set margin $::env(HOLD_SLACK_MARGIN)
  set delays 0
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -through $new_pins -group_path_count 1000 \
                  -endpoint_path_count 1 -slack_max $margin] {
    lappend endpoints [get_full_name [get_property $path endpoint]]
  }
  foreach name $endpoints {
    set pin [get_pins $name]
    for {set count 0} {$count < 8 && [get_property $pin slack_min] < $margin
                       && [get_property $pin slack_max] > 100} {incr count} {
      insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L -load_pins $pin -buffer_name ${prefix}_hold \
        -net_name ${prefix}_net_hold
      incr delays
    }
  }
  utl::info FLW 1121 "[llength $endpoints] endpoints through the new cells under $margin ps of hold, $delays delay cells"

  foreach inst [$block getInsts] {
    if {![dict exists $masters [$inst getName]] && ![[$inst getMaster] isFiller]} {
      dict set new_cells [$inst getName] 1
    }
  }
  eco_legalise $block $new_cells
  check_placement -verbose
  source $::env(RAE_SCRIPTS)/supply_connect.tcl
  set new_pins [eco_new_pins $prefix $new_registers]
  utl::info FLW 1112 [format "after the repair, through the new cells: setup %.1f ps, hold %.1f ps" \
    [eco_worst max $new_pins] [eco_worst min $new_pins]]
}

# CHANGE COUNT
# The nets of every new, resized or moved cell are touched too, and those
# cells are listed for the fill that follows the route.
set added 0
set moved 0
set resized 0
set handle [open $results/6_0_eco_placed.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isFiller]} {
    continue
  }
  if {![dict exists $masters $name]} {
    incr added
  } else {
    set same_master [expr {[dict get $masters $name] eq [[$inst getMaster] getName]}]
    set same_place [expr {[dict get $locations $name] eq [$inst getLocation]}]
    incr resized [expr {!$same_master}]
    incr moved [expr {!$same_place}]
    if {$same_master && $same_place} {
      continue
    }
  }
  puts $handle $name
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
close $handle
set removed 0
foreach name [dict keys $masters] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
set share [expr {100.0 * ($added + $removed + $moved) / $start_count}]
utl::info FLW 1113 [format "%d cells at the start; %d added, %d removed, %d moved, %d resized (%.2f%%)" \
  $start_count $added $removed $moved $resized $share]
if {$share > $::env(RAE_ECO_SHARE)} {
  utl::error FLW 1114 [format "the ECO changes %.2f%% of the cells, over its %s%%" $share $::env(RAE_ECO_SHARE)]
}

# SCAN CHAINS
# Traced from each scan input through flops and buffers to its scan output,
# and written as the stitch writes them, for the scan flush. Every flop on a
# chain must be clocked from the chain's own port (clk or apb_pclk at the
# top).
proc eco_clock_port {net} {
  set seen {}
  while {$net ne "NULL" && [$net getName] ni $seen} {
    lappend seen [$net getName]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set clock [$driver findITerm CLK]
    if {$clock ne "NULL"} {
      set net [$clock getNet]
      continue
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}
proc eco_next {net} {
  set stack [list $net]
  set found {}
  while {[llength $stack]} {
    set current [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|HB[0-9])} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend stack [$output getNet]
          }
        }
      }
    }
  }
  return $found
}
set report [open $::env(REPORTS_DIR)/3_scan_chains.rpt w]
set stitched 0
set leaf_ports {}
foreach entry $::env(RAE_SCAN_CHAINS) {
  lassign [split $entry :] clock index
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  while 1 {
    set found [eco_next $net]
    if {[llength $found] != 1} {
      utl::error FLW 1115 "chain $index forks or ends after [llength $flops] flops"
    }
    lassign [lindex $found 0] kind object
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$index\]"} {
        utl::error FLW 1116 "chain $index ends at $object"
      }
      break
    }
    set leaf [[$object findITerm CLK] getNet]
    if {![dict exists $leaf_ports $leaf]} {
      dict set leaf_ports $leaf [eco_clock_port $leaf]
    }
    set port [dict get $leaf_ports $leaf]
    if {$port ne $clock} {
      utl::error FLW 1122 "chain $index of $clock holds [$object getName], clocked from '$port'"
    }
    lappend flops [string map {\\ {}} [$object getName]]
    set net [[$object findITerm QN] getNet]
  }
  set length [llength $flops]
  puts $report "chain $index clock $clock scan_in scan_in\[$index\] scan_out scan_out\[$index\] length $length inversions $length"
  set position 0
  foreach name $flops {
    puts $report "  [incr position] $name"
  }
  incr stitched $length
}
close $report
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$stitched != $scan_flops} {
  utl::error FLW 1117 "[expr {$scan_flops - $stitched}] of $scan_flops scan flops are on no chain"
}
utl::info FLW 1118 "$stitched scan flops on [llength $::env(RAE_SCAN_CHAINS)] chains"

# TOUCHED NETS
set unwired 0
set handle [open $results/6_0_eco_unwire.txt w]
dict for {name -} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  puts $handle $name
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unwired
  }
}
close $handle
utl::info FLW 1119 "[dict size $touched] nets touched, $unwired of them unwired"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

write_db $results/6_0_eco_edit.odb
write_sdc -no_timestamp $results/6_0_eco_edit.sdc
