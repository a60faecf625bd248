# ==============================================================================
# power.mk : power by unit, kind and corner, and static IR drop
# ==============================================================================

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

DESIGN_TOP     ?= orw_engine
CELL_LIB_DIR   ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
POWER_RUNS     ?= build/signoff/$(SIGNOFF_NAME) build/signoff/$(SIGNOFF_NAME)_90
POWER_DIR      ?= $(BUILD_DIR)/power
POWER_CORNERS  ?= tt_025C_1v80 ss_100C_1v60 ff_n40C_1v95
POWER_CHECK    ?= tt_025C_1v80
POWER_IR       ?= $(POWER_CHECK) highest
POWER_LIMITS   ?= signoff/$(DESIGN_TOP).limits.toml
POWER_THREADS  ?= 4
POWER_PNR       = openroad -exit -no_init -no_splash -threads $(POWER_THREADS)
POWER_REPORT    = python3 scripts/power_report.py

.PHONY: power power-ir power-selftest

# ------------------------------------------------------------------------------
# Power by unit and kind at every corner
# ------------------------------------------------------------------------------

# One session for each sign-off run and corner, with the run's layout,
# parasitics and workload activity, then the tables of each run. The total at
# POWER_CHECK must equal the sign-off's power less its SRAM adder.
power:
	@status=0; \
	for run in $(POWER_RUNS); do \
	  name=$$(basename $$run); \
	  for corner in $(POWER_CORNERS); do \
	    mkdir -p $(POWER_DIR)/$$name/$$corner; \
	    echo "== power $$name $$corner"; \
	    POWER_RUN=$$run POWER_LIB=$(CELL_LIB_DIR)/sky130_fd_sc_hd__$$corner.lib \
	    POWER_SPEF=$$run/parasitics/$$corner.spef POWER_OUT=$(POWER_DIR)/$$name/$$corner \
	      $(POWER_PNR) scripts/power_session.tcl > $(POWER_DIR)/$$name/$$corner/session.log 2>&1 \
	      || { status=1; echo "FAIL  power/$$name/$$corner  see $(POWER_DIR)/$$name/$$corner/session.log"; \
	           tail -5 $(POWER_DIR)/$$name/$$corner/session.log; continue; }; \
	    grep '^power_session:' $(POWER_DIR)/$$name/$$corner/session.log; \
	  done; \
	  $(POWER_REPORT) tables --run $$run --power $(POWER_DIR)/$$name --limits $(POWER_LIMITS) \
	    --corners $(POWER_CORNERS) --check-corner $(POWER_CHECK) --out $(POWER_DIR)/$$name/tables.txt \
	    || status=1; \
	done; \
	exit $$status

# ------------------------------------------------------------------------------
# Static IR drop
# ------------------------------------------------------------------------------

# Each run's drop at the corners of POWER_IR, where 'highest' is the corner
# with the most power. The drop at POWER_CHECK is held to the sign-off's
# figure. Each takes the SRAM adder, and reads the tables that 'make power'
# wrote.
power-ir:
	@status=0; \
	for run in $(POWER_RUNS); do \
	  name=$$(basename $$run); \
	  for corner in $(POWER_IR); do \
	    folder=$(POWER_DIR)/$$name/ir_$$corner; \
	    mkdir -p $$folder; \
	    read found volts total < <($(POWER_REPORT) ir-power --summary $(POWER_DIR)/$$name/tables.json \
	      --corner $$corner --power $(POWER_DIR)/$$name --limits $(POWER_LIMITS) --out $$folder/power.tsv \
	      | tail -1) || { status=1; continue; }; \
	    test -n "$$volts" || { status=1; echo "FAIL  ir/$$name/$$corner  no power tables"; continue; }; \
	    echo "== ir $$name $$found, $$total mW at $$volts V"; \
	    IR_ODB=$$run/layout/final.odb IR_POWER=$$folder/power.tsv IR_VOLTS=$$volts IR_OUT=$$folder \
	      $(POWER_PNR) scripts/ir_drop.tcl > $$folder/ir.log 2>&1 \
	      || { status=1; echo "FAIL  ir/$$name/$$found  see $$folder/ir.log"; continue; }; \
	    $(POWER_REPORT) ir --folder $$folder --volts $$volts --label $$name/$$found \
	      $$( [ $$found != $(POWER_CHECK) ] || echo --signoff $$run ) || status=1; \
	  done; \
	done; \
	exit $$status

# ------------------------------------------------------------------------------
# Selftest
# ------------------------------------------------------------------------------

# From the first run's outputs: a sign-off report with 0.2 mW more power, an
# instance table short of one register, and a sign-off report with half the
# IR drop. Each must fail.
POWER_SELFTEST = $(POWER_DIR)/selftest

power-selftest:
	@run=$(firstword $(POWER_RUNS)); name=$$(basename $$run); \
	rm -rf $(POWER_SELFTEST) && mkdir -p $(POWER_SELFTEST)/report $(POWER_SELFTEST)/short/$(POWER_CHECK); \
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	  report["figures"]["power_mw"] += 0.2; report["figures"]["ir_drop_mv"] /= 2; \
	  json.dump(report, open(sys.argv[2], "w"))' $$run/report.json $(POWER_SELFTEST)/report/report.json; \
	cp $(POWER_DIR)/$$name/$(POWER_CHECK)/pins.tsv $(POWER_SELFTEST)/short/$(POWER_CHECK)/; \
	awk -F'\t' '!done && $$3 == "register" { done = 1; next } { print }' \
	  $(POWER_DIR)/$$name/$(POWER_CHECK)/instances.tsv > $(POWER_SELFTEST)/short/$(POWER_CHECK)/instances.tsv; \
	status=0; \
	if $(POWER_REPORT) tables --run $(POWER_SELFTEST)/report --power $(POWER_DIR)/$$name --limits $(POWER_LIMITS) \
	    --corners $(POWER_CHECK) --check-corner $(POWER_CHECK) --out $(POWER_SELFTEST)/report.txt; then \
	  echo "power-selftest: a sign-off power 0.2 mW higher passed"; status=1; fi; \
	if $(POWER_REPORT) tables --run $$run --power $(POWER_SELFTEST)/short --limits $(POWER_LIMITS) \
	    --corners $(POWER_CHECK) --check-corner $(POWER_CHECK) --out $(POWER_SELFTEST)/short.txt; then \
	  echo "power-selftest: an instance table short of a register passed"; status=1; fi; \
	if $(POWER_REPORT) ir --folder $(POWER_DIR)/$$name/ir_$(POWER_CHECK) --volts 1.80 --label selftest \
	    --signoff $(POWER_SELFTEST)/report; then \
	  echo "power-selftest: an IR drop twice the sign-off's passed"; status=1; fi; \
	test $$status = 0 && echo "power-selftest: the three bad inputs fail as they should"; \
	exit $$status
