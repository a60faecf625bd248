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
# The RTL's include files are found through its folders, so that an edited
# copy of a source file elsewhere still finds them.
unit_list = mkdir -p $(dir $(1)) && printf '%s\n' +incdir+tests/unit $(addprefix +incdir+,$(SIM_INC_DIRS)) \
  $(addprefix +define+,$(2)) $(3) > $(1)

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

.PHONY: unit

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
# not build is not counted. The released bench runs on a copy of its tile
# manager whose port-1 word address has the low column bit inverted. The
# derivative's bench runs with a reference that expects the neighbouring
# column, with a DMA that inverts one pixel in eight of the first image and
# with a port-1 compare that leaves out the row sum, and on four RTL copies:
# a port-1 chip select that ignores residency, held words that survive a
# change of tiles in a bank left out, flags that the core reset keeps, and a
# port-0 chip select that test mode leaves active.
UNIT_BAD_DIR := $(UNIT_DIR)/selftest

UNIT_BAD_DEFINES := wide_reference:REFERENCE wide_fill:FILL wide_key:KEY

UNIT_BAD_COPIES := release_address:rtl/orw_tile_manager.sv \
                   wide_chip_select:rtl/orw_tile_manager_wide.sv \
                   wide_skipped:rtl/orw_tile_manager_wide.sv \
                   wide_reset:rtl/orw_tile_manager_wide.sv \
                   wide_test_mode:rtl/orw_sram_256x32.sv

UNIT_BAD_EDIT_release_address  := s/warp_address1 = {slot1, row_sum1\[4:0\], column_sum\[4:3\]}/warp_address1 = {slot1, row_sum1[4:0], column_sum[4], ~column_sum[3]}/
UNIT_BAD_EDIT_wide_chip_select := s/read_enable\[bank\]  = warp_request & tile_resident;/read_enable[bank]  = warp_request;/
UNIT_BAD_EDIT_wide_skipped     := s/end else if (warp_request & ~tiles_same) begin/end else if (1'"'"'b0) begin/
UNIT_BAD_EDIT_wide_reset       := s/^        word_held     <= 1'"'"'b0;$$/        word_held     <= word_held;/
UNIT_BAD_EDIT_wide_test_mode   := s/\.csb0   (~(port0_enable & ~test_mode)),/.csb0   (~port0_enable),/

# The macro pins stand in an include file, which the copy takes in first so
# that the edit finds its line.
UNIT_BAD_INLINE_wide_test_mode := rtl/orw_sram_macro_pins.svh

UNIT_BAD_RUNS := $(foreach copy,$(UNIT_BAD_COPIES),$(firstword $(subst :, ,$(copy)))) \
                 $(foreach define,$(UNIT_BAD_DEFINES),$(firstword $(subst :, ,$(define))))

unit_bad_name  = $(firstword $(subst :, ,$(1)))
unit_bad_file  = $(lastword $(subst :, ,$(1)))
unit_bad_path  = $(UNIT_BAD_DIR)/$(call unit_bad_name,$(1))/$(notdir $(call unit_bad_file,$(1)))
unit_bad_wide  = $(filter wide_%,$(call unit_bad_name,$(1)))
unit_bad_inline = $(if $(UNIT_BAD_INLINE_$(call unit_bad_name,$(1))),\
  sed -e '/`include "$(notdir $(UNIT_BAD_INLINE_$(call unit_bad_name,$(1))))"/{r $(UNIT_BAD_INLINE_$(call unit_bad_name,$(1)))' -e 'd}',cat)
unit_bad_files = $(if $(call unit_bad_wide,$(1)),$(UNIT_WIDE_RTL) $(UNIT_WIDE_MODELS),$(UNIT_RTL) $(SIM_MODELS))

# $(call unit_bad_copy,NAME:FILE): the edited copy of FILE and the file list
# that takes it in place of FILE
define unit_bad_copy
	@mkdir -p $(dir $(call unit_bad_path,$(1)))
	@$(call unit_bad_inline,$(1)) $(call unit_bad_file,$(1)) \
	  | sed '$(UNIT_BAD_EDIT_$(call unit_bad_name,$(1)))' > $(call unit_bad_path,$(1))
	@if cmp -s $(call unit_bad_file,$(1)) $(call unit_bad_path,$(1)); then \
	  echo "unit-selftest: FAIL, the line that $(call unit_bad_name,$(1)) edits was not found"; exit 1; fi
	@$(call unit_list,$(UNIT_BAD_DIR)/$(call unit_bad_name,$(1)).f,\
	  FUNCTIONAL UNIT_DELAY= $(if $(call unit_bad_wide,$(1)),ORW_WIDE_BANKS),\
	  $(filter-out $(call unit_bad_file,$(1)),$(call unit_bad_files,$(1))) $(call unit_bad_path,$(1)) \
	  $(KIT_MODELS) $(if $(call unit_bad_wide,$(1)),$(UNIT_WIDE_BENCH),$(UNIT_BENCH)))

endef

.PHONY: unit-selftest

unit-selftest:
	$(foreach copy,$(UNIT_BAD_COPIES),$(call unit_bad_copy,$(copy)))
	@$(foreach define,$(UNIT_BAD_DEFINES),$(call unit_list,$(UNIT_BAD_DIR)/$(firstword $(subst :, ,$(define))).f,\
	  FUNCTIONAL UNIT_DELAY= ORW_WIDE_BANKS UNIT_BAD_$(lastword $(subst :, ,$(define))),\
	  $(UNIT_WIDE_RTL) $(UNIT_WIDE_MODELS) $(KIT_MODELS) $(UNIT_WIDE_BENCH));)
	@caught=0; \
	for bad in $(UNIT_BAD_RUNS); do \
	  case $$bad in \
	    release_*) $(call unit_run,selftest/$$bad,orw_tile_manager_tb,$(UNIT_BAD_DIR)/$$bad.f,$(UNIT_PASS));; \
	    *) $(call unit_run,selftest/$$bad,orw_tile_manager_wide_tb,$(UNIT_BAD_DIR)/$$bad.f,$(UNIT_WIDE_PASS));; \
	  esac; \
	  if [ $$status = 1 ] && grep -q -E 'UNIT FAIL|TEST FAILED' $$log; then \
	    echo "caught $$bad: $$first"; caught=$$((caught + 1)); \
	  else echo "MISSED $$bad: no verdict of the bench's own, see $$log"; fi; \
	done; \
	echo "unit-selftest: $$caught of $(words $(UNIT_BAD_RUNS)) bad inputs failed their bench"; \
	[ $$caught = $(words $(UNIT_BAD_RUNS)) ]
