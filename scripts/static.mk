STATIC_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLAT_JOBS ?= 2
FLAT_CORNERS ?= SS FF

.PHONY: slvt-share ir-split flat-timing view-gap

# SLVT SHARE
# Set SLVT_SLICE_DB or SLVT_TOP_DB to judge another database than the flow's 6_final.odb.
slvt-share:
	openroad -no_init -no_splash -threads 1 -exit $(STATIC_SCRIPTS)/slvt_share.tcl

# IR SPLIT
ir-split:
	python3 $(STATIC_SCRIPTS)/ir_split.py

# FLAT TIMING
# Each corner and mode is a session of its own, FLAT_JOBS at once with one thread each.
flat-timing:
	python3 $(STATIC_SCRIPTS)/flat_timing.py --jobs $(FLAT_JOBS) --corners $(FLAT_CORNERS) $(FLAT_OPTIONS)

# VIEW GAP
# The slice's views against its netlist, output by output, at SS and FF, with
# the early derate that the top's constraints give the views.
view-gap:
	python3 $(STATIC_SCRIPTS)/view_gap.py $(VIEW_GAP_OPTIONS)
