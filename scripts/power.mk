# Power of a stage from the workload, by group and unit

include tools/activity.mk

# LEVEL and STAGE name the database (build/LEVEL/STAGE.odb under POWER_SOURCE); the top takes the partition's
# database at POWER_BAND_STAGE
LEVEL ?= feq_band_35b
STAGE ?= clock
POWER_SOURCE ?= build
POWER_BAND_STAGE ?= final
POWER_OUT ?= build/power
POWER_LEVELS := feq_band_35b kowmung_feq_35b
POWER_STAGES := place clock route eco final

# Report the power in OpenROAD, whose engine the sign-off's power check uses: the router's own report gave each
# flop half of its clock pin's internal power (2.25 against 4.43 uW for one scan flop at a clock of 100 MHz).
POWER_ANALYSIS ?= openroad -no_splash -exit

POWER_ENV = POWER_ANALYSIS="$(POWER_ANALYSIS)" SOURCE_DIR=$(POWER_SOURCE) BAND_STAGE=$(POWER_BAND_STAGE) BAND_OUT=$(POWER_OUT)/feq_band_35b/views_$(POWER_BAND_STAGE) \
  FIGURES=$(POWER_OUT)/figures.txt PLACE_ROUTE="$(PLACE_ROUTE)" SIMULATION="$(SIMULATION)" \
  SIMULATION_ACTIVITY="$(SIMULATION_ACTIVITY)"

.PHONY: power-stage power-stages test-power-stage

power-stage:
	@test -n "$(filter $(LEVEL),$(POWER_LEVELS))" || { echo "power-stage: LEVEL must be one of $(POWER_LEVELS)"; exit 1; }
	@test -n "$(filter $(STAGE),$(POWER_STAGES))" || { echo "power-stage: STAGE must be one of $(POWER_STAGES)"; exit 1; }
	@$(POWER_ENV) LEVEL=$(LEVEL) STAGE=$(STAGE) OUT_DIR=$(POWER_OUT)/$(LEVEL)/$(STAGE) sh scripts/stage_power.sh

# Every stage of both levels, one after another
power-stages:
	@for level in $(POWER_LEVELS); do for stage in $(POWER_STAGES); do \
	  $(MAKE) --no-print-directory power-stage LEVEL=$$level STAGE=$$stage || exit 1; \
	done; done

# Show that the report refuses a partition's clock stage with one leaf clock buffer taken out
POWER_TEST_OUT := $(POWER_OUT)/test
POWER_DROP_CELL ?= clkbuf_leaf_0_clk

test-power-stage:
	@mkdir -p $(POWER_TEST_OUT)/source/feq_band_35b
	@LEVEL=feq_band_35b BUILD_DIR=$(POWER_SOURCE)/feq_band_35b DATABASE=$(POWER_SOURCE)/feq_band_35b/clock.odb \
	  DROP_CELL=$(POWER_DROP_CELL) OUTPUT=$(POWER_TEST_OUT)/source/feq_band_35b/clock.odb \
	  $(PLACE_ROUTE) tests/cases/power/drop_cell.tcl > $(POWER_TEST_OUT)/drop_cell.log 2>&1 \
	  || { tail -5 $(POWER_TEST_OUT)/drop_cell.log; echo "test: power with a cell taken out: no database: FAILED"; exit 1; }
	@grep "^drop cell:" $(POWER_TEST_OUT)/drop_cell.log
	@echo "test: power with a cell taken out"
	@if $(POWER_ENV) SOURCE_DIR=$(POWER_TEST_OUT)/source LEVEL=feq_band_35b STAGE=clock \
	  OUT_DIR=$(POWER_TEST_OUT)/feq_band_35b/clock sh scripts/stage_power.sh > $(POWER_TEST_OUT)/run.log 2>&1; then \
	  tail -5 $(POWER_TEST_OUT)/run.log; echo "test: power with a cell taken out: the report passed a bad input: FAILED"; exit 1; \
	elif ! grep "^stage power: FAIL" $(POWER_TEST_OUT)/feq_band_35b/clock/report.txt; then \
	  tail -5 $(POWER_TEST_OUT)/run.log; echo "test: power with a cell taken out: no FAIL line in the report: FAILED"; exit 1; \
	fi
	@echo "test-power-stage: refused as expected"
