set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  utl::error FLW 1140 "one corner per session, not '$corner'"
}
read_db $::env(RAE_ODB)

# The tech LEF gives the cut layers no resistance. The flow's databases
# carry the platform's via figures (setRC.tcl) from synthesis on. One
# without them would be extracted with every via as a short.
set via [[ord::get_db_tech] findLayer V1]
if {[$via getResistance] <= 0} {
  utl::error FLW 1141 "$::env(RAE_ODB) has no via resistance on V1"
}

define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RAE_HANDOFF_SPEF)
