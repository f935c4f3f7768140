# ECO 1 on the routed slice, as cell edits for eco_edit.tcl. Resynthesis
# restructures all of slice_lines, so a copy of the patched netlist's cones
# would add thousands of cells. The change is made by hand at the two
# module outputs that it alters instead:
#   alloc_valid = alloc_valid_a & (general_ok | look_origin == 0)
#   admit       = admit_a & (general_ok | admit_ready)
# where general_ok = slots_used < 60 and slots_used is stat_rob_used. The
# old drivers (an inverter and an AO21) become NOR2 stages, so that neither
# path gains a stage. Inside slice_lines, synthesis also reads alloc_valid
# from the inverter's input and from a second copy of its logic
# (u_lines/_12338_); their loads take the new function too. The check in
# eco_check.py proves every endpoint against the patched netlist.

proc eco1_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 1301 "ECO 1: no net $name"
  }
  return $net
}

proc eco1_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  utl::error FLW 1302 "ECO 1: net [$net getName] has no driver"
}

proc eco1_pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 1303 "ECO 1: [$inst getName]/$pin is open"
  }
  return [$net getName]
}

proc eco1_centre {nets} {
  set x 0
  set y 0
  foreach name $nets {
    set box [[eco1_driver [eco1_net $name]] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / [llength $nets]}] [expr {$y / [llength $nets]}]]
}

# INPUTS
# stat_rob_used leaves through output buffers, so its bits are read ahead of them.
set used {}
for {set bit 0} {$bit < 7} {incr bit} {
  set port [[ord::get_db_block] findBTerm "stat_rob_used\[$bit\]"]
  if {$port eq "NULL"} {
    utl::error FLW 1304 "ECO 1: no port stat_rob_used\[$bit\]"
  }
  set buffer [eco1_driver [$port getNet]]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    utl::error FLW 1305 "ECO 1: stat_rob_used\[$bit\] is driven by [[$buffer getMaster] getName]"
  }
  lappend used [eco1_pin_net $buffer A]
}
set origin {}
for {set bit 0} {$bit < 7} {incr bit} {
  lappend origin [[eco1_net "look_origin\\\[$bit\\\]"] getName]
}
set ready_driver [eco1_driver [eco1_net admit_ready]]
if {![string match OAI21x* [[$ready_driver getMaster] getName]]} {
  utl::error FLW 1308 "ECO 1: admit_ready is driven by [[$ready_driver getMaster] getName], not an OAI21"
}
set ready_a1 [eco1_pin_net $ready_driver A1]
set ready_a2 [eco1_pin_net $ready_driver A2]
set ready_b [eco1_pin_net $ready_driver B]
set alloc_copy [eco1_net u_lines/_12338_]

set alloc_driver [eco1_driver [eco1_net alloc_valid]]
if {![string match INVx* [[$alloc_driver getMaster] getName]]} {
  utl::error FLW 1306 "ECO 1: alloc_valid is driven by [[$alloc_driver getMaster] getName], not an inverter"
}
set alloc_inner [eco1_pin_net $alloc_driver A]
set admit_driver [eco1_driver [eco1_net admit]]
if {![string match AO21x* [[$admit_driver getMaster] getName]]} {
  utl::error FLW 1307 "ECO 1: admit is driven by [[$admit_driver getMaster] getName], not an AO21"
}
set admit_a1 [eco1_pin_net $admit_driver A1]
set admit_a2 [eco1_pin_net $admit_driver A2]
set admit_b [eco1_pin_net $admit_driver B]

# EDITS
set patch [open $results/6_0_eco_patch.tsv w]
foreach net {top_used general_ok general_n low_origin high_origin origin_zero hold_alloc keep_alloc alloc_n
              alloc_copy hold_admit admit_n} {
  puts $patch "N\t${prefix}_net_$net"
}
proc eco1_cell {patch name master pins location} {
  upvar prefix prefix
  puts $patch [join [list I ${prefix}_$name $master {*}$location] "\t"]
  foreach {pin net} $pins {
    puts $patch [join [list C ${prefix}_$name $pin $net] "\t"]
  }
}
set here [eco1_centre [lrange $used 2 6]]
eco1_cell $patch top_used AND4x1_ASAP7_75t_L [list A [lindex $used 5] B [lindex $used 4] \
  C [lindex $used 3] D [lindex $used 2] Y ${prefix}_net_top_used] $here
eco1_cell $patch general_ok NOR2x1_ASAP7_75t_L [list A [lindex $used 6] B ${prefix}_net_top_used \
  Y ${prefix}_net_general_ok] $here

set here [eco1_centre [list $alloc_inner]]
eco1_cell $patch low_origin OR4x1_ASAP7_75t_L [list A [lindex $origin 0] B [lindex $origin 1] \
  C [lindex $origin 2] D [lindex $origin 3] Y ${prefix}_net_low_origin] $here
eco1_cell $patch high_origin OR3x1_ASAP7_75t_L [list A [lindex $origin 4] B [lindex $origin 5] \
  C [lindex $origin 6] Y ${prefix}_net_high_origin] $here
eco1_cell $patch origin_zero NOR2x1_ASAP7_75t_L [list A ${prefix}_net_low_origin B ${prefix}_net_high_origin \
  Y ${prefix}_net_origin_zero] $here
eco1_cell $patch hold_alloc NOR2x1_ASAP7_75t_L [list A ${prefix}_net_general_ok B ${prefix}_net_origin_zero \
  Y ${prefix}_net_hold_alloc] $here
eco1_cell $patch alloc_valid NOR2x2_ASAP7_75t_L [list A $alloc_inner B ${prefix}_net_hold_alloc \
  Y alloc_valid] $here
eco1_cell $patch alloc_n OR2x2_ASAP7_75t_L [list A $alloc_inner B ${prefix}_net_hold_alloc \
  Y ${prefix}_net_alloc_n] $here
foreach iterm [[eco1_net $alloc_inner] getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ne $alloc_driver} {
    puts $patch [join [list C [[$iterm getInst] getName] [[$iterm getMTerm] getName] ${prefix}_net_alloc_n] "\t"]
  }
}
eco1_cell $patch keep_alloc OR2x2_ASAP7_75t_L [list A ${prefix}_net_general_ok B ${prefix}_net_origin_zero \
  Y ${prefix}_net_keep_alloc] $here
set copy_loads {}
foreach iterm [$alloc_copy getITerms] {
  if {[$iterm isInputSignal]} {
    lappend copy_loads $iterm
  }
}
eco1_cell $patch alloc_copy AND2x2_ASAP7_75t_L [list A [$alloc_copy getName] B ${prefix}_net_keep_alloc \
  Y ${prefix}_net_alloc_copy] [eco1_centre [list [$alloc_copy getName]]]
foreach iterm $copy_loads {
  puts $patch [join [list C [[$iterm getInst] getName] [[$iterm getMTerm] getName] ${prefix}_net_alloc_copy] "\t"]
}

# admit_ready comes late and drives eight loads, so the hold term is taken
# from its OAI21's inputs: ~(general_ok | admit_ready) = general_n & (A1 | A2) & B.
set here [eco1_centre [list $admit_a1 $admit_b]]
eco1_cell $patch general_n OR2x2_ASAP7_75t_L [list A [lindex $used 6] B ${prefix}_net_top_used \
  Y ${prefix}_net_general_n] $here
eco1_cell $patch hold_admit OA211x2_ASAP7_75t_L [list A1 $ready_a1 A2 $ready_a2 B $ready_b \
  C ${prefix}_net_general_n Y ${prefix}_net_hold_admit] $here
eco1_cell $patch admit_n AOI21x1_ASAP7_75t_L [list A1 $admit_a1 A2 $admit_a2 B $admit_b \
  Y ${prefix}_net_admit_n] $here
eco1_cell $patch admit NOR2x2_ASAP7_75t_L [list A ${prefix}_net_admit_n B ${prefix}_net_hold_admit \
  Y admit] $here

puts $patch "R\t[$alloc_driver getName]"
puts $patch "R\t[$admit_driver getName]"
close $patch
