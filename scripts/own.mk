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
# netlist simulations use. A change made as an ECO is judged on the runs of its own configurations, with
# OWN_SOURCE=build/kowmung_feq_change/src.
OWN_STAGE ?= signoff
OWN_TOP_RUN ?= $(OWN_TOP_LEVEL)
OWN_BAND_RUN ?= $(OWN_BAND_LEVEL)
OWN_SOURCE ?= .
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

.PHONY: own-views own-masks test-own-checks test-own-spares test-own-spare-use test-own-masks $(OWN_CHECKS)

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
# A change of the metal alone is judged on its top's final DEF against the released one, with the spares it uses.
OWN_SPARE_BASE_kowmung_feq_eco2 := build/kowmung_feq/final.def
OWN_SPARE_TABLE_kowmung_feq_eco2 := doc/spare_islands_kowmung_feq_2.1.rst
OWN_SPARE_BASE ?= $(OWN_SPARE_BASE_$(OWN_TOP_RUN))
OWN_SPARE_TABLE ?= $(OWN_SPARE_TABLE_$(OWN_TOP_RUN))
OWN_SPARE_LEVELS := $(OWN_BAND_LEVEL) $(if $(OWN_SPARE_BASE),,$(OWN_TOP_LEVEL))

own-spares:
	@status=0; for level in $(OWN_SPARE_LEVELS); do \
	  python3 scripts/spare_check.py --table doc/spare_islands_$$level.rst $(KIT_LEFS) \
	    build/$$level/place.def build/$$level/final.def || status=1; \
	done; \
	if [ -n "$(OWN_SPARE_BASE)" ]; then \
	  python3 scripts/spare_check.py --base $(OWN_SPARE_BASE) $(if $(OWN_SPARE_TABLE),--use-table $(OWN_SPARE_TABLE)) \
	    $(KIT_LEFS) $(OWN_DEF) || status=1; \
	fi; exit $$status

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

# Show that the spare check counts two spares bound in the released top's nets as used, and refuses the same top
# with one of them moved and the other resized
OWN_BOUND_PINS := _0667_ spare_57_nand0/A spare_57_flop0/D

test-own-spare-use: build/kowmung_feq/final.def
	@mkdir -p build/own/tests
	@python3 tests/cases/own/bind_spares.py build/kowmung_feq/final.def build/own/tests/bound.def $(OWN_BOUND_PINS)
	@echo "test: spares bound to a logic net of the top"
	@python3 scripts/spare_check.py --base build/kowmung_feq/final.def --use-table build/own/tests/bound_use.rst \
	  $(KIT_LEFS) build/own/tests/bound.def > build/own/tests/bound.log 2>&1 \
	  || { tail -5 build/own/tests/bound.log; echo "test: spares bound to a logic net: the check failed: FAILED"; exit 1; }
	@grep "used\|metal alone" build/own/tests/bound.log
	@test "$$(grep -c '^spares: used spare_57_' build/own/tests/bound.log)" = 2 \
	  || { echo "test: spares bound to a logic net: not both spares found in use: FAILED"; exit 1; }
	@python3 tests/cases/own/bind_spares.py build/kowmung_feq/final.def build/own/tests/moved.def $(OWN_BOUND_PINS) \
	  --move spare_57_nand0 --resize spare_57_flop0 sg13g2_sdfrbpq_2
	@echo "test: spares bound, one moved and one resized"
	@if python3 scripts/spare_check.py --base build/kowmung_feq/final.def $(KIT_LEFS) build/own/tests/moved.def \
	  > build/own/tests/moved.log 2>&1; then \
	  tail -5 build/own/tests/moved.log; echo "test: spares moved and resized: the check passed a bad input: FAILED"; exit 1; \
	elif [ "$$(grep -c 'no change of the metal alone' build/own/tests/moved.log)" != 2 ]; then \
	  tail -5 build/own/tests/moved.log; echo "test: spares moved and resized: the check failed for another reason: FAILED"; exit 1; \
	fi
	@grep "FAIL" build/own/tests/moved.log
	@echo "test-own-spare-use: refused as expected"

# Layers whose shapes differ between the released top and a change of the metal alone, listed for the hand-off
OWN_MASK_BASE ?= build/kowmung_feq/final.gds
OWN_MASK_CHANGE ?= build/kowmung_feq_eco2/final.gds
OWN_MASK_TABLE ?= doc/masks_2.1.rst
OWN_MASK_ENV = LAYER_PROPERTIES=$(PLATFORM_DIR)/sg13g2.lyp
KLAYOUT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

own-masks:
	@$(OWN_MASK_ENV) MASK_BASE=$(OWN_MASK_BASE) MASK_CHANGE=$(OWN_MASK_CHANGE) MASK_TABLE=$(OWN_MASK_TABLE) \
	  klayout -zz -r scripts/mask_layers.py

# Show that the mask list passes a top with a square of Metal2 added and a via taken out, and refuses the same
# with a square of Activ
test-own-masks: build/kowmung_feq/final.gds
	@mkdir -p build/own/tests
	@$(OWN_MASK_ENV) $(KLAYOUT_PYTHON) tests/cases/own/edit_gds.py build/kowmung_feq/final.gds build/own/tests/metal.gds \
	  --add Metal2.drawing --drop kowmung_feq_VIA_
	@echo "test: masks of a top changed in the metal"
	@$(OWN_MASK_ENV) MASK_BASE=build/kowmung_feq/final.gds MASK_CHANGE=build/own/tests/metal.gds \
	  MASK_TABLE=build/own/tests/metal_masks.rst klayout -zz -r scripts/mask_layers.py > build/own/tests/metal_masks.log 2>&1 \
	  || { tail -5 build/own/tests/metal_masks.log; echo "test: masks of a top changed in the metal: refused: FAILED"; exit 1; }
	@grep "differ\|PASS" build/own/tests/metal_masks.log
	@$(OWN_MASK_ENV) $(KLAYOUT_PYTHON) tests/cases/own/edit_gds.py build/kowmung_feq/final.gds build/own/tests/activ.gds \
	  --add Activ.drawing
	@echo "test: masks of a top with a square of Activ added"
	@if $(OWN_MASK_ENV) MASK_BASE=build/kowmung_feq/final.gds MASK_CHANGE=build/own/tests/activ.gds \
	  klayout -zz -r scripts/mask_layers.py > build/own/tests/activ_masks.log 2>&1; then \
	  tail -5 build/own/tests/activ_masks.log; echo "test: masks with Activ added: the check passed a bad input: FAILED"; exit 1; \
	elif ! grep "FAIL, Activ.drawing" build/own/tests/activ_masks.log; then \
	  tail -5 build/own/tests/activ_masks.log; echo "test: masks with Activ added: the check failed for another reason: FAILED"; exit 1; \
	fi
	@echo "test-own-masks: refused as expected"

# Show that each check refuses a bad input
test-own-checks:
	@$(OWN_ENV) DEF=$(OWN_DEF) sh scripts/test_own_checks.sh
