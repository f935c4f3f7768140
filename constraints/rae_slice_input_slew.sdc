# SLICE INPUT TRANSITION BUDGET (ps)
# Every data and control input of rae_slice, at WC. The slice's slow view is
# written at it, and every view gives each input this max_transition, so
# that the top's repair is held to it. Derived in the floorplan notes,
# section Slice input transitions.
set_input_transition 250 [all_inputs -no_clocks]
