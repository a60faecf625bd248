# ==============================================================================
# sim.mk : RTL lint and testbench runs in Verilator
# ==============================================================================

DESIGN_JSON  ?= design.json
SIM_DIR      ?= build/sim
SIM_JOBS     ?= 4
SIM_SEED     ?= 1
SIM_TIMEOUT  ?= 300

sim_field = $(shell python3 -c 'import functools, json, sys; \
  value = functools.reduce(lambda table, key: table[key], sys.argv[2:], json.load(open(sys.argv[1]))); \
  print(" ".join(value) if isinstance(value, list) else value)' $(DESIGN_JSON) $(1))

SIM_TOP       := $(call sim_field,top)
SIM_RTL       := $(call sim_field,files)
SIM_BENCH_TOP := $(call sim_field,bench top)
SIM_BENCH     := $(call sim_field,bench files)
SIM_TIMESCALE := $(call sim_field,bench timescale)
# Include files are found in the folders under "inc" and beside the RTL files.
SIM_INC_DIRS  := $(sort $(call sim_field,inc) $(patsubst %/,%,$(dir $(SIM_RTL))))
SIM_INCLUDES  := $(foreach folder,$(SIM_INC_DIRS),$(wildcard $(folder)/*.svh))
SIM_PERIOD    := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"])')

# ------------------------------------------------------------------------------
# Models
# ------------------------------------------------------------------------------

# The SRAMs use the bench's own models, the clock gate the kit's cell model,
# read in place from the PDK. A macro that the bench has no model of takes the
# kit's, as in the sign-off run of the bench.
KIT_VERILOG  := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_VERILOG := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog
SIM_MACROS   := $(shell python3 -c 'import json; print(" ".join(macro["name"] for macro in json.load(open("$(DESIGN_JSON)"))["macros"]))')
SIM_MODELS   := $(wildcard tb/models/*.v) \
                $(foreach macro,$(SIM_MACROS),$(if $(wildcard tb/models/$(macro).v),,$(SRAM_VERILOG)/$(macro).v))
KIT_MODELS   := $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v
SIM_DEFINES  := $(shell python3 -c 'import json; print(" ".join("-D" + name for name in json.load(open("$(DESIGN_JSON)")).get("defines", [])))')

VERILATOR   ?= verilator

# ------------------------------------------------------------------------------
# Lint
# ------------------------------------------------------------------------------

# Warnings inside the kit's cell and SRAM models are not ours to mend, so
# they are waived by file. The scan inputs are read only once the layout
# stitches the chains, and the register file samples the core reset as the
# CORE_IN_RESET status. Every other warning stops the target.
LINT_WAIVERS := $(SIM_DIR)/lint_waivers.vlt

$(LINT_WAIVERS): $(MAKEFILE_LIST)
	@mkdir -p $(@D)
	@printf '%s\n' '`verilator_config' \
	  'lint_off -file "$(KIT_VERILOG)/*"' \
	  'lint_off -file "$(SRAM_VERILOG)/*"' \
	  'lint_off -rule UNUSEDSIGNAL -file "*/$(SIM_TOP).sv" -match "*scan_*"' \
	  'lint_off -rule SYNCASYNCNET -file "*/$(SIM_TOP).sv" -match "*core_reset_n*"' > $@

.PHONY: lint
lint: $(LINT_WAIVERS)
	@mkdir -p $(SIM_DIR)
	@$(VERILATOR) --lint-only -Wall --timing --timescale $(SIM_TIMESCALE) \
	  -DFUNCTIONAL -DUNIT_DELAY= $(SIM_DEFINES) $(addprefix -I,$(SIM_INC_DIRS)) --top-module $(SIM_TOP) \
	  $(LINT_WAIVERS) $(SIM_RTL) $(SIM_MODELS) $(KIT_MODELS) > $(SIM_DIR)/lint.log 2>&1; \
	status=$$?; \
	grep -E '^%(Warning|Error)' $(SIM_DIR)/lint.log; \
	echo "lint: $$(grep -c '^%Warning' $(SIM_DIR)/lint.log) warnings, $$(grep -c '^%Error' $(SIM_DIR)/lint.log) errors, see $(SIM_DIR)/lint.log"; \
	exit $$status

# ------------------------------------------------------------------------------
# Testbench
# ------------------------------------------------------------------------------

# The build follows the sign-off run of the bench: four-state values become
# random ones, and the first clock's period is given last.
SIM_FLAGS := --cc --exe --main --timing --timescale $(SIM_TIMESCALE) \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -DFUNCTIONAL -DUNIT_DELAY= $(SIM_DEFINES) $(addprefix -I,$(SIM_INC_DIRS)) \
  --x-initial unique --x-assign unique \
  --top-module $(SIM_BENCH_TOP) --prefix V$(SIM_BENCH_TOP)

SIM_OBJ     := $(SIM_DIR)/obj
SIM_PROGRAM := $(SIM_OBJ)/V$(SIM_BENCH_TOP)

# Verilator inlines the bench's tasks into one process of several MB, which
# takes the compiler minutes to optimise. Such files are moved to the slow
# class list and compiled at -O0, which costs little run time.
$(SIM_PROGRAM): $(DESIGN_JSON) $(SIM_RTL) $(SIM_INCLUDES) $(SIM_BENCH) $(SIM_MODELS)
	@mkdir -p $(SIM_DIR)
	$(VERILATOR) $(SIM_FLAGS) --Mdir $(SIM_OBJ) \
	  $(SIM_RTL) $(SIM_MODELS) $(KIT_MODELS) $(SIM_BENCH) > $(SIM_DIR)/build.log 2>&1 \
	  || { grep -m 5 '%Error' $(SIM_DIR)/build.log; exit 1; }
	@cd $(SIM_OBJ) && for file in $$(find . -name 'V$(SIM_BENCH_TOP)_*.cpp' ! -name '*Slow*' -size +2M); do \
	  class=$$(basename $$file .cpp); \
	  sed -i "/^  $$class \\\\$$/d" V$(SIM_BENCH_TOP)_classes.mk; \
	  echo "VM_CLASSES_SLOW += $$class" >> V$(SIM_BENCH_TOP)_classes.mk; \
	done
	$(MAKE) -s -C $(SIM_OBJ) -f V$(SIM_BENCH_TOP).mk -j $(SIM_JOBS) OPT_SLOW=-O0 >> $(SIM_DIR)/build.log 2>&1 \
	  || { grep -m 5 -i 'error' $(SIM_DIR)/build.log; exit 1; }

# TEST=name picks the plusargs entries with +test=name, or runs +test=name
# alone when design.json has none.
SIM_RUNS = $(shell python3 -c 'import json, sys; \
  runs = json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]; \
  test = sys.argv[1]; \
  chosen = [run for run in runs if not test or "+test=" + test in run.split()]; \
  print("\n".join(chosen or ["+test=" + test]))' "$(TEST)" | tr ' ' '@')

# A run passes when its last line is BENCH PASS and it prints no failure.
.PHONY: sim
sim: $(SIM_PROGRAM)
	@status=0; \
	for run in $(SIM_RUNS); do \
	  args=$$(echo $$run | tr '@' ' '); \
	  name=$$(echo $$args | sed 's/^+//; s/ +/,/g'); \
	  log=$(SIM_DIR)/$$name.log; \
	  timeout $(SIM_TIMEOUT) $(SIM_PROGRAM) +verilator+seed+$(SIM_SEED) $$args +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	  code=$$?; \
	  last=$$(grep -v -E '^(FIGURE |SIGNOFF |- Verilator|- S i m u l|.*: Verilog )' $$log | sed '/^[[:space:]]*$$/d' | tail -n 1); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] \
	     && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed' $$log; then \
	    echo "PASS $$name"; \
	  else \
	    echo "FAIL $$name (exit $$code, last line: $$last), see $$log"; status=1; \
	  fi; \
	  grep '^FIGURE ' $$log || true; \
	done; \
	exit $$status

# ------------------------------------------------------------------------------
# Wide-bank derivative
# ------------------------------------------------------------------------------

# The derivative builds its own bench program beside the released one.
.PHONY: sim-wide lint-wide
sim-wide lint-wide:
	@$(MAKE) --no-print-directory $(@:-wide=) DESIGN_JSON=design_wide.json SIM_DIR=build/sim_wide
