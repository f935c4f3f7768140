.PHONY: check-slice-floorplan slice-synth slice-floorplan slice-global-place slice-place slice-abstract slice-timing
.PHONY: slice-cts slice-grt slice-route slice-final slice-gds slice-views slice-clocks
.PHONY: slice-views-write slice-views-corners slice-views-ci slice-views-ci-abstract ci-slice-place check-slice-place clean-slice

# SLICE
# ORFS reruns a stage only when its database inputs change. A stage whose own
# hook scripts changed in content is removed first (rae_restart), so that the
# run restarts there.
SLICE_SCRIPTS = $(RAE_ROOT)/flow/scripts
slice_restart = $(call rae_restart,$(1),$(2))

slice-synth:
	$(SLICE_ORFS) synth 'DONT_USE_CELLS=$(RAE_DONT_USE_SYNTH)'

slice-floorplan: slice-synth
	$(SLICE_ORFS) floorplan 'DONT_USE_CELLS=$(RAE_DONT_USE)'

slice-global-place: slice-floorplan
	$(call slice_restart,$(SLICE_RESULTS)/3_3_place_gp.odb,$(addprefix $(SLICE_SCRIPTS)/,slice_global_place.tcl scan_stitch.tcl synchronizers.tcl))
	$(SLICE_ORFS) $(SLICE_RESULTS)/3_3_place_gp.odb 'DONT_USE_CELLS=$(RAE_DONT_USE)'

# Placement ends with a setup repair on the legal placement, which the
# timing figures and the abstract are taken from. ORFS builds the tree from
# 3_place.odb, so the repaired database takes that name.
slice-place: slice-global-place
	$(SLICE_ORFS) place place_repair_timing 'DONT_USE_CELLS=$(RAE_DONT_USE)'
	test $(SLICE_RESULTS)/3_place.odb -nt $(SLICE_RESULTS)/3_6_place_repair_timing.odb || \
	  cp $(SLICE_RESULTS)/3_6_place_repair_timing.odb $(SLICE_RESULTS)/3_place.odb

# The tree's hooks read the constraints again, so they count as its inputs.
# From the tree on, hold repair may use the delay cells (RAE_DONT_USE_HOLD):
# with buffers alone slice-6 took 16,731 hold buffers, and its detailed route
# was bound by M2 (3 h 40 min on ten threads).
slice-cts: slice-place
	$(call slice_restart,$(SLICE_RESULTS)/4_1_cts.odb,$(addprefix $(SLICE_SCRIPTS)/,slice_pre_cts.tcl post_cts.tcl) $(RAE_ROOT)/constraints/rae_slice.sdc)
	$(SLICE_ORFS) cts 'DONT_USE_CELLS=$(RAE_DONT_USE_HOLD)'

slice-grt: slice-cts
	$(call slice_restart,$(SLICE_RESULTS)/5_1_grt.odb,$(SLICE_SCRIPTS)/slice_pre_grt.tcl)
	$(SLICE_ORFS) $(SLICE_RESULTS)/5_1_grt.odb 'DONT_USE_CELLS=$(RAE_DONT_USE_HOLD)'

slice-route: slice-grt
	$(SLICE_ORFS) route 'DONT_USE_CELLS=$(RAE_DONT_USE_HOLD)'

# The final stage mends hold by threshold swaps, some to RVT, so it and every
# later session on the slice's database read RVT too (SLICE_VT); the final
# stage also reads the typical corner, which sign-off judges as well.
SLICE_VT = 'ASAP7_USE_VT=LVT SLVT RVT'
slice-final: slice-route
	$(call slice_restart,$(SLICE_LOGS)/6_report.log,$(addprefix $(SLICE_SCRIPTS)/,unique_names.tcl slice_pre_final.tcl slice_hold_vt.tcl slice_final.tcl))
	$(SLICE_ORFS) finish 'DONT_USE_CELLS=$(RAE_DONT_USE_HOLD)' $(SLICE_VT) 'CORNERS=WC TC BC'

slice-gds: slice-final

# Clock arrivals at both corners, on the routed slice by default.
CLOCKS_STAGE = 6_final
slice-clocks:
	for corner in WC BC; do \
	  $(SLICE_ORFS) run RUN_SCRIPT=$(SLICE_SCRIPTS)/slice_clocks.tcl RUN_LOG_NAME_STEM=$(CLOCKS_STAGE)_clocks_$$corner \
	    RAE_ODB=$(SLICE_RESULTS)/$(CLOCKS_STAGE).odb RAE_SPEF=$(wildcard $(SLICE_RESULTS)/$(CLOCKS_STAGE).spef) \
	    RAE_CORNER=$$corner SIGNOFF_MODE=func $(SLICE_VT) || exit 1; \
	done

slice-timing: slice-place
	$(SLICE_ORFS) run RUN_SCRIPT=$(RAE_ROOT)/flow/scripts/report_timing.tcl \
	  RUN_LOG_NAME_STEM=3_timing RAE_ODB=$(SLICE_RESULTS)/3_6_place_repair_timing.odb SIGNOFF_MODE=func

# The top reads the placed slice through a LEF abstract and a Liberty model at
# the slow corner. The model is written from the placed SDC without its
# driving cells, which would otherwise be counted into every arc.
slice-abstract: slice-place
	cp $(SLICE_RESULTS)/3_6_place_repair_timing.odb $(SLICE_RESULTS)/3_9_view.odb
	grep -v '^set_driving_cell' $(SLICE_RESULTS)/3_place.sdc > $(SLICE_RESULTS)/3_9_view.sdc
	$(SLICE_ORFS) do-generate_abstract ABSTRACT_SOURCE=3_9_view CORNERS=WC

# Views of the routed slice: the LEF abstract and a Liberty model at each
# corner, each written in a session of its own, since with several corners
# loaded every model gets the slow clock-to-output.
# The models' setup and hold constraints are scalars, computed at the input
# transitions of the SDC that they are written from. The slow model, which
# the top's setup is judged by, is written at the slice's input transition
# budget (SLICE_INPUT_SLEW, derived in the floorplan notes); the typical and
# fast ones at none, which reads their hold short.
# write_timing_model computes those constraints against the slice's latest
# and earliest clock arrival; a session of its own for each corner
# (slice_view_constraints.tcl) computes them from the inputs' paths, and
# scripts/slice_view_patch.py puts them into the model, with the budget as
# each input's max_transition, so that the top is held to it.
SLICE_INPUT_SLEW = $(RAE_ROOT)/constraints/rae_slice_input_slew.sdc
slice-views: slice-final
	$(MAKE) -f $(RAE_ROOT)/flow/flow.mk slice-views-write

# The views are written again only when their inputs' content changes, since
# the top's flow reads them and starts again from synthesis when they are newer.
SLICE_VIEW_INPUTS = $(addprefix $(SLICE_RESULTS)/,6_final.odb 6_final.spef 6_final.sdc) $(SLICE_INPUT_SLEW) \
  $(RAE_ROOT)/flow/scripts/slice_view_constraints.tcl $(RAE_ROOT)/scripts/slice_view_patch.py
slice-views-write:
	$(call rae_restart,$(SLICE_RESULTS)/rae_slice_BC.lib,$(SLICE_VIEW_INPUTS))
	if [ ! -f $(SLICE_RESULTS)/rae_slice_BC.lib ]; then \
	  $(MAKE) -f $(RAE_ROOT)/flow/flow.mk slice-views-corners; \
	fi

slice-views-corners:
	cp $(SLICE_RESULTS)/6_final.odb $(SLICE_RESULTS)/6_9_view.odb
	cp $(SLICE_RESULTS)/6_final.spef $(SLICE_RESULTS)/6_9_view.spef
	for corner in WC TC BC; do \
	  grep -v '^set_driving_cell' $(SLICE_RESULTS)/6_final.sdc > $(SLICE_RESULTS)/6_9_view.sdc && \
	  if [ $$corner = WC ]; then cat $(SLICE_INPUT_SLEW) >> $(SLICE_RESULTS)/6_9_view.sdc; fi && \
	  $(SLICE_ORFS) do-generate_abstract ABSTRACT_SOURCE=6_9_view CORNERS=$$corner $(SLICE_VT) && \
	  test -s $(SLICE_RESULTS)/rae_slice_$$corner.lib && \
	  $(SLICE_ORFS) run RUN_SCRIPT=$(RAE_ROOT)/flow/scripts/slice_view_constraints.tcl \
	    RUN_LOG_NAME_STEM=6_9_view_constraints_$$corner CORNERS=$$corner $(SLICE_VT) && \
	  python3 $(RAE_ROOT)/scripts/slice_view_patch.py $(SLICE_INPUT_SLEW) \
	    $(SLICE_RESULTS)/rae_slice_$${corner}_constraints.tsv $(SLICE_RESULTS)/rae_slice_$$corner.lib || \
	    { rm -f $(SLICE_RESULTS)/rae_slice_BC.lib; exit 1; }; \
	done

# Views of the slice from its CI placement, for the top's synthesis and early
# checks in CI: pins and arcs are all that those read.
slice-views-ci:
	cp $(SLICE_WORK)/results/asap7/rae_slice/ci/3_3_place_gp.odb $(SLICE_WORK)/results/asap7/rae_slice/ci/3_9_view.odb
	grep -v '^set_driving_cell' $(SLICE_WORK)/results/asap7/rae_slice/ci/2_floorplan.sdc > $(SLICE_WORK)/results/asap7/rae_slice/ci/3_9_view.sdc
	$(MAKE) -f $(RAE_ROOT)/flow/flow.mk SLICE_VARIANT=ci slice-views-ci-abstract

slice-views-ci-abstract:
	for corner in WC TC BC; do \
	  $(SLICE_ORFS) do-generate_abstract ABSTRACT_SOURCE=3_9_view CORNERS=$$corner || exit 1; \
	  test -s $(SLICE_RESULTS)/rae_slice_$$corner.lib || exit 1; \
	done

# CI
# Synthesis to global placement of the slice, then the placement and
# floorplan checks. A constraint that matches nothing is caught in the log of
# each mode's session. The CI variant places without timing-driven
# iterations, which take half of the run and change nothing that is checked,
# and skips the stage reports, which take two minutes of the placement with
# both corners loaded.
ci-slice-place:
	$(MAKE) -f $(RAE_ROOT)/flow/flow.mk slice-global-place check-slice-place \
	  SLICE_VARIANT=ci 'SLICE_VARIANT_ARGS=GPL_TIMING_DRIVEN=0 SKIP_REPORT_METRICS=1'

check-slice-place:
	for mode in flow func shift; do \
	  $(SLICE_ORFS) run RUN_SCRIPT=$(RAE_ROOT)/flow/scripts/check_placed.tcl \
	    RUN_LOG_NAME_STEM=3_check_$$mode RAE_ODB=$(SLICE_RESULTS)/3_3_place_gp.odb SIGNOFF_MODE=$$mode || exit 1; \
	  grep -E '$(RAE_NOT_FOUND)' $(SLICE_LOGS)/3_check_$$mode.log; test $$? -eq 1 || exit 1; \
	done
	$(SLICE_ORFS) run RUN_SCRIPT=$(RAE_ROOT)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=3_check_floorplan RAE_ODB=$(SLICE_RESULTS)/3_3_place_gp.odb SIGNOFF_MODE=func

# The floorplan checks on another database (CHECK_ODB), such as the final one.
check-slice-floorplan:
	test -f $(CHECK_ODB) || { echo "no database $(CHECK_ODB)"; exit 1; }
	$(SLICE_ORFS) run RUN_SCRIPT=$(RAE_ROOT)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=6_check_floorplan RAE_ODB=$(CHECK_ODB) SIGNOFF_MODE=func

clean-slice:
	rm -rf $(SLICE_WORK)
