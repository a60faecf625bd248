# ==============================================================================
# unit.mk : unit testbenches of both tile managers
# ==============================================================================

UNIT_DIR     ?= build/unit
UNIT_TIMEOUT ?= 120

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

# The released bench runs on the bench's own 1024 x 8 models, the derivative's
# on the kit's model of the 32 x 256 macro, read in place from the PDK.
KIT_SRAM_32X256 := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v

UNIT_WIDE_FILES := rtl/orw_sram_256x32.sv rtl/orw_tile_manager_wide.sv
UNIT_RTL        := $(SIM_RTL)
UNIT_WIDE_RTL   := $(SIM_RTL) $(filter-out $(SIM_RTL),$(UNIT_WIDE_FILES))

UNIT_WIDE_MODELS := $(filter-out $(KIT_SRAM_32X256),$(SIM_MODELS)) $(KIT_SRAM_32X256)

UNIT_BENCH      := tests/unit/orw_tile_manager_tb.sv
UNIT_WIDE_BENCH := tests/unit/orw_tile_manager_wide_tb.sv

# The kit's SRAM model reports every access, which only the log would keep.
UNIT_LOG_FILTER := grep -v -E '^ *[0-9]+ (Reading|Writing) '

# $(call unit_list,FILE,DEFINES,SOURCES)
unit_list = mkdir -p $(dir $(1)) && printf '%s\n' +incdir+tests/unit $(addprefix +define+,$(2)) $(3) > $(1)

# $(call unit_run,NAME,TOP,FILE_LIST,PASS_PATTERN): status 0 when the run
# exits 0, prints the pass line and no failure
unit_run = log=$(UNIT_DIR)/$(1).log; \
  { timeout $(UNIT_TIMEOUT) $(call sim_four_state,$(2),$(3),); echo $$? > $$log.status; } 2>&1 \
    | $(UNIT_LOG_FILTER) > $$log; \
  code=$$(cat $$log.status); \
  if [ "$$code" = 0 ] && grep -q -E '$(4)' $$log && ! grep -q -E 'UNIT FAIL|TEST FAILED' $$log; then \
    status=0; else status=1; fi; \
  summary=$$(grep -h -E '$(4)|UNIT FAIL|TEST FAILED|cells checked' $$log | tr '\n' ' '); \
  first=$$(grep -m 1 -E '^(FAIL|ERROR)|error:' $$log)

UNIT_PASS      := ^TEST PASSED$$
UNIT_WIDE_PASS := ^UNIT PASS: [0-9]+ checks$$

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

.PHONY: unit unit-selftest

unit:
	@mkdir -p $(UNIT_DIR)
	@$(call unit_list,$(UNIT_DIR)/release.f,FUNCTIONAL UNIT_DELAY=,$(UNIT_RTL) $(SIM_MODELS) $(KIT_MODELS) $(UNIT_BENCH))
	@$(call unit_list,$(UNIT_DIR)/wide.f,FUNCTIONAL UNIT_DELAY= ORW_WIDE_BANKS,$(UNIT_WIDE_RTL) $(UNIT_WIDE_MODELS) \
	  $(KIT_MODELS) $(UNIT_WIDE_BENCH))
	@failed=0; \
	for bench in release wide; do \
	  if [ $$bench = release ]; then \
	    $(call unit_run,unit_release,orw_tile_manager_tb,$(UNIT_DIR)/release.f,$(UNIT_PASS)); \
	  else \
	    $(call unit_run,unit_wide,orw_tile_manager_wide_tb,$(UNIT_DIR)/wide.f,$(UNIT_WIDE_PASS)); \
	  fi; \
	  if [ $$status = 0 ]; then echo "PASS unit_$$bench: $$summary"; \
	  else echo "FAIL unit_$$bench (exit $$code): $$summary"; echo "  $$first"; echo "  see $$log"; fi; \
	  failed=$$((failed + status)); \
	done; \
	echo "$$((2 - failed)) passed, $$failed failed"; \
	[ $$failed = 0 ]

# ------------------------------------------------------------------------------
# Selftest
# ------------------------------------------------------------------------------

# Each bench must fail on a bad input, by its own verdict: a run that does
# not build is not counted. The released bench runs on a copy of
# its tile manager whose port-1 word address has the low column bit
# inverted. The derivative's bench runs with a reference that expects the
# neighbouring column, with a DMA that inverts one pixel in eight of the
# first image, and with a port-1 compare that leaves out the row sum.
UNIT_BAD_DIR := $(UNIT_DIR)/selftest
UNIT_BAD_RTL := $(UNIT_BAD_DIR)/orw_tile_manager.sv

unit-selftest:
	@mkdir -p $(UNIT_BAD_DIR)
	@sed 's/warp_address1 = {slot1, row_sum1\[4:0\], column_sum\[4:3\]}/warp_address1 = {slot1, row_sum1[4:0], column_sum[4], ~column_sum[3]}/' \
	  rtl/orw_tile_manager.sv > $(UNIT_BAD_RTL)
	@if cmp -s rtl/orw_tile_manager.sv $(UNIT_BAD_RTL); then \
	  echo "unit-selftest: FAIL, the bank address of the released tile manager was not found"; exit 1; fi
	@$(call unit_list,$(UNIT_BAD_DIR)/release.f,FUNCTIONAL UNIT_DELAY=,$(filter-out rtl/orw_tile_manager.sv,$(UNIT_RTL)) \
	  $(UNIT_BAD_RTL) $(SIM_MODELS) $(KIT_MODELS) $(UNIT_BENCH))
	@$(call unit_list,$(UNIT_BAD_DIR)/reference.f,FUNCTIONAL UNIT_DELAY= ORW_WIDE_BANKS UNIT_BAD_REFERENCE,\
	  $(UNIT_WIDE_RTL) $(UNIT_WIDE_MODELS) $(KIT_MODELS) $(UNIT_WIDE_BENCH))
	@$(call unit_list,$(UNIT_BAD_DIR)/fill.f,FUNCTIONAL UNIT_DELAY= ORW_WIDE_BANKS UNIT_BAD_FILL,\
	  $(UNIT_WIDE_RTL) $(UNIT_WIDE_MODELS) $(KIT_MODELS) $(UNIT_WIDE_BENCH))
	@$(call unit_list,$(UNIT_BAD_DIR)/key.f,FUNCTIONAL UNIT_DELAY= ORW_WIDE_BANKS UNIT_BAD_KEY,\
	  $(UNIT_WIDE_RTL) $(UNIT_WIDE_MODELS) $(KIT_MODELS) $(UNIT_WIDE_BENCH))
	@caught=0; \
	for bad in release_address wide_reference wide_fill wide_key; do \
	  case $$bad in \
	    release_address) $(call unit_run,selftest/$$bad,orw_tile_manager_tb,$(UNIT_BAD_DIR)/release.f,$(UNIT_PASS));; \
	    wide_reference) $(call unit_run,selftest/$$bad,orw_tile_manager_wide_tb,$(UNIT_BAD_DIR)/reference.f,$(UNIT_WIDE_PASS));; \
	    wide_fill) $(call unit_run,selftest/$$bad,orw_tile_manager_wide_tb,$(UNIT_BAD_DIR)/fill.f,$(UNIT_WIDE_PASS));; \
	    wide_key) $(call unit_run,selftest/$$bad,orw_tile_manager_wide_tb,$(UNIT_BAD_DIR)/key.f,$(UNIT_WIDE_PASS));; \
	  esac; \
	  if [ $$status = 1 ] && grep -q -E 'UNIT FAIL|TEST FAILED' $$log; then \
	    echo "caught $$bad: $$first"; caught=$$((caught + 1)); \
	  else echo "MISSED $$bad: no verdict of the bench's own, see $$log"; fi; \
	done; \
	echo "unit-selftest: $$caught of 4 bad inputs failed their bench"; \
	[ $$caught = 4 ]
