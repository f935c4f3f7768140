set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  utl::error FLW 1143 "one corner per session, not '$corner'"
}
foreach lib $::env(${corner}_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RAE_ODB)
read_sdc $::env(RAE_HANDOFF_MODEL_SDC)
read_spef $::env(RAE_HANDOFF_PREFIX)_$corner.spef

# The model counts the clock from the port, without source latency.
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model $::env(RAE_HANDOFF_MODEL)
