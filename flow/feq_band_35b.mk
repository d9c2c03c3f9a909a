# Make rules of the 35b band partition

BAND_35B := feq_band_35b
BAND_35B_DESIGN := designs/feq_band_35b.json
BAND_35B_RTL := $(if $(wildcard $(BAND_35B_DESIGN)),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(BAND_35B_DESIGN)))
BAND_35B_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C.lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: band-35b views-feq_band_35b images-feq_band_35b check-floorplan-35b signoff-feq_band_35b ci-early-feq_band_35b

band-35b: gds-feq_band_35b views-feq_band_35b

# Synthesis of the files that the design description lists

build/feq_band_35b/synth.sum: $(BAND_35B_DESIGN) $(BAND_35B_RTL) tools/synth.tcl $(wildcard flow/feq_band_35b/constraints/*.sdc) FORCE
	@test -n "$(BAND_35B_RTL)" || { echo "$(BAND_35B) synthesis: FAILED, $(BAND_35B_DESIGN) lists no files"; exit 1; }
	$(call checksum,$(BAND_35B_LIBS))

build/feq_band_35b/synth.v: build/feq_band_35b/synth.sum
	@echo "$(BAND_35B) synthesis: started"
	@mkdir -p build/$(BAND_35B)/logs
	@SYNTH_TOP=$(BAND_35B) SYNTH_NETLIST=$@ SYNTH_RTL="$(BAND_35B_RTL)" SYNTH_PARAMETERS="" \
	  SYNTH_LIBS="$(BAND_35B_LIBS)" SYNTH_LEFS="$(KIT_LEFS)" SYNTH_SDC=flow/$(BAND_35B)/constraints/func.sdc \
	  $(SYNTHESIS) > build/$(BAND_35B)/logs/synth.log 2>&1 || { tail -30 build/$(BAND_35B)/logs/synth.log; exit 1; }
	@grep -h "^cells\|^registers\|^area\|^worst slack" build/$(BAND_35B)/logs/synth.log
	@echo "$(BAND_35B) synthesis: done"

# Floorplan with the outline and pins of release 3.0.1 from its table
# The generic stage rules of the Makefile take the layout on from the floorplan to the final stage.

build/feq_band_35b/floorplan.sum: build/feq_band_35b/synth.v flow/common/floorplan_stage.tcl flow/common/release_pins.tcl \
  flow/common/release_outline.tcl flow/feq_band_35b/release_3.0.1_pins.txt flow/feq_band_35b/floorplan.tcl \
  $(subst %,feq_band_35b,$(STAGE_INPUTS)) FORCE
	$(call checksum)

# GDS with the kit's cells and the derivative's memories

SRAM_35B_NAMES := RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist
build/feq_band_35b/final.gds: GDS_LEFS = $(KIT_LEFS) $(foreach name,$(SRAM_35B_NAMES),$(SRAM_DIR)/lef/$(name).lef)
build/feq_band_35b/final.gds: GDS_CELLS = $(CELL_GDS) $(foreach name,$(SRAM_35B_NAMES),$(SRAM_DIR)/gds/$(name).gds)
build/feq_band_35b/final.gds: GDS_BLOCKS =

# The ECO stage recovers power down to the recovery margin
build/feq_band_35b/eco.sum: flow/common/power_recovery.tcl

# Sign-off's parasitics of the finished partition, for its views and hand-off

BAND_35B_PARASITICS := build/feq_band_35b/signoff_parasitics
BAND_35B_SPEF := $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(BAND_35B_PARASITICS)/parasitics/$(corner).spef)

build/feq_band_35b/signoff_parasitics.sum: build/feq_band_35b/final.def signoff/feq_band_35b.toml signoff/feq_band_35b.limits.toml FORCE
	$(call checksum)

$(firstword $(BAND_35B_SPEF)): build/feq_band_35b/signoff_parasitics.sum
	$(call signoff_parasitics,feq_band_35b,$(BAND_35B_SPEF))

$(wordlist 2,3,$(BAND_35B_SPEF)): $(firstword $(BAND_35B_SPEF)) ;

build/feq_band_35b/views.sum build/feq_band_35b/handoff.sum: $(BAND_35B_SPEF) scripts/timing_common.tcl

# Views of the finished partition for the top's flow, one corner a session

build/feq_band_35b/views.sum: build/feq_band_35b/final.odb flow/common/views_stage.tcl flow/common/antenna_figures.tcl \
  flow/feq_band_35b/setup.tcl flow/feq_band_35b/constraints/func.sdc flow/feq_band_35b/constraints/common.sdc flow/common/kit.tcl FORCE
	$(call checksum,$(CORNERS))

build/feq_band_35b/views/feq_band_35b_slow.lib: build/feq_band_35b/views.sum
	@for corner in $(CORNERS); do \
	  echo "$(BAND_35B) views $$corner: started"; \
	  LEVEL=$(BAND_35B) BUILD_DIR=build/$(BAND_35B) CORNER=$$corner $(PLACE_ROUTE) flow/common/views_stage.tcl \
	    > build/$(BAND_35B)/logs/views_$$corner.log 2>&1 || { tail -30 build/$(BAND_35B)/logs/views_$$corner.log; exit 1; }; \
	done
	@echo "$(BAND_35B) views: done"

build/feq_band_35b/views/feq_band_35b.lef build/feq_band_35b/views/feq_band_35b_typ.lib \
  build/feq_band_35b/views/feq_band_35b_fast.lib: build/feq_band_35b/views/feq_band_35b_slow.lib ;

views-feq_band_35b: build/feq_band_35b/views/feq_band_35b_slow.lib

# Pictures of the placed and routed partition

images-feq_band_35b: doc/images/feq_band_35b_placed.png doc/images/feq_band_35b_routed.png

# Floorplan and scan targets of the placed partition

check-floorplan-35b: check-floorplan-feq_band_35b

# Constraints before routing, and the sign-off of the finished partition

ci-early-feq_band_35b: build/feq_band_35b/place.def
	@signoff run signoff/feq_band_35b.toml --early build/feq_band_35b/place.def --out build/ci/feq_band_35b-early

# Start DEF of the frozen check, and the renewal of the table from the released final DEF:
# make pin-table-feq_band_35b RELEASE_DEF=path/final.def

build/feq_band_35b/release_3.0.1_pins.def: flow/feq_band_35b/release_3.0.1_pins.txt scripts/pin_table.py
	@python3 scripts/pin_table.py def $< $@

pin-table-feq_band_35b: FORCE
	@if [ -z "$(RELEASE_DEF)" ]; then echo "pin table: RELEASE_DEF names no DEF: FAILED"; exit 1; fi
	@python3 scripts/pin_table.py table $(RELEASE_DEF) flow/feq_band_35b/release_3.0.1_pins.txt 3.0.1 $(SRAM_35B_NAMES)

test-pin-table: flow/feq_band_35b/release_3.0.1_pins.txt

# The partition is judged around the top's patched copy of the source, which the top of release 3.1.1 is built from
signoff-feq_band_35b: build/feq_band_35b/final.gds build/feq_band_35b/views/feq_band_35b_slow.lib \
  build/feq_band_35b/release_3.0.1_pins.def build/kowmung_feq_35b_metal/design.json
	signoff run signoff/feq_band_35b.toml $(SIGNOFF_ARGS)

# Setup and hold of the clock gates that the partition's input pins enable, on the sign-off run's layout and
# parasitics, with the input delays of the port budgets
GATE_ENABLE_RUN ?= build/signoff/feq_band_35b
GATE_ENABLE_PINS ?= tone_valid u_schedule.u_beat_gate.u_cell acc_req u_registers.u_request_gate.u_cell \
  err_req u_store.u_address_gate.u_cell
GATE_ENABLE_OUT ?= build/gate_enable_35b
# The sign-off run's database is written by OpenROAD, which reads it
GATE_ENABLE_TIMER ?= openroad -no_splash -exit

gate-enable-35b:
	@mkdir -p $(GATE_ENABLE_OUT)
	@for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	  RUN=$(GATE_ENABLE_RUN) CORNER=$$corner SDC=flow/feq_band_35b/constraints/func.sdc GATES="$(GATE_ENABLE_PINS)" \
	    SIGNOFF_HELPER=/opt/signoff/sdc.tcl SIGNOFF_CORNER=$$corner \
	    SIGNOFF_MODE=func SIGNOFF_ROLE=$${corner%%_*} $(GATE_ENABLE_TIMER) scripts/gate_enable.tcl \
	    > $(GATE_ENABLE_OUT)/$$corner.log 2>&1; status=$$?; \
	  grep "^gate enable" $(GATE_ENABLE_OUT)/$$corner.log; \
	  grep -q "^gate enable: PASS" $(GATE_ENABLE_OUT)/$$corner.log && [ $$status -eq 0 ] \
	    || { tail -5 $(GATE_ENABLE_OUT)/$$corner.log; echo "gate-enable-35b: FAILED"; exit 1; }; \
	done

# Show that the report refuses a pin paired with a gate that it does not enable
test-gate-enable-35b:
	@echo "test: gate enable with tone_valid paired with the report address gate"
	@if $(MAKE) --no-print-directory gate-enable-35b GATE_ENABLE_OUT=build/tests/gate_enable \
	  GATE_ENABLE_PINS="tone_valid u_store.u_address_gate.u_cell" > build/tests/gate_enable.log 2>&1; then \
	  tail -3 build/tests/gate_enable.log; echo "test-gate-enable-35b: the report passed a bad input: FAILED"; exit 1; \
	elif ! grep "reaches u_store.u_address_gate.u_cell/GATE by no path" build/tests/gate_enable.log; then \
	  tail -3 build/tests/gate_enable.log; echo "test-gate-enable-35b: failed for another reason: FAILED"; exit 1; \
	fi
	@echo "test-gate-enable-35b: refused as expected"

.PHONY: gate-enable-35b test-gate-enable-35b

# The bench script's runs on each sign-off mutant that survived, with the clock-gate check
probe-mutants-35b:
	@sh scripts/probe_mutants_35b.sh

# Show that the probe fails on a patch that does not apply
test-probe-mutants-35b:
	@mkdir -p build/tests/probe_cases
	@printf '%s\n' "A patch of a line that the RTL does not hold." "" "--- a/rtl/35b/feq_band_35b.v" "+++ b/rtl/35b/feq_band_35b.v" \
	  "@@ -1,1 +1,1 @@" "-no such line" "+no such line either" > build/tests/probe_cases/missing_line.patch
	@if PROBE_CASES=build/tests/probe_cases PROBE_OUT=build/tests/probe sh scripts/probe_mutants_35b.sh > build/tests/probe.log 2>&1; then \
	  tail -3 build/tests/probe.log; echo "test-probe-mutants-35b: the probe passed a bad input: FAILED"; exit 1; \
	elif ! grep "probe: missing_line does not apply: FAILED" build/tests/probe.log; then \
	  tail -3 build/tests/probe.log; echo "test-probe-mutants-35b: failed for another reason: FAILED"; exit 1; \
	fi
	@echo "test-probe-mutants-35b: refused as expected"

.PHONY: probe-mutants-35b test-probe-mutants-35b
