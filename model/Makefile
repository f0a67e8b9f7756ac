# ===========================================================================
# Makefile  Build and run the link protocol models
# ===========================================================================

BUILD   ?= $(CURDIR)/../build/model
THREADS ?= 4
LIMIT   ?= 300
MODELS  := link_messages tx_pipeline

all: $(MODELS:%=$(BUILD)/%.log)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	rumur --threads $(THREADS) --output $@ $<

$(BUILD)/%.run: $(BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# A model that runs past the limit fails like a broken property.
$(BUILD)/%.log: $(BUILD)/%.run
	@rm -f $@
	timeout $(LIMIT) $< > $@.part 2>&1 || { tail -n 60 $@.part; exit 1; }
	mv $@.part $@
	@grep -E "states, |cover" $@

clean:
	rm -rf $(BUILD)

.PHONY: all clean
.PRECIOUS: $(BUILD)/%.c $(BUILD)/%.run
