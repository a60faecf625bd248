# ==============================================================================
# ci.mk : continuous integration sequence
# ==============================================================================

CI_DIR          ?= build/verify/ci
CI_SIGNOFF_ONLY ?= lock,design,bench,coverage,mutants
CI_SUB_MAKE      = $(MAKE) --no-print-directory
CI_STEPS         = signoff signoff-wide flow equiv early placed flow-compact equiv-compact \
                   early-compact placed-compact flow-wide equiv-wide early-wide placed-wide \
                   four-state four-state-wide scan-shift tables released unit

.PHONY: ci

# Every step runs whatever the steps before it gave, and the last line counts
# them. The sign-off runs of both builds spend most of their time on the
# testbench and read nothing that the flow writes, so they run beside the
# other steps. Their results go to folders of their own, so that a whole
# sign-off run in build/signoff is kept. The placement check needs the
# detailed placement, which the place stage adds to the CI flow in seconds.
# The flow, its equivalence, the early sign-off and the placement check run
# on every outline, the wide-bank derivative's included.
ci:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR)
	@step() { \
	  name=$$1; shift; \
	  echo "== ci $$name: $$*"; \
	  start=$$(date +%s); \
	  if "$$@" 2>&1 | tee $(CI_DIR)/$$name.log; then result=pass; else result=FAIL; fi; \
	  printf '%-12s %-5s %6d s\n' $$name $$result $$(( $$(date +%s) - start )) > $(CI_DIR)/$$name.result; \
	}; \
	step signoff signoff run signoff/$(DESIGN_TOP).toml --only $(CI_SIGNOFF_ONLY) --out $(CI_DIR)/signoff -j $(THREADS) \
	  > /dev/null & \
	signoff_job=$$!; \
	step signoff-wide signoff run signoff/$(DESIGN_TOP)_wide.toml --only $(CI_SIGNOFF_ONLY) \
	  --out $(CI_DIR)/signoff-wide -j $(THREADS) > /dev/null & \
	signoff_wide_job=$$!; \
	for outline in $(OUTLINES); do \
	  suffix=$$([ $$outline = standard ] || echo -$$outline); \
	  flow_dir=build/$$([ $$outline = standard ] || echo $$outline/)flow; \
	  step flow$$suffix   $(CI_SUB_MAKE) OUTLINE=$$outline ci-flow; \
	  step equiv$$suffix  $(CI_SUB_MAKE) OUTLINE=$$outline equiv; \
	  step early$$suffix  $(CI_SUB_MAKE) OUTLINE=$$outline check-early EARLY_INPUT=$$flow_dir/stitch.def; \
	  step placed$$suffix $(CI_SUB_MAKE) OUTLINE=$$outline place check-placed; \
	done; \
	step four-state $(CI_SUB_MAKE) four-state; \
	step four-state-wide $(CI_SUB_MAKE) OUTLINE=wide four-state; \
	step scan-shift $(CI_SUB_MAKE) scan-shift; \
	step tables     python3 model/gen_tables.py --check rtl/orw_tables_pkg.sv; \
	step released   $(CI_SUB_MAKE) check-released-netlist; \
	step unit       $(CI_SUB_MAKE) unit; \
	wait $$signoff_job $$signoff_wide_job; \
	for name in signoff signoff-wide; do \
	  echo "== ci $$name, run beside the steps above"; \
	  cat $(CI_DIR)/$$name.log; \
	done; \
	echo; \
	passed=0; failed=0; \
	for name in $(CI_STEPS); do \
	  if grep -qs ' pass ' $(CI_DIR)/$$name.result; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	  cat $(CI_DIR)/$$name.result 2>/dev/null || printf '%-12s %-5s\n' $$name FAIL; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
