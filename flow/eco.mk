.PHONY: eco eco-rtl eco-synth eco-compare eco-edit eco-route eco-route-rae_slice eco-route-rae_top eco-final eco-check

# FUNCTIONAL ECO
# An RTL change carried into a routed level in a variant of its own, without
# a new placement: the patched RTL is synthesized as the level's own was, its
# netlist is compared with the start's (eco_compare.py), the database gets
# the differing logic beside its loads with every other cell locked
# (eco_patch.py, eco_edit.tcl), only the touched nets are routed
# (eco_route.tcl), and the final stage runs as usual.
# The level (rae_slice or rae_top), the result's variant (never base), the
# patch (paths from the root, a/rtl/...) and the patched copy of rtl/.
ECO_LEVEL = rae_slice
ECO_VARIANT =
ECO_PATCH =
ECO_RTL = $(ECO_WORK)/eco/$(ECO_VARIANT)/rtl
ECO_START_rae_slice = $(SLICE_WORK)/results/asap7/rae_slice/base
ECO_START_rae_top = $(TOP_WORK)/results/asap7/rae_top/$(TOP_CLOSE_VARIANT)
ECO_START = $(ECO_START_$(ECO_LEVEL))
# Cell edits written by hand (a Tcl file that writes 6_0_eco_patch.tsv), in
# place of the cones copied from the patched netlist.
ECO_SCRIPT =

ECO_WORK = $(RAE_ROOT)/build/flow/$(ECO_LEVEL)
ECO_RESULTS = $(ECO_WORK)/results/asap7/$(ECO_LEVEL)/$(ECO_VARIANT)
ECO_LOGS = $(ECO_WORK)/logs/asap7/$(ECO_LEVEL)/$(ECO_VARIANT)
ECO_REPORTS = $(ECO_WORK)/reports/asap7/$(ECO_LEVEL)/$(ECO_VARIANT)
ECO_ORFS = $(RAE_ORFS) DESIGN_CONFIG=$(RAE_ROOT)/flow/$(ECO_LEVEL)/config.mk FLOW_VARIANT=$(ECO_VARIANT)
ECO_SCRIPTS = $(RAE_ROOT)/flow/scripts

# LEVELS
# The sources follow each level's config.mk, with the patched copy of rtl/.
ECO_SOURCES_rae_slice = $(filter-out %/rae_clock_gate.sv,$(wildcard $(ECO_RTL)/*.sv)) \
  $(wildcard $(ECO_RTL)/macros/*.sv) $(RAE_ROOT)/flow/cells/rae_clock_gate.sv
ECO_SOURCES_rae_top = $(filter-out %/rae_clock_gate.sv %/rae_slice.sv %/rae_fp32_add.sv $(ECO_RTL)/slice_%.sv, \
  $(wildcard $(ECO_RTL)/*.sv)) $(wildcard $(ECO_RTL)/macros/*.sv) $(RAE_ROOT)/flow/cells/rae_clock_gate.sv
ECO_SYNTH_ARGS_rae_slice =
ECO_SYNTH_ARGS_rae_top = CORNERS=
ECO_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_MACRO_LIBS_rae_slice = $(ECO_LIB_DIR)/fakeram7_64x256.lib
ECO_MACRO_LIBS_rae_top = $(ECO_LIB_DIR)/fakeregfile_128x64.lib $(ECO_LIB_DIR)/fakeram_256x64.lib \
  $(RAE_SLICE_VIEWS)/rae_slice_WC.lib
ECO_FINAL_ARGS = $(SLICE_VT) 'CORNERS=WC TC BC'
ECO_FINAL_ARGS_rae_slice = PRE_FINAL_REPORT_TCL=$(ECO_SCRIPTS)/eco_pre_final.tcl
ECO_FINAL_ARGS_rae_top = RAE_BOUNDARY_HOLD_MARGIN=$(TOP_BOUNDARY_HOLD_MARGIN)
# The top's port registers sit on clock leaves delayed or tapped early for
# the port budgets (top_post_grt.tcl, top_close.tcl); a new register takes
# its leaf from another register.
ECO_PATCH_ARGS_rae_slice =
ECO_PATCH_ARGS_rae_top = --tuned-port-clocks

# The kit's cell functions, read by the comparison and the patch.
ECO_LIBERTY = $(wildcard $(ECO_LIB_DIR)/asap7sc7p5t_*_[LRS]*VT_SS_nldm_2*.lib*)
ECO_SCAN_PORTS = 'scan_in*' 'scan_out*'

# At most this share (%) of the level's instances may be added, removed or moved.
ECO_SHARE = 2
# Detailed routing starts only with this much memory free (GB).
ECO_ROUTE_MEMORY = 24
ECO_ROUTE_ATTEMPTS = 8
ECO_ROUTE_ITERATIONS = 10

# Each step's time and peak memory, appended to the variant's log folder.
eco_timed = mkdir -p $(ECO_LOGS) && /usr/bin/time -a -o $(ECO_LOGS)/6_0_eco_steps.txt -f "$(1) %e s %M KB"

# A step's result is removed when the checksum of its inputs has changed, so
# that the step runs again. Unlike rae_restart, no input is touched: the
# start folder is read only.
eco_restart = for input in $(2); do test -f $$input || { echo "missing input $$input"; exit 1; }; done; \
  sum=$$(cat $(2) | sha256sum | cut -c1-64); \
  if [ "$$(cat $(1).inputs 2>/dev/null)" != "$$sum" ]; then \
    rm -f $(1); mkdir -p $(dir $(1)); echo $$sum > $(1).inputs; \
  fi

eco-check:
	test -n "$(ECO_VARIANT)" || { echo "ECO_VARIANT is not set"; exit 1; }
	test "$(ECO_VARIANT)" != base || { echo "the ECO never writes the base variant"; exit 1; }
	case "$(ECO_LEVEL)" in rae_slice|rae_top) ;; *) echo "unknown ECO_LEVEL $(ECO_LEVEL)"; exit 1;; esac
	for file in 6_final.odb 6_final.sdc 6_final.spef 1_2_yosys.v; do \
	  test -f $(ECO_START)/$$file || { echo "no $$file in $(ECO_START)"; exit 1; }; \
	done

# PATCHED RTL
eco-rtl: eco-check
	test -f "$(ECO_PATCH)" || { echo "no patch '$(ECO_PATCH)'"; exit 1; }
	rm -rf $(ECO_RTL)
	mkdir -p $(dir $(ECO_RTL))
	cp -r $(RAE_ROOT)/rtl $(ECO_RTL)
	patch -d $(ECO_RTL) -p2 --batch --forward < $(ECO_PATCH)

# SYNTHESIS
eco-synth: eco-check
	test -d $(ECO_RTL) || { echo "no patched RTL $(ECO_RTL)"; exit 1; }
	$(call eco_timed,synth) $(ECO_ORFS) synth 'DONT_USE_CELLS=$(RAE_DONT_USE_SYNTH)' \
	  'VERILOG_FILES=$(ECO_SOURCES_$(ECO_LEVEL))' $(ECO_SYNTH_ARGS_$(ECO_LEVEL))

# COMPARISON
eco-compare: eco-synth
	$(call eco_restart,$(ECO_RESULTS)/6_0_eco_compare.json,$(ECO_START)/1_2_yosys.v $(ECO_RESULTS)/1_2_yosys.v \
	  $(addprefix $(RAE_ROOT)/scripts/,eco_compare.py eco_netlist.py))
	test -f $(ECO_RESULTS)/6_0_eco_compare.json || { \
	  mkdir -p $(ECO_REPORTS) && \
	  $(call eco_timed,compare) python3 $(RAE_ROOT)/scripts/eco_compare.py --top $(ECO_LEVEL) \
	    --liberty $(ECO_LIBERTY) --macro-liberty $(ECO_MACRO_LIBS_$(ECO_LEVEL)) --scan-ports $(ECO_SCAN_PORTS) \
	    --start $(ECO_START)/1_2_yosys.v --patched $(ECO_RESULTS)/1_2_yosys.v --work $(ECO_RESULTS) \
	    --output $(ECO_RESULTS)/6_0_eco_compare.json --report $(ECO_REPORTS)/6_0_eco_compare.rpt; }

# DATABASE EDIT
# The start database, constraints and parasitics are copied in, so that the
# variant holds what its edit read.
eco-edit: eco-compare
	$(call eco_restart,$(ECO_RESULTS)/6_0_eco_edit.odb,$(ECO_RESULTS)/6_0_eco_compare.json $(ECO_START)/6_final.odb \
	  $(ECO_SCRIPTS)/eco_edit.tcl $(addprefix $(RAE_ROOT)/scripts/,eco_patch.py eco_check.py eco_netlist.py) $(ECO_SCRIPT))
	test -f $(ECO_RESULTS)/6_0_eco_edit.odb || { \
	  rm -f $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_0_eco_access.txt $(ECO_RESULTS)/6_0_eco_keepout.txt \
	    $(ECO_RESULTS)/6_0_eco_release.txt && \
	  cp $(ECO_START)/6_final.odb $(ECO_RESULTS)/6_0_eco_in.odb && \
	  cp $(ECO_START)/6_final.sdc $(ECO_RESULTS)/6_0_eco_in.sdc && \
	  cp $(ECO_START)/6_final.spef $(ECO_RESULTS)/6_0_eco_in.spef && \
	  $(call eco_timed,edit) $(ECO_ORFS) run RUN_SCRIPT=$(ECO_SCRIPTS)/eco_edit.tcl RUN_LOG_NAME_STEM=6_0_eco_edit \
	    'DONT_USE_CELLS=$(RAE_DONT_USE_HOLD)' $(ECO_FINAL_ARGS) RAE_ECO_SHARE=$(ECO_SHARE) \
	    RAE_ECO_PREFIX=$(subst -,_,$(ECO_VARIANT)) 'RAE_ECO_SCAN_PORTS=scan_in*,scan_out*' RAE_ECO_SCRIPT=$(ECO_SCRIPT) \
	    'RAE_ECO_PATCH_ARGS=$(ECO_PATCH_ARGS_$(ECO_LEVEL))' && \
	  test -f $(ECO_RESULTS)/6_0_eco_edit.odb; }

# INCREMENTAL ROUTE
# The slice: only the touched nets are routed; every other wire is held (eco_route.tcl).
# A route that stops on a pin without an access point (DRT-1231) starts again
# with that pin's net routed too, as the top's closure stage does. One that
# leaves violations between the change and held wires starts again with a
# routing blockage at each (eco_route.tcl, KEEP-OUTS), which the router keeps
# its wires from while the held wires stay. Each attempt waits until the
# machine has the memory for it.
eco-route: eco-edit eco-route-$(ECO_LEVEL)

eco-route-rae_slice:
	$(call eco_restart,$(ECO_RESULTS)/6_1_fill.odb,$(ECO_SCRIPTS)/eco_route.tcl $(ECO_SCRIPTS)/eco_route_check.tcl $(ECO_SCRIPTS)/eco_violations.tcl $(ECO_SCRIPTS)/eco_pin_access.tcl $(ECO_RESULTS)/6_0_eco_edit.odb)
	if [ ! -f $(ECO_RESULTS)/6_1_fill.odb ]; then \
	  for attempt in $$(seq 1 $(ECO_ROUTE_ATTEMPTS)); do \
	    while [ $$(free -g | awk '/^Mem:/ {print $$7}') -lt $(ECO_ROUTE_MEMORY) ]; do \
	      echo "$$(date +%T) waiting for $(ECO_ROUTE_MEMORY) GB of free memory"; sleep 300; \
	    done; \
	    rm -f $(ECO_LOGS)/6_0_eco_route_check_$$attempt.log; \
	    $(call eco_timed,route_$$attempt) $(ECO_ORFS) run RUN_SCRIPT=$(ECO_SCRIPTS)/eco_route.tcl \
	      RUN_LOG_NAME_STEM=6_0_eco_route_$$attempt 'DONT_USE_CELLS=$(RAE_DONT_USE_HOLD)' $(ECO_FINAL_ARGS) \
	      RAE_ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) \
	      && test -f $(ECO_RESULTS)/6_1_fill.odb \
	      && $(call eco_timed,route_check_$$attempt) $(ECO_ORFS) run RUN_SCRIPT=$(ECO_SCRIPTS)/eco_route_check.tcl \
	        RUN_LOG_NAME_STEM=6_0_eco_route_check_$$attempt $(ECO_FINAL_ARGS) NUM_CORES=4 \
	      && test -f $(ECO_RESULTS)/6_1_fill.odb && break; \
	    pins=$$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' \
	      $(ECO_LOGS)/6_0_eco_route_$$attempt.log | sort -u); \
	    violations=$$(cat $(ECO_LOGS)/6_0_eco_route_$$attempt.log $(ECO_LOGS)/6_0_eco_route_check_$$attempt.log \
	      2>/dev/null | grep -c 'ERROR FLW-1207'); \
	    if { [ -z "$$pins" ] && [ "$$violations" = 0 ]; } || [ $$attempt = $(ECO_ROUTE_ATTEMPTS) ]; then exit 1; fi; \
	    if [ -n "$$pins" ]; then \
	      echo "route attempt $$attempt stopped on DRT-1231 at $$pins"; \
	      echo "$$pins" >> $(ECO_RESULTS)/6_0_eco_access.txt; \
	    fi; \
	  done; \
	  test -f $(ECO_RESULTS)/6_1_fill.odb || exit 1; \
	  cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc || exit 1; \
	fi

# The top: its touched nets are routed over every other wire, as each of its
# closure passes is (top_close_route.tcl), where the router may move a
# neighbour's wire. At the top that route came out clean at the first or a
# later DRT-1231 attempt in every closure pass of top-21 and top-22, while
# ECO 2's route under held wires (eco2-1) had no clean attempt in fifteen:
# its last violations stood between routed nets at crowded pins in u_regs.
# A route that leaves a violation stops the stage.
eco-route-rae_top:
	$(call eco_restart,$(ECO_RESULTS)/6_1_fill.odb,$(ECO_SCRIPTS)/top_close_route.tcl $(ECO_RESULTS)/6_0_eco_edit.odb)
	if [ ! -f $(ECO_RESULTS)/6_1_fill.odb ]; then \
	  for attempt in $$(seq 1 $(ECO_ROUTE_ATTEMPTS)); do \
	    $(call eco_timed,route_$$attempt) $(ECO_ORFS) run RUN_SCRIPT=$(ECO_SCRIPTS)/top_close_route.tcl \
	      RUN_LOG_NAME_STEM=6_0_eco_route_$$attempt 'DONT_USE_CELLS=$(RAE_DONT_USE_HOLD)' $(ECO_FINAL_ARGS) \
	      RAE_ROUTE_STEM=6_0_eco && test -f $(ECO_RESULTS)/6_1_fill.odb && break; \
	    pins=$$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' \
	      $(ECO_LOGS)/6_0_eco_route_$$attempt.log | sort -u); \
	    if [ -z "$$pins" ] || [ $$attempt = $(ECO_ROUTE_ATTEMPTS) ]; then exit 1; fi; \
	    echo "route attempt $$attempt stopped on DRT-1231 at $$pins"; \
	    echo "$$pins" >> $(ECO_RESULTS)/6_0_eco_access.txt; \
	  done; \
	  test -f $(ECO_RESULTS)/6_1_fill.odb || exit 1; \
	  cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc || exit 1; \
	fi

# FINAL STAGE
eco-final: eco-route
	$(call eco_restart,$(ECO_RESULTS)/6_final.gds,$(ECO_RESULTS)/6_1_fill.odb $(ECO_SCRIPTS)/eco_pre_final.tcl)
	test -f $(ECO_RESULTS)/6_final.gds || \
	  $(call eco_timed,final) $(ECO_ORFS) do-6_report do-gds 'DONT_USE_CELLS=$(RAE_DONT_USE_HOLD)' $(ECO_FINAL_ARGS) \
	    $(ECO_FINAL_ARGS_$(ECO_LEVEL))
	test -f $(ECO_RESULTS)/6_final.odb && test -f $(ECO_RESULTS)/6_final.gds

eco: eco-final
