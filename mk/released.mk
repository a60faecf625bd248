# ==============================================================================
# released.mk : released build's netlist against its pinned hash
# ==============================================================================

# The define that selects the wide-bank derivative must leave the released
# build's elaboration alone, so its netlist must equal the pinned one byte for
# byte, instance and net names included. The hash is that of the released
# build's netlist as run 051 synthesized it.
RELEASED_NETLIST_SHA256 := 6ea0e17913cf4460712c60f7d7cbfd44d583928ce1fd60d490eb04aca25620b2
RELEASED_NETLIST        := build/flow/synth/$(DESIGN_TOP).v
RELEASED_SELFTEST_DIR   := build/verify/released_selftest

.PHONY: check-released-netlist check-released-netlist-selftest

# $(call released_compare,NETLIST)
released_compare = \
	[ -s $(1) ] || { echo "check-released-netlist: FAIL, no netlist $(1)"; exit 1; }; \
	hash=$$(sha256sum $(1) | cut -d' ' -f1); \
	if [ "$$hash" = "$(RELEASED_NETLIST_SHA256)" ]; then \
	  echo "check-released-netlist: PASS, $(1) equals the pinned netlist"; \
	else \
	  echo "check-released-netlist: FAIL, $(1) differs from the pinned netlist ($$hash)"; exit 1; \
	fi

check-released-netlist:
	@$(MAKE) --no-print-directory OUTLINE=standard synth
	@$(call released_compare,$(RELEASED_NETLIST))

# A copy with one net renamed must fail.
check-released-netlist-selftest:
	@$(MAKE) --no-print-directory OUTLINE=standard synth
	@mkdir -p $(RELEASED_SELFTEST_DIR)
	sed '0,/u_tiles/s//u_tile5/' $(RELEASED_NETLIST) > $(RELEASED_SELFTEST_DIR)/renamed.v
	@if ( $(call released_compare,$(RELEASED_SELFTEST_DIR)/renamed.v) ); then \
	  echo "check-released-netlist-selftest: FAIL, a renamed net passed"; exit 1; \
	else \
	  echo "check-released-netlist-selftest: PASS, a renamed net fails"; \
	fi
