# Saltpond-RAE build and check targets
SHELL := /bin/bash
export TMPDIR := /tmp

BUILD := build
THREADS ?= 4

.PHONY: help test bench unit model early early-slice early-top signoff clean

help:
	@echo "make test      the checks that CI runs (README, section Tests)"
	@echo "make bench     the top-level testbench on the RTL with Verilator"
	@echo "make unit      unit tests (binary32 adder)"
	@echo "make model     the Murphi models (outside CI)"
	@echo "make early     signoff --early on both levels"
	@echo "make signoff   both levels to GDS, the whole sign-off and the own checks (hours)"

# MODELS
model:
	$(MAKE) -C model BUILD_DIR=$(abspath $(BUILD))/model

# UNIT TESTS
unit:
	bash tests/unit/run_fp32_add.sh

# TOP-LEVEL BENCH
bench:
	bash tests/run_bench.sh

# FLOW AND OWN CHECKS
-include flow/flow.mk
-include scripts/checks.mk
-include scripts/static.mk

# EARLY SIGN-OFF
# The slice is judged on its CI placement, the top on its synthesized netlist
# with the slices as black boxes.
SLICE_CI_ODB := $(BUILD)/flow/rae_slice/results/asap7/rae_slice/ci/3_3_place_gp.odb
TOP_SYNTH := $(BUILD)/flow/rae_top/results/asap7/rae_top/base/1_2_yosys.v

early: early-slice early-top

early-slice:
	test -f $(SLICE_CI_ODB) || $(MAKE) ci-slice-place
	signoff run signoff/rae_slice.toml --early $(SLICE_CI_ODB) -j $(THREADS)

# The top is synthesized against the slice views of the CI placement.
early-top:
	test -f $(SLICE_CI_ODB) || $(MAKE) ci-slice-place
	$(MAKE) -f flow/flow.mk slice-views-ci
	$(MAKE) -f flow/flow.mk top-synth RAE_SLICE_VIEWS=$(abspath $(BUILD))/flow/rae_slice/results/asap7/rae_slice/ci
	signoff run signoff/rae_top.toml --early $(TOP_SYNTH) -j $(THREADS) \
	  -D slice_views=$(BUILD)/flow/rae_slice/results/asap7/rae_slice/ci

# SIGN-OFF
# Revision A (the frozen RTL) is rebuilt to GDS and views, both levels are
# signed off, the own checks run on the final databases, and the hand-off
# views are written (flow/handoff.mk). Every stage
# runs even after one has failed, and each stage's time and peak memory go
# to build/stages.tsv. A run stopped part-way goes on from its last finished
# stage in the same build folder: the flow resumes by itself, and a sign-off
# run or check is skipped when it passed on the same sources and databases
# (scripts/stage.sh). Only SIGNOFF PASS counts: an open or partial verdict
# fails this target too. The slice's sign-off runs beside the top's build up
# to its global route; the top's detailed route peaks at about 29 GB and runs
# alone.
SIGNOFF_JOBS = 12
SIGNOFF_RECORD =
STAGE = bash scripts/stage.sh
SLICE_SIGNED = $(BUILD)/flow/rae_slice/results/asap7/rae_slice/base
TOP_SIGNED = $(BUILD)/flow/rae_top/results/asap7/rae_top/close4
SIGNOFF_PASSED = tee $(BUILD)/$(1).log | tail -n 1 | grep -q '^SIGNOFF PASS'
SLICE_SIGNOFF = signoff run signoff/rae_slice.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) 2>&1 | $(call SIGNOFF_PASSED,signoff_rae_slice)
TOP_SIGNOFF = signoff run signoff/rae_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) -D top_results=$(TOP_SIGNED) 2>&1 | \
  $(call SIGNOFF_PASSED,signoff_rae_top)
OWN_CHECKS = scan-flush reset-four-state slvt-share ir-split flat-timing view-gap check-final-floorplan

.PHONY: signoff signoff-base check-final-floorplan

signoff:
	status=0; $(MAKE) signoff-base || status=1; $(MAKE) signoff-revb || status=1; exit $$status

signoff-base:
	status=0; \
	$(STAGE) slice-build -- $(MAKE) -f flow/flow.mk slice-gds slice-views || status=1; \
	( $(STAGE) slice-signoff --inputs $(SLICE_SIGNED)/6_final.odb $(SLICE_SIGNED)/6_final.gds $(SLICE_SIGNED)/rae_slice_WC.lib -- \
	    bash -o pipefail -c "$(SLICE_SIGNOFF)" ) & slice_signoff=$$!; \
	$(STAGE) top-build-grt -- $(MAKE) -f flow/flow.mk top-grt || status=1; \
	wait $$slice_signoff || status=1; \
	$(STAGE) top-build -- $(MAKE) -f flow/flow.mk top-close || status=1; \
	$(STAGE) top-signoff --inputs $(TOP_SIGNED)/6_final.odb $(TOP_SIGNED)/6_final.gds $(SLICE_SIGNED)/6_final.odb -- \
	  bash -o pipefail -c "$(TOP_SIGNOFF)" || status=1; \
	for check in $(OWN_CHECKS); do \
	  $(STAGE) $$check --inputs $(TOP_SIGNED)/6_final.odb $(SLICE_SIGNED)/6_final.odb -- \
	    $(MAKE) $$check SLVT_TOP_DB=$(TOP_SIGNED)/6_final.odb TOP_SCAN_NETLIST=$(TOP_SIGNED)/6_final.odb || \
	    { echo "FAIL $$check"; status=1; }; \
	done; \
	$(STAGE) handoff -- $(MAKE) -f flow/flow.mk handoff-slice handoff-top || status=1; \
	exit $$status

# Utilization, channels, pins and macros of the final databases, as checked at placement.
check-final-floorplan:
	$(MAKE) -f flow/flow.mk check-slice-floorplan CHECK_ODB=$(abspath $(SLICE_SIGNED))/6_final.odb
	$(MAKE) -f flow/flow.mk check-top-floorplan CHECK_ODB=$(abspath $(TOP_SIGNED))/6_final.odb

# REVISION B
# ECO 1 (slice) and ECO 2 (top) leave rtl/, tb/ and tests/ as revision A
# has them. Their changes are patches in eco/, applied in name order to a
# copy under build/eco/revb, which the revision B sign-off configurations
# read.
ECO_TREE = $(BUILD)/eco/revb

.PHONY: eco-tree
eco-tree:
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)
	cp -r rtl tb tests $(ECO_TREE)/
	for patch in $(sort $(wildcard eco/*.patch)); do \
	  echo "applying $$patch"; \
	  patch -d $(ECO_TREE) -p1 --forward --no-backup-if-mismatch --reject-file=- < $$patch || exit 1; \
	done

# Revision B's layouts: ECO 1 on revision A's routed slice, then its views,
# and ECO 2 on revision A's closed top with those views.
SLICE_ECO = $(BUILD)/flow/rae_slice/results/asap7/rae_slice/eco1
TOP_ECO = $(BUILD)/flow/rae_top/results/asap7/rae_top/eco2
ECO1_SCRIPT = $(abspath eco/eco1_slice.tcl)
ECO2_SCRIPT =

.PHONY: eco-slice eco-top signoff-revb

eco-slice:
	test -d $(ECO_TREE)/rtl || { echo "no revision B tree; make eco-tree"; exit 1; }
	$(MAKE) -f flow/flow.mk eco ECO_LEVEL=rae_slice ECO_VARIANT=eco1 ECO_RTL=$(abspath $(ECO_TREE))/rtl \
	  ECO_SCRIPT=$(ECO1_SCRIPT)
	$(MAKE) -f flow/flow.mk slice-views-write SLICE_VARIANT=eco1

eco-top:
	test -d $(ECO_TREE)/rtl || { echo "no revision B tree; make eco-tree"; exit 1; }
	$(MAKE) -f flow/flow.mk eco ECO_LEVEL=rae_top ECO_VARIANT=eco2 ECO_RTL=$(abspath $(ECO_TREE))/rtl \
	  ECO_SCRIPT=$(ECO2_SCRIPT) RAE_SLICE_VIEWS=$(abspath $(SLICE_ECO)) RAE_SLICE_GDS=$(abspath $(SLICE_ECO))/6_final.gds

# Revision B from revision A's build folder (make signoff-base first): the
# two ECOs, their sign-off and the own checks that read the final databases.
SLICE_ECO_SIGNOFF = signoff run signoff/rae_slice_eco1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) 2>&1 | \
  $(call SIGNOFF_PASSED,signoff_rae_slice_eco1)
TOP_ECO_SIGNOFF = signoff run signoff/rae_top_eco2.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) 2>&1 | \
  $(call SIGNOFF_PASSED,signoff_rae_top_eco2)
REVB_FLAT = --top-netlist build/signoff/rae_top_eco2/layout/final.v \
  --slice-netlist build/signoff/rae_slice_eco1/layout/final.v \
  --top-spef 'build/signoff/rae_top_eco2/parasitics/{corner}.spef' \
  --slice-spef 'build/signoff/rae_slice_eco1/parasitics/{corner}.spef' --out build/stachk/flat_revb

signoff-revb:
	status=0; \
	for file in $(SLICE_SIGNED)/6_final.odb $(TOP_SIGNED)/6_final.odb; do \
	  test -f $$file || { echo "no revision A database $$file; make signoff-base first"; exit 1; }; \
	done; \
	$(STAGE) eco-tree -- $(MAKE) eco-tree || status=1; \
	$(STAGE) eco-slice -- $(MAKE) eco-slice || status=1; \
	$(STAGE) eco-slice-signoff --inputs $(SLICE_ECO)/6_final.odb $(SLICE_ECO)/6_final.gds $(SLICE_ECO)/rae_slice_WC.lib -- \
	  bash -o pipefail -c "$(SLICE_ECO_SIGNOFF)" || status=1; \
	$(STAGE) eco-top -- $(MAKE) eco-top || status=1; \
	$(STAGE) eco-top-signoff --inputs $(TOP_ECO)/6_final.odb $(TOP_ECO)/6_final.gds $(SLICE_ECO)/6_final.odb -- \
	  bash -o pipefail -c "$(TOP_ECO_SIGNOFF)" || status=1; \
	$(STAGE) eco-scan-flush --inputs $(TOP_ECO)/6_final.odb $(SLICE_ECO)/6_final.odb -- \
	  $(MAKE) scan-flush SLICE_SCAN_NETLIST=$(SLICE_ECO)/6_final.odb TOP_SCAN_NETLIST=$(TOP_ECO)/6_final.odb \
	    SLICE_SCAN_REPORT=build/flow/rae_slice/reports/asap7/rae_slice/eco1/3_scan_chains.rpt \
	    TOP_SCAN_REPORT=build/flow/rae_top/reports/asap7/rae_top/eco2/3_scan_chains.rpt || status=1; \
	$(STAGE) eco-slvt-share --inputs $(TOP_ECO)/6_final.odb $(SLICE_ECO)/6_final.odb -- \
	  $(MAKE) slvt-share SLVT_SLICE_DB=$(SLICE_ECO)/6_final.odb SLVT_TOP_DB=$(TOP_ECO)/6_final.odb || status=1; \
	$(STAGE) eco-flat-timing --inputs $(TOP_ECO)/6_final.odb $(SLICE_ECO)/6_final.odb -- \
	  $(MAKE) flat-timing "FLAT_OPTIONS=$(REVB_FLAT)" || status=1; \
	exit $$status

test:
	bash .ci/run

clean:
	rm -rf $(BUILD)/*
