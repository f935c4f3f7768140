.PHONY: handoff-slice handoff-top

# HAND-OFF VIEWS
# Views of one revision's signed-off databases, under
# build/handoff/LEVEL/REVISION. The targets rebuild no layout, and a missing
# database or slice view stops them. Revision B names its own folders, for
# example HANDOFF_REVISION=B HANDOFF_TOP_SOURCE=<its final results>.
HANDOFF_REVISION = A
HANDOFF_SLICE_SOURCE = $(SLICE_WORK)/results/asap7/rae_slice/base
HANDOFF_TOP_SOURCE = $(TOP_CLOSE_RESULTS)
HANDOFF_ROOT = $(RAE_ROOT)/build/handoff
HANDOFF_SLICE = $(HANDOFF_ROOT)/rae_slice/$(HANDOFF_REVISION)
HANDOFF_TOP = $(HANDOFF_ROOT)/rae_top/$(HANDOFF_REVISION)
HANDOFF_WORK = $(HANDOFF_ROOT)/work/$(HANDOFF_REVISION)
HANDOFF_CORNERS = WC TC BC
HANDOFF_MODES = func shift

# ORFS sessions write their logs under a variant of their own.
HANDOFF_THREADS = 4
HANDOFF_VARIANT = handoff_$(HANDOFF_REVISION)
HANDOFF_ORFS = $(RAE_ORFS) NUM_CORES=$(HANDOFF_THREADS) FLOW_VARIANT=$(HANDOFF_VARIANT) $(SLICE_VT)
HANDOFF_SLICE_ORFS = $(HANDOFF_ORFS) DESIGN_CONFIG=$(RAE_ROOT)/flow/rae_slice/config.mk
HANDOFF_TOP_ORFS = $(HANDOFF_ORFS) DESIGN_CONFIG=$(RAE_ROOT)/flow/rae_top/config.mk RAE_SLICE_VIEWS=$(HANDOFF_SLICE)

handoff_need = for file in $(2); do \
    test -s $(1)/$$file || { echo "handoff: $(1)/$$file is missing. $(3)"; exit 1; }; \
  done

# One extraction per corner, then one constraint file per mode read on the
# database with those parasitics.
handoff_parasitics = for corner in $(HANDOFF_CORNERS); do \
    $(1) run RUN_SCRIPT=$(RAE_ROOT)/flow/scripts/handoff_extract.tcl RUN_LOG_NAME_STEM=handoff_extract_$$corner \
      CORNERS=$$corner RAE_ODB=$(2)/6_final.odb RAE_HANDOFF_SPEF=$(3)_$$corner.spef || exit 1; \
  done
handoff_modes = for mode in $(HANDOFF_MODES); do \
    $(1) run RUN_SCRIPT=$(RAE_ROOT)/flow/scripts/handoff_sdc.tcl RUN_LOG_NAME_STEM=handoff_sdc_$$mode \
      'CORNERS=$(HANDOFF_CORNERS)' SIGNOFF_MODE=$$mode RAE_ODB=$(2)/6_final.odb \
      RAE_HANDOFF_PREFIX=$(3) RAE_HANDOFF_SDC=$(3)_$$mode.sdc || exit 1; \
  done

# SLICE
# The LEF and Liberty views are those of slice-views (flow/slice.mk), whose
# models carry each input's own setup, hold and transition limit. They must
# be newer than the database and patched, or the target stops. That target
# rewrites them corner by corner, so they are compared again at the end, and
# a hand-off that overlapped it stops.
handoff-slice:
	$(call handoff_need,$(HANDOFF_SLICE_SOURCE),6_final.odb 6_final.gds,Route and finish the slice first (make -f flow/flow.mk slice-gds).)
	$(call handoff_need,$(HANDOFF_SLICE_SOURCE),rae_slice.lef $(HANDOFF_CORNERS:%=rae_slice_%.lib),Write the slice's views first (make -f flow/flow.mk slice-views-write).)
	for view in rae_slice.lef $(HANDOFF_CORNERS:%=rae_slice_%.lib); do \
	  test $(HANDOFF_SLICE_SOURCE)/$$view -nt $(HANDOFF_SLICE_SOURCE)/6_final.odb || \
	    { echo "handoff: $$view is older than 6_final.odb in $(HANDOFF_SLICE_SOURCE). Write the views again (make -f flow/flow.mk slice-views-write)."; exit 1; }; \
	done
	for corner in $(HANDOFF_CORNERS); do \
	  grep -q max_transition $(HANDOFF_SLICE_SOURCE)/rae_slice_$$corner.lib || \
	    { echo "handoff: rae_slice_$$corner.lib has no input limits, so scripts/slice_view_patch.py has not run on it."; exit 1; }; \
	done
	rm -rf $(HANDOFF_SLICE)
	mkdir -p $(HANDOFF_SLICE)
	cp $(HANDOFF_SLICE_SOURCE)/6_final.gds $(HANDOFF_SLICE)/rae_slice.gds
	cp $(HANDOFF_SLICE_SOURCE)/rae_slice.lef $(HANDOFF_CORNERS:%=$(HANDOFF_SLICE_SOURCE)/rae_slice_%.lib) $(HANDOFF_SLICE)/
	$(HANDOFF_SLICE_ORFS) run RUN_SCRIPT=$(RAE_ROOT)/flow/scripts/handoff_netlist.tcl RUN_LOG_NAME_STEM=handoff_netlist \
	  CORNERS=WC RAE_ODB=$(HANDOFF_SLICE_SOURCE)/6_final.odb RAE_HANDOFF_NETLIST=$(HANDOFF_SLICE)/rae_slice.v
	$(call handoff_parasitics,$(HANDOFF_SLICE_ORFS),$(HANDOFF_SLICE_SOURCE),$(HANDOFF_SLICE)/rae_slice)
	$(call handoff_modes,$(HANDOFF_SLICE_ORFS),$(HANDOFF_SLICE_SOURCE),$(HANDOFF_SLICE)/rae_slice)
	for view in rae_slice.lef $(HANDOFF_CORNERS:%=rae_slice_%.lib); do \
	  cmp -s $(HANDOFF_SLICE_SOURCE)/$$view $(HANDOFF_SLICE)/$$view || \
	    { echo "handoff: $$view changed in $(HANDOFF_SLICE_SOURCE) while the views were built. Build them again."; exit 1; }; \
	done
	cd $(HANDOFF_SLICE) && sha256sum $(HANDOFF_SLICE_SOURCE)/6_final.odb > SOURCE && sha256sum rae_slice* > SHA256SUMS

# TOP
# The top's models are written with the slice's hand-off models of the same
# revision loaded, one corner a session, from the final constraints without
# their driving cells, which would otherwise be counted into every arc.
handoff-top:
	$(call handoff_need,$(HANDOFF_TOP_SOURCE),6_final.odb 6_final.gds 6_final.sdc,Name the top's signed-off results (HANDOFF_TOP_SOURCE) or build them (make -f flow/flow.mk top-close).)
	$(call handoff_need,$(HANDOFF_SLICE),rae_slice.lef $(HANDOFF_CORNERS:%=rae_slice_%.lib),Build the slice's views of revision $(HANDOFF_REVISION) first (make -f flow/flow.mk handoff-slice).)
	rm -rf $(HANDOFF_TOP) $(HANDOFF_WORK)/rae_top
	mkdir -p $(HANDOFF_TOP) $(HANDOFF_WORK)/rae_top
	cp $(HANDOFF_TOP_SOURCE)/6_final.gds $(HANDOFF_TOP)/rae_top.gds
	$(HANDOFF_TOP_ORFS) run RUN_SCRIPT=$(RAE_ROOT)/flow/scripts/handoff_netlist.tcl RUN_LOG_NAME_STEM=handoff_netlist \
	  CORNERS=WC RAE_ODB=$(HANDOFF_TOP_SOURCE)/6_final.odb RAE_HANDOFF_NETLIST=$(HANDOFF_TOP)/rae_top.v \
	  RAE_HANDOFF_LEF=$(HANDOFF_TOP)/rae_top.lef
	$(call handoff_parasitics,$(HANDOFF_TOP_ORFS),$(HANDOFF_TOP_SOURCE),$(HANDOFF_TOP)/rae_top)
	$(call handoff_modes,$(HANDOFF_TOP_ORFS),$(HANDOFF_TOP_SOURCE),$(HANDOFF_TOP)/rae_top)
	grep -v '^set_driving_cell' $(HANDOFF_TOP_SOURCE)/6_final.sdc > $(HANDOFF_WORK)/rae_top/model.sdc
	for corner in $(HANDOFF_CORNERS); do \
	  $(HANDOFF_TOP_ORFS) run RUN_SCRIPT=$(RAE_ROOT)/flow/scripts/handoff_model.tcl RUN_LOG_NAME_STEM=handoff_model_$$corner \
	    CORNERS=$$corner RAE_ODB=$(HANDOFF_TOP_SOURCE)/6_final.odb RAE_HANDOFF_MODEL_SDC=$(HANDOFF_WORK)/rae_top/model.sdc \
	    RAE_HANDOFF_PREFIX=$(HANDOFF_TOP)/rae_top RAE_HANDOFF_MODEL=$(HANDOFF_TOP)/rae_top_$$corner.lib || exit 1; \
	  test -s $(HANDOFF_TOP)/rae_top_$$corner.lib || exit 1; \
	done
	cd $(HANDOFF_TOP) && sha256sum $(HANDOFF_TOP_SOURCE)/6_final.odb > SOURCE && sha256sum rae_top* > SHA256SUMS
