# ============================================================================
# Makefile : Murphi models of the vault queue
# ============================================================================

BUILD   := ../build/model
RUMUR   := rumur
CC      := cc
THREADS := 4
LIMIT   := 300

MODELS  := vq_messages vq_picker

.PHONY: model clean
model: $(MODELS:%=$(BUILD)/%.log)

$(BUILD)/%.c: %.m
	mkdir -p $(BUILD)
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# A verifier that is stopped by the time limit has no status line, so the
# grep fails it as well.
$(BUILD)/%.log: $(BUILD)/%
	rm -f $@
	timeout $(LIMIT) $< > $@.part 2>&1
	grep -q "No error found" $@.part
	mv $@.part $@
	grep -A2 "State Space Explored" $@

clean:
	rm -rf $(BUILD)
