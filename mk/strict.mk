# ==============================================================================
# strict.mk : bench runs on strict SRAM models, and the extra benches
# ==============================================================================

STRICT_DIR    ?= build/strict
STRICT_MODELS := $(wildcard tests/strict/*.v tests/strict/*.sv)
STRICT_TESTS  ?= workload resident random review resets_core resets_both borders
STRICT_RTL    ?= $(SIM_RTL)
EXTRA_DIR     ?= build/extra
EXTRA_BANKS    = $(if $(filter design_wide.json,$(DESIGN_JSON)),signoff/orw_engine_wide_banks.toml,signoff/orw_engine_banks.toml)
EXTRA_CONFIG   = signoff/orw_engine_common.toml $(EXTRA_BANKS)

.PHONY: sim-strict sim-strict-wide sim-strict-selftest sim-strict-wide-selftest sim-extra sim-extra-wide

# ------------------------------------------------------------------------------
# Extra testbenches
# ------------------------------------------------------------------------------

# Each [[extra_bench]] of the build's sign-off files, the shared one and
# that of its image banks, as TOP:FILES:FOLDERS:RUNS with commas between the
# files, the include folders and the plusargs entries, and @ for the spaces
# inside an entry. EXTRA_TOPS=name keeps the benches of those tops alone.
EXTRA_TOPS    ?=
EXTRA_BENCHES  = $(shell python3 -c 'import sys, tomllib; \
  split = sys.argv.index("--"); configs, tops = sys.argv[1:split], sys.argv[split + 1:]; \
  benches = [bench for config in configs for bench in tomllib.load(open(config, "rb")).get("extra_bench", [])]; \
  print(" ".join(":".join((bench["top"], ",".join(bench["files"]), ",".join(bench.get("inc", [])), \
                           ",".join(run.replace(" ", "@") for run in bench.get("plusargs", [])))) \
                 for bench in benches if not tops or bench["top"] in tops))' \
  $(EXTRA_CONFIG) -- $(EXTRA_TOPS))

# The sim target builds and runs each of them in place of the main bench,
# named after its top. A bench without plusargs runs once with +period_ns
# alone, and one with plusargs once for each entry. Each includes its shared
# file, which the build then also waits on.
ifneq ($(filter tests/extra/%,$(SIM_BENCH)),)
$(SIM_PROGRAM): $(wildcard tests/extra/*.svh)
endif

# $(call extra_runs,FOLDER,MODELS,RTL) in a recipe that sets status. Finding
# no bench fails, as does a configuration that cannot be read.
define extra_runs
	[ -n "$(EXTRA_BENCHES)" ] || { echo "no extra bench in $(EXTRA_CONFIG) for '$(EXTRA_TOPS)'"; status=1; }; \
	for bench in $(EXTRA_BENCHES); do \
	  top=$${bench%%:*}; rest=$${bench#*:}; files=$${rest%%:*}; rest=$${rest#*:}; \
	  folders=$${rest%%:*}; runs=$${rest#*:}; \
	  includes=$$(echo $$folders | tr ',' '\n' | sed '/^$$/d; s/^/-I/' | tr '\n' ' '); \
	  set --; [ -z "$$runs" ] || set -- SIM_RUNS="$$(echo $$runs | tr ',' ' ')"; \
	  $(MAKE) --no-print-directory sim SIM_DIR=$(1)/$$top SIM_MODELS="$(2)" SIM_RTL="$(3)" \
	    SIM_BENCH_TOP=$$top SIM_BENCH="$$(echo $$files | tr ',' ' ')" TEST=$$top \
	    VERILATOR="$(VERILATOR) $$includes" "$$@" || status=1; \
	done
endef

# The released build's benches on its RTL, then those of the derivative's
# sign-off on the derivative's RTL, with the defines of its design file.
sim-extra:
	@status=0; \
	$(call extra_runs,$(EXTRA_DIR),$(SIM_MODELS),$(SIM_RTL)); \
	$(if $(filter design.json,$(DESIGN_JSON)),$(MAKE) --no-print-directory sim-extra-wide || status=1;) \
	exit $$status

sim-extra-wide:
	@$(MAKE) --no-print-directory sim-extra DESIGN_JSON=design_wide.json EXTRA_DIR=build/extra_wide

# ------------------------------------------------------------------------------
# Strict read data
# ------------------------------------------------------------------------------

# The chosen runs of the main bench and every extra bench, with the strict
# SRAM models in place of the bench's own. TEST=resets_both also runs its
# entry from a random start state.
sim-strict:
	@status=0; \
	for test in $(STRICT_TESTS); do \
	  $(MAKE) --no-print-directory sim SIM_DIR=$(STRICT_DIR)/bench SIM_MODELS="$(STRICT_MODELS)" \
	    SIM_RTL="$(STRICT_RTL)" TEST=$$test || status=1; \
	done; \
	$(call extra_runs,$(STRICT_DIR),$(STRICT_MODELS),$(STRICT_RTL)); \
	exit $$status

# The derivative's RTL with the defines of its design file, in a folder of
# its own. The strict model of the 32 x 256 macro stands in for its banks.
sim-strict-wide:
	@$(MAKE) --no-print-directory sim-strict DESIGN_JSON=design_wide.json STRICT_DIR=build/strict_wide

# A generated copy of the RTL takes the bank words and terrain posts straight
# from the macros, also after a stopped port clock. The strict runs must fail
# on it with pixel errors of the bench, not on a build fault.
STRICT_SELFTEST_DIR = $(STRICT_DIR)/selftest
STRICT_BROKEN       = rtl/orw_tile_manager.sv rtl/orw_height_interp.sv
STRICT_BROKEN_RTL   = $(foreach file,$(SIM_RTL),$(if $(filter $(STRICT_BROKEN),$(file)),$(STRICT_SELFTEST_DIR)/rtl/$(notdir $(file)),$(file)))

sim-strict-selftest:
	@rm -rf $(STRICT_SELFTEST_DIR)
	python3 tests/strict/gen_stopped_port_rtl.py $(STRICT_SELFTEST_DIR)/rtl
	@if $(MAKE) --no-print-directory sim-strict STRICT_DIR=$(STRICT_SELFTEST_DIR) \
	    STRICT_RTL="$(STRICT_BROKEN_RTL)"; then \
	  echo "sim-strict-selftest: the copy that reads stopped ports passed"; exit 1; fi
	@test -x $(STRICT_SELFTEST_DIR)/bench/obj/V$(SIM_BENCH_TOP) \
	  || { echo "sim-strict-selftest: the bench was not built, see $(STRICT_SELFTEST_DIR)/bench/build.log"; exit 1; }
	@grep -h -m 1 '^ERROR core cycle' $(STRICT_SELFTEST_DIR)/bench/*.log \
	  || { echo "sim-strict-selftest: no run of the bench printed an error"; exit 1; }
	@echo "sim-strict-selftest: the copy that reads stopped ports fails as it should"

# The derivative's strict runs must fail with pixel errors of the bench on a
# copy of its tile manager that takes every bank word from the macro, also
# for a held word whose port clock stayed stopped.
STRICT_WIDE_SELFTEST_DIR = build/strict_wide/selftest
STRICT_WIDE_BROKEN       = $(STRICT_WIDE_SELFTEST_DIR)/rtl/orw_tile_manager_wide.sv
STRICT_WIDE_RTL         := $(shell python3 -c 'import json; print(" ".join(json.load(open("design_wide.json"))["files"]))')

sim-strict-wide-selftest:
	@rm -rf $(STRICT_WIDE_SELFTEST_DIR) && mkdir -p $(dir $(STRICT_WIDE_BROKEN))
	@sed 's/assign bank_word\[bank\] = clocked\[bank\] ? macro_rdata : held_word;/assign bank_word[bank] = macro_rdata;/' \
	  rtl/orw_tile_manager_wide.sv > $(STRICT_WIDE_BROKEN)
	@! cmp -s rtl/orw_tile_manager_wide.sv $(STRICT_WIDE_BROKEN) \
	  || { echo "sim-strict-wide-selftest: the held-word select was not found"; exit 1; }
	@if $(MAKE) --no-print-directory sim-strict DESIGN_JSON=design_wide.json STRICT_DIR=$(STRICT_WIDE_SELFTEST_DIR) \
	    STRICT_RTL="$(patsubst rtl/orw_tile_manager_wide.sv,$(STRICT_WIDE_BROKEN),$(STRICT_WIDE_RTL))"; then \
	  echo "sim-strict-wide-selftest: the copy that reads stopped ports passed"; exit 1; fi
	@grep -h -m 1 '^ERROR core cycle' $(STRICT_WIDE_SELFTEST_DIR)/bench/*.log \
	  || { echo "sim-strict-wide-selftest: no run of the bench printed an error"; exit 1; }
	@echo "sim-strict-wide-selftest: the copy that reads stopped ports fails as it should"

# The derivative's reset start bench must fail with errors of its own on a
# copy of the RTL in which the core reset no longer forces the advance.
EXTRA_WIDE_SELFTEST_DIR = build/extra_wide/selftest
EXTRA_WIDE_BROKEN       = $(EXTRA_WIDE_SELFTEST_DIR)/rtl/orw_tile_advance.svh

.PHONY: sim-extra-wide-selftest
sim-extra-wide-selftest:
	@rm -rf $(EXTRA_WIDE_SELFTEST_DIR) && mkdir -p $(EXTRA_WIDE_SELFTEST_DIR)
	@cp -r rtl $(EXTRA_WIDE_SELFTEST_DIR)/rtl
	@sed -i "s/reset_done <= 1'b0;/reset_done <= 1'b1;/" $(EXTRA_WIDE_BROKEN)
	@! cmp -s rtl/orw_tile_advance.svh $(EXTRA_WIDE_BROKEN) \
	  || { echo "sim-extra-wide-selftest: the reset of reset_done was not found"; exit 1; }
	@if $(MAKE) --no-print-directory sim-extra DESIGN_JSON=design_wide.json EXTRA_TOPS=orw_reset_start_tb \
	    EXTRA_DIR=$(EXTRA_WIDE_SELFTEST_DIR) SIM_RTL="$(patsubst rtl/%,$(EXTRA_WIDE_SELFTEST_DIR)/rtl/%,$(STRICT_WIDE_RTL))"; then \
	  echo "sim-extra-wide-selftest: the copy without the forced advance passed"; exit 1; fi
	@grep -h -m 1 '^ERROR core cycle' $(EXTRA_WIDE_SELFTEST_DIR)/orw_reset_start_tb/*.log \
	  || { echo "sim-extra-wide-selftest: no run of the bench printed an error"; exit 1; }
	@echo "sim-extra-wide-selftest: the copy without the forced advance fails as it should"
