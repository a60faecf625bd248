# ==============================================================================
# mutant_pdr.mk : induction and reachability proofs of surviving mutants
# ==============================================================================

MUTANT_PDR          ?= 5 10 26
MUTANT_PDR_SELFTEST ?= 9
MUTANT_PDR_MUTANTS  ?= build/signoff/$(DESIGN_TOP)/mutants
MUTANT_PDR_DIR      ?= build/verify/mutant_pdr
MUTANT_PDR_BUDGET   ?= 1800
MUTANT_PDR_SCRIPT    = python3 scripts/mutant_pdr.py
MUTANT_PDR_OPTIONS  ?=

BANK_CLEARS         ?= $(foreach bank,0 1 2 3 4 5 6 7,frame-start-$(bank))
BANK_CLEARS_DIR     ?= build/verify/bank_clears

.PHONY: mutant-pdr mutant-pdr-selftest bank-clears bank-clears-selftest

# ------------------------------------------------------------------------------
# Proofs
# ------------------------------------------------------------------------------

# One folder and verdict for each mutant. The script stops each proof at the
# budget, and the outer limit catches a hang of the script itself. A failed
# proof leaves its verdict for the summary below. MUTANT_PDR_OPTIONS goes to
# every proof.
define mutant_pdr_target
.PHONY: mutant-pdr-$(1)
mutant-pdr-$(1):
	@test -f $(MUTANT_PDR_MUTANTS)/mutants.csv \
	  || { echo "mutant-pdr: no mutants.csv in '$(MUTANT_PDR_MUTANTS)'"; exit 1; }
	@mkdir -p $(MUTANT_PDR_DIR)
	-@timeout $$$$(( $(MUTANT_PDR_BUDGET) + 900 )) $(MUTANT_PDR_SCRIPT) prove --mutants $(MUTANT_PDR_MUTANTS) \
	  --number $(1) --out $(MUTANT_PDR_DIR)/m$(1) --budget $(MUTANT_PDR_BUDGET) $(MUTANT_PDR_OPTIONS) \
	  > $(MUTANT_PDR_DIR)/m$(1).log 2>&1
endef

$(foreach number,$(sort $(MUTANT_PDR) $(MUTANT_PDR_SELFTEST)),$(eval $(call mutant_pdr_target,$(number))))

# A verdict that is missing, undecided or different fails the target
mutant-pdr: $(foreach number,$(MUTANT_PDR),mutant-pdr-$(number))
	@test -n "$(strip $(MUTANT_PDR))" || { echo "mutant-pdr: MUTANT_PDR is empty"; exit 1; }
	@$(MUTANT_PDR_SCRIPT) verdicts --out $(MUTANT_PDR_DIR) --expect PROVED $(MUTANT_PDR) \
	  || { echo "mutant-pdr: FAIL, not every mutant is proved"; exit 1; }

# ------------------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------------------

# Mutant 9 moves the read addresses of the pose terms by 8, so that a read of
# 0x1A returns term 10, and the register run of the testbench catches it. It
# must come out DIFFERENT with a trace, and mutant-pdr must fail on it.
mutant-pdr-selftest: mutant-pdr-$(MUTANT_PDR_SELFTEST)
	@$(MUTANT_PDR_SCRIPT) verdicts --out $(MUTANT_PDR_DIR) --expect DIFFERENT $(MUTANT_PDR_SELFTEST)
	@if $(MAKE) --no-print-directory -o mutant-pdr-$(MUTANT_PDR_SELFTEST) mutant-pdr MUTANT_PDR=$(MUTANT_PDR_SELFTEST) \
	    MUTANT_PDR_MUTANTS=$(MUTANT_PDR_MUTANTS) MUTANT_PDR_DIR=$(MUTANT_PDR_DIR) \
	    > $(MUTANT_PDR_DIR)/selftest.log 2>&1; then \
	  echo "mutant-pdr-selftest: mutant-pdr passed on mutant $(MUTANT_PDR_SELFTEST)"; exit 1; fi
	@echo "mutant-pdr-selftest: mutant $(MUTANT_PDR_SELFTEST) fails as it should"

# ------------------------------------------------------------------------------
# Clears of the held bank words
# ------------------------------------------------------------------------------

# Each clear of the word-held flags is removed from one bank of a copy of
# the RTL, which is proved equal to the design with that bank modelled. The
# list holds the proved changes, and bank-write-N may be named as well.

define bank_clear_target
.PHONY: bank-clear-$(1)
bank-clear-$(1):
	@mkdir -p $(BANK_CLEARS_DIR)
	-@timeout $$$$(( $(MUTANT_PDR_BUDGET) + 900 )) $(MUTANT_PDR_SCRIPT) prove --number $(1) \
	  --out $(BANK_CLEARS_DIR)/m$(1) --budget $(MUTANT_PDR_BUDGET) $(MUTANT_PDR_OPTIONS) \
	  > $(BANK_CLEARS_DIR)/m$(1).log 2>&1
endef

$(foreach change,$(BANK_CLEARS),$(eval $(call bank_clear_target,$(change))))

bank-clears: $(foreach change,$(BANK_CLEARS),bank-clear-$(change))
	@test -n "$(strip $(BANK_CLEARS))" || { echo "bank-clears: BANK_CLEARS is empty"; exit 1; }
	@$(MUTANT_PDR_SCRIPT) verdicts --out $(BANK_CLEARS_DIR) --expect PROVED $(BANK_CLEARS) \
	  || { echo "bank-clears: FAIL, not every clear is proved redundant"; exit 1; }

# The filter check with a filter that passes an invalid cell's pixel must
# end DIFFERENT, and bank-clears must fail when its proofs take that filter.
bank-clears-selftest:
	@mkdir -p $(BANK_CLEARS_DIR)/selftest
	@if $(MUTANT_PDR_SCRIPT) filter --broken --depth 6 --out $(BANK_CLEARS_DIR)/selftest/filter \
	    > $(BANK_CLEARS_DIR)/selftest/filter.log 2>&1; then \
	  echo "bank-clears-selftest: the broken filter passed"; exit 1; fi
	@grep -q '^change filter-broken: DIFFERENT,' $(BANK_CLEARS_DIR)/selftest/filter/verdict \
	  || { echo "bank-clears-selftest: the broken filter is not DIFFERENT"; exit 1; }
	@if $(MAKE) --no-print-directory bank-clears BANK_CLEARS=frame-start-4 BANK_CLEARS_DIR=$(BANK_CLEARS_DIR)/selftest \
	    MUTANT_PDR_OPTIONS=--broken-filter > $(BANK_CLEARS_DIR)/selftest/bank_clears.log 2>&1; then \
	  echo "bank-clears-selftest: bank-clears passed with the broken filter"; exit 1; fi
	@echo "bank-clears-selftest: the broken filter fails as it should"
