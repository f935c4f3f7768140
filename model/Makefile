# Murphi models of the protocol and of the slice pipeline

BUILD_DIR ?= ../build/model
THREADS ?= 3
TIME_LIMIT ?= 300
CC := cc
CFLAGS := -O2 -mcx16 -pthread

SHELL := /bin/bash

# MODELS THAT MUST PASS
CHECKS := protocol pipeline pipeline_beats2 pipeline_liveness \
          protocol_b protocol_b_three protocol_b_sender_on_a protocol_a_sender_on_b \
          pipeline_b pipeline_b_liveness

protocol_SOURCE := protocol.m
protocol_EDIT :=

pipeline_SOURCE := pipeline.m
pipeline_EDIT :=

pipeline_beats2_SOURCE := pipeline.m
pipeline_beats2_EDIT := -e 's/^  BEATS: 4;/  BEATS: 2;/'

# Full liveness is slow, so it runs on two slots, where no word is refused.
pipeline_liveness_SOURCE := pipeline.m
pipeline_liveness_EDIT := -e 's/^  SLOTS: 3;/  SLOTS: 2;/' \
  -e 's/^  CHECK_LIVENESS: false;/  CHECK_LIVENESS: true;/' \
  -e '/cover true "word refused for lack of a line entry";/d'

# Revision B drops sender rule 5. One slot of the model's two or three is
# held back, with the sender's last credit.
REVISION_B := -e 's/^  REVISION_B: false;/  REVISION_B: true;/' \
  -e 's/^  KEEP_RULE_5: true;/  KEEP_RULE_5: false;/'

protocol_b_SOURCE := protocol.m
protocol_b_EDIT := $(REVISION_B)

# Three slots with resets run past the time limit, so this run has no resets
# and sequences mod 2, which leaves out gaps.
RESET_COVERS := -e '/"credit pulse while rst_n is low";/d' \
  -e '/"fragment checked while rst_n is low";/d' \
  -e '/"access during the core reset ends at once";/d' \
  -e '/"access ended by the core reset after the core acted";/d' \
  -e '/"access ended by the core reset before the core acted";/d' \
  -e '/"core acts on a request while the APB side is in reset";/d' \
  -e '/"descriptor write refused during the walk";/d'

protocol_b_three_SOURCE := protocol.m
protocol_b_three_EDIT := $(REVISION_B) -e 's/^  SLOTS: 2;/  SLOTS: 3;/' \
  -e 's/^  LINES: 2; /  LINES: 3; /' \
  -e 's/^  CORE_RESETS: 1;/  CORE_RESETS: 0;/' -e 's/^  APB_RESETS: 1;/  APB_RESETS: 0;/' \
  -e 's/^  SEQUENCE_MOD: 4;/  SEQUENCE_MOD: 2;/' $(RESET_COVERS)

# The revision B sender on a slice without the reservation, and the revision
# A sender (rule 5, no split) on the revision B slice.
protocol_b_sender_on_a_SOURCE := protocol.m
protocol_b_sender_on_a_EDIT := $(REVISION_B) \
  -e 's/^  SLICE_RESERVES: true;/  SLICE_RESERVES: false;/'

protocol_a_sender_on_b_SOURCE := protocol.m
protocol_a_sender_on_b_EDIT := -e 's/^  REVISION_B: false;/  REVISION_B: true;/' \
  -e 's/^  KEEP_CREDIT_SPLIT: true;/  KEEP_CREDIT_SPLIT: false;/'

pipeline_b_SOURCE := pipeline.m
pipeline_b_EDIT := $(REVISION_B)

pipeline_b_liveness_SOURCE := pipeline.m
pipeline_b_liveness_EDIT := $(REVISION_B) -e 's/^  SLOTS: 3;/  SLOTS: 2;/' \
  -e 's/^  CHECK_LIVENESS: false;/  CHECK_LIVENESS: true;/' \
  -e '/cover true "word refused for lack of a line entry";/d'

# KNOWN FAILURES
# Each switch turns off one rule of the specification, and the verifier must
# then report the failure that the rule prevents. A run with THREADS 1
# searches on one thread and so reports its shortest trace every time. Without
# their rule, protocol_core_reset and protocol_request_low each reach a second
# failure, which three threads report first in about half the runs.
FAILURES := protocol_rule4 protocol_rule5 protocol_core_reset protocol_apb_reset \
            protocol_copy_release protocol_request_low \
            pipeline_pick_bypass pipeline_pick_bypass_reuse pipeline_spacing \
            pipeline_buffer_compare pipeline_drain_room pipeline_free_on_forward \
            pipeline_read_priority pipeline_refused_order \
            protocol_b_split protocol_b_rule4 pipeline_b_split \
            protocol_b_ready_address protocol_b_ready_reset

NO_RESETS := -e 's/^  CORE_RESETS: 1;/  CORE_RESETS: 0;/' -e 's/^  APB_RESETS: 1;/  APB_RESETS: 0;/'

protocol_rule4_SOURCE := protocol.m
protocol_rule4_EDIT := -e 's/^  KEEP_RULE_4: true;/  KEEP_RULE_4: false;/' $(NO_RESETS)
protocol_rule4_EXPECT := deadlock

protocol_rule5_SOURCE := protocol.m
protocol_rule5_EDIT := -e 's/^  KEEP_RULE_5: true;/  KEEP_RULE_5: false;/' $(NO_RESETS)
protocol_rule5_EXPECT := deadlock

protocol_core_reset_SOURCE := protocol.m
protocol_core_reset_EDIT := -e 's/^  CORE_RESET_COVERS_APB: true;/  CORE_RESET_COVERS_APB: false;/'
protocol_core_reset_EXPECT := descriptor write acknowledged but not done
protocol_core_reset_THREADS := 1

protocol_apb_reset_SOURCE := protocol.m
protocol_apb_reset_EDIT := -e 's/^  ACKNOWLEDGE_RESETS_HIGH: true;/  ACKNOWLEDGE_RESETS_HIGH: false;/'
protocol_apb_reset_EXPECT := acknowledge of another access completes this one

protocol_copy_release_SOURCE := protocol.m
protocol_copy_release_EDIT := -e 's/^  APB_COPY_RELEASES_LAST: true;/  APB_COPY_RELEASES_LAST: false;/'
protocol_copy_release_EXPECT := deadlock

protocol_request_low_SOURCE := protocol.m
protocol_request_low_EDIT := -e 's/^  REQUEST_LOW_SEEN: true;/  REQUEST_LOW_SEEN: false;/'
protocol_request_low_EXPECT := acknowledge of another access completes this one
protocol_request_low_THREADS := 1

pipeline_pick_bypass_SOURCE := pipeline.m
pipeline_pick_bypass_EDIT := -e 's/^  PICK_BYPASS: true;/  PICK_BYPASS: false;/' \
  -e 's/^  REUSE_WORDS: true;/  REUSE_WORDS: false;/'
pipeline_pick_bypass_EXPECT := the slice stalls for good

pipeline_pick_bypass_reuse_SOURCE := pipeline.m
pipeline_pick_bypass_reuse_EDIT := -e 's/^  PICK_BYPASS: true;/  PICK_BYPASS: false;/'
pipeline_pick_bypass_reuse_EXPECT := fragment admitted

pipeline_spacing_SOURCE := pipeline.m
pipeline_spacing_EDIT := -e 's/^  SPACING_RULE: true;/  SPACING_RULE: false;/'
pipeline_spacing_EXPECT := operand is not the line's own partial sum

pipeline_buffer_compare_SOURCE := pipeline.m
pipeline_buffer_compare_EDIT := -e 's/^  BUFFER_COMPARE: true;/  BUFFER_COMPARE: false;/'
pipeline_buffer_compare_EXPECT := operand is not the line's own partial sum

pipeline_drain_room_SOURCE := pipeline.m
pipeline_drain_room_EDIT := -e 's/^  DRAIN_ROOM: true;/  DRAIN_ROOM: false;/'
pipeline_drain_room_EXPECT := completed line meets a full drain

pipeline_free_on_forward_SOURCE := pipeline.m
pipeline_free_on_forward_EDIT := -e 's/^  FREE_ON_FORWARD: true;/  FREE_ON_FORWARD: false;/'
pipeline_free_on_forward_EXPECT := the slice stalls for good

pipeline_read_priority_SOURCE := pipeline.m
pipeline_read_priority_EDIT := -e 's/^  READ_PRIORITY: true;/  READ_PRIORITY: false;/'
pipeline_read_priority_EXPECT := queue write takes the RAM from a release read

# Two words of one line wait together only with four slots.
pipeline_refused_order_SOURCE := pipeline.m
pipeline_refused_order_EDIT := -e 's/^  REFUSED_KEEP_ORDER: true;/  REFUSED_KEEP_ORDER: false;/' \
  -e 's/^  SLOTS: 3;/  SLOTS: 4;/' -e 's/^  QUEUE_DEPTH: 3;/  QUEUE_DEPTH: 4;/'
pipeline_refused_order_EXPECT := fragment admitted

protocol_b_split_SOURCE := protocol.m
protocol_b_split_EDIT := $(REVISION_B) \
  -e 's/^  KEEP_CREDIT_SPLIT: true;/  KEEP_CREDIT_SPLIT: false;/' $(NO_RESETS)
protocol_b_split_EXPECT := deadlock
protocol_b_split_THREADS := 1

protocol_b_rule4_SOURCE := protocol.m
protocol_b_rule4_EDIT := $(REVISION_B) \
  -e 's/^  KEEP_RULE_4: true;/  KEEP_RULE_4: false;/' $(NO_RESETS)
protocol_b_rule4_EXPECT := deadlock
protocol_b_rule4_THREADS := 1

# Readiness by group and line address alone, and readiness kept across a
# core reset. Each lets a fragment that is not next take the last credit.
protocol_b_ready_address_SOURCE := protocol.m
protocol_b_ready_address_EDIT := $(REVISION_B) \
  -e 's/^  READY_PER_INSTANCE: true;/  READY_PER_INSTANCE: false;/' $(NO_RESETS)
protocol_b_ready_address_EXPECT := deadlock
protocol_b_ready_address_THREADS := 1

protocol_b_ready_reset_SOURCE := protocol.m
protocol_b_ready_reset_EDIT := $(REVISION_B) \
  -e 's/^  READY_RESTARTS: true;/  READY_RESTARTS: false;/' \
  -e 's/^  APB_RESETS: 1;/  APB_RESETS: 0;/'
protocol_b_ready_reset_EXPECT := deadlock
protocol_b_ready_reset_THREADS := 1

# With three slots and two lines no sender can park three fragments that are
# not next, so the split is taken off at two slots.
pipeline_b_split_SOURCE := pipeline.m
pipeline_b_split_EDIT := $(REVISION_B) \
  -e 's/^  KEEP_CREDIT_SPLIT: true;/  KEEP_CREDIT_SPLIT: false;/' -e 's/^  SLOTS: 3;/  SLOTS: 2;/'
pipeline_b_split_EXPECT := the slice stalls for good
pipeline_b_split_THREADS := 1

.PHONY: all checks failures rumur clean
.DELETE_ON_ERROR:

all: checks failures

checks: $(CHECKS:%=$(BUILD_DIR)/%.pass)

failures: $(FAILURES:%=$(BUILD_DIR)/%.fail)

# TOOL
rumur:
	@command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }
	@command -v rumur >/dev/null || { echo "rumur is not installed"; exit 1; }

# BUILD
# A variant is the committed model with its switches edited, and every edit
# must change exactly one line.
$(BUILD_DIR)/%.m: Makefile | rumur
	mkdir -p $(BUILD_DIR)
	sed -e "" $($*_EDIT) $($*_SOURCE) > $@
	@test "$$(diff $($*_SOURCE) $@ | grep -c '^<')" -eq $(words $(filter -e,$($*_EDIT))) \
	  || { echo "$*: a switch was not found in $($*_SOURCE)"; exit 1; }

$(BUILD_DIR)/%.c: $(BUILD_DIR)/%.m
	rumur --threads $(or $($*_THREADS),$(THREADS)) --output $@ $<

$(BUILD_DIR)/%.bin: $(BUILD_DIR)/%.c
	$(CC) $(CFLAGS) -o $@ $<

$(foreach name,$(CHECKS) $(FAILURES),$(eval $(BUILD_DIR)/$(name).m: $($(name)_SOURCE)))

# RUN
$(BUILD_DIR)/%.pass: $(BUILD_DIR)/%.bin
	@echo "model $*"
	@status=0; timeout $(TIME_LIMIT) $< > $(BUILD_DIR)/$*.log 2>&1 || status=$$?; \
	grep -E "states, .* rules fired" $(BUILD_DIR)/$*.log | tail -1; \
	if [ $$status -eq 124 ]; then echo "$*: over $(TIME_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD_DIR)/$*.log; then \
	  grep -E -A3 "error trace for|violated|not hit|error\(s\) found" $(BUILD_DIR)/$*.log; \
	  echo "$*: failed, see $(BUILD_DIR)/$*.log"; exit 1; fi
	@touch $@

$(BUILD_DIR)/%.fail: $(BUILD_DIR)/%.bin
	@echo "model $* (known failure: $($*_EXPECT))"
	@status=0; timeout $(TIME_LIMIT) $< > $(BUILD_DIR)/$*.log 2>&1 || status=$$?; \
	grep -E "states, .* rules fired" $(BUILD_DIR)/$*.log | tail -1; \
	if [ $$status -eq 124 ]; then echo "$*: over $(TIME_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 1 ] || ! grep -A3 "error trace for\|violated" $(BUILD_DIR)/$*.log \
	    | grep -q "$($*_EXPECT)"; then \
	  echo "$*: expected \"$($*_EXPECT)\", see $(BUILD_DIR)/$*.log"; exit 1; fi
	@touch $@

.PRECIOUS: $(BUILD_DIR)/%.m $(BUILD_DIR)/%.c $(BUILD_DIR)/%.bin

clean:
	rm -rf $(BUILD_DIR)
