# The router's check on the routed ECO database, in a session of its own.
# The router keeps the spacing of its wires to special wires but not every
# rule, and its check in the route's own session reads the held wires as it
# routed them: eco1-1's first route read clean, and sign-off then found 24
# corner-spacing and end-of-line violations between the change and held
# nets. Read from the written database, the same check found them.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set routed {}
set handle [open $results/6_0_eco_routed.txt]
foreach name [split [string trim [read $handle]] "\n"] {
  if {$name ne ""} {
    dict set routed [string map {\\ {}} $name] $name
  }
}
close $handle
if {![dict size $routed]} {
  utl::error FLW 1215 "no routed nets listed in 6_0_eco_routed.txt"
}

# TILES
# The check over the whole change took 44 GB on the slice and was killed;
# over a 50 um tile it takes about 14 GB and 75 s on four threads. Every tile
# within 2 um of a routed net's wire or pins is checked: a long net of the
# top crosses a few tiles of its bounding box, not all of them.
set dbu [$block getDbUnitsPerMicron]
set tile [expr {50 * $dbu}]
set margin [expr {2 * $dbu}]
set tiles {}
proc eco_check_tiles {x_min y_min x_max y_max} {
  upvar tiles tiles tile tile margin margin
  for {set i [expr {int(floor(($x_min - $margin) / double($tile)))}]} \
      {$i <= int(floor(($x_max + $margin) / double($tile)))} {incr i} {
    for {set j [expr {int(floor(($y_min - $margin) / double($tile)))}]} \
        {$j <= int(floor(($y_max + $margin) / double($tile)))} {incr j} {
      dict set tiles "$i $j" 1
    }
  }
}
set paths [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
dict for {- name} $routed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    eco_check_tiles [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    eco_check_tiles [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  if {[$net getWire] eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      utl::error FLW 1219 "routed net $name has no wire"
    }
    continue
  }
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      eco_check_tiles [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
    }
  }
}
if {![dict size $tiles]} {
  utl::error FLW 1216 "no pin of a routed net found"
}
utl::info FLW 1218 "router's check on [dict size $tiles] tiles of 50 um"

# CHECK
set reports {}
foreach key [lsort [dict keys $tiles]] {
  lassign $key i j
  set report $::env(REPORTS_DIR)/6_0_eco_drc_check_${i}_${j}.rpt
  file delete -force $report
  drt::check_drc -output_file $report \
    -box [list [expr {$i * $tile}] [expr {$j * $tile}] [expr {($i + 1) * $tile}] [expr {($j + 1) * $tile}]]
  if {![file exists $report]} {
    utl::error FLW 1214 "the router's check wrote no report for tile $i $j"
  }
  lappend reports $report
}

# VIOLATIONS
# One between held nets alone was in the start database already; one that
# touches a routed net, or names no net, fails the route, and the next
# attempt routes around it (eco_plan_next).
source $::env(RAE_SCRIPTS)/eco_violations.tcl
set text ""
foreach report $reports {
  set handle [open $report]
  append text [read $handle]
  close $handle
}
set kept 0
set one_net 0
set new {}
foreach violation [eco_read_violations $text] {
  if {[eco_one_net $violation]} {
    incr one_net
    continue
  }
  set ours 0
  foreach source [dict get $violation sources] {
    set name [string map {\\ {}} [string range $source 4 end]]
    if {![string match net:* $source] || [dict exists $routed $name]} {
      set ours 1
    }
  }
  if {$ours} {
    lappend new $violation
  } else {
    incr kept
  }
}
utl::info FLW 1217 "router's check over the change: $kept violations between held wires alone, $one_net within one\
  net, [llength $new] others"
if {[llength $new]} {
  lassign [eco_plan_next $results $new $routed] added released
  file delete -force $results/6_1_fill.odb
  eco_fail_violations $new $added $released "router's check"
}
