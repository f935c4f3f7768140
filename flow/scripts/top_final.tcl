source $::env(RAE_SCRIPTS)/unique_names.tcl

# SUPPLY LAYERS
# The platform gives M8 and M9 no resistance, which stops the drop analysis
# (PSM-0021). The values are those of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1

# M8 AND M9 MESH
# Sign-off of top-9 read 3.10% of static drop on VDD and 3.25% on VSS, at
# the middle of the slices, against the top's 2.5% share: at its 0.4 ohm a
# square a 1.6 um strap of M8 or M9 has 0.25 ohm/um, and each rail had one
# strap of each layer every 21.6 um. A second pair of straps on M8 and M9
# between the first halves that; on top-9's final database it took the drop
# to 2.03% on VDD and 2.30% on VSS (signoff --only ir). No signal is routed
# above M7, so the straps are added here, on the routed top, where they move
# no wire. The bumps stay on the first straps (signoff/rae_top.toml).
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name mesh -voltage_domains CORE
add_pdn_stripe -grid mesh -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 14.8
add_pdn_stripe -grid mesh -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 14.8
add_pdn_connect -grid mesh -layers {M7 M8}
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch {0.114 0.114}
pdngen

# HOLD BY THRESHOLD VOLTAGE
# Clock pins over 55 ps at TC get a faster driver, then hold is mended by
# threshold swaps on the routed and extracted top, in a session of its own,
# as on the slice.
source $::env(RAE_SCRIPTS)/slice_hold_vt.tcl

# SETUP AND SLEW BY THRESHOLD VOLTAGE
# After the hold mend: endpoints under 5 ps of setup and pins over the slew
# limit get faster thresholds in place, short of the hold margin.
source $::env(RAE_SCRIPTS)/top_setup_vt.tcl
