RUMUR ?= rumur
CC ?= cc
THREADS ?= 4
OUT ?= $(abspath $(CURDIR)/../build/model)

MODELS := messages messages_registers messages_queue pipeline
RUNS := $(MODELS:%=%.run)

# the runs end once their budgets are spent, so a state without successors
# is normal; deadlock is checked by the liveness properties instead
RUMUR_FLAGS := --threads $(THREADS) --deadlock-detection off
MODEL_CFLAGS := -std=c11 -O2 -mcx16

.PHONY: all clean check-tools $(RUNS)

all: $(RUNS)

check-tools:
	@command -v $(RUMUR) >/dev/null || { echo "$(RUMUR) not found, install the rumur package"; exit 1; }

$(OUT):
	mkdir -p $@

# the register and queue configurations of the message model differ only in
# their budgets; one run with every budget at once takes far over five minutes
$(OUT)/messages_registers.m: messages.m | $(OUT)
	sed -e 's/^  WRITES: .*/  WRITES: 0;/' -e 's/^  CHANGES: .*/  CHANGES: 2;/' $< > $@

$(OUT)/messages_queue.m: messages.m | $(OUT)
	sed -e 's/^  LOOKUPS: .*/  LOOKUPS: 6;/' -e 's/^  WRITES: .*/  WRITES: 0;/' \
	  -e 's/^  DEPTH0: .*/  DEPTH0: 2;/' $< > $@

$(OUT)/%.c: %.m | check-tools $(OUT)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(OUT)/%.c: $(OUT)/%.m | check-tools
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(OUT)/%: $(OUT)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

$(RUNS): %.run: $(OUT)/%
	@echo "checking $*"
	@start=$$(date +%s); \
	 $(OUT)/$* > $(OUT)/$*.log 2>&1; rc=$$?; \
	 echo "$*: $$(( $$(date +%s) - start )) s, exit status $$rc" > $(OUT)/$*.time; \
	 if [ $$rc -ne 0 ] || ! grep -q "No error found" $(OUT)/$*.log; then \
	   grep -v "states explored" $(OUT)/$*.log | tail -60; cat $(OUT)/$*.time; exit 1; \
	 fi
	@grep -A2 "State Space Explored" $(OUT)/$*.log | tail -1
	@cat $(OUT)/$*.time

clean:
	rm -f $(MODELS:%=$(OUT)/%) $(MODELS:%=$(OUT)/%.c) $(MODELS:%=$(OUT)/%.log) $(MODELS:%=$(OUT)/%.time) \
	  $(OUT)/messages_registers.m $(OUT)/messages_queue.m
