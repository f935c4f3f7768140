source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_close_in.odb 6_0_close_in.sdc
source $::env(RAE_SCRIPTS)/unique_names.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_close.spef
