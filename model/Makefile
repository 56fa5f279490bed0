# Protocol models

BUILD ?= $(abspath $(CURDIR)/../build/model)
THREADS ?= 2
RUMUR ?= rumur
CC = cc
CFLAGS = -std=c11 -O2 -mcx16
RUMURFLAGS = --threads $(THREADS) --deadlock-detection stuck --colour off

.PHONY: all l2_messages tools
.SECONDARY:
.DELETE_ON_ERROR:

all: l2_messages

tools:
	@command -v $(RUMUR) > /dev/null || { echo "MODEL FAIL: rumur is not installed (Debian package rumur)"; exit 1; }
	@command -v $(CC) > /dev/null || { echo "MODEL FAIL: no C compiler"; exit 1; }

$(BUILD):
	mkdir -p $@

# Switch one rule off for a variant
$(BUILD)/l2_messages.%.m: l2_messages.m | $(BUILD)
	grep -q '^  $* : true;' $<
	sed 's/^  $* : true;/  $* : false;/' $< > $@

# Translate and compile
$(BUILD)/%.c: %.m | tools $(BUILD)
	$(RUMUR) $(RUMURFLAGS) --output $@ $<

$(BUILD)/%.c: $(BUILD)/%.m | tools
	$(RUMUR) $(RUMURFLAGS) --output $@ $<

$(BUILD)/%.checker: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# Check the L2 channels and show that each variant fails
l2_messages: $(BUILD)/l2_messages.checker $(BUILD)/l2_messages.VICTIM_WAIT.checker $(BUILD)/l2_messages.REQUEST_AFTER_VICTIM.checker
	./check.sh $(BUILD)/l2_messages.checker
	./check.sh $(BUILD)/l2_messages.VICTIM_WAIT.checker 'miss request overtakes the write-back of its line'
	./check.sh $(BUILD)/l2_messages.REQUEST_AFTER_VICTIM.checker 'fill overwrites a victim chunk before it was read'
