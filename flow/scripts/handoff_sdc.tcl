# The constraint file picks the register nearest the mean clock arrival as
# the reference of every port budget. With all corners loaded it is the one
# nearest the mean at every corner, so one file serves each corner.
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env(${corner}_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(RAE_ODB)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RAE_HANDOFF_PREFIX)_$corner.spef
}

set ::clock_tree_built 1
read_sdc $::env(RAE_SDC)
write_sdc -no_timestamp $::env(RAE_HANDOFF_SDC)
