# Own checks of the built layout, beyond what the sign-off command measures

# Judge the levels of one product: PRODUCT=17a (kowmung_feq and feq_band) or PRODUCT=35b (kowmung_feq_35b and
# feq_band_35b), each with its own bench, test cases, port budgets and output folder.
PRODUCT ?= 17a
OWN_PRODUCTS := 17a 35b
ifeq ($(filter $(PRODUCT),$(OWN_PRODUCTS)),)
$(error PRODUCT=$(PRODUCT) names no product; give one of $(OWN_PRODUCTS))
endif
OWN_TOP_LEVEL_17a := kowmung_feq
OWN_BAND_LEVEL_17a := feq_band
OWN_BENCH_17a := tb/kowmung_feq_tb.sv
OWN_CASES_17a := tests/cases
OWN_BUDGETS_17a := doc/budgets.rst
OWN_OUT_17a := build/own
OWN_TOP_LEVEL_35b := kowmung_feq_35b
OWN_BAND_LEVEL_35b := feq_band_35b
OWN_BENCH_35b := tb/kowmung_feq_35b_tb.sv
OWN_CASES_35b := tests/cases/35b
OWN_BUDGETS_35b := doc/budgets_35b.rst
OWN_OUT_35b := build/own_35b
OWN_TOP_LEVEL := $(OWN_TOP_LEVEL_$(PRODUCT))
OWN_BAND_LEVEL := $(OWN_BAND_LEVEL_$(PRODUCT))
OWN_OUT := $(OWN_OUT_$(PRODUCT))

# Read the final netlists and parasitics of the sign-off runs, or OWN_STAGE=clock (route, final) for a stage database.
# OWN_TOP_RUN and OWN_BAND_RUN name the runs under build/signoff, and OWN_SOURCE the source tree whose bench the
# netlist simulations use. A change made as an ECO is judged on the runs of its own configurations, with its patched
# copy of the source, as the 35b top of release 3.1.1 is.
OWN_STAGE ?= signoff
OWN_TOP_RUN ?= $(OWN_TOP_LEVEL)
OWN_BAND_RUN ?= $(OWN_BAND_LEVEL)
OWN_SOURCE_17a := .
OWN_SOURCE_35b := build/kowmung_feq_35b_metal/src
OWN_SOURCE ?= $(OWN_SOURCE_$(PRODUCT))

# Final layouts of each level for the spare check, the 35b top's that of its change
OWN_TOP_FINAL_17a := build/kowmung_feq/final.def
OWN_TOP_FINAL_35b := build/kowmung_feq_35b_metal/final.def
OWN_TOP_FINAL := $(OWN_TOP_FINAL_$(PRODUCT))
ifeq ($(OWN_STAGE),signoff)
OWN_TOP := build/signoff/$(OWN_TOP_RUN)
OWN_BAND := build/signoff/$(OWN_BAND_RUN)
OWN_DEF := $(OWN_TOP)/layout/final.def
OWN_BAND_DEF := $(OWN_BAND)/layout/final.def
else
OWN_TOP := $(OWN_OUT)/views/$(OWN_TOP_LEVEL)
OWN_BAND := $(OWN_OUT)/views/$(OWN_BAND_LEVEL)
OWN_DEF := build/$(OWN_TOP_LEVEL)/$(OWN_STAGE).def
OWN_BAND_DEF := build/$(OWN_BAND_LEVEL)/final.def
endif

OWN_ENV = TOP_DIR=$(OWN_TOP) BAND_DIR=$(OWN_BAND) LEVEL=$(OWN_TOP_LEVEL) BUILD_DIR=build/$(OWN_TOP_LEVEL) \
  PLACE_ROUTE="$(PLACE_ROUTE)" SIMULATION="$(SIMULATION)" BAND_DEF=$(OWN_BAND_DEF) KIT_LEFS="$(KIT_LEFS)" \
  BENCH_DIR=$(OWN_SOURCE) TOP_LEVEL=$(OWN_TOP_LEVEL) BAND_LEVEL=$(OWN_BAND_LEVEL) BENCH=$(OWN_BENCH_$(PRODUCT)) \
  CASES=$(OWN_CASES_$(PRODUCT)) BUDGETS=$(OWN_BUDGETS_$(PRODUCT)) OWN_OUT=$(OWN_OUT) PRODUCT=$(PRODUCT)
# The checks that own-checks runs, in this order
OWN_CHECKS := own-timing own-latency own-power own-scan own-reset own-bus-plan own-antenna own-ir-share own-spares

.PHONY: own-views test-own-checks test-own-spares $(OWN_CHECKS)

# Netlists and parasitics of a stage database, laid out as a sign-off run lays them
own-views:
	@test "$(OWN_STAGE)" != signoff || { echo "own-views: name a stage, as OWN_STAGE=clock"; exit 1; }
	@mkdir -p $(OWN_OUT)
	@for level in $(OWN_BAND_LEVEL) $(OWN_TOP_LEVEL); do \
	  LEVEL=$$level BUILD_DIR=build/$$level STAGE=$(OWN_STAGE) OUT_DIR=$(OWN_OUT)/views/$$level \
	    $(PLACE_ROUTE) scripts/own_views.tcl > $(OWN_OUT)/views_$$level.log 2>&1 \
	    || { tail -20 $(OWN_OUT)/views_$$level.log; exit 1; }; \
	  grep "^views:" $(OWN_OUT)/views_$$level.log; \
	done

# CHAIN_FLOPS names scan flops whose chain neighbours are timed for hold in shift, beside the spare flops in use
CHAIN_FLOPS ?=

own-timing:
	@$(OWN_ENV) CHAIN_FLOPS="$(CHAIN_FLOPS)" sh scripts/flat_timing.sh

own-latency:
	@$(OWN_ENV) sh scripts/latency_check.sh

own-power: own-latency
	@$(OWN_ENV) sh scripts/idle_power.sh

own-scan:
	@$(OWN_ENV) python3 scripts/scan_check.py $(OWN_BAND_LEVEL)
	@$(OWN_ENV) python3 scripts/scan_check.py $(OWN_TOP_LEVEL)

own-reset:
	@$(OWN_ENV) sh scripts/reset_check.sh

own-ir-share:
	@$(OWN_ENV) python3 scripts/ir_share.py

own-bus-plan:
	@mkdir -p $(OWN_OUT)
	@test -f $(OWN_DEF) || { echo "bus plan: FAIL, no layout $(OWN_DEF)"; exit 1; }
	@$(OWN_ENV) DEF=$(OWN_DEF) $(PLACE_ROUTE) scripts/check_bus_plan.tcl > $(OWN_OUT)/bus_plan.log 2>&1; status=$$?; \
	  grep "^pass\|^FAIL\|^check_bus_plan\|^[a-z]* *[0-9]\|^bus " $(OWN_OUT)/bus_plan.log; \
	  grep -q "^check_bus_plan: all passed" $(OWN_OUT)/bus_plan.log && exit $$status || exit 1

# The partitions' antenna ratios, flat across both levels, where the sign-off reads only their abstract
own-antenna:
	@python3 scripts/antenna_check.py $(KIT_LEFS) $(OWN_DEF) $(OWN_BAND_DEF)

# Spare islands of each level on its placed and final stage DEFs, with the island tables of the integration notes
own-spares:
	@status=0; \
	python3 scripts/spare_check.py --table doc/spare_islands_$(OWN_BAND_LEVEL).rst $(KIT_LEFS) \
	  build/$(OWN_BAND_LEVEL)/place.def build/$(OWN_BAND_LEVEL)/final.def || status=1; \
	python3 scripts/spare_check.py --table doc/spare_islands_$(OWN_TOP_LEVEL).rst $(KIT_LEFS) \
	  build/$(OWN_TOP_LEVEL)/place.def $(OWN_TOP_FINAL) || status=1; \
	exit $$status

# Show that the spare check refuses a partition with one island taken out
test-own-spares: build/$(OWN_BAND_LEVEL)/place.def
	@mkdir -p $(OWN_OUT)/tests
	@python3 tests/cases/own/drop_island.py $(KIT_LEFS) build/$(OWN_BAND_LEVEL)/place.def $(OWN_OUT)/tests/no_island.def
	@echo "test: spares with an island taken out"
	@if python3 scripts/spare_check.py $(KIT_LEFS) $(OWN_OUT)/tests/no_island.def > $(OWN_OUT)/tests/no_island.log 2>&1; then \
	  tail -5 $(OWN_OUT)/tests/no_island.log; echo "test: spares with an island taken out: the check passed a bad input: FAILED"; exit 1; \
	elif ! grep "farther than 200 um" $(OWN_OUT)/tests/no_island.log; then \
	  tail -5 $(OWN_OUT)/tests/no_island.log; echo "test: spares with an island taken out: the check failed for another reason: FAILED"; exit 1; \
	fi
	@echo "test-own-spares: refused as expected"

# Show that each check refuses a bad input
test-own-checks:
	@$(OWN_ENV) DEF=$(OWN_DEF) sh scripts/test_own_checks.sh
