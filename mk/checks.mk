# ==============================================================================
# checks.mk : constraint, placement and clock tree checks
# ==============================================================================

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

DESIGN_TOP      ?= orw_engine
FLOW_DIR        ?= build/flow
PLATFORM_DIR    ?= $(FLOW_HOME)/platforms/sky130hd
TECH_LEF        ?= $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
SC_LEF          ?= $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
SRAM_LEFS       ?= $(FLOW_DIR)/views/sky130_sram_1kbyte_1rw1r_8x1024_8.lef \
                   $(FLOW_DIR)/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef
SRAM_LIBS       ?= $(FLOW_DIR)/views/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib \
                   $(FLOW_DIR)/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
NETLIST         ?= $(FLOW_DIR)/synth/$(DESIGN_TOP).v
CELL_LIB_DIR    ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

CONS_DIR         = $(BUILD_DIR)/cons
CHECK_SDC_DIR   ?= constraints
SIGNOFF_CONFIG   = signoff/$(SIGNOFF_NAME).toml
SIGNOFF_OUT     ?= build/signoff/$(SIGNOFF_NAME)
PLACED_DEF      ?= $(FLOW_DIR)/place.def
ROUTED_DEF      ?= $(FLOW_DIR)/final/$(DESIGN_TOP).def
FINAL_NETLIST   ?= $(SIGNOFF_OUT)/layout/final.v
EARLY_INPUT     ?= $(NETLIST)

CHECK_THREADS   ?= 4
CHECK_PNR        = openroad -exit -no_init -no_splash -threads $(CHECK_THREADS)
CHECK_STA        = sta -exit -no_init -no_splash -threads $(CHECK_THREADS)
CHECK_LEFS       = TECH_LEF="$(TECH_LEF)" SC_LEF="$(SC_LEF)" SRAM_LEFS="$(SRAM_LEFS)"

# Sign-off corners with their roles, and the modes with their constraints
CHECK_CORNERS    = ss_100C_1v60:slow tt_025C_1v80:typical ff_n40C_1v95:fast
CHECK_MODES      = func shift

.PHONY: report-clock-tree report-density check-early check-placed check-placed-selftest check-placed-pairs-selftest \
        check-clock-slew \
        check-clock-slew-selftest check-clock-trunk check-clock-trunk-selftest report-scan-enable \
        report-scan-enable-selftest

# ------------------------------------------------------------------------------
# Constraints before routing
# ------------------------------------------------------------------------------

check-early:
	@mkdir -p $(CONS_DIR)
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_INPUT) --out $(CONS_DIR)/early -j $(CHECK_THREADS)

# ------------------------------------------------------------------------------
# Placed design against floorplan and scan targets
# ------------------------------------------------------------------------------

check-placed:
	@mkdir -p $(CONS_DIR)
	@status=0; \
	$(CHECK_LEFS) NETLIST=$(NETLIST) PLACED_DEF=$(PLACED_DEF) \
	  $(CHECK_PNR) scripts/check_placed.tcl > $(CONS_DIR)/check_placed.log 2>&1 || status=1; \
	grep -E "^(PASS|FAIL|SUMMARY)|rror" $(CONS_DIR)/check_placed.log; \
	exit $$status

# $(call placed_selftest,DEF,LOG,WHAT): the check on a broken copy of the
# placed DEF, which must fail
define placed_selftest
	@! diff -q $(PLACED_DEF) $(1) > /dev/null
	@if $(CHECK_LEFS) NETLIST=$(NETLIST) PLACED_DEF=$(1) $(CHECK_PNR) scripts/check_placed.tcl > $(2) 2>&1; then \
	  echo "$@: $(3) passed"; exit 1; fi
endef

# A copy of the placed DEF with bank B2 mirrored, so that it faces away from
# the centre, core_rst_n moved to the south edge, and trk_in_data[5] moved one
# track north along its edge. The check must fail on all three.
check-placed-selftest:
	@mkdir -p $(CONS_DIR)/selftest
	awk '/^PINS/ { pins = 1 } /^END PINS/ { pins = 0 } \
	     pins && /^ *- core_rst_n / { moved = 1 } \
	     moved && /\+ PLACED/ { sub(/\( [0-9-]+ [0-9-]+ \)/, "( " $$4 " 242 )"); moved = 0 } \
	     pins && /^ *- trk_in_data\[5\] / { shifted = 1 } \
	     shifted && /\+ PLACED/ { sub(/\( [0-9-]+ [0-9-]+ \)/, "( " $$4 " " ($$5 + 680) " )"); shifted = 0 } \
	     /^ *- u_tiles\.g_bank\\\[2\\\]\.u_bank\.u_macro / { \
	       if (!sub(/ FN ;/, " N ;") && !sub(/ N ;/, " FN ;") && !sub(/ FS ;/, " S ;")) sub(/ S ;/, " FS ;") } \
	     { print }' $(PLACED_DEF) > $(CONS_DIR)/selftest/placed_broken.def
	$(call placed_selftest,$(CONS_DIR)/selftest/placed_broken.def,$(CONS_DIR)/selftest/check_placed.log,the broken DEF)
	@grep -E "^FAIL  (macros/orientation|pins/sides|pins/plan)" $(CONS_DIR)/selftest/check_placed.log
	@test $$(grep -cE "^FAIL  (macros/orientation|pins/sides|pins/plan)" $(CONS_DIR)/selftest/check_placed.log) -eq 3
	@grep -qE "^FAIL  pins/plan .*trk_in_data\[5\]" $(CONS_DIR)/selftest/check_placed.log
	@echo "check-placed-selftest: the broken DEF fails as it should"

# An outline with read pairs: a copy of the placed DEF with the upper bank of
# the first west pair, B0, turned upright again, so that its port-1 row
# faces away from B1. The check must fail on the pairs alone.
check-placed-pairs-selftest:
	@mkdir -p $(CONS_DIR)/selftest
	awk '/^ *- u_tiles\.g_bank\\\[0\\\]\.u_bank\.u_macro / { \
	       if (!sub(/ S ;/, " FN ;") && !sub(/ FN ;/, " S ;") && !sub(/ FS ;/, " N ;")) sub(/ N ;/, " FS ;") } \
	     { print }' $(PLACED_DEF) > $(CONS_DIR)/selftest/placed_pairs.def
	$(call placed_selftest,$(CONS_DIR)/selftest/placed_pairs.def,$(CONS_DIR)/selftest/check_placed_pairs.log,the turned bank)
	@grep -E "^FAIL" $(CONS_DIR)/selftest/check_placed_pairs.log
	@test "$$(grep -cE "^FAIL" $(CONS_DIR)/selftest/check_placed_pairs.log)" -eq 1
	@grep -qE "^FAIL  macros/read_pairs .*B0 faces up" $(CONS_DIR)/selftest/check_placed_pairs.log
	@echo "check-placed-pairs-selftest: the turned bank fails as it should"

# ------------------------------------------------------------------------------
# Clock tree slew, every mode and corner, with sign-off parasitics
# ------------------------------------------------------------------------------

# One timer session for each mode and corner, on the final netlist and the
# parasitics that the sign-off run extracted.
define clock_slew_runs
	@mkdir -p $(CONS_DIR)/clock_slew
	@status=0; \
	for mode in $(CHECK_MODES); do \
	  for entry in $(CHECK_CORNERS); do \
	    corner=$${entry%%:*}; role=$${entry##*:}; \
	    CLOCK_NETLIST=$(1) CLOCK_SPEF=$(2)/$$corner.spef \
	    CLOCK_LIBS="$(CELL_LIB_DIR)/sky130_fd_sc_hd__$$corner.lib $(SRAM_LIBS)" \
	    CLOCK_SDC=$(CHECK_SDC_DIR)/$(DESIGN_TOP)_$$mode.sdc DESIGN_TOP=$(DESIGN_TOP) \
	    SIGNOFF_MODE=$$mode SIGNOFF_CORNER=$$corner SIGNOFF_ROLE=$$role \
	      $(CHECK_STA) scripts/check_clock_slew.tcl > $(CONS_DIR)/clock_slew/$(3)$$mode.$$corner.log 2>&1 \
	      || status=1; \
	    grep -E "^(PASS|FAIL)|rror" $(CONS_DIR)/clock_slew/$(3)$$mode.$$corner.log \
	      || echo "FAIL  clock_slew/$$mode/$$corner  no verdict, see $(CONS_DIR)/clock_slew/$(3)$$mode.$$corner.log"; \
	  done; \
	done; \
	exit $$status
endef

check-clock-slew:
	$(call clock_slew_runs,$(FINAL_NETLIST),$(SIGNOFF_OUT)/parasitics,)

# The sign-off parasitics with every capacitance of the clock nets a hundred
# times larger. The check must fail at every mode and corner.
check-clock-slew-selftest:
	@mkdir -p $(CONS_DIR)/selftest/parasitics
	@for entry in $(CHECK_CORNERS); do \
	  corner=$${entry%%:*}; \
	  awk '/^\*NAME_MAP/ { map = 1 } /^\*(PORTS|D_NET)/ { map = 0 } \
	       map && /^\*[0-9]+ / && $$2 ~ /clk/ { clock[$$1] = 1 } \
	       /^\*D_NET/ { inside = ($$2 in clock) || ($$2 ~ /clk/); caps = 0 } \
	       /^\*CAP/ { caps = 1 } /^\*(RES|END)/ { caps = 0 } \
	       inside && caps && $$1 ~ /^[0-9]+$$/ { $$NF = $$NF * 100 } \
	       { print }' $(SIGNOFF_OUT)/parasitics/$$corner.spef > $(CONS_DIR)/selftest/parasitics/$$corner.spef \
	    || exit 1; \
	done
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-clock-slew \
	    SIGNOFF_OUT=$(CONS_DIR)/selftest FINAL_NETLIST=$(FINAL_NETLIST) CONS_DIR=$(CONS_DIR)/selftest; then \
	  echo "check-clock-slew-selftest: the heavy clock nets passed"; exit 1; fi
	@echo "check-clock-slew-selftest: the heavy clock nets fail as they should"

# ------------------------------------------------------------------------------
# Clock trunk layers, widths and spacing in the routed DEF
# ------------------------------------------------------------------------------

check-clock-trunk:
	@mkdir -p $(CONS_DIR)
	@status=0; \
	$(CHECK_LEFS) ROUTED_DEF=$(ROUTED_DEF) \
	  $(CHECK_PNR) scripts/check_clock_trunk.tcl > $(CONS_DIR)/check_clock_trunk.log 2>&1 || status=1; \
	grep -E "^(PASS|FAIL)|^  |rror" $(CONS_DIR)/check_clock_trunk.log; \
	exit $$status

# Three copies of the routed DEF: one with the non-default rule taken off
# every net, so that the trunks read at the default width, one whose trunk
# rule keeps the double width at the default spacing, and one with a met4
# trunk segment moved to 0.3 um from a supply strap. The check must fail on
# all three, and name the moved segment.
check-clock-trunk-selftest:
	@mkdir -p $(CONS_DIR)/selftest
	sed -e 's/ + NONDEFAULTRULE [^ ;]*//' $(ROUTED_DEF) > $(CONS_DIR)/selftest/routed_broken.def
	sed -e '/^NONDEFAULTRULES/,/^END NONDEFAULTRULES/s/ SPACING 600/ SPACING 300/' $(ROUTED_DEF) \
	  > $(CONS_DIR)/selftest/routed_tight.def
	python3 scripts/move_trunk_segment.py --def $(ROUTED_DEF) --out $(CONS_DIR)/selftest/routed_close.def \
	  --expect $(CONS_DIR)/selftest/routed_close.expect
	@for kind in broken tight close; do \
	  ! diff -q $(ROUTED_DEF) $(CONS_DIR)/selftest/routed_$$kind.def > /dev/null || exit 1; \
	  if $(CHECK_LEFS) ROUTED_DEF=$(CONS_DIR)/selftest/routed_$$kind.def \
	      $(CHECK_PNR) scripts/check_clock_trunk.tcl > $(CONS_DIR)/selftest/check_clock_trunk_$$kind.log 2>&1; then \
	    echo "check-clock-trunk-selftest: the $$kind DEF passed"; exit 1; fi; \
	  grep -E "^FAIL" $(CONS_DIR)/selftest/check_clock_trunk_$$kind.log || exit 1; \
	done
	@grep -F -f $(CONS_DIR)/selftest/routed_close.expect $(CONS_DIR)/selftest/check_clock_trunk_close.log \
	  || { echo "check-clock-trunk-selftest: the moved segment is not named"; exit 1; }
	@echo "check-clock-trunk-selftest: the broken, tight and close DEFs fail as they should"

# ------------------------------------------------------------------------------
# Clock insertion delay and skew, every mode and corner
# ------------------------------------------------------------------------------

# Logic density of the centre column's north and south halves, from a
# placed or routed DEF
DENSITY_DEF ?= $(ROUTED_DEF)

report-density:
	@mkdir -p $(CONS_DIR)
	$(CHECK_LEFS) DENSITY_DEF=$(DENSITY_DEF) $(CHECK_PNR) scripts/report_density.tcl > $(CONS_DIR)/density.log 2>&1 \
	  || { tail -5 $(CONS_DIR)/density.log; exit 1; }
	@grep -E "^(centre|density)" $(CONS_DIR)/density.log
	@test $$(grep -c "^density \(north\|south\)" $(CONS_DIR)/density.log) -eq 2 \
	  || { echo "report-density: no figure for both halves"; exit 1; }

report-clock-tree:
	@mkdir -p $(CONS_DIR)/clock_tree
	@status=0; \
	for mode in $(CHECK_MODES); do \
	  for entry in $(CHECK_CORNERS); do \
	    corner=$${entry%%:*}; role=$${entry##*:}; \
	    CLOCK_NETLIST=$(FINAL_NETLIST) CLOCK_SPEF=$(SIGNOFF_OUT)/parasitics/$$corner.spef \
	    CLOCK_LIBS="$(CELL_LIB_DIR)/sky130_fd_sc_hd__$$corner.lib $(SRAM_LIBS)" \
	    CLOCK_SDC=$(CHECK_SDC_DIR)/$(DESIGN_TOP)_$$mode.sdc DESIGN_TOP=$(DESIGN_TOP) \
	    SIGNOFF_MODE=$$mode SIGNOFF_CORNER=$$corner SIGNOFF_ROLE=$$role \
	      $(CHECK_STA) scripts/report_clock_tree.tcl > $(CONS_DIR)/clock_tree/$$mode.$$corner.log 2>&1 \
	      || { status=1; echo "FAIL  clock_tree/$$mode/$$corner  see $(CONS_DIR)/clock_tree/$$mode.$$corner.log"; }; \
	    grep -E "^(CLOCK|REGS|SRAM|GATE)" $(CONS_DIR)/clock_tree/$$mode.$$corner.log || status=1; \
	    grep -q "^REGS" $(CONS_DIR)/clock_tree/$$mode.$$corner.log || status=1; \
	  done; \
	done; \
	exit $$status

# ------------------------------------------------------------------------------
# Scan enable fanout in shift mode, every corner
# ------------------------------------------------------------------------------

report-scan-enable:
	@mkdir -p $(CONS_DIR)/scan_enable
	@status=0; \
	for entry in $(CHECK_CORNERS); do \
	  corner=$${entry%%:*}; role=$${entry##*:}; \
	  CLOCK_NETLIST=$(FINAL_NETLIST) CLOCK_SPEF=$(SIGNOFF_OUT)/parasitics/$$corner.spef \
	  CLOCK_LIBS="$(CELL_LIB_DIR)/sky130_fd_sc_hd__$$corner.lib $(SRAM_LIBS)" \
	  CLOCK_SDC=$(CHECK_SDC_DIR)/$(DESIGN_TOP)_shift.sdc DESIGN_TOP=$(DESIGN_TOP) \
	  SIGNOFF_MODE=shift SIGNOFF_CORNER=$$corner SIGNOFF_ROLE=$$role \
	    $(CHECK_STA) scripts/report_scan_enable.tcl > $(CONS_DIR)/scan_enable/shift.$$corner.log 2>&1 \
	    || { status=1; echo "FAIL  scan_enable/shift/$$corner  see $(CONS_DIR)/scan_enable/shift.$$corner.log"; }; \
	  grep -E "^(SCAN_EN|TEST_EN)" $(CONS_DIR)/scan_enable/shift.$$corner.log || status=1; \
	done; \
	exit $$status

# With the test port named as scan_en, no clock gate opens by it, and the
# report must fail.
report-scan-enable-selftest:
	@mkdir -p $(CONS_DIR)/selftest
	@entry=$(firstword $(CHECK_CORNERS)); corner=$${entry%%:*}; role=$${entry##*:}; \
	if CLOCK_NETLIST=$(FINAL_NETLIST) CLOCK_SPEF=$(SIGNOFF_OUT)/parasitics/$$corner.spef \
	  CLOCK_LIBS="$(CELL_LIB_DIR)/sky130_fd_sc_hd__$$corner.lib $(SRAM_LIBS)" \
	  CLOCK_SDC=$(CHECK_SDC_DIR)/$(DESIGN_TOP)_shift.sdc DESIGN_TOP=$(DESIGN_TOP) TEST_ENABLE_PORT=scan_en \
	  SIGNOFF_MODE=shift SIGNOFF_CORNER=$$corner SIGNOFF_ROLE=$$role \
	    $(CHECK_STA) scripts/report_scan_enable.tcl > $(CONS_DIR)/selftest/scan_enable.log 2>&1; then \
	  echo "report-scan-enable-selftest: gates on the wrong test port passed"; exit 1; fi; \
	grep "not opened by scan_en" $(CONS_DIR)/selftest/scan_enable.log || exit 1
	@echo "report-scan-enable-selftest: gates on the wrong test port fail as they should"

# ------------------------------------------------------------------------------
# Hold-repair cells against the worst setup paths at 90 MHz
# ------------------------------------------------------------------------------

# No path within HOLD_WINDOW of the worst setup slack of the 90 MHz grade may
# pass a cell that hold repair added or resized, and every hold-repair cell
# must reach the end of a path, which gives its class. The selftest widens the
# window over every path, and leaves one hold-repair cell's output open in a
# copy of the netlist. The check must fail on both.
HOLD_SIGNOFF_OUT ?= build/signoff/$(SIGNOFF_NAME)_90
HOLD_WINDOW      ?= 0.5
HOLD_PERIOD      ?= 11.111

define hold_cells_run
	CLOCK_NETLIST=$(or $(3),$(HOLD_SIGNOFF_OUT)/layout/final.v) CLOCK_SPEF=$(HOLD_SIGNOFF_OUT)/parasitics/ss_100C_1v60.spef \
	CLOCK_LIBS="$(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS)" \
	CLOCK_SDC=$(CHECK_SDC_DIR)/$(DESIGN_TOP)_func.sdc DESIGN_TOP=$(DESIGN_TOP) CORE_PERIOD=$(HOLD_PERIOD) \
	SIGNOFF_MODE=func SIGNOFF_CORNER=ss_100C_1v60 SIGNOFF_ROLE=slow \
	HOLD_CELL_LISTS="$(wildcard $(FLOW_DIR)/reports/hold_cells_*.txt)" HOLD_WINDOW=$(1) \
	  $(CHECK_STA) scripts/report_hold_cells.tcl > $(2) 2>&1
endef

.PHONY: report-hold-cells report-hold-cells-selftest

report-hold-cells:
	@mkdir -p $(CONS_DIR)
	@status=0; \
	$(call hold_cells_run,$(HOLD_WINDOW),$(CONS_DIR)/hold_cells.log) || status=1; \
	grep -E "^(HOLD_CELLS|HOLD_CLASS|HOLD_SEVERAL|WINDOW|THROUGH|PASS|FAIL)" $(CONS_DIR)/hold_cells.log | head -60; \
	grep -q "^PASS" $(CONS_DIR)/hold_cells.log || status=1; \
	exit $$status

report-hold-cells-selftest:
	@mkdir -p $(CONS_DIR)/selftest
	@if $(call hold_cells_run,100,$(CONS_DIR)/selftest/hold_cells_wide.log); then \
	  echo "report-hold-cells-selftest: a window over every path passed"; exit 1; fi
	@grep -q "^FAIL" $(CONS_DIR)/selftest/hold_cells_wide.log || { echo "report-hold-cells-selftest: no FAIL line"; exit 1; }
	awk '!done && /^ *sky130_fd_sc_hd__[a-z0-9_]+ hold[0-9]+ \(/ { inside = 1 } \
	     inside && /\.X\(/ { sub(/\.X\([^)]*\)/, ".X(hold_selftest_open)"); inside = 0; done = 1 } \
	     { print }' $(HOLD_SIGNOFF_OUT)/layout/final.v > $(CONS_DIR)/selftest/hold_open.v
	@grep -q hold_selftest_open $(CONS_DIR)/selftest/hold_open.v
	@if $(call hold_cells_run,$(HOLD_WINDOW),$(CONS_DIR)/selftest/hold_cells_open.log,$(CONS_DIR)/selftest/hold_open.v); then \
	  echo "report-hold-cells-selftest: a hold-repair cell with an open output passed"; exit 1; fi
	@grep -E "^FAIL  hold_cells/.* reach no path end" $(CONS_DIR)/selftest/hold_cells_open.log \
	  || { echo "report-hold-cells-selftest: no FAIL line for the open cell"; exit 1; }
	@echo "report-hold-cells-selftest: a window over every path and an open hold-repair cell fail as they should"
