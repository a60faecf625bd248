# ==============================================================================
# eco.mk : release 1.1, a metal-only change of the routed 1.0 design
# ==============================================================================

# The patch holds the RTL, model and testbench changes. It is applied to a
# copy, so that the 1.0 sources and database stay as they are.
ECO_NAME      ?= eco1
ECO_PATCH     ?= eco/orw_engine_1_1.patch
ECO_BUILD     := build/$(ECO_NAME)
ECO_COPY      := $(ECO_BUILD)/src
ECO_JSON      := $(ECO_BUILD)/design.json
ECO_SYNTH_DIR := $(ECO_BUILD)/synth
ECO_NETLIST   := $(ECO_SYNTH_DIR)/$(DESIGN_TOP).v
ECO_FLOW_DIR  := $(FLOW_DIR)/$(ECO_NAME)
ECO_COPIED    := design.json $(RTL_FILES) $(shell find tb model tests -type f -not -path '*/__pycache__/*')

.PHONY: eco1-copy eco1-synth eco1 eco1-views eco1-sim ci-eco1 report-eco1-endpoints

# ------------------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------------------

$(STAMP_DIR)/eco1_copy.sha: FORCE
	$(call stamp,$(ECO_PATCH) $(ECO_COPIED) scripts/eco_design_json.py,$(ECO_COPY))

$(ECO_JSON): $(STAMP_DIR)/eco1_copy.sha
	@rm -rf $(ECO_COPY)
	@mkdir -p $(ECO_COPY)
	cp -r design.json rtl tb model tests $(ECO_COPY)/
	patch -p1 -d $(ECO_COPY) --no-backup-if-mismatch --quiet < $(ECO_PATCH)
	python3 $(ECO_COPY)/tests/cases/gen_cases.py $(ECO_COPY)/tests/cases/model_cells.hex
	python3 scripts/eco_design_json.py --copy $(ECO_COPY) --out $@

eco1-copy: $(ECO_JSON)

# ------------------------------------------------------------------------------
# Synthesis of the copy
# ------------------------------------------------------------------------------

# Its netlist is the reference that equivalence proves the changed layout
# against. Nothing of it is placed.
$(STAMP_DIR)/eco1_synth.sha: FORCE $(ECO_JSON) $(VIEW_DIR)/.done
	$(call stamp,$(ECO_JSON) $(wildcard $(ECO_COPY)/rtl/*.sv) $(SDC_FILES) $(SYNTH_SCRIPT) $(SRAM_LIBS) tools/tools.mk,$(DESIGN_TOP) $(LIB_SLOW) $(DONT_USE_CELLS))

$(ECO_NETLIST): $(STAMP_DIR)/eco1_synth.sha
	@mkdir -p $(ECO_SYNTH_DIR) $(LOG_DIR)
	@echo "== synth $(ECO_NAME)"
	RTL_FILES="$(call eco_field,files)" SYNTH_DIR=$(ECO_SYNTH_DIR) $(SYNTH_CMD) > $(LOG_DIR)/synth_$(ECO_NAME).log 2>&1 \
	  || { tail -30 $(LOG_DIR)/synth_$(ECO_NAME).log; exit 1; }
	$(SYNTH_SUMMARY) $(LOG_DIR)/synth_$(ECO_NAME).log | tee $(REPORT_DIR)/synth_$(ECO_NAME)_summary.rpt

eco1-synth: $(ECO_NETLIST)

eco_field = $(shell python3 -c 'import json,sys; v=json.load(open(sys.argv[1]))[sys.argv[2]]; print(" ".join(v) if isinstance(v, list) else v)' $(ECO_JSON) $(1))

# ------------------------------------------------------------------------------
# Testbench on the copy
# ------------------------------------------------------------------------------

eco1-sim: $(ECO_JSON)
	$(MAKE) --no-print-directory sim DESIGN_JSON=$(ECO_JSON) SIM_DIR=$(ECO_BUILD)/sim

# The patched copy's design and testbench checks, for CI
ci-eco1: $(ECO_JSON)
	signoff run signoff/$(DESIGN_TOP)_eco1.toml --only lock,design,bench --out $(CI_DIR)/signoff_eco1 -j $(THREADS)

# ------------------------------------------------------------------------------
# Layout change
# ------------------------------------------------------------------------------

# Three router sessions: the gates go onto spare cells of the routed 1.0
# database, the changed nets are routed in a scratch copy where every other
# net is held as fixed wiring, and their wires are spliced into the edited
# design.
$(STAMP_DIR)/eco1_edit.sha: FORCE $(FLOW_DIR)/eco.odb
	$(call stamp,flow/eco1_edit.tcl $(FLOW_DIR)/eco.odb $(FLOW_COMMON) $(SDC_FILES) $(SRAM_LIBS) $(SRAM_LEFS),$(THREADS))

$(ECO_FLOW_DIR)/edited.def: $(STAMP_DIR)/eco1_edit.sha
	$(call run_stage,eco1_edit)

$(STAMP_DIR)/eco1_route.sha: FORCE $(ECO_FLOW_DIR)/edited.def
	$(call stamp,flow/eco1_route.tcl $(ECO_FLOW_DIR)/edited.def $(ECO_FLOW_DIR)/changed_nets.txt $(FLOW_COMMON) $(SRAM_LEFS),$(THREADS))

$(ECO_FLOW_DIR)/routed_changed.def: $(STAMP_DIR)/eco1_route.sha
	$(call run_stage,eco1_route)

$(STAMP_DIR)/eco1_join.sha: FORCE $(ECO_FLOW_DIR)/routed_changed.def
	$(call stamp,flow/eco1_join.tcl scripts/def_splice.py $(ECO_FLOW_DIR)/edited.def $(ECO_FLOW_DIR)/routed_changed.def $(FLOW_COMMON) $(SDC_FILES) $(SRAM_LIBS) $(SRAM_LEFS),$(THREADS) $(LIB_SLOW) $(LIB_FAST))

$(FLOW_DIR)/eco1.odb: $(STAMP_DIR)/eco1_join.sha
	python3 scripts/def_splice.py --design $(ECO_FLOW_DIR)/edited.def --routed $(ECO_FLOW_DIR)/routed_changed.def \
	  --nets $(ECO_FLOW_DIR)/changed_nets.txt --out $(ECO_FLOW_DIR)/$(DESIGN_TOP).def
	$(call run_stage,eco1_join)

$(ECO_FLOW_DIR)/$(DESIGN_TOP).gds: $(FLOW_DIR)/eco1.odb scripts/gds_merge.py
	$(call gds_merge,$(ECO_FLOW_DIR)/$(DESIGN_TOP).def,$@,gds_eco1)

eco1: $(ECO_FLOW_DIR)/$(DESIGN_TOP).gds $(ECO_NETLIST)

# ------------------------------------------------------------------------------
# Hand-off views of 1.1
# ------------------------------------------------------------------------------

ECO_HANDOFF := build/handoff_1_1

$(ECO_HANDOFF)/.done: $(FLOW_DIR)/eco1.odb $(ECO_FLOW_DIR)/$(DESIGN_TOP).gds flow/views.tcl $(FLOW_COMMON) \
                      $(SDC_FILES) $(SRAM_LIBS) $(SRAM_LEFS)
	$(call write_views,$(FLOW_DIR)/eco1.odb,$(ECO_FLOW_DIR)/$(DESIGN_TOP).gds,$(ECO_HANDOFF))

eco1-views: $(ECO_HANDOFF)/.done

# ------------------------------------------------------------------------------
# Changed endpoints, before and after
# ------------------------------------------------------------------------------

# Setup at the slow corner and hold at the fast one, in the functional mode,
# on each design's sign-off netlist and parasitics. The 1.1 design names the
# endpoints, so it runs first.
ECO_REPORT_DIR ?= build/cons_eco1/endpoints
ECO_DESIGNS    := 1.1:build/signoff/$(DESIGN_TOP)_eco1 1.0:build/signoff/$(DESIGN_TOP)

report-eco1-endpoints:
	@rm -rf $(ECO_REPORT_DIR) && mkdir -p $(ECO_REPORT_DIR)
	@status=0; \
	for design in $(ECO_DESIGNS); do \
	  label=$${design%%:*}; out=$${design#*:}; \
	  spares=$(ECO_FLOW_DIR)/used_spares.txt; [ $$label = 1.0 ] && spares=none; \
	  for entry in ss_100C_1v60:slow ff_n40C_1v95:fast; do \
	    corner=$${entry%%:*}; role=$${entry##*:}; \
	    ECO_SPARES=$$spares ECO_ENDPOINTS=$(ECO_REPORT_DIR)/endpoints.$$corner.txt ECO_LABEL=$$label \
	    CLOCK_NETLIST=$$out/layout/final.v CLOCK_SPEF=$$out/parasitics/$$corner.spef \
	    CLOCK_LIBS="$(CELL_LIB_DIR)/sky130_fd_sc_hd__$$corner.lib $(SRAM_LIBS)" \
	    CLOCK_SDC=$(CHECK_SDC_DIR)/$(DESIGN_TOP)_func.sdc DESIGN_TOP=$(DESIGN_TOP) \
	    SIGNOFF_MODE=func SIGNOFF_CORNER=$$corner SIGNOFF_ROLE=$$role \
	      $(CHECK_STA) scripts/report_eco_endpoints.tcl > $(ECO_REPORT_DIR)/$$label.$$corner.log 2>&1 \
	      || { status=1; echo "FAIL  eco1_endpoints/$$label/$$corner  see $(ECO_REPORT_DIR)/$$label.$$corner.log"; }; \
	    grep -q '^SLACK' $(ECO_REPORT_DIR)/$$label.$$corner.log || status=1; \
	  done; \
	done; \
	{ printf "%-14s %-5s %-44s %9s %9s\n" corner check endpoint 1.0 1.1; \
	  cat $(ECO_REPORT_DIR)/*.log | grep '^SLACK' | awk \
	    '{ key = $$3 " " $$4 " " $$5; slack[$$2 " " key] = $$6; keys[key] = 1 } \
	     END { for (key in keys) { split(key, f, " "); \
	             printf "%-14s %-5s %-44s %9s %9s\n", f[1], f[2], f[3], slack["1.0 " key], slack["1.1 " key] } }' \
	    | sort -k1,1 -k2,2 -k3,3V; } \
	  | tee $(ECO_REPORT_DIR)/endpoints.rpt; \
	exit $$status
