# ---------------------------------------------------------------------------
# Makefile    Murphi models of ordering, tags and retire pipeline
# ---------------------------------------------------------------------------

BUILD   ?= ../build/model
RUMUR   ?= rumur
THREADS ?= 4
LIMIT   ?= 300

MODELS := messages pipeline
BROKEN := $(basename $(notdir $(wildcard broken/*.sed)))

# The stutter check reports any state whose rules all lead back to it, so a
# model ends in a rule that only its final state enables.
RUMUR_FLAGS := --threads $(THREADS) --deadlock-detection stuttering --pack-state off
MODEL_CC    := cc -O2 -mcx16

.PHONY: all broken tool clean
.DELETE_ON_ERROR:

all: $(MODELS:%=$(BUILD)/%.pass)

# ---------------------------------------------------------------------------
# Models
# ---------------------------------------------------------------------------

tool:
	@command -v $(RUMUR) > /dev/null || { echo "model: rumur not found (Debian package rumur)"; exit 1; }

$(BUILD)/%.pass: %.m Makefile | tool
	@mkdir -p $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $(BUILD)/$*.c $<
	$(MODEL_CC) -o $(BUILD)/$* $(BUILD)/$*.c -lpthread
	@timeout $(LIMIT) $(BUILD)/$* > $(BUILD)/$*.log 2>&1; status=$$?; \
	if [ $$status -eq 124 ]; then echo "$*: no result within $(LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$*.log; then \
	    grep -A2 'error trace for\|not hit' $(BUILD)/$*.log; echo "$*: FAIL, see $(BUILD)/$*.log"; exit 1; \
	fi
	@echo "$*: PASS, $$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' $(BUILD)/$*.log)"
	@touch $@

# ---------------------------------------------------------------------------
# Broken variants
# ---------------------------------------------------------------------------

# Each variant edits one rule of its model and names the violation that the
# checker must then report. The target passes only when every variant fails
# with its own violation.
broken: $(BROKEN:%=$(BUILD)/broken/%.seen)

.SECONDEXPANSION:
$(BUILD)/broken/%.seen: broken/%.sed $$(firstword $$(subst _, ,$$*)).m Makefile | tool
	@mkdir -p $(@D)
	@sed -f $< $(word 2,$^) > $(@D)/$*.m
	@if cmp -s $(@D)/$*.m $(word 2,$^); then echo "$*: the edit does not apply"; exit 1; fi
	$(RUMUR) $(RUMUR_FLAGS) --output $(@D)/$*.c $(@D)/$*.m
	$(MODEL_CC) -o $(@D)/$* $(@D)/$*.c -lpthread
	@timeout $(LIMIT) $(@D)/$* > $(@D)/$*.log 2>&1; status=$$?; \
	if [ $$status -ne 1 ]; then echo "$*: FAIL, no violation reported (exit $$status)"; exit 1; fi
	@expect="$$(sed -n 's/^# expect: //p' $<)"; \
	found="$$(grep -A2 'error trace for' $(@D)/$*.log | sed -n '3s/^[[:space:]]*//p')"; \
	if ! echo "$$found" | grep -Eq "$$expect"; then \
	    echo "$*: FAIL, reported '$$found', expected '$$expect'"; exit 1; \
	fi; \
	echo "$*: violation reported as expected: $$found"
	@touch $@

clean:
	rm -rf $(BUILD)
