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
# Every level is rebuilt to GDS, the slice first since the top reads its
# views, and every check runs even after one has failed. The slice's whole
# run must exist before the top's, whose check 'levels' reads it. Only
# SIGNOFF PASS counts: an open or partial verdict fails this target too.
SIGNOFF_THREADS ?= 8
# The top is signed off after its six ECO rounds on the routed database
# (top-eco, top-eco-fix, top-eco-rules, top-eco-setup, top-eco-close and
# top-eco-wires in flow/top.mk), whose results stand in variants of their own.
TOP_SIGNED = $(BUILD)/flow/rae_top/results/asap7/rae_top/eco_wires
SIGNOFF_PASSED = tee $(BUILD)/$(1).log | tail -n 1 | grep -q '^SIGNOFF PASS'

signoff:
	status=0; \
	$(MAKE) -f flow/flow.mk slice-gds slice-views RAE_THREADS=$(SIGNOFF_THREADS) || status=1; \
	signoff run signoff/rae_slice.toml -j $(SIGNOFF_THREADS) 2>&1 | $(call SIGNOFF_PASSED,signoff_rae_slice) || status=1; \
	$(MAKE) -f flow/flow.mk top-eco-wires RAE_THREADS=$(SIGNOFF_THREADS) || status=1; \
	signoff run signoff/rae_top.toml -j $(SIGNOFF_THREADS) -D top_results=$(TOP_SIGNED) 2>&1 | \
	  $(call SIGNOFF_PASSED,signoff_rae_top) || status=1; \
	for check in scan-flush reset-four-state slvt-share ir-split flat-timing; do \
	  SLVT_TOP_DB=$(TOP_SIGNED)/6_final.odb $(MAKE) $$check TOP_SCAN_NETLIST=$(TOP_SIGNED)/6_final.odb || \
	    { echo "FAIL $$check"; status=1; }; \
	done; \
	exit $$status

test:
	bash .ci/run

clean:
	rm -rf $(BUILD)/*
