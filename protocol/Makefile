# Protocol models

RUMUR ?= rumur
CC ?= cc
THREADS ?= 4
TIME_LIMIT ?= 300
BUILD := ../build/protocol
MODELS := aligner aligner_three_links aligner_all_faults aligner_timing \
  aligner_timing_phases aligner_timing_late aligner_timing_acquire \
  aligner_timing_drain aligner_timing_drain_long bank_readout

# Levels of the earlier aligner rules kept as a record, each expected to fail
RECORD_LEVELS := 0 1 2 3
TIMING_RECORD := aligner_timing_change0 aligner_timing_late_change1 \
  aligner_timing_late_change2 aligner_timing_acquire_far \
  aligner_timing_drain_first aligner_timing_drain_release0

.PHONY: all record clean
.SECONDARY:

all: $(MODELS:%=$(BUILD)/%.log)

$(BUILD):
	mkdir -p $@

# Derive the second and third aligner configurations
$(BUILD)/aligner_three_links.m: aligner.m | $(BUILD)
	sed -e 's/^  LINK_COUNT: .*/  LINK_COUNT: 3;/' \
	    -e 's/^  FAULTS: .*/  FAULTS: 1;/' \
	    -e 's/^  SKEW: .*/  SKEW: 1;/' $< > $@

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
	sed -e 's/^  HOLD_RULES: .*/  HOLD_RULES: 1;/' $< > $@

$(BUILD)/aligner_timing_drain_release0.m: $(BUILD)/aligner_timing_drain_long.m
	sed -e 's/^  HOLD_RULES: .*/  HOLD_RULES: 0;/' $< > $@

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

# Rerun the earlier aligner rules with fewer of their changes, and the
# timed model under the rules before each of its changes
record: $(RECORD_LEVELS:%=$(BUILD)/aligner_level%.result) $(TIMING_RECORD:%=$(BUILD)/%.result)

$(BUILD)/aligner_level%.m: aligner_earlier.m | $(BUILD)
	sed 's/^  CHANGES: .*/  CHANGES: $*;/' $< > $@

$(BUILD)/aligner_level%.result: $(BUILD)/aligner_level%
	@echo "checking the earlier aligner rules at level $*"
	@timeout $(TIME_LIMIT) $< > $(BUILD)/aligner_level$*.log 2>&1; \
	grep -A2 'error trace for' $(BUILD)/aligner_level$*.log | sed -n 3p > $@; \
	grep 'violated' $(BUILD)/aligner_level$*.log >> $@; \
	grep -A2 'State Space Explored' $(BUILD)/aligner_level$*.log | tail -1 >> $@; \
	cat $@

# A timed record run passes only when the model reports an error
$(BUILD)/aligner_timing_%.result: $(BUILD)/aligner_timing_%
	@echo "checking aligner_timing_$*, expected to fail"
	@timeout $(TIME_LIMIT) $< > $(BUILD)/aligner_timing_$*.log 2>&1; \
	if grep -q 'No error found' $(BUILD)/aligner_timing_$*.log; then \
		echo "aligner_timing_$*: no error found, but a counterexample was expected"; exit 1; \
	fi; \
	grep -A2 'error trace for' $(BUILD)/aligner_timing_$*.log | sed -n 3p > $@; \
	grep -A2 'State Space Explored' $(BUILD)/aligner_timing_$*.log | tail -1 >> $@; \
	if ! grep -q . $@; then echo "aligner_timing_$*: no trace in the log"; rm -f $@; exit 1; fi; \
	cat $@

clean:
	rm -rf $(BUILD)
