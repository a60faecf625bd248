# ==============================================================================
# equiv.mk : equivalence of the stitched netlist and the RTL
# ==============================================================================

EQUIV_DIR        ?= $(VERIFY_DIR)/equiv
EQUIV_NETLIST    ?= $(NETLIST_DIR)/stitch.v
EQUIV_STAGES     ?= $(SYNTH_DIR)/stages
EQUIV_JOB         = tools/eqcheck_job.yaml
EQUIV_TIMEOUT    ?= 600

# The job names the cell library and the build's SRAM views, which differ
# between the released build and the wide-bank derivative.
comma            := ,
EQUIV_LIBERTY     = ['in/cells.lib'$(foreach lib,$(SRAM_LIBS),$(comma) 'in/$(notdir $(lib))')]

# Outputs that only the netlist drives, left out of both designs. In the
# netlist copy each is taken off the port list and declared as a wire.
EQUIV_REMOVED     = scan_out
EQUIV_DROP_PORTS  = for $$port (split " ", $$ENV{REMOVED}) { \
                      s/\n\s*\Q$$port\E,/\n/; \
                      s/,\s*\Q$$port\E\)/)/; \
                      s/\boutput(\s+\[\d+:\d+\])?\s+\Q$$port\E;/wire$$1 $$port;/ }

ifeq ($(strip $(EQUIV_DIR)),)
$(error EQUIV_DIR is empty)
endif

.PHONY: equiv equiv-selftest

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

# The checker refuses a path through a symbolic link, and inputs in the
# folder that it runs in. It therefore runs in the resolved run folder, with
# the reference, the netlist, the libraries and the synthesis stages copied
# into in/ below it.
# $(call equiv_inputs,RUN_FOLDER,NETLIST)
define equiv_inputs
	@rm -rf $(1) && mkdir -p $(1)/in
	$(SYNTH) ref --top $(DESIGN_TOP) --threads 4 \
	  --lib $(LIB_SLOW) $(foreach lib,$(SRAM_LIBS),--lib $(lib)) \
	  $(foreach port,$(EQUIV_REMOVED),--remove-port $(port)) $(foreach define,$(RTL_DEFINES),-D $(define)) \
	  -o $(1)/in/ref.v --findings $(1)/in/ref.findings $(RTL_FILES) > $(1)/ref.log 2>&1 \
	  || { tail -20 $(1)/ref.log; exit 1; }
	@cp $(LIB_SLOW) $(1)/in/cells.lib
	@cp $(SRAM_LIBS) $(1)/in/
	@cp -r $(EQUIV_STAGES) $(1)/in/stages
	@sed "s|^liberty_files:.*|liberty_files: $(EQUIV_LIBERTY)|" $(EQUIV_JOB) > $(1)/job.yaml
	@grep -qF "liberty_files: $(EQUIV_LIBERTY)" $(1)/job.yaml || { echo "equiv: no liberty_files line in $(EQUIV_JOB)"; exit 1; }
	@REMOVED="$(EQUIV_REMOVED)" perl -0pe '$(EQUIV_DROP_PORTS)' $(2) > $(1)/in/netlist.v
	@for port in $(EQUIV_REMOVED); do \
	  if grep -qE "^\s*output\s+(\[[0-9:]+\]\s+)?$$port;" $(1)/in/netlist.v; then \
	    echo "equiv: $$port is still an output of the netlist copy"; exit 1; fi; \
	done
endef

# $(call equiv_run,RUN_FOLDER) leaves the exit code in RUN_FOLDER/exit.
define equiv_run
	@cd "$$(readlink -f $(1))" && { timeout $(EQUIV_TIMEOUT) $(EQUIV_CMD) job.yaml > run.log 2>&1; echo $$? > exit; }
	@grep -h -m 1 'Verdict:' $(1)/run.log | sed 's/^.*Verdict: //' || echo "equiv: no verdict, see $(1)/run.log"
endef

# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

# Only exit 0 is a proof. Exit 2 is no answer, which may hide a fault.
equiv: $(EQUIV_NETLIST)
	$(call equiv_inputs,$(EQUIV_DIR)/run,$(EQUIV_NETLIST))
	$(call equiv_run,$(EQUIV_DIR)/run)
	@test "$$(cat $(EQUIV_DIR)/run/exit)" = 0 \
	  || { echo "equiv: FAIL, exit $$(cat $(EQUIV_DIR)/run/exit), see $(EQUIV_DIR)/run/eqcheck.log"; exit 1; }
	@echo "equiv: PASS, $(EQUIV_NETLIST) equals the RTL"

# ------------------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------------------

# A copy of the netlist whose first nand2 is a nor2. The check must find the
# difference (exit 1), not merely give up.
equiv-selftest: $(EQUIV_NETLIST)
	@mkdir -p $(EQUIV_DIR)/selftest
	@awk '!done && /^ *sky130_fd_sc_hd__nand2_1 / { sub(/nand2_1/, "nor2_1"); done = 1 } { print }' \
	  $(EQUIV_NETLIST) > $(EQUIV_DIR)/selftest/netlist.v
	@! cmp -s $(EQUIV_NETLIST) $(EQUIV_DIR)/selftest/netlist.v
	$(call equiv_inputs,$(EQUIV_DIR)/selftest/run,$(EQUIV_DIR)/selftest/netlist.v)
	$(call equiv_run,$(EQUIV_DIR)/selftest/run)
	@test "$$(cat $(EQUIV_DIR)/selftest/run/exit)" = 1 \
	  || { echo "equiv-selftest: the changed netlist gave exit $$(cat $(EQUIV_DIR)/selftest/run/exit), not 1"; exit 1; }
	@echo "equiv-selftest: the changed netlist fails as it should"

include tools/equiv_mutants.mk
