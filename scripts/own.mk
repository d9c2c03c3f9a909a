# Own checks of the built layout, beyond what the sign-off command measures

# Read the final netlists and parasitics of the sign-off runs, or OWN_STAGE=clock (route, final) for a stage database.
# OWN_TOP_RUN and OWN_BAND_RUN name the runs under build/signoff, and OWN_SOURCE the source tree whose bench the
# netlist simulations use. A change made as an ECO is judged on the runs of its own configurations, with
# OWN_SOURCE=build/kowmung_feq_change/src.
OWN_STAGE ?= signoff
OWN_TOP_RUN ?= kowmung_feq
OWN_BAND_RUN ?= feq_band
OWN_SOURCE ?= .
ifeq ($(OWN_STAGE),signoff)
OWN_TOP := build/signoff/$(OWN_TOP_RUN)
OWN_BAND := build/signoff/$(OWN_BAND_RUN)
OWN_DEF := $(OWN_TOP)/layout/final.def
OWN_BAND_DEF := $(OWN_BAND)/layout/final.def
else
OWN_TOP := build/own/views/kowmung_feq
OWN_BAND := build/own/views/feq_band
OWN_DEF := build/kowmung_feq/$(OWN_STAGE).def
OWN_BAND_DEF := build/feq_band/final.def
endif

OWN_ENV = TOP_DIR=$(OWN_TOP) BAND_DIR=$(OWN_BAND) LEVEL=kowmung_feq BUILD_DIR=build/kowmung_feq \
  PLACE_ROUTE="$(PLACE_ROUTE)" SIMULATION="$(SIMULATION)" BAND_DEF=$(OWN_BAND_DEF) KIT_LEFS="$(KIT_LEFS)" \
  BENCH_DIR=$(OWN_SOURCE)
# The checks that own-checks runs, in this order
OWN_CHECKS := own-timing own-latency own-power own-scan own-reset own-bus-plan own-antenna own-ir-share own-spares

.PHONY: own-views test-own-checks test-own-spares $(OWN_CHECKS)

# Netlists and parasitics of a stage database, laid out as a sign-off run lays them
own-views:
	@test "$(OWN_STAGE)" != signoff || { echo "own-views: name a stage, as OWN_STAGE=clock"; exit 1; }
	@mkdir -p build/own
	@for level in feq_band kowmung_feq; do \
	  LEVEL=$$level BUILD_DIR=build/$$level STAGE=$(OWN_STAGE) OUT_DIR=build/own/views/$$level \
	    $(PLACE_ROUTE) scripts/own_views.tcl > build/own/views_$$level.log 2>&1 \
	    || { tail -20 build/own/views_$$level.log; exit 1; }; \
	  grep "^views:" build/own/views_$$level.log; \
	done

own-timing:
	@$(OWN_ENV) sh scripts/flat_timing.sh

own-latency:
	@$(OWN_ENV) sh scripts/latency_check.sh

own-power: own-latency
	@$(OWN_ENV) sh scripts/idle_power.sh

own-scan:
	@$(OWN_ENV) python3 scripts/scan_check.py feq_band
	@$(OWN_ENV) python3 scripts/scan_check.py kowmung_feq

own-reset:
	@$(OWN_ENV) sh scripts/reset_check.sh

own-ir-share:
	@$(OWN_ENV) python3 scripts/ir_share.py

own-bus-plan:
	@mkdir -p build/own
	@test -f $(OWN_DEF) || { echo "bus plan: FAIL, no layout $(OWN_DEF)"; exit 1; }
	@$(OWN_ENV) DEF=$(OWN_DEF) $(PLACE_ROUTE) scripts/check_bus_plan.tcl > build/own/bus_plan.log 2>&1; status=$$?; \
	  grep "^pass\|^FAIL\|^check_bus_plan\|^[a-z]* *[0-9]\|^bus " build/own/bus_plan.log; \
	  grep -q "^check_bus_plan: all passed" build/own/bus_plan.log && exit $$status || exit 1

# The partitions' antenna ratios, flat across both levels, where the sign-off reads only their abstract
own-antenna:
	@python3 scripts/antenna_check.py $(KIT_LEFS) $(OWN_DEF) $(OWN_BAND_DEF)

# Spare islands of each level on its placed and final stage DEFs, with the island tables of the integration notes
own-spares:
	@status=0; for level in feq_band kowmung_feq; do \
	  python3 scripts/spare_check.py --table doc/spare_islands_$$level.rst $(KIT_LEFS) \
	    build/$$level/place.def build/$$level/final.def || status=1; \
	done; exit $$status

# Show that the spare check refuses a partition with one island taken out
test-own-spares: build/feq_band/place.def
	@mkdir -p build/own/tests
	@python3 tests/cases/own/drop_island.py $(KIT_LEFS) build/feq_band/place.def build/own/tests/no_island.def
	@echo "test: spares with an island taken out"
	@if python3 scripts/spare_check.py $(KIT_LEFS) build/own/tests/no_island.def > build/own/tests/no_island.log 2>&1; then \
	  tail -5 build/own/tests/no_island.log; echo "test: spares with an island taken out: the check passed a bad input: FAILED"; exit 1; \
	elif ! grep "farther than 200 um" build/own/tests/no_island.log; then \
	  tail -5 build/own/tests/no_island.log; echo "test: spares with an island taken out: the check failed for another reason: FAILED"; exit 1; \
	fi
	@echo "test-own-spares: refused as expected"

# Show that each check refuses a bad input
test-own-checks:
	@$(OWN_ENV) DEF=$(OWN_DEF) sh scripts/test_own_checks.sh
