# ==============================================================================
# model.mk : Murphi models of the tile manager
# ==============================================================================

MODEL_SRC_DIR   ?= model/murphi
MODEL_DIR       ?= build/model
MODEL_THREADS   ?= 4
MODEL_TIMEOUT   ?= 300
MODEL_CC        ?= cc
MODEL_CFLAGS    ?= -std=c11 -O2 -mcx16
RUMUR           ?= rumur

MODELS           = orw_slot_protocol orw_lookup_pipeline

.PHONY: model model-selftest

# ------------------------------------------------------------------------------
# Verifiers
# ------------------------------------------------------------------------------

$(MODEL_DIR)/%.c: $(MODEL_SRC_DIR)/%.m
	@mkdir -p $(MODEL_DIR)
	$(RUMUR) --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# The verifier exits 0 only when it explored every state without an error.
# The log must also say so, to catch a verifier that stops early.
$(MODEL_DIR)/%.log: $(MODEL_DIR)/%.verifier
	@status=0; \
	timeout $(MODEL_TIMEOUT) $< > $@.run 2>&1 || status=$$?; \
	grep -E "error|violated|failed|states," $@.run | grep -v "further liveness" | head -20; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $@.run; then \
	  echo "$*: FAIL (exit $$status), see $@.run"; exit 1; fi
	@mv $@.run $@
	@echo "$*: PASS"

model: $(foreach m,$(MODELS),$(MODEL_DIR)/$(m).log)

# ------------------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------------------

# A copy of the slot protocol in which a frame start leaves the resident mark
# on queued writes. The verifier must find the stale fill.
model-selftest:
	@mkdir -p $(MODEL_DIR)/selftest
	sed 's/queue\[i\]\.mark := false;/queue[i].mark := queue[i].mark;/' \
	  $(MODEL_SRC_DIR)/orw_slot_protocol.m > $(MODEL_DIR)/selftest/stale_mark.m
	@! cmp -s $(MODEL_SRC_DIR)/orw_slot_protocol.m $(MODEL_DIR)/selftest/stale_mark.m
	$(RUMUR) --threads $(MODEL_THREADS) --output $(MODEL_DIR)/selftest/stale_mark.c \
	  $(MODEL_DIR)/selftest/stale_mark.m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_DIR)/selftest/stale_mark \
	  $(MODEL_DIR)/selftest/stale_mark.c -lpthread
	@if timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/selftest/stale_mark \
	    > $(MODEL_DIR)/selftest/stale_mark.log 2>&1; then \
	  echo "model-selftest: the broken model passed"; exit 1; fi
	@grep -q 'invariant "a pending slot has exactly one fill owed" failed' \
	  $(MODEL_DIR)/selftest/stale_mark.log
	@echo "model-selftest: the broken model fails as it should"
