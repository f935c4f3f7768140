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
# that a routed net's pins span is checked.
set dbu [$block getDbUnitsPerMicron]
set tile [expr {50 * $dbu}]
set margin [expr {2 * $dbu}]
set tiles {}
dict for {- name} $routed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set x_min 1e12
  set y_min 1e12
  set x_max -1e12
  set y_max -1e12
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set x_min [expr {min($x_min, [$box xMin])}]
    set y_min [expr {min($y_min, [$box yMin])}]
    set x_max [expr {max($x_max, [$box xMax])}]
    set y_max [expr {max($y_max, [$box yMax])}]
  }
  if {$x_min > $x_max} {
    continue
  }
  for {set i [expr {int(($x_min - $margin) / $tile)}]} {$i <= int(($x_max + $margin) / $tile)} {incr i} {
    for {set j [expr {int(($y_min - $margin) / $tile)}]} {$j <= int(($y_max + $margin) / $tile)} {incr j} {
      dict set tiles "$i $j" 1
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
# touches a routed net, or names no net, fails the route, and its held nets
# are routed too in the next attempt.
set text ""
foreach report $reports {
  set handle [open $report]
  append text [read $handle]
  close $handle
}
set kept 0
set new {}
set release {}
foreach {- sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
  set ours 0
  set held_here {}
  foreach source [split [string trim $sources]] {
    set name [string map {\\ {}} [string range $source 4 end]]
    if {![string match net:* $source] || [dict exists $routed $name]} {
      set ours 1
    } else {
      lappend held_here [string range $source 4 end]
    }
  }
  if {$ours} {
    lappend new [string trim $sources]
    foreach name $held_here {
      dict set release $name 1
    }
  } else {
    incr kept
  }
}
utl::info FLW 1217 "router's check over the change: $kept violations between held wires alone, [llength $new] others"
if {[llength $new]} {
  set handle [open $results/6_0_eco_release.txt a]
  dict for {name -} $release {
    puts $handle $name
  }
  close $handle
  file delete -force $results/6_1_fill.odb
  utl::error FLW 1207 "[llength $new] routing violations touch the change ([dict size $release] held nets in them\
    released for the next attempt), first: [lindex $new 0]"
}
