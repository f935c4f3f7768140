RAE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow

# CHECKOUT DATES
# A new checkout dates every file at the checkout, and ORFS would then redo
# every stage. Unchanged committed files take the time of their last commit,
# so a stage is redone only when one of its inputs changed.
RAE_DATED := $(shell $(RAE_ROOT)/flow/restore_dates.sh)

# ORFS RUNS
# The platform assigns DONT_USE_CELLS with '=', so the lists go on the command
# line. DFFHQx4 has no scan twin, and synthesis must not pick scan flops or
# clock gates itself. SLVT is left to timing repair.
# One thread count for every stage: placement, the tree's repairs and the
# detailed route depend on it, and runs repeat exactly only at the same one.
RAE_THREADS = 12
RAE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*
RAE_DONT_USE_SYNTH = $(RAE_DONT_USE) SDF* ICG* *_ASAP7_75t_SL
# From the top's tree on, hold repair may use the platform's delay cells
# (HB1xp67 to HB4xp67), which its *xp* pattern bars: with buffers alone, run
# top-4 needed 16,536 of them for 9,427 endpoints, and global routing did not
# converge in the gap and band. Every other xp cell stays barred, by name.
RAE_XP_CELLS = A2O1A1Ixp33 A2O1A1O1Ixp25 AOI211xp5 AOI21xp33 AOI21xp5 AOI221xp5 AOI222xp33 \
  AOI22xp33 AOI22xp5 AOI311xp33 AOI31xp33 AOI31xp67 AOI321xp33 AOI322xp5 AOI32xp33 AOI331xp33 \
  AOI332xp33 AOI333xp33 AOI33xp33 HAxp5 INVxp33 INVxp67 MAJIxp5 NAND2xp33 NAND2xp5 NAND2xp67 \
  NAND3xp33 NAND4xp25 NAND4xp75 NAND5xp2 NOR2xp33 NOR2xp67 NOR3xp33 NOR4xp25 NOR4xp75 NOR5xp2 \
  O2A1O1Ixp33 O2A1O1Ixp5 OAI211xp5 OAI21xp33 OAI21xp5 OAI221xp5 OAI222xp33 OAI22xp33 OAI22xp5 \
  OAI311xp33 OAI31xp33 OAI31xp67 OAI321xp33 OAI322xp33 OAI32xp33 OAI331xp33 OAI332xp33 OAI333xp33 \
  OAI33xp33 XNOR2xp5 XOR2xp5
RAE_DONT_USE_HOLD = *x1p*_ASAP7* $(addsuffix _ASAP7*,$(RAE_XP_CELLS)) DFFHQx4_ASAP7*
RAE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) NUM_CORES=$(RAE_THREADS)
RAE_NOT_FOUND = STA-[0-9]+\] .* not found

# STAGE RESTARTS
# A stage result whose hook scripts have changed in content is removed, so
# that ORFS redoes the stage and every one after it. The inputs' checksum is
# kept beside the result. Dates alone would mislead: a commit made after a run
# dates its unchanged scripts after the result. Inputs whose checksum matches
# are dated back to just before the result, since ORFS compares the dates of
# some hooks itself; dates only ever move back, so a file read by several
# stages ends older than all of their results.
rae_restart = for input in $(2); do test -f $$input || { echo "missing stage input $$input"; exit 1; }; done; \
  sum=$$(for input in $(2); do sha256sum < $$input; done | sha256sum | cut -c1-64); \
  if [ "$$(cat $(1).inputs 2>/dev/null)" != "$$sum" ]; then \
    if [ -f $(1) ]; then echo "stage inputs changed: redo $(notdir $(1))"; rm -f $(1); fi; \
    mkdir -p $(dir $(1)); echo $$sum > $(1).inputs; \
  elif [ -f $(1) ]; then \
    before=$$(( $$(stat -c %Y $(1)) - 1 )); \
    for input in $(2); do test $$input -nt $(1) && touch -m -d @$$before $$input; done; true; \
  fi

SLICE_VARIANT = base
SLICE_ORFS = $(RAE_ORFS) DESIGN_CONFIG=$(RAE_ROOT)/flow/rae_slice/config.mk FLOW_VARIANT=$(SLICE_VARIANT) $(SLICE_VARIANT_ARGS)
SLICE_WORK = $(RAE_ROOT)/build/flow/rae_slice
SLICE_RESULTS = $(SLICE_WORK)/results/asap7/rae_slice/$(SLICE_VARIANT)
SLICE_LOGS = $(SLICE_WORK)/logs/asap7/rae_slice/$(SLICE_VARIANT)

TOP_ORFS = $(RAE_ORFS) DESIGN_CONFIG=$(RAE_ROOT)/flow/rae_top/config.mk
TOP_WORK = $(RAE_ROOT)/build/flow/rae_top
TOP_RESULTS = $(TOP_WORK)/results/asap7/rae_top/base
TOP_LOGS = $(TOP_WORK)/logs/asap7/rae_top/base

include $(RAE_ROOT)/flow/slice.mk
include $(RAE_ROOT)/flow/top.mk
include $(RAE_ROOT)/flow/handoff.mk
include $(RAE_ROOT)/flow/eco.mk
