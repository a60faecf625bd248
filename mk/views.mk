# ==============================================================================
# views.mk : hand-off views against the sign-off
# ==============================================================================

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

VIEWS_HANDOFF   ?= $(HANDOFF_DIR)
VIEWS_CHECK_DIR ?= $(BUILD_DIR)/views_check
VIEWS_SIGNOFF   ?= build/signoff/$(SIGNOFF_NAME)
VIEWS_DEF       ?= $(ECO_DIR)/$(DESIGN_TOP).def
VIEWS_THREADS   ?= 4
VIEWS_PYTHON    ?= $(or $(PYTHON_EXE),python3)
VIEWS_PNR        = openroad -exit -no_init -no_splash -threads $(VIEWS_THREADS)
VIEWS_STA        = sta -exit -no_init -no_splash -threads $(VIEWS_THREADS)
VIEWS_KIT_SRAMS  = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_TT_1p8V_25C.lib)
VIEWS_COMMON_SDC = $(dir $(SDC_FUNC))$(DESIGN_TOP)_common.sdc

# Grade of the functional constraints, against its own sign-off
VIEWS_GRADE     ?= 80mhz
VIEWS_FUNC_SDC   = $(DESIGN_TOP)_func_$(VIEWS_GRADE).sdc

# Corners with their derate roles, and two or three ports of each interface
VIEWS_CHECK_CORNERS = ss_100C_1v60:slow tt_025C_1v80:typical ff_n40C_1v95:fast
VIEWS_PORTS = fill_valid fill_data[0] fill_ready treq_ready treq_valid treq_data[3] \
              pix_ready pix_valid pix_data[0] trk_in_valid trk_in_data[5] trk_out_data[5] \
              reg_req reg_ack reg_rdata[0]

.PHONY: check-views check-views-selftest

# ------------------------------------------------------------------------------
# Views against sign-off
# ------------------------------------------------------------------------------

# Each step prints its items and ends with a SUMMARY line. A step that exits
# with an error, or whose log has no clean SUMMARY with at least one item,
# fails whatever its items say.
define views_step_function
step() { \
  name=$$1; shift; log=$(1)/$$name.log; \
  "$$@" > $$log 2>&1; code=$$?; \
  grep -E '^(PASS|FAIL)' $$log; \
  if [ $$code -ne 0 ] || ! grep -qE '^SUMMARY 0 of [1-9]' $$log; then \
    echo "FAIL  $$name  exit $$code, see $$log"; status=1; \
  fi; \
}
endef

# $(call views_checks,HANDOFF,OUT)
define views_checks
	@mkdir -p $(2)
	@status=0; \
	$(call views_step_function,$(2)); \
	step gds $(VIEWS_PYTHON) scripts/check_views_gds.py --gds $(1)/$(DESIGN_TOP).gds --def $(VIEWS_DEF) \
	  --top $(DESIGN_TOP) --sram-lef $(SRAM_LEFS) --figures $(2)/gds.tsv; \
	step lef env TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) SRAM_LEFS="$(SRAM_LEFS)" VIEW_LEF=$(1)/$(DESIGN_TOP).lef \
	  ROUTED_DEF=$(VIEWS_DEF) INTERFACE_DOC=doc/interface.rst DESIGN_TOP=$(DESIGN_TOP) FIGURES=$(2)/lef.tsv \
	  $(VIEWS_PNR) scripts/check_views_lef.tcl; \
	step netlist python3 scripts/check_views_netlist.py --netlist $(1)/$(DESIGN_TOP)_power.v \
	  --plain $(1)/$(DESIGN_TOP).v --reference $(VIEWS_SIGNOFF)/layout/final.pg.v --top $(DESIGN_TOP) \
	  --figures $(2)/netlist.tsv; \
	for entry in $(VIEWS_CHECK_CORNERS); do \
	  corner=$${entry%%:*}; role=$${entry##*:}; \
	  step spef.$$corner python3 scripts/check_views_spef.py --corner $$corner \
	    --spef $(1)/$(DESIGN_TOP).$$corner.spef --reference $(VIEWS_SIGNOFF)/parasitics/$$corner.spef \
	    --figures $(2)/spef.$$corner.tsv; \
	  for mode in func shift; do \
	    ports=$$([ $$mode = func ] && echo '$(VIEWS_PORTS)'); \
	    step timing.$$mode.$$corner env VIEW_LIBS="$(CELL_LIB_DIR)/sky130_fd_sc_hd__$$corner.lib $(VIEWS_KIT_SRAMS)" \
	      VIEW_NETLIST=$(1)/$(DESIGN_TOP).v VIEW_SPEF=$(1)/$(DESIGN_TOP).$$corner.spef \
	      VIEW_SDC=$(1)/$$([ $$mode = func ] && echo $(VIEWS_FUNC_SDC) || echo $(DESIGN_TOP)_$$mode.sdc) \
	      VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_ROLE=$$role \
	      COMMON_SDC=$(VIEWS_COMMON_SDC) SIGNOFF_TSV=$(VIEWS_SIGNOFF)/timing/$$mode/$$corner/sta.tsv \
	      FIGURES=$(2)/timing.$$mode.$$corner.tsv DESIGN_TOP=$(DESIGN_TOP) CHECK_PORTS="$$ports" \
	      $(VIEWS_STA) scripts/check_views_timing.tcl; \
	  done; \
	  step model.$$corner env MODEL_LIB=$(1)/$(DESIGN_TOP).$$corner.lib \
	    CELL_LIB=$(CELL_LIB_DIR)/sky130_fd_sc_hd__$$corner.lib VIEW_NETLIST=$(1)/$(DESIGN_TOP).v \
	    VIEW_SDC=$(1)/$(VIEWS_FUNC_SDC) FLAT_FIGURES=$(2)/timing.func.$$corner.tsv VIEW_CORNER=$$corner \
	    DESIGN_TOP=$(DESIGN_TOP) WORK_DIR=$(2)/model.$$corner FIGURES=$(2)/model.$$corner.tsv \
	    $(VIEWS_STA) scripts/check_views_model.tcl; \
	done; \
	passed=$$(cat $(2)/*.log | grep -c '^PASS'); \
	failed=$$(cat $(2)/*.log | grep -c '^FAIL'); \
	if [ $$status -ne 0 ] && [ $$failed -eq 0 ]; then failed=1; fi; \
	echo "$$passed passed, $$failed failed"; \
	exit $$status
endef

check-views:
	@rm -rf $(VIEWS_CHECK_DIR) && mkdir -p $(VIEWS_CHECK_DIR)
	$(call views_checks,$(VIEWS_HANDOFF),$(VIEWS_CHECK_DIR))

# ------------------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------------------

# Three broken copies, each of which must fail its step: the LEF with
# pix_valid moved from the south edge to the north one, the func SDC sourcing
# the sign-off helpers again, and a slow corner whose SPEF is missing.
VIEWS_SELFTEST = $(VIEWS_CHECK_DIR)/selftest

check-views-selftest:
	@rm -rf $(VIEWS_SELFTEST) && mkdir -p $(VIEWS_SELFTEST)
	awk -v top=$$(awk '/^  SIZE/ { print $$4 }' $(VIEWS_HANDOFF)/$(DESIGN_TOP).lef) \
	  '/^  PIN pix_valid$$/ { pin = 1 } /^  END pix_valid$$/ { pin = 0 } \
	   pin && /^ *RECT/ { depth = $$5 - $$3; $$3 = top - depth; $$5 = top; $$0 = "        " $$0 } { print }' \
	  $(VIEWS_HANDOFF)/$(DESIGN_TOP).lef > $(VIEWS_SELFTEST)/moved_pin.lef
	@! cmp -s $(VIEWS_HANDOFF)/$(DESIGN_TOP).lef $(VIEWS_SELFTEST)/moved_pin.lef
	@if env TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) SRAM_LEFS="$(SRAM_LEFS)" VIEW_LEF=$(VIEWS_SELFTEST)/moved_pin.lef \
	    ROUTED_DEF=$(VIEWS_DEF) INTERFACE_DOC=doc/interface.rst DESIGN_TOP=$(DESIGN_TOP) \
	    FIGURES=$(VIEWS_SELFTEST)/lef.tsv $(VIEWS_PNR) scripts/check_views_lef.tcl > $(VIEWS_SELFTEST)/lef.log 2>&1; then \
	  echo "check-views-selftest: the LEF with a moved pin passed"; exit 1; fi
	@grep -E '^FAIL  lef/pins/(sides|positions)' $(VIEWS_SELFTEST)/lef.log
	@test $$(grep -cE '^FAIL  lef/pins/(sides|positions) ' $(VIEWS_SELFTEST)/lef.log) -eq 2
	{ cat $(VIEWS_HANDOFF)/$(VIEWS_FUNC_SDC); echo "source $(SIGNOFF_SDC_DIR)/sdc.tcl"; } \
	  > $(VIEWS_SELFTEST)/sourcing.sdc
	@for case in sourcing missing_spef; do \
	  sdc=$(VIEWS_HANDOFF)/$(VIEWS_FUNC_SDC); spef=$(VIEWS_HANDOFF)/$(DESIGN_TOP).ss_100C_1v60.spef; \
	  [ $$case = sourcing ] && sdc=$(VIEWS_SELFTEST)/sourcing.sdc; \
	  [ $$case = missing_spef ] && spef=$(VIEWS_SELFTEST)/none.spef; \
	  if env VIEW_LIBS="$(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(VIEWS_KIT_SRAMS)" \
	      VIEW_NETLIST=$(VIEWS_HANDOFF)/$(DESIGN_TOP).v VIEW_SPEF=$$spef VIEW_SDC=$$sdc VIEW_MODE=func \
	      VIEW_CORNER=ss_100C_1v60 VIEW_ROLE=slow COMMON_SDC=$(VIEWS_COMMON_SDC) \
	      SIGNOFF_TSV=$(VIEWS_SIGNOFF)/timing/func/ss_100C_1v60/sta.tsv FIGURES=$(VIEWS_SELFTEST)/$$case.tsv \
	      DESIGN_TOP=$(DESIGN_TOP) CHECK_PORTS= $(VIEWS_STA) scripts/check_views_timing.tcl \
	      > $(VIEWS_SELFTEST)/$$case.log 2>&1; then \
	    echo "check-views-selftest: the $$case case passed"; exit 1; fi; \
	done
	@grep -E '^FAIL  sdc/func/stands_alone' $(VIEWS_SELFTEST)/sourcing.log
	@grep -E '^FAIL  inputs/' $(VIEWS_SELFTEST)/missing_spef.log
	@echo "check-views-selftest: the broken views fail as they should"
