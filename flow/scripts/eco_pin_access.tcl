source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_edit.odb 6_0_eco_edit.sdc

set access_args ""
append_env_var access_args dbProcessNode -db_process_node 1
append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
pin_access {*}$access_args

write_db $::env(RESULTS_DIR)/6_0_eco_pins.odb
