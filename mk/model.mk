# ==============================================================================
# model.mk : Murphi models of the tile manager
# ==============================================================================

MODEL_SRC_DIR   ?= model/murphi
MODEL_DIR       ?= build/model
MODEL_THREADS   ?= 4
MODEL_TIMEOUT   ?= 1800
MODEL_CC        ?= cc
MODEL_CFLAGS    ?= -std=c11 -O2 -mcx16
RUMUR           ?= rumur

MODELS           = orw_slot_protocol orw_lookup_pipeline
WIDE_MODELS      = $(addsuffix _wide,$(MODELS))

.PHONY: model model-selftest

# ------------------------------------------------------------------------------
# Verifiers
# ------------------------------------------------------------------------------

$(MODEL_DIR)/%.c: $(MODEL_SRC_DIR)/%.m
	@mkdir -p $(MODEL_DIR)
	$(RUMUR) --threads $(MODEL_THREADS) --output $@ $<

# Wide-bank build of each model
$(MODEL_DIR)/%_wide.m: $(MODEL_SRC_DIR)/%.m
	@mkdir -p $(MODEL_DIR)
	sed 's/^  WIDE_BANKS:\( *\)0;/  WIDE_BANKS:\11;/' $< > $@
	@grep -q '^  WIDE_BANKS: *1;' $@ || { echo "$@: no WIDE_BANKS switch"; exit 1; }

$(MODEL_DIR)/%_wide.c: $(MODEL_DIR)/%_wide.m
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

model: $(foreach m,$(MODELS) $(WIDE_MODELS),$(MODEL_DIR)/$(m).log)

# ------------------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------------------

# A broken copy of a model must fail with the message given.
# Arguments: name, source, sed expression, expected message
define model_mutant
	@mkdir -p $(MODEL_DIR)/selftest
	sed '$(strip $(3))' $(2) > $(MODEL_DIR)/selftest/$(1).m
	@! cmp -s $(2) $(MODEL_DIR)/selftest/$(1).m
	$(RUMUR) --threads $(MODEL_THREADS) --output $(MODEL_DIR)/selftest/$(1).c \
	  $(MODEL_DIR)/selftest/$(1).m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_DIR)/selftest/$(1) \
	  $(MODEL_DIR)/selftest/$(1).c -lpthread
	@if timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/selftest/$(1) \
	    > $(MODEL_DIR)/selftest/$(1).log 2>&1; then \
	  echo "model-selftest: $(1) passed"; exit 1; fi
	@grep -q '$(strip $(4))' $(MODEL_DIR)/selftest/$(1).log
	@echo "model-selftest: $(1) fails as it should"
endef

# A frame start that leaves the resident mark on queued writes, in both
# builds, and a wide-bank slot turned resident by its first write.
model-selftest: $(MODEL_DIR)/orw_slot_protocol_wide.m $(MODEL_DIR)/orw_lookup_pipeline_wide.m
	$(call model_mutant,stale_mark,$(MODEL_SRC_DIR)/orw_slot_protocol.m,\
	  s/queue\[i\]\.mark := false;/queue[i].mark := queue[i].mark;/,\
	  invariant "a pending slot has exactly one fill owed" failed)
	$(call model_mutant,stale_mark_wide,$(MODEL_DIR)/orw_slot_protocol_wide.m,\
	  s/queue\[i\]\.mark := false;/queue[i].mark := queue[i].mark;/,\
	  invariant "a pending slot has exactly one fill owed" failed)
	$(call model_mutant,early_resident_wide,$(MODEL_DIR)/orw_lookup_pipeline_wide.m,\
	  s/if leaving\.mark then/if true then/,\
	  resident slot holds its own tile)
