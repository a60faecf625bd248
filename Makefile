# ==============================================================================
# Makefile : implementation flow of orw_engine
# ==============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk

THREADS     ?= 8

# The wide-bank derivative is the same RTL built with its own define and
# banks, so it has a design file of its own.
export OUTLINE ?= standard
ifeq ($(OUTLINE),wide)
DESIGN_JSON ?= design_wide.json
else
DESIGN_JSON ?= design.json
endif

# ------------------------------------------------------------------------------
# Design and kit
# ------------------------------------------------------------------------------

design_field = $(shell python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); v=d.get(sys.argv[2]) or ""; print(" ".join(v) if isinstance(v, list) else v)' $(DESIGN_JSON) $(1))
design_macros = $(shell python3 -c 'import json,sys; print(" ".join(m["name"] for m in json.load(open(sys.argv[1]))["macros"]))' $(DESIGN_JSON))

export DESIGN_TOP   := $(call design_field,top)
export RTL_FILES    := $(call design_field,files)
export RTL_DEFINES  := $(call design_field,defines)

# Include files of the RTL folders, which synthesis reads through the files
RTL_INCLUDES        := $(sort $(wildcard $(addsuffix *.svh,$(dir $(RTL_FILES)))))
ifeq ($(DESIGN_TOP),)
$(error no top module in $(DESIGN_JSON))
endif

export PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
export TECH_LEF     := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
export SC_LEF       := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
CELL_LIB_DIR        := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export LIB_SLOW     := $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
export LIB_FAST     := $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
SRAM_DIR            := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_MASTERS        := $(call design_macros)
ifeq ($(SRAM_MASTERS),)
$(error no macros in $(DESIGN_JSON))
endif

# Cells that the platform bars, and the probe and power-domain cells with them
export DONT_USE_CELLS := sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*

# ------------------------------------------------------------------------------
# Outline and build folders
# ------------------------------------------------------------------------------

# The 46% outline builds in build/ and the compact derivative in
# build/compact/. Both take the one synthesized netlist and macro views of
# build/flow, and their settings differ only in flow/outlines.tcl. The
# wide-bank derivative synthesizes its own netlist and makes its own views in
# build/wide/flow, so that it never touches those of the released outlines.
ifeq ($(OUTLINE),standard)
BUILD_DIR     := build
SIGNOFF_NAME  := $(DESIGN_TOP)
else
BUILD_DIR     := build/$(OUTLINE)
SIGNOFF_NAME  := $(DESIGN_TOP)_$(OUTLINE)
endif
OUTLINES      := standard compact wide
PIN_PLAN      := flow/pins/$(OUTLINE).pins

ifeq ($(OUTLINE),wide)
SHARED_DIR        := $(BUILD_DIR)/flow
else
SHARED_DIR        := build/flow
endif
export FLOW_DIR   := $(BUILD_DIR)/flow
export SYNTH_DIR  := $(SHARED_DIR)/synth
export VIEW_DIR   := $(SHARED_DIR)/views
export FLOW_HOOKS
export THREADS
export PLACE_SEED ?= 1
LOG_DIR           := $(FLOW_DIR)/logs
STAMP_DIR         := $(FLOW_DIR)/stamps
REPORT_DIR        := $(FLOW_DIR)/reports
SHARED_STAMP_DIR  := $(SHARED_DIR)/stamps
SHARED_LOG_DIR    := $(SHARED_DIR)/logs

export SRAM_LIBS  := $(foreach m,$(SRAM_MASTERS),$(VIEW_DIR)/$(m)_TT_1p8V_25C.lib)
export SRAM_LEFS  := $(foreach m,$(SRAM_MASTERS),$(VIEW_DIR)/$(m).lef)

# Constraints by mode. The mode files source a common one and the sign-off
# procedures for port budgets.
export SIGNOFF_SDC_DIR := /opt/signoff
export SDC_FUNC   := constraints/$(DESIGN_TOP)_func.sdc
export SDC_SHIFT  := constraints/$(DESIGN_TOP)_shift.sdc
export SYNTH_SDC  := $(SDC_FUNC)
SDC_FILES         := $(SDC_FUNC) $(SDC_SHIFT) $(filter-out $(SDC_FUNC) $(SDC_SHIFT),$(wildcard constraints/*.sdc))
export NETLIST    := $(SYNTH_DIR)/$(DESIGN_TOP).v

# The layout serves the 80 and 90 MHz grades, so synthesis and layout time the
# core clock at the shorter period. Only their commands get it: sign-off and
# the checks take each grade's period from their own settings.
FLOW_PERIOD ?= 11.111
FLOW_ENV     = CORE_PERIOD=$(FLOW_PERIOD)

# The released layouts rebuild with the SRAM derates that they were routed
# with, and take the derived ones from the ECO stage on (constraints). The
# wide-bank derivative was never routed with the older table, so every stage
# takes the derived one.
LAYOUT_STAGES       := floorplan pdn scan gplace stitch place cts groute droute finish
ifeq ($(OUTLINE),wide)
LAYOUT_DERATE_TABLE := derived
else
LAYOUT_DERATE_TABLE := release_3_1
endif
stage_derates        = $(if $(filter $(1),synth $(LAYOUT_STAGES)),$(LAYOUT_DERATE_TABLE),derived)

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# A stamp is rewritten only when the hash of its inputs changes, so a stage is
# redone for new content and never for a new date.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.$(OUTLINE).new
	@cmp -s $@.$(OUTLINE).new $@ || mv $@.$(OUTLINE).new $@
	@rm -f $@.$(OUTLINE).new
endef

FLOW_COMMON := flow/common.tcl flow/settings.tcl flow/outlines.tcl flow/adjustments.tcl flow/scan_order.tcl \
               tools/tools.mk $(wildcard $(FLOW_HOOKS)/*.tcl)

# Stage runner: one router session per stage, logged.
define run_stage
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	@echo "== $(1)"
	@start=$$(date +%s); \
	$(FLOW_ENV) SRAM_DERATE_TABLE=$(call stage_derates,$(1)) $(PNR_CMD) flow/$(1).tcl > $(LOG_DIR)/$(1).log 2>&1 \
	  || { tail -30 $(LOG_DIR)/$(1).log; echo "stage $(1) failed, see $(LOG_DIR)/$(1).log"; exit 1; }; \
	echo "   $(1) took $$(( $$(date +%s) - start )) s" | tee -a $(LOG_DIR)/times.log
endef

.PHONY: all macro-views synth floorplan pdn scan gplace stitch place picture ci-flow \
        cts groute droute finish eco views signoff congestion-picture clean FORCE
FORCE:

all: eco views

# ------------------------------------------------------------------------------
# Macro views
# ------------------------------------------------------------------------------

$(SHARED_STAMP_DIR)/views.sha: FORCE
	$(call stamp,scripts/make_macro_views.py $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lef/$(m).lef $(SRAM_DIR)/lib/$(m)_TT_1p8V_25C.lib))

$(VIEW_DIR)/.done: $(SHARED_STAMP_DIR)/views.sha
	python3 scripts/make_macro_views.py --out $(VIEW_DIR) --kit $(SRAM_DIR) --masters $(SRAM_MASTERS)
	@touch $@

macro-views: $(VIEW_DIR)/.done

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

$(SHARED_STAMP_DIR)/synth.sha: FORCE $(VIEW_DIR)/.done
	$(call stamp,$(DESIGN_JSON) $(RTL_FILES) $(RTL_INCLUDES) $(SDC_FILES) $(SYNTH_SCRIPT) $(SRAM_LIBS) tools/tools.mk,$(DESIGN_TOP) $(LIB_SLOW) $(DONT_USE_CELLS) $(FLOW_PERIOD) $(call stage_derates,synth))

$(NETLIST): $(SHARED_STAMP_DIR)/synth.sha $(VIEW_DIR)/.done
	@mkdir -p $(SYNTH_DIR) $(SHARED_LOG_DIR)
	@echo "== synth"
	$(FLOW_ENV) SRAM_DERATE_TABLE=$(call stage_derates,synth) $(SYNTH_CMD) > $(SHARED_LOG_DIR)/synth.log 2>&1 || { tail -30 $(SHARED_LOG_DIR)/synth.log; exit 1; }
	@mkdir -p $(SHARED_DIR)/reports
	$(SYNTH_SUMMARY) $(SHARED_LOG_DIR)/synth.log | tee $(SHARED_DIR)/reports/synth_summary.rpt

synth: $(NETLIST)

# ------------------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------------------

# A layout stage: its script, the checkpoint before it, and the common inputs
define layout_stage
$(STAMP_DIR)/$(1).sha: FORCE $(2)
	$$(call stamp,flow/$(1).tcl $(2) $(FLOW_COMMON) $(SDC_FILES) $(SRAM_LIBS) $(SRAM_LEFS) $(3),$(THREADS) $(LIB_SLOW) $(LIB_FAST) $(FLOW_PERIOD) $(OUTLINE) $(PLACE_SEED) $(call stage_derates,$(1)))

$(FLOW_DIR)/$(1).odb: $(STAMP_DIR)/$(1).sha
	$$(call run_stage,$(1))

$(1): $(FLOW_DIR)/$(1).odb
endef

$(eval $(call layout_stage,floorplan,$(NETLIST),$(PIN_PLAN)))
$(eval $(call layout_stage,pdn,$(FLOW_DIR)/floorplan.odb))
$(eval $(call layout_stage,scan,$(FLOW_DIR)/pdn.odb))
$(eval $(call layout_stage,gplace,$(FLOW_DIR)/scan.odb))
$(eval $(call layout_stage,stitch,$(FLOW_DIR)/gplace.odb))
$(eval $(call layout_stage,place,$(FLOW_DIR)/stitch.odb))
$(eval $(call layout_stage,cts,$(FLOW_DIR)/place.odb))
$(eval $(call layout_stage,groute,$(FLOW_DIR)/cts.odb))
$(eval $(call layout_stage,droute,$(FLOW_DIR)/groute.odb))
$(eval $(call layout_stage,finish,$(FLOW_DIR)/droute.odb))
$(eval $(call layout_stage,eco,$(FLOW_DIR)/finish.odb))

# Antenna faults of the routed design, found by the sign-off's checker, get a
# repeater at their pins, and the check must then find none.
ANTENNA_CHECK = openroad -exit -no_init -no_splash -threads $(THREADS) flow/antenna_check.tcl

$(STAMP_DIR)/antenna.sha: FORCE $(FLOW_DIR)/eco.odb
	$(call stamp,flow/antenna.tcl flow/antenna_check.tcl flow/extract.tcl scripts/spef_opens.py $(FLOW_DIR)/eco.odb $(FLOW_COMMON) $(SDC_FILES) $(SRAM_LIBS) $(SRAM_LEFS),$(THREADS) $(LIB_SLOW) $(LIB_FAST) $(FLOW_PERIOD) $(OUTLINE))

# Load pins that the wiring, as the sign-off's extractor reads it, leaves
# apart from their driver get a repeater in the same stage. Since routing a
# net again can move its neighbours, the checks and the stage repeat, from
# the last database, until both checks find nothing, three rounds at most.
ANTENNA_ROUNDS ?= 3

define antenna_checks
	ANTENNA_DEF=$(FLOW_DIR)/eco/$(DESIGN_TOP).def ANTENNA_REPORT=$(REPORT_DIR)/antenna_$(1).rpt \
	  ANTENNA_PINS=$(REPORT_DIR)/antenna_pins_$(1).txt \
	  $(ANTENNA_CHECK) > $(LOG_DIR)/antenna_$(1).log 2>&1 || { tail -20 $(LOG_DIR)/antenna_$(1).log; exit 1; }; \
	grep '^antenna check' $(LOG_DIR)/antenna_$(1).log; \
	VIEW_DEF=$(FLOW_DIR)/eco/$(DESIGN_TOP).def VIEW_CORNER=slow VIEW_SPEF=$(REPORT_DIR)/open_pins_$(1).spef \
	  $(EXTRACT_CMD) flow/extract.tcl > $(LOG_DIR)/open_pins_$(1).log 2>&1 || { tail -20 $(LOG_DIR)/open_pins_$(1).log; exit 1; }; \
	python3 scripts/spef_opens.py $(REPORT_DIR)/open_pins_$(1).spef --out $(REPORT_DIR)/open_pins_$(1).txt || exit 1; \
	rm -f $(REPORT_DIR)/open_pins_$(1).spef
endef

$(FLOW_DIR)/antenna.odb: $(STAMP_DIR)/antenna.sha
	@mkdir -p $(REPORT_DIR) $(LOG_DIR)
	@from=eco; \
	for round in $$(seq 1 $$(( $(ANTENNA_ROUNDS) + 1 ))); do \
	  $(call antenna_checks,round$$round); \
	  if [ $$round -gt 1 ] && [ ! -s $(REPORT_DIR)/antenna_pins_round$$round.txt ] \
	     && [ ! -s $(REPORT_DIR)/open_pins_round$$round.txt ]; then \
	    echo "antenna: clean after $$(( round - 1 )) rounds"; exit 0; \
	  fi; \
	  if [ $$round -gt $(ANTENNA_ROUNDS) ]; then \
	    echo "antenna: pins or nets still failing after $(ANTENNA_ROUNDS) rounds, see $(REPORT_DIR)"; exit 1; \
	  fi; \
	  echo "== antenna round $$round"; \
	  ANTENNA_FROM=$$from ANTENNA_PINS=$(REPORT_DIR)/antenna_pins_round$$round.txt \
	    OPEN_PINS=$(REPORT_DIR)/open_pins_round$$round.txt \
	    $(FLOW_ENV) $(PNR_CMD) flow/antenna.tcl > $(LOG_DIR)/antenna_round$$round.log 2>&1 \
	    || { tail -30 $(LOG_DIR)/antenna_round$$round.log; echo "stage antenna failed"; exit 1; }; \
	  from=antenna; \
	done

# ------------------------------------------------------------------------------
# Pin plans
# ------------------------------------------------------------------------------

# An outline's plan is written from its macro field, which the floorplan
# leaves when PIN_PLAN_DEF is set, with the spacing and keep-out that
# flow/outlines.tcl gives the outline.
.PHONY: pin-plan
pin-plan: $(NETLIST)
	@mkdir -p $(FLOW_DIR) $(LOG_DIR)
	PIN_PLAN_DEF=$(FLOW_DIR)/macro_field.def $(FLOW_ENV) SRAM_DERATE_TABLE=$(call stage_derates,floorplan) $(PNR_CMD) flow/floorplan.tcl > $(LOG_DIR)/pin_plan.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/pin_plan.log; exit 1; }
	@options=$$(sed -n 's/^pin plan options: //p' $(LOG_DIR)/pin_plan.log); \
	test -n "$$options" || { echo "pin-plan: no options in $(LOG_DIR)/pin_plan.log"; exit 1; }; \
	set -x; python3 scripts/pin_plan.py --outline $(OUTLINE) --def $(FLOW_DIR)/macro_field.def --lef $(SRAM_LEFS) \
	  $$options --command "--outline $(OUTLINE) $$options from the macro field of flow/floorplan.tcl" \
	  --out $(PIN_PLAN)

# ------------------------------------------------------------------------------
# Checks and pictures
# ------------------------------------------------------------------------------

# The flow through global placement, held to its constraint, macro and supply checks
ci-flow: $(FLOW_DIR)/stitch.odb
	$(call run_stage,checks)

# Pictures are drawn from a DEF, since OpenROAD cannot read the router's database.
define draw_picture
	@mkdir -p $(REPORT_DIR)
	PICTURE_KIND=$(1) PICTURE_DEF=$(2) PICTURE_PNG=$(3) QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp \
	  openroad -exit -no_init -no_splash -threads $(THREADS) scripts/layout_picture.tcl \
	  > $(LOG_DIR)/picture_$(1).log 2>&1 || { tail -20 $(LOG_DIR)/picture_$(1).log; exit 1; }
	@test -s $(3)
endef

picture: $(REPORT_DIR)/layout.png

$(REPORT_DIR)/layout.png: $(FLOW_DIR)/finish.odb scripts/layout_picture.tcl
	$(call draw_picture,layout,$(FINAL_DIR)/$(DESIGN_TOP).def,$@)

# PICTURE_DEF=build/flow/groute_congested.def draws a placement that failed.
congestion-picture: $(REPORT_DIR)/congestion.png

$(REPORT_DIR)/congestion.png: $(FLOW_DIR)/groute.odb scripts/layout_picture.tcl
	$(call draw_picture,congestion,$(or $(PICTURE_DEF),$(FLOW_DIR)/groute.def),$@)

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------

FINAL_DIR := $(FLOW_DIR)/final
ECO_DIR   := $(FLOW_DIR)/eco
CELL_GDS  := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
             $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/gds/$(m).gds)

# The kit's cells are streamed from the PDK, whose layouts the sign-off decks
# take as right.
define gds_merge
	python3 scripts/gds_merge.py --def $(1) --top $(DESIGN_TOP) --lyt $(PLATFORM_DIR)/sky130hd.lyt \
	  --lef $(TECH_LEF) $(SC_LEF) $(SRAM_LEFS) --gds $(CELL_GDS) --out $(2) \
	  > $(LOG_DIR)/$(3).log 2>&1 || { tail -20 $(LOG_DIR)/$(3).log; exit 1; }
endef

$(FINAL_DIR)/$(DESIGN_TOP).gds: $(FLOW_DIR)/finish.odb scripts/gds_merge.py
	$(call gds_merge,$(FINAL_DIR)/$(DESIGN_TOP).def,$@,gds_final)

$(ECO_DIR)/$(DESIGN_TOP).gds: $(FLOW_DIR)/antenna.odb scripts/gds_merge.py
	$(call gds_merge,$(ECO_DIR)/$(DESIGN_TOP).def,$@,gds_eco)

groute: $(REPORT_DIR)/congestion.png
finish: groute $(FINAL_DIR)/$(DESIGN_TOP).gds $(REPORT_DIR)/layout.png
eco: finish $(ECO_DIR)/$(DESIGN_TOP).gds

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# Views come from the database after the ECO, one router session for each
# corner and mode. Each corner's SPEF comes first, from the sign-off's
# extractor, which the models and the constraints are then built on. The
# functional constraints are written for each grade. The folder holds the
# views alone and is written anew.
HANDOFF_DIR     := $(BUILD_DIR)/handoff
VIEW_CORNERS    := slow:ss_100C_1v60 typical:tt_025C_1v80 fast:ff_n40C_1v95
VIEW_MODES      := func:12.5 func:11.111 shift:
VIEW_MODE_ENTRY := slow:ss_100C_1v60
EXTRACT_CMD      = openroad -exit -no_init -no_splash -threads $(THREADS)
VIEW_INPUTS     := $(FLOW_DIR)/antenna.odb $(ECO_DIR)/$(DESIGN_TOP).gds flow/views.tcl flow/extract.tcl $(FLOW_COMMON) \
                   $(SDC_FILES) $(SRAM_LIBS) $(SRAM_LEFS)

# $(call write_views,DATABASE,DEF,GDS,FOLDER)
define write_views
	@rm -rf $(4)
	@mkdir -p $(4) $(LOG_DIR)
	@for entry in $(VIEW_CORNERS); do \
	  corner=$${entry%%:*}; name=$${entry##*:}; \
	  echo "== views $$name"; \
	  VIEW_DEF=$(2) VIEW_CORNER=$$corner VIEW_SPEF=$(4)/$(DESIGN_TOP).$$name.spef \
	    $(EXTRACT_CMD) flow/extract.tcl > $(LOG_DIR)/$(notdir $(4))_extract_$$name.log 2>&1 \
	    || { tail -20 $(LOG_DIR)/$(notdir $(4))_extract_$$name.log; exit 1; }; \
	  VIEW_DB=$(1) VIEW_CORNER=$$corner VIEW_CORNER_NAME=$$name HANDOFF_DIR=$(4) \
	    VIEW_LIB=$(CELL_LIB_DIR)/sky130_fd_sc_hd__$$name.lib \
	    $(PNR_CMD) flow/views.tcl > $(LOG_DIR)/$(notdir $(4))_$$name.log 2>&1 \
	    || { tail -20 $(LOG_DIR)/$(notdir $(4))_$$name.log; exit 1; }; \
	  grep '^views:' $(LOG_DIR)/$(notdir $(4))_$$name.log || true; \
	done
	@corner=$(firstword $(subst :, ,$(VIEW_MODE_ENTRY))); name=$(lastword $(subst :, ,$(VIEW_MODE_ENTRY))); \
	for entry in $(VIEW_MODES); do \
	  mode=$${entry%%:*}; period=$${entry##*:}; \
	  echo "== views $$mode constraints $$period"; \
	  VIEW_DB=$(1) VIEW_CORNER=$$corner VIEW_CORNER_NAME=$$name VIEW_MODE=$$mode \
	    HANDOFF_DIR=$(4) VIEW_LIB=$(CELL_LIB_DIR)/sky130_fd_sc_hd__$$name.lib \
	    env $${period:+CORE_PERIOD=$$period} \
	    $(PNR_CMD) flow/views.tcl > $(LOG_DIR)/$(notdir $(4))_$$mode$$period.log 2>&1 \
	    || { tail -20 $(LOG_DIR)/$(notdir $(4))_$$mode$$period.log; exit 1; }; \
	done
	cp $(3) $(4)/
	@touch $(4)/.done
endef

$(HANDOFF_DIR)/.done: $(VIEW_INPUTS)
	$(call write_views,$(FLOW_DIR)/antenna.odb,$(ECO_DIR)/$(DESIGN_TOP).def,$(ECO_DIR)/$(DESIGN_TOP).gds,$(HANDOFF_DIR))

views: $(HANDOFF_DIR)/.done

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# The three layouts are built, the 46% and compact outlines from the released
# netlist and the wide-bank derivative from its own, and then the full
# sign-off of each outline at each grade runs, two side by side. The
# project's own checks follow for each layout, which serves both grades, so
# they run once for each outline. The views and the hold-repair cells are
# also checked against the 90 MHz sign-off. Every check runs, and the target
# fails where any fails.
SIGNOFF_JOBS     ?= 3
SIGNOFF_ARGS     ?=

# One run at -j 3 peaked at 18.7 GB (orw_engine, release 3.1), 18.3 GB
# (orw_engine_wide_90) and 13.8 GB (orw_engine_compact_90), so two side by
# side stay under 38 GB of the build machine's 48, with room for the system;
# three would reach about 55 GB. Each run's folder holds up to about 2 GB,
# and the six together with the three layouts about 20 GB. Each run's peak
# memory and disk are sampled into its log folder.
SIGNOFF_AT_ONCE  ?= 2
SIGNOFF_OUTLINES ?= $(OUTLINES)
signoff_names     = $(if $(filter standard,$(1)),$(DESIGN_TOP),$(DESIGN_TOP)_$(1))
SIGNOFF_CONFIGS  := $(foreach o,$(SIGNOFF_OUTLINES),$(call signoff_names,$(o)) $(call signoff_names,$(o))_90)
OWN_CHECKS   := check-placed check-clock-slew check-clock-trunk report-clock-tree report-scan-enable \
                check-views report-hold-cells
OWN_CHECKS_90 := check-views VIEWS_GRADE=90mhz VIEWS_SIGNOFF=build/signoff/$(SIGNOFF_NAME)_90 \
                 VIEWS_CHECK_DIR=$(BUILD_DIR)/views_check_90

# The four-state reset run reads the RTL alone, so it runs with the 46% outline
# for the released build and with the wide outline for the derivative.
VERIFY_RUNS  := scan-shift $(if $(filter standard wide,$(OUTLINE)),four-state)

# Check settings: the routed DEF and netlist
SIGNOFF_SETTINGS := ROUTED_DEF=$(ECO_DIR)/$(DESIGN_TOP).def SCAN_NETLIST=$(ECO_DIR)/$(DESIGN_TOP).v

SIGNOFF_LOG_DIR := build/signoff_logs

.PHONY: layouts outline-checks

layouts:
	@$(MAKE) --no-print-directory OUTLINE=standard synth macro-views
	@status=0; \
	for outline in $(SIGNOFF_OUTLINES); do \
	  echo "== layout of the $$outline outline"; \
	  $(MAKE) --no-print-directory OUTLINE=$$outline eco views || status=1; \
	done; \
	exit $$status

outline-checks:
	@status=0; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check $(SIGNOFF_SETTINGS) || status=1; \
	done; \
	echo "== views against the 90 MHz sign-off"; \
	$(MAKE) --no-print-directory $(OWN_CHECKS_90) $(SIGNOFF_SETTINGS) || status=1; \
	if $(MAKE) --no-print-directory -n $(VERIFY_RUNS) $(SIGNOFF_SETTINGS) > /dev/null 2>&1; then \
	  $(MAKE) --no-print-directory -k $(VERIFY_RUNS) $(SIGNOFF_SETTINGS) || status=1; \
	else \
	  echo "signoff: FAIL, no targets $(VERIFY_RUNS) in mk/"; status=1; \
	fi; \
	exit $$status

signoff:
	@status=0; \
	$(MAKE) --no-print-directory layouts || status=1; \
	rm -rf $(SIGNOFF_LOG_DIR) && mkdir -p $(SIGNOFF_LOG_DIR); \
	running=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	  { signoff run signoff/$$config.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > $(SIGNOFF_LOG_DIR)/$$config.log 2>&1 & \
	    job=$$!; \
	    python3 scripts/peak_memory.py --pid $$job --name $$config --folder build/signoff/$$config \
	      --out $(SIGNOFF_LOG_DIR)/$$config.memory; \
	    wait $$job; echo $$? > $(SIGNOFF_LOG_DIR)/$$config.status; } & \
	  running=$$((running + 1)); \
	  if [ $$running -ge $(SIGNOFF_AT_ONCE) ]; then wait -n; running=$$((running - 1)); fi; \
	done; \
	wait; \
	for config in $(SIGNOFF_CONFIGS); do \
	  echo "== signoff $$config"; \
	  cat $(SIGNOFF_LOG_DIR)/$$config.log; \
	  cat $(SIGNOFF_LOG_DIR)/$$config.memory 2>/dev/null || echo "peak_memory: $$config not sampled"; \
	  grep -qx 0 $(SIGNOFF_LOG_DIR)/$$config.status || status=1; \
	done; \
	for outline in $(SIGNOFF_OUTLINES); do \
	  echo "== checks of the $$outline outline"; \
	  $(MAKE) --no-print-directory OUTLINE=$$outline outline-checks || status=1; \
	done; \
	exit $$status

clean:
	rm -rf $(FLOW_DIR)/*.odb $(FLOW_DIR)/*.def $(FLOW_DIR)/spef $(FINAL_DIR) $(ECO_DIR) \
	  $(SYNTH_DIR) $(VIEW_DIR) $(STAMP_DIR) $(LOG_DIR) $(REPORT_DIR) $(HANDOFF_DIR)

# ------------------------------------------------------------------------------
# Checks, models and simulation
# ------------------------------------------------------------------------------

-include $(sort $(wildcard mk/*.mk))
