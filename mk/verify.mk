# ==============================================================================
# verify.mk : scan shift, four-state reset and equivalence runs
# ==============================================================================

VERIFY_DIR         ?= $(BUILD_DIR)/verify
NETLIST_DIR         = $(VERIFY_DIR)/netlist
KIT_CELL_MODELS     = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
                      $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
# The bench's SRAM models, and the kit's for a macro that the bench has none of
SRAM_MODELS         = $(SIM_MODELS)

.PHONY: scan-shift scan-shift-selftest four-state four-state-selftest

# ------------------------------------------------------------------------------
# Netlists of layout checkpoints
# ------------------------------------------------------------------------------

$(NETLIST_DIR)/%.v: $(FLOW_DIR)/%.odb
	@mkdir -p $(@D)
	@printf 'read_db %s\nwrite_verilog %s\n' $< $@ > $(@D)/$*.tcl
	$(PNR_CMD) $(@D)/$*.tcl > $(@D)/$*.log 2>&1 || { tail -20 $(@D)/$*.log; exit 1; }

include tools/sim.mk tools/equiv.mk

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------

SCAN_NETLIST       ?= $(NETLIST_DIR)/stitch.v
SCAN_DIR           ?= $(VERIFY_DIR)/scan
SCAN_TIMEOUT       ?= 600
SCAN_MODELS         = $(SRAM_MODELS) $(KIT_CELL_MODELS)

# The tracer finds each chain in the netlist and writes a testbench that
# expects its delay. The simulation then shifts through every chain.
scan-shift: $(SCAN_NETLIST)
	@mkdir -p $(SCAN_DIR)
	@status=0; \
	python3 scripts/scan_shift.py --netlist $(SCAN_NETLIST) --top $(DESIGN_TOP) --out $(SCAN_DIR) \
	  | tee $(SCAN_DIR)/trace.log || status=1; \
	printf '%s\n' $(SCAN_DIR)/scan_shift_tb.sv $(SCAN_NETLIST) $(SCAN_MODELS) > $(SCAN_DIR)/files.f; \
	timeout $(SCAN_TIMEOUT) $(call sim_gate,scan_shift_tb,$(SCAN_DIR)/files.f) > $(SCAN_DIR)/sim.log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL)  phase|^SCAN SHIFT' $(SCAN_DIR)/sim.log; \
	grep -q '^SCAN SHIFT PASS' $(SCAN_DIR)/sim.log || status=1; \
	if [ $$status -ne 0 ]; then echo "scan-shift: FAIL, see $(SCAN_DIR)"; fi; \
	exit $$status

# $(call scan_expect_fail,NAME,NETLIST): the tracer must report the fault,
# and the simulation must fail against the delays of the intact netlist.
define scan_expect_fail
	@mkdir -p $(SCAN_DIR)/selftest/$(1)
	@if python3 scripts/scan_shift.py --netlist $(2) --top $(DESIGN_TOP) --out $(SCAN_DIR)/selftest/$(1) \
	    --expect $(SCAN_DIR)/selftest/intact/chains.txt > $(SCAN_DIR)/selftest/$(1)/trace.log; then \
	  echo "scan-shift-selftest: the tracer passed the $(1) netlist"; exit 1; fi
	@grep '^FAIL' $(SCAN_DIR)/selftest/$(1)/trace.log
	@printf '%s\n' $(SCAN_DIR)/selftest/$(1)/scan_shift_tb.sv $(2) $(SCAN_MODELS) > $(SCAN_DIR)/selftest/$(1)/files.f
	@if timeout $(SCAN_TIMEOUT) $(call sim_gate,scan_shift_tb,$(SCAN_DIR)/selftest/$(1)/files.f) \
	    > $(SCAN_DIR)/selftest/$(1)/sim.log 2>&1; then \
	  echo "scan-shift-selftest: the $(1) netlist passed the simulation"; exit 1; fi
	@grep '^FAIL  phase' $(SCAN_DIR)/selftest/$(1)/sim.log
endef

# Two copies of the netlist, each broken at its middle scan flop: one with
# the scan input tied low, one with the flop moved from core_clk to reg_clk.
scan-shift-selftest: $(SCAN_NETLIST)
	@mkdir -p $(SCAN_DIR)/selftest/intact
	python3 scripts/scan_shift.py --netlist $(SCAN_NETLIST) --top $(DESIGN_TOP) \
	  --out $(SCAN_DIR)/selftest/intact > $(SCAN_DIR)/selftest/intact/trace.log
	@count=$$(grep -c '\.SCD(' $(SCAN_NETLIST)); \
	awk -v target=$$((count / 2)) -v tie="1'b0" \
	  '/\.SCD\(/ && ++seen == target { sub(/\.SCD\([^)]*\)/, ".SCD(" tie ")") } { print }' \
	  $(SCAN_NETLIST) > $(SCAN_DIR)/selftest/tied.v
	@! cmp -s $(SCAN_NETLIST) $(SCAN_DIR)/selftest/tied.v
	$(call scan_expect_fail,tied,$(SCAN_DIR)/selftest/tied.v)
	@awk '/^ *sky130_fd_sc_hd__/ { cell = $$1 } \
	     cell ~ /__s(e)?df/ && /\.CLK\(core_clk\)/ { seen++ } \
	     NR > FNR && seen == middle + 1 && !done { sub(/\.CLK\(core_clk\)/, ".CLK(reg_clk)"); done = 1 } \
	     NR > FNR { print } \
	     NR == FNR && /^endmodule/ { middle = int(seen / 2); seen = 0 }' \
	  $(SCAN_NETLIST) $(SCAN_NETLIST) > $(SCAN_DIR)/selftest/reclocked.v
	@! cmp -s $(SCAN_NETLIST) $(SCAN_DIR)/selftest/reclocked.v
	$(call scan_expect_fail,reclocked,$(SCAN_DIR)/selftest/reclocked.v)
	@echo "scan-shift-selftest: both broken netlists fail as they should"

# ------------------------------------------------------------------------------
# Four-state reset
# ------------------------------------------------------------------------------

FOUR_STATE_DIR     ?= $(VERIFY_DIR)/four_state
FOUR_STATE_BENCH    = tests/four_state/orw_four_state_tb.sv
FOUR_STATE_CASES    = both core reg
FOUR_STATE_TIMEOUT ?= 300
FOUR_STATE_MODELS   = $(SRAM_MODELS) $(KIT_CELL_MODELS)

# Each case starts from the unknown state, in its own run, with the defines
# of the outline's design file.
four-state:
	@mkdir -p $(FOUR_STATE_DIR)
	@printf '%s\n' $(FOUR_STATE_BENCH) $(RTL_FILES) $(FOUR_STATE_MODELS) > $(FOUR_STATE_DIR)/files.f
	@status=0; \
	for case in $(FOUR_STATE_CASES); do \
	  timeout $(FOUR_STATE_TIMEOUT) $(call sim_four_state,orw_four_state_tb,$(FOUR_STATE_DIR)/files.f,$(SIM_DEFINES) +reset=$$case) \
	    > $(FOUR_STATE_DIR)/$$case.log 2>&1 || status=1; \
	  grep -m 10 -E '^FAIL|FOUR STATE' $(FOUR_STATE_DIR)/$$case.log; \
	  grep -q '^FOUR STATE PASS' $(FOUR_STATE_DIR)/$$case.log || { status=1; echo "four-state: reset=$$case FAIL"; }; \
	done; \
	exit $$status

# A copy of the output packer whose beat count keeps its value in reset, so
# that pix_valid stays unknown. The run with both resets must fail on it.
four-state-selftest:
	@mkdir -p $(FOUR_STATE_DIR)/selftest
	sed "s/beats_held  <= '0;/beats_held  <= beats_held;/" rtl/orw_out_pack.sv \
	  > $(FOUR_STATE_DIR)/selftest/orw_out_pack.sv
	@! cmp -s rtl/orw_out_pack.sv $(FOUR_STATE_DIR)/selftest/orw_out_pack.sv
	@printf '%s\n' $(FOUR_STATE_BENCH) \
	  $(patsubst rtl/orw_out_pack.sv,$(FOUR_STATE_DIR)/selftest/orw_out_pack.sv,$(RTL_FILES)) \
	  $(FOUR_STATE_MODELS) > $(FOUR_STATE_DIR)/selftest/files.f
	@if timeout $(FOUR_STATE_TIMEOUT) $(call sim_four_state,orw_four_state_tb,$(FOUR_STATE_DIR)/selftest/files.f,$(SIM_DEFINES) +reset=both) \
	    > $(FOUR_STATE_DIR)/selftest/both.log 2>&1; then \
	  echo "four-state-selftest: the copy without the reset passed"; exit 1; fi
	@grep -m 3 '^FAIL  pix_valid' $(FOUR_STATE_DIR)/selftest/both.log
	@echo "four-state-selftest: the copy without the reset fails as it should"
