# ---------------------------------------------------------------------------
# Makefile  Model checks of the accumulation protocol
# ---------------------------------------------------------------------------

BUILD   ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../build/model)
THREADS ?= 4
RUMUR   ?= rumur
CC      ?= cc
CFLAGS  ?= -std=c11 -O2 -mcx16
MODELS  := messages slice

.PHONY: model clean
.SECONDARY:

model: $(MODELS:%=$(BUILD)/%.log)

$(BUILD)/%.c: %.m
	@mkdir -p $(BUILD)
	$(RUMUR) --threads $(THREADS) --deadlock-detection stuck --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# The verifier exits non-zero on any error, so a failed check stops make.
$(BUILD)/%.log: $(BUILD)/%.bin
	$< > $@.tmp 2>&1 || { tail -n 40 $@.tmp; exit 1; }
	mv $@.tmp $@
	@grep -E "states, .* rules fired" $@

clean:
	rm -f $(MODELS:%=$(BUILD)/%.c) $(MODELS:%=$(BUILD)/%.bin) $(MODELS:%=$(BUILD)/%.log)
