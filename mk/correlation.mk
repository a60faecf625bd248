# ==============================================================================
# correlation.mk : flow timing against the 90 MHz sign-off
# ==============================================================================

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

CORRELATION_FLOW    ?= $(FLOW_DIR)
CORRELATION_STAGE   ?= antenna
CORRELATION_SPEF    ?= $(CORRELATION_FLOW)/eco/spef_after
CORRELATION_SIGNOFF ?= build/signoff/$(SIGNOFF_NAME)_90/timing/func/ss_100C_1v60
CORRELATION_DIR     ?= $(BUILD_DIR)/correlation
CORRELATION_THREADS ?= 4

# A folder here has the flow's extraction run anew on the stage's database,
# and the paths timed on it as well.
CORRELATION_EXTRACT ?=

CORRELATION_ENV = FLOW_DIR=$(CORRELATION_FLOW) THREADS=$(CORRELATION_THREADS) $(FLOW_ENV) \
  SRAM_LIBS="$(foreach m,$(SRAM_MASTERS),$(CORRELATION_FLOW)/views/$(m)_TT_1p8V_25C.lib)" \
  SRAM_LEFS="$(foreach m,$(SRAM_MASTERS),$(CORRELATION_FLOW)/views/$(m).lef)" \
  CORR_STAGE=$(CORRELATION_STAGE) CORR_SPEF=$(CORRELATION_SPEF) CORR_EXTRACT=$(CORRELATION_EXTRACT)

.PHONY: correlation correlation-selftest

correlation correlation-selftest: THREADS = $(CORRELATION_THREADS)

# ------------------------------------------------------------------------------
# Ten worst sign-off setup paths in the flow's timer
# ------------------------------------------------------------------------------

correlation:
	@mkdir -p $(CORRELATION_DIR)
	@status=0; \
	$(CORRELATION_ENV) CORR_SIGNOFF=$(CORRELATION_SIGNOFF) CORR_TABLE=$(CORRELATION_DIR)/paths.tsv \
	  $(PNR_CMD) scripts/timing_correlation.tcl > $(CORRELATION_DIR)/correlation.log 2>&1 || status=1; \
	sed -n '/^Parasitics:/,$$p' $(CORRELATION_DIR)/correlation.log; \
	grep -qx 'timing_correlation: PASS' $(CORRELATION_DIR)/correlation.log || status=1; \
	test $$status -eq 0 || echo "correlation: FAIL, see $(CORRELATION_DIR)/correlation.log"; \
	exit $$status

# Two bad copies of the sign-off's slacks: every late slack 0.1 ns higher,
# which must fail the comparison, and none at all, which must stop it.
correlation-selftest:
	@mkdir -p $(CORRELATION_DIR)/selftest/raised $(CORRELATION_DIR)/selftest/empty
	awk 'BEGIN { FS = OFS = "\t" } $$1 == "slack" && $$2 == "max" { $$5 = sprintf("%.6f", $$5 + 0.1) } { print }' \
	  $(CORRELATION_SIGNOFF)/sta.tsv > $(CORRELATION_DIR)/selftest/raised/sta.tsv
	grep -v '^slack' $(CORRELATION_SIGNOFF)/sta.tsv > $(CORRELATION_DIR)/selftest/empty/sta.tsv
	@for case in raised empty; do \
	  cp $(CORRELATION_SIGNOFF)/setup.rpt $(CORRELATION_DIR)/selftest/$$case/; \
	  if $(CORRELATION_ENV) CORR_SIGNOFF=$(CORRELATION_DIR)/selftest/$$case \
	      CORR_TABLE=$(CORRELATION_DIR)/selftest/$$case/paths.tsv \
	      $(PNR_CMD) scripts/timing_correlation.tcl > $(CORRELATION_DIR)/selftest/$$case.log 2>&1; then \
	    echo "correlation-selftest: the $$case slacks passed"; exit 1; fi; \
	done
	@grep -x 'timing_correlation: FAIL' $(CORRELATION_DIR)/selftest/raised.log
	@grep 'holds 0 setup paths' $(CORRELATION_DIR)/selftest/empty.log
	@echo "correlation-selftest: both bad copies fail as they should"
