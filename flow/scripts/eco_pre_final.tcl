# The slice's own final hooks, then setup and slew mended by threshold swaps
# in place, as on the top. An ECO's new logic is repaired on placement
# estimates, and ECO 1's admission path read -30.1 ps at WC once routed
# where the edit had read +50.4 ps.
source $::env(RAE_SCRIPTS)/slice_pre_final.tcl
source $::env(RAE_SCRIPTS)/top_setup_vt.tcl
