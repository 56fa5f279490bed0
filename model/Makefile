# Protocol models

BUILD ?= $(abspath $(CURDIR)/../build/model)
THREADS ?= 2
RUMUR ?= rumur
CC = cc
CFLAGS = -std=c11 -O2 -mcx16
RUMURFLAGS = --threads $(THREADS) --deadlock-detection stuck --pack-state off --colour off
CHECK = ./check.sh

DATA_ERROR = load does not return the last store before it
LOST_STORE = the newest copy holds the last performed store
NO_PROGRESS = liveness property "every request is answered" violated

.PHONY: all l2_messages pipeline tools clean
.SECONDARY:
.DELETE_ON_ERROR:

all: l2_messages pipeline

tools:
	@command -v $(RUMUR) > /dev/null || { echo "MODEL FAIL: rumur is not installed (Debian package rumur)"; exit 1; }
	@command -v $(CC) > /dev/null || { echo "MODEL FAIL: no C compiler"; exit 1; }

$(BUILD):
	mkdir -p $@

# Switch one rule off for a variant
$(BUILD)/l2_messages.%.m: l2_messages.m | $(BUILD)
	grep -q '^  $* : true;' $<
	sed 's/^  $* : true;/  $* : false;/' $< > $@

$(BUILD)/pipeline.%.m: pipeline.m | $(BUILD)
	grep -q '^  $* : true;' $<
	sed 's/^  $* : true;/  $* : false;/' $< > $@

# Make the second size: two miss entries, two requests
$(BUILD)/pipeline_two_entries.m: pipeline.m | $(BUILD)
	grep -q '^  ENTRIES : 1;' $< && grep -q '^  REQUESTS : 3;' $<
	sed 's/^  ENTRIES : 1;/  ENTRIES : 2;/; s/^  REQUESTS : 3;/  REQUESTS : 2;/' $< > $@

# Make the third size without the progress check: two entries, three requests
$(BUILD)/pipeline_safety.m: pipeline.m | $(BUILD)
	grep -q '^  ENTRIES : 1;' $< && grep -q '^liveness "every request is answered"' $<
	sed 's/^  ENTRIES : 1;/  ENTRIES : 2;/; /^liveness "every request is answered"/,$$d' $< > $@

$(BUILD)/pipeline_two_entries.%.m: $(BUILD)/pipeline_two_entries.m
	grep -q '^  $* : true;' $<
	sed 's/^  $* : true;/  $* : false;/' $< > $@

# Translate and compile
$(BUILD)/%.c: %.m | tools $(BUILD)
	$(RUMUR) $(RUMURFLAGS) --output $@ $<

$(BUILD)/%.c: $(BUILD)/%.m | tools
	$(RUMUR) $(RUMURFLAGS) --output $@ $<

$(BUILD)/%.checker: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# Check the L2 channels, and show that each variant fails
L2_CHECKERS = l2_messages l2_messages.VICTIM_WAIT l2_messages.REQUEST_AFTER_VICTIM

l2_messages: $(patsubst %,$(BUILD)/%.checker,$(L2_CHECKERS))
	$(CHECK) $(BUILD)/l2_messages.checker
	$(CHECK) $(BUILD)/l2_messages.VICTIM_WAIT.checker 'miss request overtakes the write-back of its line'
	$(CHECK) $(BUILD)/l2_messages.REQUEST_AFTER_VICTIM.checker 'fill overwrites a victim chunk before it was read'

# Check the pipeline at three sizes, and show that each rule is needed
PIPELINE_VARIANTS = CHUNK_STATE_AT_BANK_READ STORE_WAITS_FOR_HELD_LOAD REQUEST_QUEUE CONFIG_DRAIN ORDER_ACROSS_PORTS DIRTY_EXCLUSION
PIPELINE_CHECKERS = pipeline pipeline_two_entries pipeline_safety pipeline_two_entries.CONFIG_DRAIN $(addprefix pipeline.,$(PIPELINE_VARIANTS))

pipeline: $(patsubst %,$(BUILD)/%.checker,$(PIPELINE_CHECKERS))
	$(CHECK) $(BUILD)/pipeline.checker
	$(CHECK) $(BUILD)/pipeline_two_entries.checker
	$(CHECK) $(BUILD)/pipeline_safety.checker
	$(CHECK) $(BUILD)/pipeline.CHUNK_STATE_AT_BANK_READ.checker '$(DATA_ERROR)'
	$(CHECK) $(BUILD)/pipeline.STORE_WAITS_FOR_HELD_LOAD.checker '$(DATA_ERROR)'
	$(CHECK) $(BUILD)/pipeline.REQUEST_QUEUE.checker 'replay register already holds a request'
	$(CHECK) $(BUILD)/pipeline.CONFIG_DRAIN.checker '$(LOST_STORE)'
	$(CHECK) $(BUILD)/pipeline_two_entries.CONFIG_DRAIN.checker '$(NO_PROGRESS)'
	$(CHECK) $(BUILD)/pipeline.ORDER_ACROSS_PORTS.checker '$(DATA_ERROR)'
	$(CHECK) $(BUILD)/pipeline.DIRTY_EXCLUSION.checker '$(LOST_STORE)'

clean:
	rm -f $(BUILD)/*.m $(BUILD)/*.c $(BUILD)/*.checker $(BUILD)/*.log
