# PIN ACCESS
# In a session of its own, before any net is held, and the route reads it
# from the database. A route that computed it with held nets crashed in
# dbITerm::setAccessPoint while writing the access points of their pins,
# and one that computed it in the same session before holding them kept
# the whole design in the router, held nets as routable ones.
set pins $::env(RESULTS_DIR)/6_0_eco_pins.odb
file delete -force $pins
exec [info nameofexecutable] -exit -no_init -no_splash -threads $::env(NUM_CORES) \
  $::env(RAE_SCRIPTS)/eco_pin_access.tcl >@ stdout 2>@ stderr
if {![file exists $pins]} {
  utl::error FLW 1212 "the pin access session wrote no database"
}

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_pins.odb 6_0_eco_edit.sdc

set block [ord::get_db_block]
set results $::env(RESULTS_DIR)

# NETS TO ROUTE
# The nets that the edit touched have no wire. A pin that an earlier attempt
# found without an access point (DRT-1231, 6_0_eco_access.txt) has its net
# unwired and routed too.
set routed {}
set handle [open $results/6_0_eco_unwire.txt]
foreach name [split [string trim [read $handle]] "\n"] {
  if {$name eq ""} {
    continue
  }
  if {[$block findNet $name] eq "NULL"} {
    utl::error FLW 1201 "no net $name of the edit"
  }
  dict set routed $name 1
}
close $handle
# Held nets that an earlier attempt found shorted to the change
# (6_0_eco_release.txt, see eco_plan_next) are routed too.
set release_file $results/6_0_eco_release.txt
if {[file exists $release_file]} {
  set handle [open $release_file]
  foreach name [split [string trim [read $handle]] "\n"] {
    if {$name eq ""} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      utl::error FLW 1225 "no net $name of an earlier short in $release_file"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set routed [$net getName] 1
  }
  close $handle
}
set access_file $results/6_0_eco_access.txt
if {[file exists $access_file]} {
  set handle [open $access_file]
  foreach line [split [string trim [read $handle]] "\n"] {
    if {$line eq ""} {
      continue
    }
    # The log escapes the brackets of a hierarchical name; both spellings are tried.
    set slash [string last / $line]
    set inst [$block findInst [string range $line 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} [string range $line 0 [expr {$slash - 1}]]]]
    }
    if {$inst eq "NULL"} {
      utl::error FLW 1202 "no instance for the pin $line of an earlier DRT-1231"
    }
    set iterm [$inst findITerm [string range $line [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 1203 "no pin or net for $line of an earlier DRT-1231"
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set routed [$net getName] 1
  }
  close $handle
}

# KEEP-OUTS
# The router keeps its spacing to special (held) wires but not the corner
# spacing and end-of-line keep-out, so an earlier attempt can leave such
# violations between the change and held wires; routing those held nets
# again only moved them onto their neighbours (eco1-1: 24, 12, 10, 5, and
# 436 with the neighbours of each released too). Each violation that the
# router's check found with the change (6_0_eco_keepout.txt, written by
# eco_plan_next) becomes a routing blockage on its layer, grown by more than
# the rules' 20 to 31 nm, so that the change routes around that corner while
# the held wire stays. The blockages go before the database is written. A
# short to a held net is mended the other way (above). A keep-out whose held
# nets have all been released since stands in their own route's way, and
# is left out (a line written before the held nets were recorded is kept).
set tech [[ord::get_db] getTech]
set keepouts {}
set dropped_keepouts 0
set routed_names {}
dict for {name -} $routed {
  dict set routed_names [string map {\\ {}} $name] 1
}
set keepout_file $results/6_0_eco_keepout.txt
if {[file exists $keepout_file]} {
  set handle [open $keepout_file]
  foreach line [split [string trim [read $handle]] "\n"] {
    if {$line eq ""} {
      continue
    }
    if {[llength $line] != 5 && [llength $line] != 6} {
      utl::error FLW 1220 "unreadable keep-out line '$line' in $keepout_file"
    }
    lassign $line layer_name x_min y_min x_max y_max held_nets
    if {[llength $line] == 6} {
      set moot 1
      foreach name $held_nets {
        if {![dict exists $routed_names [string map {\\ {}} $name]]} {
          set moot 0
        }
      }
      if {$moot} {
        incr dropped_keepouts
        continue
      }
    }
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
      utl::error FLW 1221 "no layer $layer_name for a keep-out in $keepout_file"
    }
    lappend keepouts [odb::dbObstruction_create $block $layer $x_min $y_min $x_max $y_max]
  }
  close $handle
}
utl::info FLW 1222 "[llength $keepouts] keep-outs around earlier violations with held wires,\
  $dropped_keepouts left out as their held nets are routed now"

# HELD NETS
# Every other net keeps its wire. The slice's first ECO route over kept
# wires reworked the whole die at 50 minutes an iteration (29 GB at four
# threads), because the router's own check reads some 1,200 violations into
# the start's wires, each within 18 nm: in one 20 um box the start's
# 5_2_route.odb, 6_final.odb and the edited database showed the same nine.
# So each held net's wire is copied into special wires, which the router
# takes as fixed shapes, and its guides are dropped, which the router would
# otherwise reject for a special net. The wire itself is detached while the
# router runs, because the router's write-back took the wires off every
# special net, and attached again when the copies go.
proc eco_hold {net} {
  set swire [odb::dbSWire_create $net ROUTED]
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set point [odb::dbWirePathShape_point_get $path_shape]
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
  }
}
set held {}
set wires {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]] || [$net getWire] eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  dict set held [$net getName] [list [$wire length] [$wire count]]
  eco_hold $net
  $net clearGuides
  $net setSpecial
  $wire detach
  dict set wires [$net getName] $wire
}
utl::info FLW 1204 "[dict size $routed] nets to route, [dict size $held] held"
set handle [open $results/6_0_eco_routed.txt w]
puts $handle [join [dict keys $routed] "\n"]
close $handle

# DETAILED ROUTE
# With the route stage's own arguments. Violations that only held wires
# make cannot be mended, so the iterations stop at RAE_ECO_ROUTE_ITERATIONS.
set route_args ""
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
set drc_report $::env(REPORTS_DIR)/6_0_eco_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -droute_end_iter $::env(RAE_ECO_ROUTE_ITERATIONS) -no_pin_access \
  {*}$route_args -verbose 1

# RELEASE
foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}
set changed 0
dict for {name figures} $held {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  set wire [dict get $wires $name]
  $wire attach $net
  if {[$net getWire] eq "NULL" || [list [$wire length] [$wire count]] ne $figures} {
    incr changed
  }
}
if {$changed} {
  utl::error FLW 1205 "the route changed $changed held wires"
}

# VIOLATIONS
# One between held nets alone was in the start database already, since held
# wires are the start's; any other fails the stage, and the next attempt
# routes around it (eco_plan_next).
source $::env(RAE_SCRIPTS)/eco_violations.tcl
set placed {}
set handle [open $results/6_0_eco_placed.txt]
foreach name [split [string trim [read $handle]] "\n"] {
  dict set placed [string map {\\ {}} $name] 1
}
close $handle
set held_names {}
dict for {name -} $held {
  dict set held_names [string map {\\ {}} $name] 1
}
set kept 0
set new {}
if {![file exists $drc_report]} {
  utl::error FLW 1224 "the route wrote no violation report $drc_report"
}
set handle [open $drc_report]
set text [read $handle]
close $handle
# A violation with one of this attempt's keep-outs is not in the layout,
# which has none; the check in a session of its own judges the wires there.
set blocked 0
set one_net 0
foreach violation [eco_read_violations $text] {
  set ours 0
  set keepout 0
  foreach source [dict get $violation sources] {
    if {[eco_keepout_source $source]} {
      set keepout 1
      continue
    }
    if {![string match net:* $source] || ![dict exists $held_names [string map {\\ {}} [string range $source 4 end]]]} {
      set ours 1
    }
  }
  if {$keepout} {
    incr blocked
  } elseif {[eco_one_net $violation]} {
    incr one_net
  } elseif {$ours} {
    lappend new $violation
  } else {
    incr kept
  }
}
utl::info FLW 1206 "$kept violations between held wires alone, as in the start database; $blocked with keep-outs;\
  $one_net within one routed net; [llength $new] others"
if {[llength $new]} {
  set routed_names {}
  dict for {name -} $routed {
    dict set routed_names [string map {\\ {}} $name] 1
  }
  lassign [eco_plan_next $results $new $routed_names] added released
  eco_fail_violations $new $added $released $drc_report
}
if {![design_is_routed]} {
  utl::error FLW 1208 "the ECO route left unrouted nets"
}
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log
if {[check_antennas]} {
  utl::error FLW 1209 "antenna violations after the ECO route"
}

# FILL
# The start's fill goes back wherever it does not overlap a cell that the
# edit placed or moved; the gaps that the change left are filled afresh.
set boxes {}
foreach inst [$block getInsts] {
  if {[dict exists $placed [string map {\\ {}} [$inst getName]]]} {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set db [ord::get_db]
set handle [open $results/6_0_eco_fill.txt]
set restored 0
set dropped 0
while {[gets $handle line] >= 0} {
  lassign [split $line "\t"] name master_name x y orient
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 1210 "no fill master $master_name"
  }
  set right [expr {$x + [$master getWidth]}]
  set top [expr {$y + [$master getHeight]}]
  set free 1
  foreach box $boxes {
    lassign $box left bottom box_right box_top
    if {$left < $right && $box_right > $x && $bottom < $top && $box_top > $y} {
      set free 0
      break
    }
  }
  if {!$free} {
    incr dropped
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
close $handle
utl::info FLW 1211 "$restored fill cells of the start put back, $dropped left out where the change stands"
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $results/6_1_fill.odb
write_sdc -no_timestamp $results/6_1_fill.sdc
