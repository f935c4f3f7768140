source $::env(SCRIPTS_DIR)/util.tcl

set corner $::env(CORNERS)
foreach lib $::env(${corner}_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RAE_ODB)

# Fill, tap and other cells without function stay out of the netlist.
write_verilog -remove_cells [find_physical_only_masters] $::env(RAE_HANDOFF_NETLIST)

if {[info exists ::env(RAE_HANDOFF_LEF)] && $::env(RAE_HANDOFF_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(RAE_HANDOFF_LEF)
}
