.PHONY: check-top-floorplan top-bumps top-synth top-floorplan top-global-place top-place top-timing check-top-place clean-top
.PHONY: top-grid-drop top-cts top-grt top-route top-final top-gds top-slice-latency top-clean-route
.PHONY: top-close top-close-pass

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
	$(call top_restart,5_1_grt.odb,$(addprefix $(TOP_SCRIPTS)/,top_pre_grt.tcl top_post_grt.tcl clock_clone.tcl))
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
# Hold paths into or out of a slice keep a margin of their own through the
# views, in the closure's repair and in the final stage's threshold swaps
# (floorplan notes, section Closure).
TOP_BOUNDARY_HOLD_MARGIN = 12
TOP_FINAL_ARGS = $(SLICE_VT) 'CORNERS=WC TC BC' RAE_BOUNDARY_HOLD_MARGIN=$(TOP_BOUNDARY_HOLD_MARGIN)
TOP_FINAL_SCRIPTS = $(addprefix $(TOP_SCRIPTS)/,unique_names.tcl top_final.tcl slice_hold_vt.tcl top_setup_vt.tcl top_final_report.tcl)
top-final: top-route
	$(call top_restart,6_1_fill.odb,$(TOP_FINAL_SCRIPTS))
	$(TOP_ORFS) finish 'DONT_USE_CELLS=$(RAE_DONT_USE_HOLD)' $(TOP_FINAL_ARGS)

top-gds: top-final

# CLOSURE
# One stage on the routed top, in a variant of its own (top_close.tcl): port
# registers, the slice reset register and clock pins over 45 ps at TC are
# mended, and nets near or over a design rule, the data nets of setup and
# hold paths under their margins, and hold paths across the slice boundary
# under theirs, are repaired on extracted parasitics; only the nets touched
# are routed again, over
# every other wire (top_close_route.tcl). When that route stops on a pin
# without an access point (DRT-1231), the pin's net loses its wire too and
# the route starts again, up to TOP_CLOSE_ATTEMPTS times. The pins so found
# (6_0_close_access.txt) belong to the edited database and are dropped with
# it. The final stage then runs on the closed database as usual.
# Margins: setup 25 ps and hold 5 ps, as the ECO rounds of top-19 and top-20
# needed. The boundary's hold margin comes with the final stage's arguments,
# so that every pass repairs to it.
# The stage runs five times, the fourth with its own edit (the shift pass
# below). Its repairs are judged on placement estimates for
# the nets that they create, and on top-21 those nets, rerouted over every
# kept wire in the crowded centre gap, came out at up to 0.5 fF/um, twice
# the estimate: setup fell from -6.0 ps after the edits to -84.7 ps after the
# final stage. The second pass (close2) starts from the first one's routed,
# extracted and finished result; it read -69.1 ps after its final stage.
# The third pass (close3) starts from the second's and inserts nothing for
# setup or slew (RAE_CLOSE_SIZE_ONLY, close_sizing.tcl): registers that
# launch into a slice under the setup margin move to an earlier leaf of
# their clock gate nearby, cells are sized on the extracted wires to a
# setup margin of 10 ps and under 90% of each slew limit, and hold is
# repaired to its margins as before.
# On top-21, close3 read -7.9 ps at WC after its final stage, on four tag
# registers into u_slice3 that it had moved by the shift needed alone. On
# top-22 the views read the tag inputs of u_slice3 and u_slice2 short by up
# to 57 ps at WC after close2 (their launch registers sit on the late leaves
# of u_steer's east gate, and some have no earlier leaf within 40 um), while
# their outputs kept over 240 ps and their inputs over 55 ps of hold at BC.
# So the shift pass (top_skew.tcl) clocks each slice whose inputs keep less
# than 10 ps of setup later by delay buffers ahead of its trunk buffer, as
# the tree step does on placement parasitics, within its outputs' setup and
# its inputs' hold at the boundary's margin. The last pass (close4) sizes
# and retaps again on the shift pass's result, with a cushion of 15 ps on
# each move.
TOP_CLOSE_VARIANT = close4
TOP_CLOSE_SIZE_MARGINS = RAE_CLOSE_SIZE_ONLY=1 RAE_CLOSE_SETUP_MARGIN=10 RAE_CLOSE_HOLD_MARGIN=5
TOP_CLOSE_FROM = $(TOP_RESULTS)
TOP_CLOSE_RESULTS = $(TOP_WORK)/results/asap7/rae_top/$(TOP_CLOSE_VARIANT)
TOP_CLOSE_LOGS = $(TOP_WORK)/logs/asap7/rae_top/$(TOP_CLOSE_VARIANT)
TOP_CLOSE_ORFS = $(TOP_ORFS) FLOW_VARIANT=$(TOP_CLOSE_VARIANT)
TOP_CLOSE_ATTEMPTS = 8
# The edit script of a pass: top_close.tcl, or top_skew.tcl for the shift pass.
TOP_CLOSE_EDIT = top_close.tcl
TOP_CLOSE_MARGINS = RAE_CLOSE_SETUP_MARGIN=25 RAE_CLOSE_HOLD_MARGIN=5
# The slice's views that the top reads (flow/rae_top/config.mk).
RAE_SLICE_VIEWS ?= $(SLICE_WORK)/results/asap7/rae_slice/base
top-close: top-final
	$(MAKE) -f $(RAE_ROOT)/flow/flow.mk top-close-pass TOP_CLOSE_VARIANT=close TOP_CLOSE_FROM=$(TOP_RESULTS)
	$(MAKE) -f $(RAE_ROOT)/flow/flow.mk top-close-pass TOP_CLOSE_VARIANT=close2 \
	  TOP_CLOSE_FROM=$(TOP_WORK)/results/asap7/rae_top/close
	$(MAKE) -f $(RAE_ROOT)/flow/flow.mk top-close-pass TOP_CLOSE_VARIANT=close3 \
	  TOP_CLOSE_FROM=$(TOP_WORK)/results/asap7/rae_top/close2 'TOP_CLOSE_MARGINS=$(TOP_CLOSE_SIZE_MARGINS)'
	$(MAKE) -f $(RAE_ROOT)/flow/flow.mk top-close-pass TOP_CLOSE_VARIANT=shift \
	  TOP_CLOSE_FROM=$(TOP_WORK)/results/asap7/rae_top/close3 TOP_CLOSE_EDIT=top_skew.tcl \
	  'TOP_CLOSE_MARGINS=RAE_SKEW_SETUP_MARGIN=10'
	$(MAKE) -f $(RAE_ROOT)/flow/flow.mk top-close-pass TOP_CLOSE_VARIANT=close4 \
	  TOP_CLOSE_FROM=$(TOP_WORK)/results/asap7/rae_top/shift 'TOP_CLOSE_MARGINS=$(TOP_CLOSE_SIZE_MARGINS) RAE_CLOSE_RETAP_CUSHION=15'

top-close-pass:
	mkdir -p $(TOP_CLOSE_RESULTS)
	echo "$(TOP_CLOSE_MARGINS) $(TOP_FINAL_ARGS)" > $(TOP_CLOSE_RESULTS)/6_0_close_margins.txt
	$(call rae_restart,$(TOP_CLOSE_RESULTS)/6_0_close_edit.odb,$(addprefix $(TOP_SCRIPTS)/,$(TOP_CLOSE_EDIT) top_extract.tcl long_wires.tcl close_sizing.tcl) $(TOP_CLOSE_RESULTS)/6_0_close_margins.txt $(TOP_CLOSE_FROM)/6_1_fill.odb $(wildcard $(TOP_CLOSE_FROM)/6_0_vt_swaps.txt $(TOP_CLOSE_FROM)/6_0_setup_swaps.txt) $(RAE_SLICE_VIEWS)/rae_slice_WC.lib)
	if [ ! -f $(TOP_CLOSE_RESULTS)/6_0_close_edit.odb ]; then \
	  rm -f $(TOP_CLOSE_RESULTS)/6_1_fill.odb $(TOP_CLOSE_RESULTS)/6_0_close_access.txt && \
	  cp $(TOP_CLOSE_FROM)/6_1_fill.odb $(TOP_CLOSE_RESULTS)/6_0_close_in.odb && \
	  cp $(TOP_CLOSE_FROM)/6_1_fill.sdc $(TOP_CLOSE_RESULTS)/6_0_close_in.sdc && \
	  cp $(TOP_CLOSE_FROM)/1_2_yosys.v $(TOP_CLOSE_FROM)/1_2_yosys.sdc $(TOP_CLOSE_RESULTS)/ && \
	  cat /dev/null $(wildcard $(TOP_CLOSE_FROM)/6_0_vt_swaps.txt $(TOP_CLOSE_FROM)/6_0_setup_swaps.txt) \
	    > $(TOP_CLOSE_RESULTS)/6_0_close_in_swaps.txt && \
	  $(TOP_CLOSE_ORFS) run RUN_SCRIPT=$(TOP_SCRIPTS)/$(TOP_CLOSE_EDIT) RUN_LOG_NAME_STEM=6_0_close \
	    'DONT_USE_CELLS=$(RAE_DONT_USE_HOLD)' $(TOP_FINAL_ARGS) $(TOP_CLOSE_MARGINS) || exit 1; \
	fi
	$(call rae_restart,$(TOP_CLOSE_RESULTS)/6_1_fill.odb,$(TOP_SCRIPTS)/top_close_route.tcl $(TOP_CLOSE_RESULTS)/6_0_close_edit.odb)
	if [ ! -f $(TOP_CLOSE_RESULTS)/6_1_fill.odb ]; then \
	  for attempt in $$(seq 1 $(TOP_CLOSE_ATTEMPTS)); do \
	    $(TOP_CLOSE_ORFS) run RUN_SCRIPT=$(TOP_SCRIPTS)/top_close_route.tcl RUN_LOG_NAME_STEM=6_0_close_route_$$attempt \
	      'DONT_USE_CELLS=$(RAE_DONT_USE_HOLD)' $(TOP_FINAL_ARGS) && break; \
	    pins=$$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' \
	      $(TOP_CLOSE_LOGS)/6_0_close_route_$$attempt.log | sort -u); \
	    if [ -z "$$pins" ] || [ $$attempt = $(TOP_CLOSE_ATTEMPTS) ]; then exit 1; fi; \
	    echo "route attempt $$attempt stopped on DRT-1231 at $$pins"; \
	    echo "$$pins" >> $(TOP_CLOSE_RESULTS)/6_0_close_access.txt; \
	  done; \
	  test -f $(TOP_CLOSE_RESULTS)/6_1_fill.odb || exit 1; \
	  cp $(TOP_CLOSE_RESULTS)/6_1_fill.sdc $(TOP_CLOSE_RESULTS)/6_final.sdc || exit 1; \
	fi
	# The final stage, once for each routed database and final scripts: its GDS
	# is written last, so a stage stopped part-way runs again.
	$(call rae_restart,$(TOP_CLOSE_RESULTS)/6_final.gds,$(TOP_FINAL_SCRIPTS) $(TOP_CLOSE_RESULTS)/6_1_fill.odb)
	if [ ! -f $(TOP_CLOSE_RESULTS)/6_final.gds ]; then \
	  $(TOP_CLOSE_ORFS) do-6_report do-gds 'DONT_USE_CELLS=$(RAE_DONT_USE_HOLD)' $(TOP_FINAL_ARGS) || exit 1; \
	fi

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

# The floorplan checks on another database (CHECK_ODB), such as the final one.
check-top-floorplan:
	test -f $(CHECK_ODB) || { echo "no database $(CHECK_ODB)"; exit 1; }
	$(TOP_ORFS) run RUN_SCRIPT=$(RAE_ROOT)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=6_check_floorplan RAE_ODB=$(CHECK_ODB) SIGNOFF_MODE=func

clean-top:
	rm -rf $(TOP_WORK)

# Power sources of signoff/rae_top.toml, from the floorplan's M9 straps. The
# committed sources must equal the written ones.
top-bumps: top-floorplan
	$(TOP_ORFS) run RUN_SCRIPT=$(RAE_ROOT)/flow/scripts/top_bumps.tcl RUN_LOG_NAME_STEM=2_bumps \
	  RAE_ODB=$(TOP_RESULTS)/2_floorplan.odb RAE_BUMPS=$(TOP_RESULTS)/2_bumps.toml
	sed -n '/^sources\.VDD = \[/,/^\]/p; /^sources\.VSS = \[/,/^\]/p' $(RAE_ROOT)/signoff/rae_top.toml | \
	  diff - $(TOP_RESULTS)/2_bumps.toml

# HOLD THROUGH THE VIEWS
# Hold slack at listed top registers through the slice views, in a session
# of the closed top with three corners loaded (scripts/view_hold.tcl), to set
# beside flat timing's list of boundary paths under the margin. VIEW_HOLD_ENDS
# holds one register name a line.
VIEW_HOLD_ENDS =
VIEW_HOLD_OUT = $(RAE_ROOT)/build/stachk/view_hold.tsv
view-hold:
	test -s "$(VIEW_HOLD_ENDS)" || { echo "VIEW_HOLD_ENDS names no file of registers"; exit 1; }
	mkdir -p $(dir $(VIEW_HOLD_OUT))
	$(TOP_ORFS) FLOW_VARIANT=$(TOP_CLOSE_VARIANT) run RUN_SCRIPT=$(RAE_ROOT)/scripts/view_hold.tcl \
	  RUN_LOG_NAME_STEM=view_hold $(TOP_FINAL_ARGS) NUM_CORES=4 'DONT_USE_CELLS=$(RAE_DONT_USE_HOLD)' \
	  RAE_VIEW_HOLD_ENDS=$(abspath $(VIEW_HOLD_ENDS)) RAE_VIEW_HOLD_OUT=$(VIEW_HOLD_OUT)
	test -s $(VIEW_HOLD_OUT)
