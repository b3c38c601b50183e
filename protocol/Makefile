# Protocol models

RUMUR ?= rumur
CC ?= cc
THREADS ?= 4
TIME_LIMIT ?= 300
BUILD := ../build/protocol
MODELS := aligner aligner_three_links aligner_all_faults aligner_in_window \
  aligner_timing aligner_timing_phases aligner_timing_late \
  aligner_timing_acquire aligner_timing_drain aligner_timing_drain_long \
  aligner_timing_silent aligner_timing_stall aligner_timing_quorum \
  aligner_timing_quorum_vote aligner_timing_drain_vote aligner_timing_behind \
  aligner_timing_time_line aligner_timing_quorum_early bank_readout

# Levels of the earlier aligner rules kept as a record, each expected to fail
RECORD_LEVELS := 0 1 2 3
ALIGNER_RECORD := aligner_in_window_change0 aligner_in_window_abandoned_vote
TIMING_RECORD := aligner_timing_change0 aligner_timing_late_change1 \
  aligner_timing_late_change2 aligner_timing_acquire_far \
  aligner_timing_drain_first aligner_timing_drain_release0 \
  aligner_timing_silent_change3 aligner_timing_stall_change3 \
  aligner_timing_quorum_change3 aligner_timing_quorum_vote_change4 \
  aligner_timing_drain_vote_change4 aligner_timing_behind_first \
  aligner_timing_time_line_change5 aligner_timing_quorum_early_change5 \
  aligner_timing_quorum_first aligner_timing_quorum_vote_before

.PHONY: all record clean
.SECONDARY:

all: $(MODELS:%=$(BUILD)/%.log)

$(BUILD):
	mkdir -p $@

# Derive the other aligner configurations. Links within the window of
# skew 1 must never merge records of two crossings.
$(BUILD)/aligner_three_links.m: aligner.m | $(BUILD)
	sed -e 's/^  LINK_COUNT: .*/  LINK_COUNT: 3;/' \
	    -e 's/^  FAULTS: .*/  FAULTS: 1;/' \
	    -e 's/^  SKEW: .*/  SKEW: 1;/' \
	    -e 's/^  AGE_FIRST: .*/  AGE_FIRST: 3;/' \
	    -e 's/^  MERGE_CHECK: .*/  MERGE_CHECK: true;/' $< > $@

$(BUILD)/aligner_in_window.m: aligner.m | $(BUILD)
	sed -e 's/^  SKEW: .*/  SKEW: 1;/' \
	    -e 's/^  MERGE_CHECK: .*/  MERGE_CHECK: true;/' $< > $@

$(BUILD)/aligner_in_window_change0.m: $(BUILD)/aligner_in_window.m
	sed -e 's/^  CHANGES: .*/  CHANGES: 0;/' \
	    -e 's/^  STALL_CHECK: .*/  STALL_CHECK: false;/' $< > $@

# A vote started at the decision whose mask write abandons a vote
$(BUILD)/aligner_in_window_abandoned_vote.m: $(BUILD)/aligner_in_window.m
	sed -e 's/^  START_AT_MASK_WRITE: .*/  START_AT_MASK_WRITE: true;/' $< > $@

$(BUILD)/aligner_all_faults.m: aligner.m | $(BUILD)
	sed -e 's/^  FAULTS: .*/  FAULTS: 2;/' \
	    -e 's/^  BOTH_TAGS_FAULT: .*/  BOTH_TAGS_FAULT: true;/' \
	    -e 's/^  HOLD_FAULT: .*/  HOLD_FAULT: true;/' $< > $@

# Derive the timed configurations: the stopping link at every phase, the
# late minority, an early link in acquisition, and the earlier rules
$(BUILD)/aligner_timing_phases.m: aligner_timing.m | $(BUILD)
	sed -e 's/^  FAULTS: .*/  FAULTS: 1;/' \
	    -e 's/^  SPREAD_STOPPING: .*/  SPREAD_STOPPING: 14;/' $< > $@

$(BUILD)/aligner_timing_late.m: aligner_timing.m | $(BUILD)
	sed -e 's/^  SCENARIO: .*/  SCENARIO: 2;/' \
	    -e 's/^  LINK_COUNT: .*/  LINK_COUNT: 2;/' $< > $@

$(BUILD)/aligner_timing_acquire.m: aligner_timing.m | $(BUILD)
	sed -e 's/^  LINK_COUNT: .*/  LINK_COUNT: 2;/' \
	    -e 's/^  FAULTS: .*/  FAULTS: 0;/' \
	    -e 's/^  JOIN_LATE: .*/  JOIN_LATE: false;/' \
	    -e 's/^  ACQUISITION_CHECK: .*/  ACQUISITION_CHECK: true;/' \
	    -e 's/^  LEAD_EARLY: .*/  LEAD_EARLY: 30;/' \
	    -e 's/^  SPREAD_EARLY: .*/  SPREAD_EARLY: 7;/' \
	    -e 's/^  SPREAD_ON_TIME: .*/  SPREAD_ON_TIME: 14;/' $< > $@

$(BUILD)/aligner_timing_acquire_far.m: $(BUILD)/aligner_timing_acquire.m
	sed -e 's/^  LEAD_EARLY: .*/  LEAD_EARLY: 38;/' $< > $@

# Derive the hold configurations: a hold of any length beside masked
# links, the long hold of a register update, and the first form of the
# drain and the rules of release 1.0 on that long hold
$(BUILD)/aligner_timing_drain.m: aligner_timing.m | $(BUILD)
	sed -e 's/^  SCENARIO: .*/  SCENARIO: 3;/' \
	    -e 's/^  LINK_COUNT: .*/  LINK_COUNT: 2;/' \
	    -e 's/^  FAULTS: .*/  FAULTS: 1;/' $< > $@

$(BUILD)/aligner_timing_drain_long.m: $(BUILD)/aligner_timing_drain.m
	sed -e 's/^  LONG_HOLD: .*/  LONG_HOLD: true;/' $< > $@

$(BUILD)/aligner_timing_drain_first.m: $(BUILD)/aligner_timing_drain_long.m
	sed -e 's/^  HOLD_RULES: .*/  HOLD_RULES: 1;/' \
	    -e 's/^  HOLD_IN_ACQUISITION: .*/  HOLD_IN_ACQUISITION: true;/' \
	    -e 's/^  CHANGES: .*/  CHANGES: 3;/' $< > $@

$(BUILD)/aligner_timing_drain_release0.m: $(BUILD)/aligner_timing_drain_long.m
	sed -e 's/^  HOLD_RULES: .*/  HOLD_RULES: 0;/' \
	    -e 's/^  HOLD_IN_ACQUISITION: .*/  HOLD_IN_ACQUISITION: true;/' \
	    -e 's/^  CHANGES: .*/  CHANGES: 3;/' $< > $@

# A hold set while the aligner acquires, with the age by the step counter
# starting at any quarter cycle and station 0 on the others' time line, and
# the same under the rules of release 1.4 with station 0 at any phase and
# the steps starting at quarter cycle 3
$(BUILD)/aligner_timing_drain_vote.m: $(BUILD)/aligner_timing_drain.m
	sed -e 's/^  HOLD_IN_ACQUISITION: .*/  HOLD_IN_ACQUISITION: true;/' \
	    -e 's/^  AGE_STEPS: .*/  AGE_STEPS: true;/' \
	    -e 's/^  SPREAD_STATION: .*/  SPREAD_STATION: 0;/' \
	    -e 's/^  STEP_START_MERGED: .*/  STEP_START_MERGED: true;/' $< > $@

$(BUILD)/aligner_timing_drain_vote_change4.m: $(BUILD)/aligner_timing_drain_vote.m
	sed -e 's/^  CHANGES: .*/  CHANGES: 4;/' \
	    -e 's/^  SPREAD_STATION: .*/  SPREAD_STATION: 15;/' \
	    -e 's/^  STEP_START_MERGED: .*/  STEP_START_MERGED: false;/' \
	    -e 's/^  STEP_START_FIRST: .*/  STEP_START_FIRST: 3;/' \
	    -e 's/^  STEP_START_LAST: .*/  STEP_START_LAST: 3;/' $< > $@

# Derive the stops (most links silent beside the others, every link
# stopped with link 1 a crossing later, links that come up apart with no
# quorum and no drop allowed, also with the last link at any phase), the
# same under the rules of release 1.3.1, and the links that come up apart
# under those of release 1.4
$(BUILD)/aligner_timing_silent.m: aligner_timing.m | $(BUILD)
	sed -e 's/^  SCENARIO: .*/  SCENARIO: 4;/' \
	    -e 's/^  LINK_COUNT: .*/  LINK_COUNT: 2;/' \
	    -e 's/^  FAULTS: .*/  FAULTS: 1;/' \
	    -e 's/^  STOPS: .*/  STOPS: 1;/' $< > $@

$(BUILD)/aligner_timing_stall.m: $(BUILD)/aligner_timing_silent.m
	sed -e 's/^  STOPS: .*/  STOPS: 2;/' $< > $@

$(BUILD)/aligner_timing_quorum.m: $(BUILD)/aligner_timing_silent.m
	sed -e 's/^  LINK_COUNT: .*/  LINK_COUNT: 3;/' \
	    -e 's/^  FAULTS: .*/  FAULTS: 0;/' \
	    -e 's/^  STOPS: .*/  STOPS: 3;/' \
	    -e 's/^  WEIGHT_FIRST: .*/  WEIGHT_FIRST: 9;/' \
	    -e 's/^  WEIGHT_SECOND: .*/  WEIGHT_SECOND: 1;/' \
	    -e 's/^  AGE_STEPS: .*/  AGE_STEPS: true;/' \
	    -e 's/^  STEP_START_MERGED: .*/  STEP_START_MERGED: true;/' \
	    -e 's/^  ACQUISITION_CHECK: .*/  ACQUISITION_CHECK: true;/' $< > $@

$(BUILD)/aligner_timing_silent_change3.m: $(BUILD)/aligner_timing_silent.m
	sed -e 's/^  CHANGES: .*/  CHANGES: 3;/' $< > $@

$(BUILD)/aligner_timing_stall_change3.m: $(BUILD)/aligner_timing_stall.m
	sed -e 's/^  CHANGES: .*/  CHANGES: 3;/' \
	    -e 's/^  STALL_CHECK: .*/  STALL_CHECK: false;/' $< > $@

$(BUILD)/aligner_timing_quorum_change3.m: $(BUILD)/aligner_timing_quorum.m
	sed -e 's/^  CHANGES: .*/  CHANGES: 3;/' \
	    -e 's/^  LOCK_CHECK: .*/  LOCK_CHECK: false;/' \
	    -e 's/^  LAG_PER_RUN: .*/  LAG_PER_RUN: true;/' $< > $@

$(BUILD)/aligner_timing_quorum_vote.m: $(BUILD)/aligner_timing_quorum.m
	sed -e 's/^  SPREAD_SECOND: .*/  SPREAD_SECOND: 14;/' \
	    -e 's/^  STEP_START_MERGED: .*/  STEP_START_MERGED: false;/' $< > $@

$(BUILD)/aligner_timing_quorum_vote_change4.m: $(BUILD)/aligner_timing_quorum_vote.m
	sed -e 's/^  CHANGES: .*/  CHANGES: 4;/' \
	    -e 's/^  SPREAD_SECOND: .*/  SPREAD_SECOND: 0;/' \
	    -e 's/^  STEP_START_FIRST: .*/  STEP_START_FIRST: 3;/' \
	    -e 's/^  STEP_START_LAST: .*/  STEP_START_LAST: 3;/' $< > $@

# A late link that can stop while it is behind, beside a locked link that can
# lose two records, and the same under the first wording of rule 1 in release
# 1.4
$(BUILD)/aligner_timing_behind.m: aligner_timing.m | $(BUILD)
	sed -e 's/^  SCENARIO: .*/  SCENARIO: 5;/' \
	    -e 's/^  LINK_COUNT: .*/  LINK_COUNT: 2;/' \
	    -e 's/^  FAULTS: .*/  FAULTS: 3;/' $< > $@

$(BUILD)/aligner_timing_behind_first.m: $(BUILD)/aligner_timing_behind.m
	sed -e 's/^  CHANGES: .*/  CHANGES: 4;/' \
	    -e 's/^  STALL_NEEDS_EMPTY: .*/  STALL_NEEDS_EMPTY: false;/' $< > $@

# Two links that start together from empty FIFOs, link 1 from 2 clk_link
# cycles later to 2 earlier than link 0, a late quorum in which a link 1 to
# 2 crossings early waits for 9 that come up together, and both under the
# rules of release 1.4.1
$(BUILD)/aligner_timing_time_line.m: aligner_timing.m | $(BUILD)
	sed -e 's/^  SCENARIO: .*/  SCENARIO: 4;/' \
	    -e 's/^  LINK_COUNT: .*/  LINK_COUNT: 2;/' \
	    -e 's/^  FAULTS: .*/  FAULTS: 0;/' \
	    -e 's/^  STOPS: .*/  STOPS: 0;/' \
	    -e 's/^  LEAD_FIRST: .*/  LEAD_FIRST: 7;/' \
	    -e 's/^  SPREAD_SECOND: .*/  SPREAD_SECOND: 14;/' \
	    -e 's/^  ACQUISITION_CHECK: .*/  ACQUISITION_CHECK: true;/' $< > $@

$(BUILD)/aligner_timing_quorum_early.m: $(BUILD)/aligner_timing_quorum_vote.m
	sed -e 's/^  WEIGHT_FIRST: .*/  WEIGHT_FIRST: 1;/' \
	    -e 's/^  WEIGHT_SECOND: .*/  WEIGHT_SECOND: 9;/' \
	    -e 's/^  LEAD_FIRST: .*/  LEAD_FIRST: 30;/' \
	    -e 's/^  SPREAD_SECOND: .*/  SPREAD_SECOND: 15;/' $< > $@

$(BUILD)/aligner_timing_time_line_change5.m: $(BUILD)/aligner_timing_time_line.m
	sed -e 's/^  CHANGES: .*/  CHANGES: 5;/' $< > $@

$(BUILD)/aligner_timing_quorum_early_change5.m: $(BUILD)/aligner_timing_quorum_early.m
	sed -e 's/^  CHANGES: .*/  CHANGES: 5;/' $< > $@

# The late quorum under the first wording of release 1.4.2's vote, which
# counted the records visible at the decision and not the next one, and the
# late quorum with a link under a crossing early under the second, which
# counted those of the cycle before the decision phase
$(BUILD)/aligner_timing_quorum_first.m: $(BUILD)/aligner_timing_quorum.m
	sed -e 's/^  VOTE_NEXT: .*/  VOTE_NEXT: false;/' \
	    -e 's/^  VOTE_LATER: .*/  VOTE_LATER: false;/' $< > $@

$(BUILD)/aligner_timing_quorum_vote_before.m: $(BUILD)/aligner_timing_quorum_vote.m
	sed -e 's/^  VOTE_LATER: .*/  VOTE_LATER: false;/' $< > $@

$(BUILD)/aligner_timing_change0.m: aligner_timing.m | $(BUILD)
	sed -e 's/^  CHANGES: .*/  CHANGES: 0;/' \
	    -e 's/^  FAULTS: .*/  FAULTS: 1;/' $< > $@

$(BUILD)/aligner_timing_late_change%.m: $(BUILD)/aligner_timing_late.m
	sed -e 's/^  CHANGES: .*/  CHANGES: $*;/' \
	    -e 's/^  FAULTS: .*/  FAULTS: 1;/' $< > $@

# Generate, compile and run one model
$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) --deadlock-detection stuck --output $@ $<

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(THREADS) --deadlock-detection stuck --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

$(BUILD)/%.log: $(BUILD)/%
	@echo "checking $*"
	@status=0; start=$$(date +%s); timeout $(TIME_LIMIT) $< > $@.run 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "$*: over $(TIME_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $@.run; then \
		grep -A3 'error trace for\|violated' $@.run | head -20; \
		echo "$*: FAILED, trace in $@.run"; exit 1; \
	fi; \
	mv $@.run $@; \
	grep -A2 'State Space Explored' $@ | tail -1; \
	echo "$*: no error found in $$(( $$(date +%s) - start )) s"

# Rerun the earlier aligner rules with fewer of their changes, both models
# under the rules before each of their changes, and the aligner with a vote
# started at the decision whose mask write abandons a vote
record: $(RECORD_LEVELS:%=$(BUILD)/aligner_level%.result) \
  $(ALIGNER_RECORD:%=$(BUILD)/%.result) $(TIMING_RECORD:%=$(BUILD)/%.result)

$(BUILD)/aligner_level%.m: aligner_earlier.m | $(BUILD)
	sed 's/^  CHANGES: .*/  CHANGES: $*;/' $< > $@

$(BUILD)/aligner_level%.result: $(BUILD)/aligner_level%
	@echo "checking the earlier aligner rules at level $*"
	@timeout $(TIME_LIMIT) $< > $(BUILD)/aligner_level$*.log 2>&1; \
	grep -A2 'error trace for' $(BUILD)/aligner_level$*.log | sed -n 3p > $@; \
	grep 'violated' $(BUILD)/aligner_level$*.log >> $@; \
	grep -A2 'State Space Explored' $(BUILD)/aligner_level$*.log | tail -1 >> $@; \
	cat $@

# Any other record run passes only when the model reports an error
$(BUILD)/%.result: $(BUILD)/%
	@echo "checking $*, expected to fail"
	@timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1; \
	if grep -q 'No error found' $(BUILD)/$*.log; then \
		echo "$*: no error found, but a counterexample was expected"; exit 1; \
	fi; \
	grep -A2 'error trace for' $(BUILD)/$*.log | sed -n 3p > $@; \
	grep -A2 'State Space Explored' $(BUILD)/$*.log | tail -1 >> $@; \
	if ! grep -q 'Assertion failed\|invariant .* failed\|liveness property' $@; then \
		echo "$*: no failed property in the log"; rm -f $@; exit 1; \
	fi; \
	cat $@

clean:
	rm -rf $(BUILD)
