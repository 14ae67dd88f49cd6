# Protocol model checks

FORMAL_BUILD := $(BUILD)/formal
FORMAL_THREADS ?= 4
FORMAL_TIMEOUT ?= 300
RUMUR ?= rumur
FORMAL_CC ?= cc

# Each check is a model, a deadlock mode and constant overrides (NAME=value).
# The liveness checks run on smaller configurations, because the liveness
# pass of the generated verifier is much slower than the search itself.
# With two bins and the raster reset, messages does not finish in 300 s, so it
# runs on one bin, and messages_liveness checks two bins without the reset.
# A later group read while an empty group waits for an earlier one, and two
# waiting empty groups with a count above zero on the younger one, need a group
# cap of 3, which pipeline_three_groups reaches on segments of 2 entries.
# At a group cap of 1 a waiting count in messages is always zero. With a cap
# of 2 an empty group can wait for its own lane's group in the holder, and
# messages_two_groups checks that on one bin without the raster reset, with
# batches of one primitive and one table entry a lane. With two table entries or
# with the reset it does not finish in 300 s.
FORMAL_CHECKS := messages pipeline pipeline_three_groups messages_two_groups \
  messages_liveness pipeline_liveness
messages_MODEL := messages
messages_DEADLOCK := stuck
messages_SET := BINS=1
pipeline_MODEL := pipeline
pipeline_DEADLOCK := stuttering
pipeline_SET :=
pipeline_three_groups_MODEL := pipeline
pipeline_three_groups_DEADLOCK := stuttering
pipeline_three_groups_SET := GROUP_CAP=3 SEGMENT=2
messages_two_groups_MODEL := messages
messages_two_groups_DEADLOCK := stuck
messages_two_groups_SET := BINS=1 GROUP_CAP=2 BATCH_PRIMS=1 GROUP_MAX=1 TABLE=1 RASTER_RESET=false
messages_liveness_MODEL := messages
messages_liveness_DEADLOCK := stuck
messages_liveness_SET := CHECK_LIVENESS=true RASTER_RESET=false
pipeline_liveness_MODEL := pipeline
pipeline_liveness_DEADLOCK := stuttering
pipeline_liveness_SET := CHECK_LIVENESS=true SEGMENT=2

# Each counterexample drops one rule of the protocol and must fail with the
# message given.
FORMAL_COUNTEREXAMPLES := one_batch_lane count_cleared_at_reset two_returns_per_cycle \
  empty_return_out_of_order shared_row short_empty_queue
# A lane stalls on a batch of its own only when the batch needs more groups
# than the cap, so one_batch_lane cuts groups at one primitive.
one_batch_lane_MODEL := messages
one_batch_lane_DEADLOCK := stuck
one_batch_lane_SET := LANE_BATCHES=1 GROUP_MAX=1
one_batch_lane_EXPECT := invariant "no deadlock" failed
count_cleared_at_reset_MODEL := messages
count_cleared_at_reset_DEADLOCK := stuck
count_cleared_at_reset_SET := HANDSHAKE_CLEAR=false GROUP_CAP=2
count_cleared_at_reset_EXPECT := group returned that was never closed
two_returns_per_cycle_MODEL := pipeline
two_returns_per_cycle_DEADLOCK := stuttering
two_returns_per_cycle_SET := SINGLE_RETURN=false GROUP_CAP=3
two_returns_per_cycle_EXPECT := returned-group count stepped twice in one cycle
empty_return_out_of_order_MODEL := pipeline
empty_return_out_of_order_DEADLOCK := stuttering
empty_return_out_of_order_SET := RETURN_IN_ORDER=false
empty_return_out_of_order_EXPECT := table entry freed while referenced
shared_row_MODEL := pipeline
shared_row_DEADLOCK := stuttering
shared_row_SET := FRESH_ROW=false
shared_row_EXPECT := queue row read and written in the same window
# A queue of waiting empty groups one place short of the group cap overflows
short_empty_queue_MODEL := pipeline
short_empty_queue_DEADLOCK := stuttering
short_empty_queue_SET := GROUP_CAP=3 EMPTY_WAIT=2
short_empty_queue_EXPECT := empty group queue overflow

.PHONY: model model-counterexamples model-tools formal-rumur

model: $(foreach check,$(FORMAL_CHECKS),$(FORMAL_BUILD)/$(check).pass)
	@echo "model: all $(words $(FORMAL_CHECKS)) checks passed"

model-counterexamples: $(foreach check,$(FORMAL_COUNTEREXAMPLES),$(FORMAL_BUILD)/$(check).found)
	@echo "model-counterexamples: all $(words $(FORMAL_COUNTEREXAMPLES)) counterexamples reproduced"

model-tools:
	apt-get update
	apt-get install -y rumur

formal-rumur:
	@command -v $(RUMUR) >/dev/null || { \
	  echo "model: rumur is missing; run 'make model-tools' (apt-get install -y rumur)" >&2; \
	  exit 1; }

FORMAL_ALL := $(FORMAL_CHECKS) $(FORMAL_COUNTEREXAMPLES)
.SECONDARY: $(foreach check,$(FORMAL_ALL),$(FORMAL_BUILD)/$(check) $(FORMAL_BUILD)/$(check).m)

# Write the model with its overrides, then generate and compile the verifier
$(FORMAL_BUILD)/%.m: formal/messages.m formal/pipeline.m formal/model.mk | formal-rumur
	@mkdir -p $(@D)
	@src=formal/$($*_MODEL).m; cp $$src $@.tmp; \
	for pair in $($*_SET); do \
	  name=$${pair%%=*}; value=$${pair#*=}; \
	  grep -Eq "^  $$name: " $@.tmp || { echo "model: $$name is not a constant of $$src" >&2; exit 1; }; \
	  sed -E -i "s/^(  $$name): [^;]*;/\1: $$value;/" $@.tmp; \
	done; \
	mv $@.tmp $@

$(FORMAL_BUILD)/%: $(FORMAL_BUILD)/%.m
	@echo "model: $*: generating the verifier"
	@$(RUMUR) --quiet --threads $(FORMAL_THREADS) --deadlock-detection $($*_DEADLOCK) \
	  --pack-state off --colour off --output $@.c $<
	@$(FORMAL_CC) -O2 -mcx16 -o $@ $@.c -lpthread

# Run a check and keep its log; a time-out or any error fails it
$(FORMAL_BUILD)/%.pass: $(FORMAL_BUILD)/% formal/model.mk
	@echo "model: $*: checking on $(FORMAL_THREADS) threads, at most $(FORMAL_TIMEOUT) s"
	@rm -f $@; start=$$(date +%s); \
	timeout $(FORMAL_TIMEOUT) $< > $(FORMAL_BUILD)/$*.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	summary=$$(grep -E '^[[:space:]]*[0-9]+ states, ' $(FORMAL_BUILD)/$*.log | tail -1 | sed 's/^[[:space:]]*//'); \
	if [ $$status -eq 124 ]; then \
	  echo "model: $*: FAILED, time-out after $(FORMAL_TIMEOUT) s" >&2; exit 1; \
	elif [ $$status -ne 0 ] || ! grep -q 'No error found' $(FORMAL_BUILD)/$*.log; then \
	  echo "model: $*: FAILED (exit $$status), see $(FORMAL_BUILD)/$*.log" >&2; \
	  grep -A3 -E 'error trace for|liveness property|not hit' $(FORMAL_BUILD)/$*.log | head -20 >&2; \
	  exit 1; \
	fi; \
	echo "model: $*: passed, $$summary ($$seconds s wall)"; \
	echo "$$summary" > $@

# Run a counterexample, which must fail with its own message
$(FORMAL_BUILD)/%.found: $(FORMAL_BUILD)/% formal/model.mk
	@echo 'model: $*: expecting: $($*_EXPECT)'
	@rm -f $@; \
	timeout $(FORMAL_TIMEOUT) $< > $(FORMAL_BUILD)/$*.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] || [ $$status -eq 124 ] || ! grep -qF '$($*_EXPECT)' $(FORMAL_BUILD)/$*.log; then \
	  echo "model: $*: FAILED, the counterexample was not reproduced (exit $$status)" >&2; exit 1; \
	fi; \
	echo "model: $*: reproduced, trace in $(FORMAL_BUILD)/$*.log"; \
	touch $@
