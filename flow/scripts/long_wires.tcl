# Pins of one kind of design-rule check (max_slew, max_capacitance) over
# their limit, as the report names them.
proc violators {kind} {
  sta::redirect_string_begin
  report_check_types -$kind -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  return $pins
}

# repair_design sizes its buffering on placement estimates of each wire and
# can leave the only load of a long two-pin net over the slew limit
# (u_merge/g_slice[2].g_buffer[2].g_quarter[1].u_gate.u_icg/ENA, 403.6 ps at
# the end of top-18 and top-19, driven by a BUFx5 88 um away). Each such pin
# over the limit gets a BUFx6f halfway along its net. Call it before the
# parasitics are set up: with them, insert_buffer stopped on EST-0104.
proc buffer_long_wires {prefix} {
  set count 0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach name [violators max_slew] {
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $loads] != 1 || [llength $driver] != 1} {
      continue
    }
    set from [[sta::sta_to_db_inst [$driver instance]] getBBox]
    set to [[sta::sta_to_db_inst [$pin instance]] getBBox]
    set x [expr {([$from xMin] + [$to xMin]) / 2.0 / $dbu}]
    set y [expr {([$from yMin] + [$to yMin]) / 2.0 / $dbu}]
    insert_buffer -net [get_full_name $net] -load_pins $pin -buffer_cell BUFx6f_ASAP7_75t_L \
      -location [list $x $y] -buffer_name $prefix -net_name $prefix
    utl::info FLW 1027 [format "a BUFx6f at (%.1f, %.1f) ahead of %s" $x $y $name]
    incr count
  }
  return $count
}
