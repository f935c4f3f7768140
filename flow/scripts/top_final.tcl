source $::env(RAE_SCRIPTS)/unique_names.tcl

# SUPPLY LAYERS
# The platform gives M8 and M9 no resistance, which stops the drop analysis
# (PSM-0021). The values are those of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1

# HOLD BY THRESHOLD VOLTAGE
# Clock pins over 55 ps at TC get a faster driver, then hold is mended by
# threshold swaps on the routed and extracted top, in a session of its own,
# as on the slice.
source $::env(RAE_SCRIPTS)/slice_hold_vt.tcl
