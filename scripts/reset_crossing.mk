# Main reset crossings into hclk

RESET_CROSSING_DIR := build/reset_crossing
RESET_CROSSING_TOPS := kowmung_feq kowmung_feq_35b
RESET_CROSSING_CASES := tests/cases/reset

# Tops' own RTL, as their synthesis reads it
RESET_CROSSING_RTL_kowmung_feq = $(or $(TOP_RTL),rtl/kowmung_feq.v $(wildcard rtl/kfq_*.v) rtl/feq_clock_gate.v \
  rtl/feq_sync2.v)
RESET_CROSSING_RTL_kowmung_feq_35b = $(or $(TOP_35B_RTL),$(filter rtl/35b/kowmung_feq_35b.v rtl/35b/kfq_% rtl/kfq_% \
  rtl/feq_clock_gate.v rtl/feq_sync2.v,$(shell python3 -c 'import json; \
  print(" ".join(json.load(open("designs/kowmung_feq_35b.json"))["files"]))')))
RESET_CROSSING_BAND_kowmung_feq := rtl/feq_band.v
RESET_CROSSING_BAND_kowmung_feq_35b := rtl/35b/feq_band_35b.v

# The 35b top of release 3.1.1 is built from the patched copy of the source, whose rtl/ holds the 17a RTL unchanged
RESET_CROSSING_SOURCE_kowmung_feq := .
RESET_CROSSING_SOURCE_kowmung_feq_35b := $(TOP_35B_CHANGE)/src
RESET_CROSSING_RELEASE_RTL := $(TOP_35B_CHANGE)/src/rtl

# Check one top on the RTL under a folder: $(1) top, $(2) folder, $(3) output folder
reset_crossing = python3 scripts/reset_crossing.py --top $(1) --source $(2) --out $(3) \
  --blackbox $(RESET_CROSSING_BAND_$(1)) $(RESET_CROSSING_RTL_$(1))

# Apply a bad input to a copy of the released RTL and expect each top to be refused with a message: $(1) patch,
# $(2) message
define reset_crossing_refuses
	@echo "test: reset crossing with $(1): started"
	@rm -rf $(RESET_CROSSING_DIR)/tests/$(1)
	@mkdir -p $(RESET_CROSSING_DIR)/tests/$(1)
	@cp -r $(RESET_CROSSING_RELEASE_RTL) $(RESET_CROSSING_DIR)/tests/$(1)/rtl
	@patch -s -d $(RESET_CROSSING_DIR)/tests/$(1) -p1 < $(RESET_CROSSING_CASES)/$(1).patch \
	  || { echo "test: reset crossing with $(1): the patch does not apply: FAILED"; exit 1; }
	@$(foreach top,$(RESET_CROSSING_TOPS),log=$(RESET_CROSSING_DIR)/tests/$(1)/$(top).log; \
	  if $(call reset_crossing,$(top),$(RESET_CROSSING_DIR)/tests/$(1),$(RESET_CROSSING_DIR)/tests/$(1)/$(top)) \
	    > $$log 2>&1; then \
	    cat $$log; echo "test: reset crossing with $(1), $(top): the check passed a bad input: FAILED"; exit 1; \
	  elif ! grep "$(2)" $$log; then \
	    cat $$log; echo "test: reset crossing with $(1), $(top): the check failed for another reason: FAILED"; exit 1; \
	  fi; \
	  echo "test: reset crossing with $(1), $(top): passed";)
endef

.PHONY: reset-crossing test-reset-crossing

reset-crossing: $(TOP_35B_CHANGE)/design.json
	@status=0; \
	$(foreach top,$(RESET_CROSSING_TOPS),$(call reset_crossing,$(top),$(RESET_CROSSING_SOURCE_$(top)),$(RESET_CROSSING_DIR)/$(top)) \
	  || status=1;) \
	exit $$status

# Show that the check refuses synchronizers cleared by the main reset, and a request taken before the synchronizer
test-reset-crossing: $(TOP_35B_CHANGE)/design.json
	$(call reset_crossing_refuses,slave_cleared_by_main_reset,u_ahb_slave\.u_\(ready\|ack\)_sync\.stage1: cleared by rst_n)
	$(call reset_crossing_refuses,access_before_synchronizer,u_ahb_slave\.waiting: D from u_reset\.delay_n\[4\])
