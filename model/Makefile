BUILD ?= ../build/work/model
RUMUR ?= rumur
CC = cc
THREADS ?= 4
TIME_LIMIT ?= 300

RUMUR_FLAGS = --threads $(THREADS) --deadlock-detection stuck --colour off
CFLAGS = -std=c11 -O2 -mcx16

MODELS = messages pipeline

.PHONY: model $(MODELS) clean
.SECONDARY:

model: $(MODELS)

# a checker that stops early, times out or prints no verdict fails the run
$(MODELS): %: $(BUILD)/%
	@echo "checking $@"
	@timeout $(TIME_LIMIT) $(BUILD)/$@ > $(BUILD)/$@.log 2>&1; \
	status=$$?; \
	grep -v 'states explored' $(BUILD)/$@.log | grep -v '^$$' | tail -n 25; \
	if [ $$status -ne 0 ]; then echo "$@: checker failed, status $$status, log $(BUILD)/$@.log" >&2; exit 1; fi; \
	grep -q 'No error found' $(BUILD)/$@.log || { echo "$@: no verdict in $(BUILD)/$@.log" >&2; exit 1; }

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)
