# ==============================================================================
# equiv_mutants.mk : equivalence proofs of surviving mutants
# ==============================================================================

MUTANTS          ?=
MUTANTS_DIR      ?= build/signoff/$(DESIGN_TOP)/mutants
MUTANT_PROOF_DIR ?= $(VERIFY_DIR)/mutant_proofs
MUTANT_BUDGET    ?= 600
MUTANT_SELFTEST  ?= 17
MUTANT_JOB        = tools/eqcheck_mutant_job.yaml
MUTANT_LIBS       = --lib $(LIB_SLOW) $(foreach lib,$(SRAM_LIBS),--lib $(lib))

.PHONY: mutant-proofs mutant-proofs-selftest mutant-reference

# ------------------------------------------------------------------------------
# Designs
# ------------------------------------------------------------------------------

# The unmutated design is the sign-off's mutated design with every select
# off, so that its registers keep the names of each mutant's netlist.
mutant-reference: $(VIEW_DIR)/.done
	@test -n "$(MUTANTS_DIR)" -a -d "$(MUTANTS_DIR)" || { echo "mutant-proofs: no mutants folder '$(MUTANTS_DIR)'"; exit 1; }
	@rm -rf $(MUTANT_PROOF_DIR)/none && mkdir -p $(MUTANT_PROOF_DIR)/none
	python3 scripts/mutant_design.py --mutants $(MUTANTS_DIR) --number none --out $(MUTANT_PROOF_DIR)/none/design.v
	$(call mutant_ref,$(MUTANT_PROOF_DIR)/none)

# $(call mutant_ref,FOLDER) writes FOLDER/ref.v from FOLDER/design.v.
define mutant_ref
	$(SYNTH) ref --top $(DESIGN_TOP) --threads 4 $(MUTANT_LIBS) \
	  -o $(1)/ref.v --findings $(1)/ref.findings $(1)/design.v > $(1)/ref.log 2>&1 \
	  || { tail -20 $(1)/ref.log; exit 1; }
endef

# $(call mutant_synth,FOLDER) writes FOLDER/netlist.v and its stages. Every
# register keeps its name, so the checker pairs most of them at once.
define mutant_synth
	$(SYNTH) --top $(DESIGN_TOP) $(MUTANT_LIBS) --threads 4 --same-polarity --registers keep \
	  --stages $(1)/stages -o $(1)/netlist.v $(1)/design.v > $(1)/synth.log 2>&1 \
	  || { tail -20 $(1)/synth.log; exit 1; }
endef

# ------------------------------------------------------------------------------
# Proofs
# ------------------------------------------------------------------------------

# $(call mutant_check,RUN_FOLDER,GOLDEN,NETLIST_FOLDER) leaves the exit code in
# RUN_FOLDER/exit. The checker refuses links and inputs in its own folder, so
# the inputs are copied into in/ below the resolved run folder.
define mutant_check
	@rm -rf $(1) && mkdir -p $(1)/in
	@cp $(2) $(1)/in/golden.v
	@cp $(dir $(2))ref.v.boxes $(1)/in/golden.v.boxes
	@cp $(3)/netlist.v $(1)/in/netlist.v
	@cp -r $(3)/stages $(1)/in/stages
	@cp $(LIB_SLOW) $(1)/in/cells.lib
	@cp $(SRAM_LIBS) $(1)/in/
	@sed 's/^budget_wall_s: .*/budget_wall_s: $(MUTANT_BUDGET)/' $(MUTANT_JOB) > $(1)/job.yaml
	@cd "$$(readlink -f $(1))" && { timeout $$(( $(MUTANT_BUDGET) + 120 )) $(EQUIV_CMD) job.yaml > run.log 2>&1; echo $$? > exit; }
endef

# $(call mutant_proof,NUMBER,FOLDER) builds the mutant, proves its netlist
# against the mutant itself (synthesis/) and against the unmutated design
# (proof/), and writes FOLDER/verdict. Exit 1 of the second proof is a real
# difference; every other failure leaves the mutant undecided.
define mutant_proof
	@rm -rf $(2) && mkdir -p $(2)
	@echo "== mutant $(1)"
	python3 scripts/mutant_design.py --mutants $(MUTANTS_DIR) --number $(1) --out $(2)/design.v
	$(call mutant_ref,$(2))
	$(call mutant_synth,$(2))
	$(call mutant_check,$(2)/synthesis,$(2)/ref.v,$(2))
	$(call mutant_check,$(2)/proof,$(MUTANT_PROOF_DIR)/none/ref.v,$(2))
	@synthesis=$$(cat $(2)/synthesis/exit); proof=$$(cat $(2)/proof/exit); \
	if [ "$$synthesis" != 0 ]; then verdict="UNDECIDED, the netlist was not proved equal to the mutant (exit $$synthesis)"; \
	elif [ "$$proof" = 0 ]; then verdict="PROVED"; \
	elif [ "$$proof" = 1 ]; then verdict="NOT PROVED, the checker found a difference"; \
	else verdict="UNDECIDED (exit $$proof)"; fi; \
	line=$$(grep -h -m 1 'Verdict:' $(2)/proof/run.log | sed 's/^.*Verdict: //'); \
	point=$$(grep -h -m 1 'Found difference for' $(2)/proof/run.log | sed 's/^.*Found difference for //'); \
	{ printf 'mutant %s: %s, %s\n  %s\n' "$(1)" "$$verdict" "$(2)/proof" "$${line:-no verdict line in $(2)/proof/run.log}"; \
	  if [ -n "$$point" ]; then printf '  at %s\n' "$$point"; fi; } > $(2)/verdict
endef

define mutant_target
.PHONY: mutant-proof-$(1)
mutant-proof-$(1): mutant-reference
	$$(call mutant_proof,$(1),$(MUTANT_PROOF_DIR)/m$(1))
endef

$(foreach number,$(sort $(MUTANTS) $(MUTANT_SELFTEST)),$(eval $(call mutant_target,$(number))))

# One line for each mutant, and a failure unless every one is proved
mutant-proofs: $(foreach number,$(MUTANTS),mutant-proof-$(number))
	@test -n "$(strip $(MUTANTS))" || { echo "mutant-proofs: MUTANTS is empty"; exit 1; }
	@status=0; \
	for number in $(MUTANTS); do \
	  if [ -s $(MUTANT_PROOF_DIR)/m$$number/verdict ]; then cat $(MUTANT_PROOF_DIR)/m$$number/verdict; \
	  else echo "mutant $$number: UNDECIDED, no verdict"; status=1; fi; \
	  grep -q "^mutant $$number: PROVED," $(MUTANT_PROOF_DIR)/m$$number/verdict 2>/dev/null || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "mutant-proofs: FAIL, not every mutant is proved"; fi; \
	exit $$status

# ------------------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------------------

# A mutant that the testbench catches must come out NOT PROVED, with its
# netlist proved equal to the mutant, and must fail mutant-proofs. Mutant 17
# of the release 2.0 draw holds trk_out_valid at 1 from reset, which the
# checker finds at once. Mutants that show only after a long run of inputs,
# such as 1 and 12, ended undecided in the budget, so pick another shallow
# one when the draw changes.
mutant-proofs-selftest: mutant-proof-$(MUTANT_SELFTEST)
	@cat $(MUTANT_PROOF_DIR)/m$(MUTANT_SELFTEST)/verdict
	@grep -q "^mutant $(MUTANT_SELFTEST): NOT PROVED," $(MUTANT_PROOF_DIR)/m$(MUTANT_SELFTEST)/verdict \
	  || { echo "mutant-proofs-selftest: mutant $(MUTANT_SELFTEST) is not NOT PROVED"; exit 1; }
	@if $(MAKE) --no-print-directory mutant-proofs MUTANTS=$(MUTANT_SELFTEST) MUTANTS_DIR=$(MUTANTS_DIR) \
	    MUTANT_PROOF_DIR=$(MUTANT_PROOF_DIR) > $(MUTANT_PROOF_DIR)/selftest.log 2>&1; then \
	  echo "mutant-proofs-selftest: mutant-proofs passed on mutant $(MUTANT_SELFTEST)"; exit 1; fi
	@echo "mutant-proofs-selftest: mutant $(MUTANT_SELFTEST) fails as it should"
