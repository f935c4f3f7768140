.PHONY: top-bumps top-synth top-floorplan top-global-place top-place top-timing check-top-place clean-top
.PHONY: top-grid-drop top-cts top-grt top-route top-final top-gds top-slice-latency top-clean-route
.PHONY: top-eco top-eco-round top-eco-fix top-eco-fix-round top-eco-rules top-eco-rules-round top-eco-setup top-eco-close top-eco-wires top-slice-input-slew

# TOP
# ORFS reruns a stage only when its database inputs change. A stage whose own
# hook scripts changed in content is removed first (rae_restart), so that the
# run restarts there.
TOP_SCRIPTS = $(RAE_ROOT)/flow/scripts
top_restart = $(call rae_restart,$(TOP_RESULTS)/$(1),$(2))

# Synthesis reads the slow corner alone, so that it needs no fast view of the
# slice (CI has only the slow one).
top-synth:
	$(TOP_ORFS) synth 'DONT_USE_CELLS=$(RAE_DONT_USE_SYNTH)' CORNERS=

top-floorplan: top-synth
	$(TOP_ORFS) floorplan 'DONT_USE_CELLS=$(RAE_DONT_USE)'

top-global-place: top-floorplan
	$(call top_restart,3_3_place_gp.odb,$(addprefix $(TOP_SCRIPTS)/,top_global_place.tcl scan_stitch.tcl synchronizers.tcl))
	$(TOP_ORFS) $(TOP_RESULTS)/3_3_place_gp.odb 'DONT_USE_CELLS=$(RAE_DONT_USE)'

top-place: top-global-place
	$(TOP_ORFS) place place_repair_timing 'DONT_USE_CELLS=$(RAE_DONT_USE)'

top-timing: top-place
	$(TOP_ORFS) run RUN_SCRIPT=$(RAE_ROOT)/flow/scripts/report_timing.tcl \
	  RUN_LOG_NAME_STEM=3_timing RAE_ODB=$(TOP_RESULTS)/3_6_place_repair_timing.odb SIGNOFF_MODE=func

# CLOCK TREE
# The flow's tree step reads 3_place.odb, which is the placement before its
# setup repair. The repaired placement takes its place whenever it is newer.
top-cts: top-place $(TOP_WORK)/slice_latency.tcl
	$(call top_restart,4_1_cts.odb,$(TOP_WORK)/slice_latency.tcl $(addprefix $(TOP_SCRIPTS)/,top_pre_cts.tcl top_post_cts.tcl))
	if [ $(TOP_RESULTS)/3_6_place_repair_timing.odb -nt $(TOP_RESULTS)/3_place.odb ]; then \
	  cp $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_RESULTS)/3_place.odb; \
	fi
	$(TOP_ORFS) cts 'DONT_USE_CELLS=$(RAE_DONT_USE_HOLD)'

# The slice's own insertion delay, from its clock pin to the mean of its
# registers, at each corner of the top's tree. The top's trunk to the slice
# pins is made early by this much.
SLICE_LATENCY_ODB = $(SLICE_RESULTS)/6_final.odb
SLICE_LATENCY_SPEF = $(SLICE_RESULTS)/6_final.spef

$(TOP_WORK)/slice_latency.tcl: $(SLICE_LATENCY_ODB)
	$(MAKE) -f $(RAE_ROOT)/flow/flow.mk top-slice-latency

top-slice-latency:
	rm -f $(TOP_WORK)/slice_latency.tcl
	for corner in WC BC; do \
	  $(TOP_ORFS) run RUN_SCRIPT=$(RAE_ROOT)/flow/scripts/top_slice_latency.tcl \
	    RUN_LOG_NAME_STEM=top_latency_$$corner CORNER=$$corner \
	    RAE_ODB=$(SLICE_LATENCY_ODB) RAE_SPEF=$(SLICE_LATENCY_SPEF) \
	    RAE_LATENCY_FILE=$(TOP_WORK)/slice_latency.tcl SIGNOFF_MODE=func $(SLICE_VT) || exit 1; \
	done

# ROUTING
top-grt: top-cts
	$(call top_restart,5_1_grt.odb,$(addprefix $(TOP_SCRIPTS)/,top_pre_grt.tcl top_post_grt.tcl))
	$(TOP_ORFS) grt 'DONT_USE_CELLS=$(RAE_DONT_USE_HOLD)'

top-route: top-grt
	$(TOP_ORFS) route 'DONT_USE_CELLS=$(RAE_DONT_USE_HOLD)'

top-clean-route:
	$(TOP_ORFS) clean_route

# FINISHING
# The slice's GDS is merged into the top's.
# The final stage mends hold by threshold swaps, some to RVT, so it and every
# later session on the top's database read RVT too, and the typical corner,
# as the slice's final stage does.
TOP_FINAL_ARGS = $(SLICE_VT) 'CORNERS=WC TC BC'
top-final: top-route
	$(call top_restart,6_1_fill.odb,$(addprefix $(TOP_SCRIPTS)/,unique_names.tcl top_final.tcl slice_hold_vt.tcl top_setup_vt.tcl top_final_report.tcl))
	$(TOP_ORFS) finish 'DONT_USE_CELLS=$(RAE_DONT_USE_HOLD)' $(TOP_FINAL_ARGS)

top-gds: top-final

# ECO
# A last round on the routed top, in a variant of its own (top_eco.tcl): its
# database takes the place of the fill stage's, and the final stage then runs
# on it as usual. TOP_ECO_SOURCE names the results that it starts from.
TOP_ECO_SOURCE = $(TOP_RESULTS)
TOP_ECO_VARIANT = eco
TOP_ECO_RESULTS = $(TOP_WORK)/results/asap7/rae_top/$(TOP_ECO_VARIANT)
TOP_ECO_ORFS = $(TOP_ORFS) FLOW_VARIANT=$(TOP_ECO_VARIANT)
top-eco: top-final
	$(MAKE) -f $(RAE_ROOT)/flow/flow.mk top-eco-round

top-eco-round:
	$(call rae_restart,$(TOP_ECO_RESULTS)/6_1_fill.odb,$(TOP_SCRIPTS)/top_eco.tcl $(TOP_ECO_SOURCE)/6_1_fill.odb)
	if [ ! -f $(TOP_ECO_RESULTS)/6_1_fill.odb ]; then \
	  cp $(TOP_ECO_SOURCE)/6_1_fill.odb $(TOP_ECO_RESULTS)/6_0_eco_in.odb && \
	  cp $(TOP_ECO_SOURCE)/6_1_fill.sdc $(TOP_ECO_RESULTS)/6_0_eco_in.sdc && \
	  cp $(TOP_ECO_SOURCE)/1_2_yosys.v $(TOP_ECO_SOURCE)/1_2_yosys.sdc $(TOP_ECO_RESULTS)/ && \
	  $(TOP_ECO_ORFS) run RUN_SCRIPT=$(TOP_SCRIPTS)/top_eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	    'DONT_USE_CELLS=$(RAE_DONT_USE_HOLD)' $(TOP_FINAL_ARGS) && \
	  cp $(TOP_ECO_RESULTS)/6_1_fill.sdc $(TOP_ECO_RESULTS)/6_final.sdc || exit 1; \
	fi
	$(TOP_ECO_ORFS) do-6_report do-gds 'DONT_USE_CELLS=$(RAE_DONT_USE_HOLD)' $(TOP_FINAL_ARGS)

# A second round of the same stage on the first one's routed database, with
# wider margins for the drift of a whole detailed route (top_eco.tcl, MARGINS):
# clock pins to 40 ps at TC, slew repair to 20% under the limit, hold to
# 15 ps. (A round that added only a few cells and kept every other wire,
# top-15, stopped in detailed routing on a pin without an access point, as
# top-12 had.)
TOP_FIX_SOURCE = $(TOP_ECO_RESULTS)
TOP_FIX_VARIANT = eco_fix
TOP_FIX_RESULTS = $(TOP_WORK)/results/asap7/rae_top/$(TOP_FIX_VARIANT)
TOP_FIX_ORFS = $(TOP_ORFS) FLOW_VARIANT=$(TOP_FIX_VARIANT)
TOP_FIX_MARGINS = RAE_ECO_CLOCK_SLEW=40 RAE_ECO_SLEW_MARGIN=20 RAE_ECO_HOLD_MARGIN=15
top-eco-fix: top-eco
	$(MAKE) -f $(RAE_ROOT)/flow/flow.mk top-eco-fix-round

top-eco-fix-round:
	$(call rae_restart,$(TOP_FIX_RESULTS)/6_1_fill.odb,$(TOP_SCRIPTS)/top_eco.tcl $(TOP_FIX_SOURCE)/6_1_fill.odb)
	if [ ! -f $(TOP_FIX_RESULTS)/6_1_fill.odb ]; then \
	  cp $(TOP_FIX_SOURCE)/6_1_fill.odb $(TOP_FIX_RESULTS)/6_0_eco_in.odb && \
	  cp $(TOP_FIX_SOURCE)/6_1_fill.sdc $(TOP_FIX_RESULTS)/6_0_eco_in.sdc && \
	  cp $(TOP_FIX_SOURCE)/1_2_yosys.v $(TOP_FIX_SOURCE)/1_2_yosys.sdc $(TOP_FIX_RESULTS)/ && \
	  $(TOP_FIX_ORFS) run RUN_SCRIPT=$(TOP_SCRIPTS)/top_eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	    'DONT_USE_CELLS=$(RAE_DONT_USE_HOLD)' $(TOP_FINAL_ARGS) $(TOP_FIX_MARGINS) && \
	  cp $(TOP_FIX_RESULTS)/6_1_fill.sdc $(TOP_FIX_RESULTS)/6_final.sdc || exit 1; \
	fi
	$(TOP_FIX_ORFS) do-6_report do-gds 'DONT_USE_CELLS=$(RAE_DONT_USE_HOLD)' $(TOP_FINAL_ARGS)

# A third round for the design rules only, on the second one's routed
# database (top_eco_rules.tcl): nets near or over the slew or capacitance
# limit on extracted parasitics are repaired, and only they are routed again,
# over every other wire (top_eco_route.tcl). When that route stops on a pin
# without an access point (DRT-1231), the pin's net loses its wire too and
# the route starts again, up to TOP_RULES_ATTEMPTS times. The pins so found
# (6_0_eco_access.txt) belong to the edited database and are dropped with it.
TOP_RULES_SOURCE = $(TOP_FIX_RESULTS)
# The slice's views that the top reads (flow/rae_top/config.mk).
RAE_SLICE_VIEWS ?= $(SLICE_WORK)/results/asap7/rae_slice/base
TOP_RULES_VARIANT = eco_rules
TOP_RULES_RESULTS = $(TOP_WORK)/results/asap7/rae_top/$(TOP_RULES_VARIANT)
TOP_RULES_LOGS = $(TOP_WORK)/logs/asap7/rae_top/$(TOP_RULES_VARIANT)
TOP_RULES_ORFS = $(TOP_ORFS) FLOW_VARIANT=$(TOP_RULES_VARIANT)
TOP_RULES_ATTEMPTS = 8
TOP_RULES_MARGINS =
top-eco-rules: top-eco-fix
	$(MAKE) -f $(RAE_ROOT)/flow/flow.mk top-eco-rules-round

top-eco-rules-round:
	$(call rae_restart,$(TOP_RULES_RESULTS)/6_0_eco_edit.odb,$(TOP_SCRIPTS)/top_eco_rules.tcl $(TOP_SCRIPTS)/top_eco.tcl $(TOP_RULES_SOURCE)/6_1_fill.odb $(RAE_SLICE_VIEWS)/rae_slice_WC.lib)
	if [ ! -f $(TOP_RULES_RESULTS)/6_0_eco_edit.odb ]; then \
	  rm -f $(TOP_RULES_RESULTS)/6_1_fill.odb $(TOP_RULES_RESULTS)/6_0_eco_access.txt && \
	  cp $(TOP_RULES_SOURCE)/6_1_fill.odb $(TOP_RULES_RESULTS)/6_0_eco_in.odb && \
	  cp $(TOP_RULES_SOURCE)/6_1_fill.sdc $(TOP_RULES_RESULTS)/6_0_eco_in.sdc && \
	  cp $(TOP_RULES_SOURCE)/1_2_yosys.v $(TOP_RULES_SOURCE)/1_2_yosys.sdc $(TOP_RULES_RESULTS)/ && \
	  cat /dev/null $(wildcard $(TOP_RULES_SOURCE)/6_0_vt_swaps.txt $(TOP_RULES_SOURCE)/6_0_setup_swaps.txt) \
	    > $(TOP_RULES_RESULTS)/6_0_eco_in_swaps.txt && \
	  $(TOP_RULES_ORFS) run RUN_SCRIPT=$(TOP_SCRIPTS)/top_eco_rules.tcl RUN_LOG_NAME_STEM=6_0_eco_rules \
	    'DONT_USE_CELLS=$(RAE_DONT_USE_HOLD)' $(TOP_FINAL_ARGS) $(TOP_RULES_MARGINS) || exit 1; \
	fi
	$(call rae_restart,$(TOP_RULES_RESULTS)/6_1_fill.odb,$(TOP_SCRIPTS)/top_eco_route.tcl $(TOP_RULES_RESULTS)/6_0_eco_edit.odb)
	if [ ! -f $(TOP_RULES_RESULTS)/6_1_fill.odb ]; then \
	  for attempt in $$(seq 1 $(TOP_RULES_ATTEMPTS)); do \
	    $(TOP_RULES_ORFS) run RUN_SCRIPT=$(TOP_SCRIPTS)/top_eco_route.tcl RUN_LOG_NAME_STEM=6_0_eco_route_$$attempt \
	      'DONT_USE_CELLS=$(RAE_DONT_USE_HOLD)' $(TOP_FINAL_ARGS) && break; \
	    pins=$$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' \
	      $(TOP_RULES_LOGS)/6_0_eco_route_$$attempt.log | sort -u); \
	    if [ -z "$$pins" ] || [ $$attempt = $(TOP_RULES_ATTEMPTS) ]; then exit 1; fi; \
	    echo "route attempt $$attempt stopped on DRT-1231 at $$pins"; \
	    echo "$$pins" >> $(TOP_RULES_RESULTS)/6_0_eco_access.txt; \
	  done; \
	  test -f $(TOP_RULES_RESULTS)/6_1_fill.odb || exit 1; \
	  cp $(TOP_RULES_RESULTS)/6_1_fill.sdc $(TOP_RULES_RESULTS)/6_final.sdc || exit 1; \
	fi
	$(TOP_RULES_ORFS) do-6_report do-gds 'DONT_USE_CELLS=$(RAE_DONT_USE_HOLD)' $(TOP_FINAL_ARGS)

# A fourth round, the same stage on the third one's routed database, for the
# paths into the slices that the slices' views now read as their paths do
# (flow/slice.mk, slice-views): u_slice3 is clocked four delay buffers later
# (top_eco_rules.tcl, SLICE CLOCK OFFSETS), every path under 10 ps of setup
# is repaired, and then every path under 5 ps of hold. With those views on top-16's final database, setup into
# u_slice3 read -82.2 ps at WC and hold into it +151.0 ps at BC; u_slice0
# read -45.2 ps and +3.4 ps, so it keeps its clock.
TOP_SETUP_VARIANT = eco_setup
TOP_SETUP_MARGINS = RAE_ECO_SETUP_MARGIN=10 RAE_ECO_HOLD_MARGIN=5 RAE_ECO_SLICE_DELAYS=u_slice3:4
top-eco-setup: top-eco-rules
	$(MAKE) -f $(RAE_ROOT)/flow/flow.mk top-eco-rules-round TOP_RULES_SOURCE=$(TOP_RULES_RESULTS) \
	  TOP_RULES_VARIANT=$(TOP_SETUP_VARIANT) "TOP_RULES_MARGINS=$(TOP_SETUP_MARGINS)"

# A fifth round on the fourth one's routed database, after that round's
# final stage had left four paths into u_slice0 at -21.3 ps of setup at WC
# (top-18): every path under 25 ps of setup, then every path under 5 ps of
# hold. The rounds start from the previous round's final swaps
# (6_0_eco_in_swaps.txt).
TOP_CLOSE_VARIANT = eco_close
TOP_CLOSE_MARGINS = RAE_ECO_SETUP_MARGIN=25 RAE_ECO_HOLD_MARGIN=5
top-eco-close: top-eco-setup
	$(MAKE) -f $(RAE_ROOT)/flow/flow.mk top-eco-rules-round \
	  TOP_RULES_SOURCE=$(TOP_WORK)/results/asap7/rae_top/$(TOP_SETUP_VARIANT) \
	  TOP_RULES_VARIANT=$(TOP_CLOSE_VARIANT) "TOP_RULES_MARGINS=$(TOP_CLOSE_MARGINS)"

# A sixth round on the fifth one's routed database for the one pin that
# repair_design had left over the slew limit since the third round (an ICG
# enable 88 um from its driver, 403.6 ps at top-19's end): design rules at
# the limit itself, the long two-pin nets' buffers (top_eco_rules.tcl), and
# hold to 5 ps.
TOP_WIRES_VARIANT = eco_wires
TOP_WIRES_MARGINS = RAE_ECO_SELECT_MARGIN=0 RAE_ECO_HOLD_MARGIN=5
top-eco-wires: top-eco-close
	$(MAKE) -f $(RAE_ROOT)/flow/flow.mk top-eco-rules-round \
	  TOP_RULES_SOURCE=$(TOP_WORK)/results/asap7/rae_top/$(TOP_CLOSE_VARIANT) \
	  TOP_RULES_VARIANT=$(TOP_WIRES_VARIANT) "TOP_RULES_MARGINS=$(TOP_WIRES_MARGINS)"

# The slice inputs' transitions for the slice's views
# (constraints/rae_slice_input_slew.sdc, top_slice_input_slew.tcl), from the
# final database of a routed top: TOP_SLEW_VARIANT, named TOP_SLEW_RUN in the
# file. Run by hand after a top run, and committed.
TOP_SLEW_VARIANT = eco_rules
TOP_SLEW_RUN = $(TOP_SLEW_VARIANT)
top-slice-input-slew:
	$(TOP_ORFS) FLOW_VARIANT=$(TOP_SLEW_VARIANT) run RUN_SCRIPT=$(TOP_SCRIPTS)/top_slice_input_slew.tcl \
	  RUN_LOG_NAME_STEM=6_slice_input_slew 'DONT_USE_CELLS=$(RAE_DONT_USE_HOLD)' $(TOP_FINAL_ARGS) RAE_TOP_RUN=$(TOP_SLEW_RUN)

# Supply drop at the table RAMs on the global placement, for a grid variant
# (TOP_GRID, by default the committed grid) against the floorplan's own.
TOP_GRID = $(TOP_SCRIPTS)/top_pdn.tcl
top-grid-drop: top-global-place
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_SCRIPTS)/top_grid_drop.tcl RUN_LOG_NAME_STEM=3_grid_drop_floorplan \
	  RAE_ODB=$(TOP_RESULTS)/3_3_place_gp.odb RAE_PDN= RAE_DROP_PREFIX=$(TOP_RESULTS)/3_grid_drop_floorplan
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_SCRIPTS)/top_grid_drop.tcl RUN_LOG_NAME_STEM=3_grid_drop_variant \
	  RAE_ODB=$(TOP_RESULTS)/3_3_place_gp.odb RAE_PDN=$(TOP_GRID) RAE_DROP_PREFIX=$(TOP_RESULTS)/3_grid_drop_variant

# CHECKS
check-top-place:
	for mode in flow func shift; do \
	  $(TOP_ORFS) run RUN_SCRIPT=$(RAE_ROOT)/flow/scripts/check_placed.tcl \
	    RUN_LOG_NAME_STEM=3_check_$$mode RAE_ODB=$(TOP_RESULTS)/3_3_place_gp.odb SIGNOFF_MODE=$$mode || exit 1; \
	  grep -E '$(RAE_NOT_FOUND)' $(TOP_LOGS)/3_check_$$mode.log; test $$? -eq 1 || exit 1; \
	done
	$(TOP_ORFS) run RUN_SCRIPT=$(RAE_ROOT)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=3_check_floorplan RAE_ODB=$(TOP_RESULTS)/3_3_place_gp.odb SIGNOFF_MODE=func

clean-top:
	rm -rf $(TOP_WORK)

# Power sources of signoff/rae_top.toml, from the floorplan's M9 straps. The
# committed sources must equal the written ones.
top-bumps: top-floorplan
	$(TOP_ORFS) run RUN_SCRIPT=$(RAE_ROOT)/flow/scripts/top_bumps.tcl RUN_LOG_NAME_STEM=2_bumps \
	  RAE_ODB=$(TOP_RESULTS)/2_floorplan.odb RAE_BUMPS=$(TOP_RESULTS)/2_bumps.toml
	sed -n '/^sources\.VDD = \[/,/^\]/p; /^sources\.VSS = \[/,/^\]/p' $(RAE_ROOT)/signoff/rae_top.toml | \
	  diff - $(TOP_RESULTS)/2_bumps.toml
