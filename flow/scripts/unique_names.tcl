# NET NAMES APART FROM INSTANCES
# insert_buffer was given one prefix for a buffer and its output net
# (hold_mend, clk_trunk_*, clk_delay, gate_delay), and it numbers both from
# the same counter, so some nets carry the name of an instance. Verilog has one
# name space for the instances and nets of a module, so the written netlist
# would not compile. Each such net is renamed with a suffix before the final
# database, DEF and netlist are written. A port's net keeps its name.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} {
    continue
  }
  if {[llength [$net getBTerms]]} {
    utl::error FLW 991 "port net $name has the name of an instance"
  }
  set new "${name}_net"
  set index 0
  while {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
    set new "${name}_net[incr index]"
  }
  $net rename $new
  incr renamed
}
utl::info FLW 990 "$renamed nets renamed apart from instances of the same name"
