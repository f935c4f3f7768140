set root [file normalize [file join [file dirname [info script]] ..]]
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out [file normalize $::env(FLAT_OUT)]
file mkdir $out
set summary [open [file join $out summary.tsv] w]

proc figure {name value} {
  puts $::summary "$name\t$value"
  flush $::summary
  puts [format "FIGURE %-32s %s" $name $value]
}

set started [clock milliseconds]
proc stamp {step} {
  puts [format "STEP %-20s %.1f s" $step [expr {([clock milliseconds] - $::started) / 1000.0}]]
}

proc ps {seconds} {
  format %.1f [sta::time_sta_ui $seconds]
}

# Runs a read and returns what it printed, so that a name the netlist lacks fails here.
proc quiet_read {args} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $args} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    error "[lindex $args 0] failed: $message"
  }
  return $text
}

# LIBRARIES
suppress_msg 1212
set lib_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
set liberty_dir [file join $out liberty]
file mkdir $liberty_dir
foreach flavour {L SL R} {
  foreach stem {AO_%sVT_%s_nldm_211120.lib.gz INVBUF_%sVT_%s_nldm_220122.lib.gz OA_%sVT_%s_nldm_211120.lib.gz
                SIMPLE_%sVT_%s_nldm_211120.lib.gz} {
    read_liberty [file join $lib_dir asap7sc7p5t_[format $stem $flavour $corner]]
  }

  # The clock gate's falling arc has a when condition that disables its default arc, so that a gate held open
  # (SE at 1 in shift) passes no rising edge and its registers go untimed. We read a copy without that condition.
  set name asap7sc7p5t_SEQ_${flavour}VT_${corner}_nldm_220123.lib
  set stream [open [file join $lib_dir $name]]
  set text [read $stream]
  close $stream
  regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
  set stream [open [file join $liberty_dir $name] w]
  puts -nonewline $stream $text
  close $stream
  read_liberty [file join $liberty_dir $name]
}

# The RAMs have a typical view only, which serves every corner.
foreach macro {fakeregfile_128x64 fakeram_256x64 fakeram7_64x256} {
  read_liberty [file join $lib_dir $macro.lib]
}
stamp libraries

# NETLISTS
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_SLICE_NETLIST)
link_design -no_black_boxes rae_top

set slices [lsort [lmap cell [get_cells -filter "ref_name == rae_slice" *] { get_full_name $cell }]]
if {![llength $slices]} {
  error "the top netlist holds no rae_slice instance"
}
foreach slice $slices {
  if {[get_property [get_cells $slice] is_hierarchical] != 1} {
    error "$slice is bound to a library cell, not to the slice netlist"
  }
}
# The slice that holds a pin, or top.
proc owner {pin} {
  foreach slice $::slices {
    if {[string match $slice/* [get_full_name $pin]]} {
      return $slice
    }
  }
  return top
}
figure slice_instances [llength $slices]
figure cells [llength [get_cells -hierarchical *]]
stamp netlists

# PARASITICS
proc read_parasitics {file args} {
  if {![file readable $file]} {
    error "no parasitics file $file"
  }
  set stream [open $file]
  set divider /
  while {[gets $stream line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      break
    }
  }
  close $stream
  sta::set_path_divider $divider
  set text [quiet_read read_spef {*}$args $file]
  sta::set_path_divider /
  set missing [regexp -all -line {(?i)not found|unknown|no net|no instance|no pin} $text]
  if {$missing} {
    error "$missing names in $file are not in the netlist"
  }
}

read_parasitics $::env(FLAT_TOP_SPEF)
set slice_spefs $::env(FLAT_SLICE_SPEFS)
foreach slice $slices {
  if {![dict exists $slice_spefs $slice]} {
    error "no parasitics given for $slice"
  }
  read_parasitics [dict get $slice_spefs $slice] -path $slice
}
stamp parasitics

# CONSTRAINTS
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner

# The slice's own constraints give its RAMs 10% derates, since they have a typical view only. They are set
# ahead of the SDC, whose global derates leave them standing, so that the delays are found once.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]
# PORT BUDGETS
# The constraints count every port budget from the register nearest the mean
# clock arrival (sign-off's at_mean_arrival). The top's flow, its sign-off and
# its hand-off constraints read the slices and the RAMs as macros, whose
# registers are left out of that mean. Read flat, the slices' registers would
# join it: on top-22's first closure pass the mean of clk at SS moved from
# 711.2 ps (the clock pins outside the slices) to 670.4 ps, and every input's
# hold budget 41 ps early with it. So sign-off's helper is sourced here once, its list of
# registers keeps the top's own (not a slice's, not a RAM's), and the
# constraints are read without their first line, which sources the helper
# again.
cd $root
set sdc_lines [split [read [set stream [open constraints/rae_top.sdc]]] \n]
close $stream
set helper {source /opt/signoff/sdc.tcl}
if {[string trim [lindex $sdc_lines 0]] ne $helper} {
  error "constraints/rae_top.sdc does not begin with '$helper'"
}
source /opt/signoff/sdc.tcl
if {[info commands ::clock_arrival::latencies] eq ""} {
  error "sign-off's SDC helper has no ::clock_arrival::latencies"
}
rename ::clock_arrival::latencies ::clock_arrival::latencies_flat
proc ::clock_arrival::latencies {{skip {}}} {
  set found {}
  set left 0
  dict for {clock pins} [latencies_flat $skip] {
    dict for {pin corners} $pins {
      if {[owner $pin] ne "top" || [string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
        incr left
        continue
      }
      dict set found $clock $pin $corners
    }
  }
  if {!$left || ![dict size $found]} {
    error "port budgets: $left clock pins left out and [dict size $found] clocks kept; the register list is not the flat one"
  }
  puts "port budgets: $left clock pins of the slices and RAMs left out of the mean arrival"
  return $found
}
set sdc_copy [file join $out rae_top_top_mean.sdc]
set stream [open $sdc_copy w]
puts $stream [join [lrange $sdc_lines 1 end] \n]
close $stream
read_sdc $sdc_copy

foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    error "clock [get_name $clock] is not propagated"
  }
}
stamp constraints

# ANNOTATION
# A driver with nothing to load (a tree's dummy load, an unread input bit) has no parasitics and is left out.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [sta::get_port_pin [get_ports $name]]
  }
  set net [$pin net]
  if {$net eq "NULL"} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] || [llength [get_ports -quiet -filter "direction == output" [get_full_name $net]]]} {
    lappend unannotated $name
  }
}
figure unannotated_loaded_drivers [llength $unannotated]
foreach name [lrange $unannotated 0 19] {
  puts "unannotated: $name"
}
stamp annotation

# WHOLE BLOCK
figure setup_wns_ps [ps [sta::worst_slack_cmd max]]
figure setup_tns_ps [ps [sta::total_negative_slack_cmd max]]
figure hold_wns_ps [ps [sta::worst_slack_cmd min]]
figure hold_tns_ps [ps [sta::total_negative_slack_cmd min]]
stamp slack
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} \
  -digits 1 > [file join $out setup.rpt]
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} \
  -digits 1 > [file join $out hold.rpt]
stamp reports

# SLICE BOUNDARY
# Paths into the slices are searched through their input pins and put under the slice that they end in.
# Paths out of them are searched through their output pins and put under the slice that they start in.
set inputs {}
set outputs {}
foreach slice $slices {
  set pins [get_pins -filter "name != clk" $slice/*]
  lappend inputs {*}[get_pins -filter "direction == input" $pins]
  lappend outputs {*}[get_pins -filter "direction == output" $pins]
}

sta::set_report_path_format full_clock_expanded
set limit 2000
foreach {side check} {max setup min hold} {
  foreach {class pins end_of_path} [list into $inputs endpoint from $outputs startpoint] {
    set worst {}
    set under {}
    set ends [find_timing_paths -through $pins -path_delay $side -group_path_count $limit -endpoint_path_count 1 \
                -unique_paths_to_endpoint -sort_by_slack]
    foreach end $ends {
      set slice [owner [get_property $end $end_of_path]]
      if {$slice ne "top" && (![dict exists $worst $slice] || [$end slack] < [[dict get $worst $slice] slack])} {
        dict set worst $slice $end
      }
      # Every hold path at the boundary under the plan's margin, listed.
      if {$slice ne "top" && $check eq "hold" && [ps [$end slack]] < $::env(FLAT_BOUNDARY_HOLD_PS)} {
        dict lappend under $slice [list [get_full_name [get_property $end startpoint]] \
          [get_full_name [get_property $end endpoint]] [ps [$end slack]]]
      }
    }
    if {$check eq "hold"} {
      set listing [open [file join $out hold_${class}_under_margin.tsv] w]
      puts $listing "slice\tstartpoint\tendpoint\tslack_ps"
      foreach slice $slices {
        set rows [expr {[dict exists $under $slice] ? [dict get $under $slice] : {}}]
        figure ${check}_${class}_${slice}_under_margin [llength $rows]
        foreach row $rows {
          puts $listing "$slice\t[join $row \t]"
        }
      }
      close $listing
    }

    # A slice missing from a full list of paths lies above the list's last slack.
    set floor none
    if {[llength $ends] >= $limit} {
      set floor ">=[ps [tcl::mathfunc::max {*}[lmap end $ends { $end slack }]]]"
    }
    foreach slice $slices {
      if {![dict exists $worst $slice]} {
        figure ${check}_${class}_${slice}_ps $floor
        continue
      }
      set end [dict get $worst $slice]
      figure ${check}_${class}_${slice}_ps [ps [$end slack]]
      sta::redirect_file_begin [file join $out ${check}_${class}_${slice}.rpt]
      sta::report_path_end $end
      sta::redirect_file_end
    }
  }
  stamp boundary_$check
}

# CLOCK ARRIVALS
# Latest rising arrival of clk at every register's clock pin, for the top's
# own registers and for each slice's, in mode func: insertion delay (mean),
# spread, and each slice's mean against the top's. Registers of apb_pclk are
# counted apart.
if {$mode eq "func"} {
  set arrivals {}
  set unclocked 0
  set other_clock 0
  foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_cells -of_objects $pin]
    if {![regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
      continue
    }
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {![llength $clocks]} {
      incr unclocked
      continue
    }
    if {"clk" ni $clocks} {
      incr other_clock
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      incr unclocked
      continue
    }
    dict lappend arrivals [owner $pin] $arrival
  }
  figure clock_unclocked_registers $unclocked
  figure clock_other_registers $other_clock
  foreach group [concat top $slices] {
    if {![dict exists $arrivals $group]} {
      figure clock_${group}_registers 0
      continue
    }
    set values [dict get $arrivals $group]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set means $group $mean
    figure clock_${group}_registers [llength $values]
    figure clock_${group}_insertion_ps [format %.1f $mean]
    figure clock_${group}_spread_ps [format %.1f [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
  }
  foreach slice $slices {
    if {[dict exists $means $slice] && [dict exists $means top]} {
      figure clock_${slice}_offset_ps [format %.1f [expr {[dict get $means $slice] - [dict get $means top]}]]
    }
  }
  stamp clocks
}

close $summary
puts "FLAT TIMING DONE $corner $mode"
