# ==============================================================================
# mutant_pdr.mk : induction and reachability proofs of surviving mutants
# ==============================================================================

MUTANT_PDR          ?= 5 10 26
MUTANT_PDR_SELFTEST ?= 9
MUTANT_PDR_MUTANTS  ?= build/signoff/$(DESIGN_TOP)/mutants
MUTANT_PDR_DIR      ?= build/verify/mutant_pdr
MUTANT_PDR_BUDGET   ?= 1800
MUTANT_PDR_SCRIPT    = python3 scripts/mutant_pdr.py

.PHONY: mutant-pdr mutant-pdr-selftest

# ------------------------------------------------------------------------------
# Proofs
# ------------------------------------------------------------------------------

# One folder and verdict for each mutant. The script stops each proof at the
# budget, and the outer limit catches a hang of the script itself. A failed
# proof leaves its verdict for the summary below.
define mutant_pdr_target
.PHONY: mutant-pdr-$(1)
mutant-pdr-$(1):
	@test -f $(MUTANT_PDR_MUTANTS)/mutants.csv \
	  || { echo "mutant-pdr: no mutants.csv in '$(MUTANT_PDR_MUTANTS)'"; exit 1; }
	@mkdir -p $(MUTANT_PDR_DIR)
	-@timeout $$$$(( $(MUTANT_PDR_BUDGET) + 900 )) $(MUTANT_PDR_SCRIPT) prove --mutants $(MUTANT_PDR_MUTANTS) \
	  --number $(1) --out $(MUTANT_PDR_DIR)/m$(1) --budget $(MUTANT_PDR_BUDGET) > $(MUTANT_PDR_DIR)/m$(1).log 2>&1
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
