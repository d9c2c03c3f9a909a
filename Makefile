# Kowmung-FEQ implementation flow

include tools/tools.mk

export THREADS := 8
export PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
export SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export QT_QPA_PLATFORM := offscreen

BAND_RTL ?= $(wildcard rtl/feq_*.v)
TOP_RTL ?= rtl/kowmung_feq.v $(wildcard rtl/kfq_*.v) rtl/feq_clock_gate.v rtl/feq_sync2.v
BAND_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_slow_1p08V_125C.lib
TOP_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib build/feq_band/views/feq_band_slow.lib
KIT_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
CORNERS := slow typ fast

.PHONY: all band top views-feq_band handoff check-handoff test-check-handoff images clock-report check-floorplan test-check-floorplan test-flow-checks test-bench-faults ci ci-bench ci-equivalence ci-early-feq_band ci-early-kowmung_feq signoff \
  signoff-feq_band signoff-kowmung_feq own-checks check-partition-2.0 FORCE

.SECONDARY:

all: band top images check-floorplan
band: gds-feq_band views-feq_band
top: gds-kowmung_feq

# Write a stage's input checksums; the file changes only when an input's content does
define checksum
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@echo "$(1)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(@F:.sum=) changed"; fi
endef

# Run a layout stage of one level, with its log beside the database
define layout_stage
	@echo "$(1) $(2): started"
	@mkdir -p build/$(1)/logs
	@start=$$(date +%s); \
	LEVEL=$(1) BUILD_DIR=build/$(1) $(PLACE_ROUTE) flow/common/$(2)_stage.tcl > build/$(1)/logs/$(2).log 2>&1 \
	  || { tail -30 build/$(1)/logs/$(2).log; echo "$(1) $(2): FAILED"; exit 1; }; \
	grep -h "^floorplan:\|^scan:\|^checks:\|^[a-z_]*: worst setup slack\|^[a-z]*: [0-9]* [a-z ]*\(left\|violations\|faults\)$$" build/$(1)/logs/$(2).log; \
	echo "$(1) $(2): done in $$(($$(date +%s) - start)) s"
endef

# Synthesis

build/feq_band/synth.sum: $(BAND_RTL) tools/synth.tcl $(wildcard flow/feq_band/constraints/*.sdc) FORCE
	$(call checksum,$(BAND_LIBS))

build/feq_band/synth.v: build/feq_band/synth.sum
	@echo "feq_band synthesis: started"
	@mkdir -p build/feq_band/logs
	@SYNTH_TOP=feq_band SYNTH_NETLIST=$@ SYNTH_RTL="$(BAND_RTL)" SYNTH_PARAMETERS="" \
	  SYNTH_LIBS="$(BAND_LIBS)" SYNTH_LEFS="$(KIT_LEFS)" SYNTH_SDC=flow/feq_band/constraints/func.sdc \
	  $(SYNTHESIS) > build/feq_band/logs/synth.log 2>&1 || { tail -30 build/feq_band/logs/synth.log; exit 1; }
	@grep -h "^cells\|^registers\|^area\|^worst slack" build/feq_band/logs/synth.log
	@echo "feq_band synthesis: done"

build/kowmung_feq/synth.sum: $(TOP_RTL) tools/synth.tcl $(wildcard flow/kowmung_feq/constraints/*.sdc) build/feq_band/views/feq_band_slow.lib FORCE
	$(call checksum,$(TOP_LIBS))

build/kowmung_feq/synth.v: build/kowmung_feq/synth.sum
	@echo "kowmung_feq synthesis: started"
	@mkdir -p build/kowmung_feq/logs
	@SYNTH_TOP=kowmung_feq SYNTH_NETLIST=$@ SYNTH_RTL="$(TOP_RTL)" SYNTH_PARAMETERS="" \
	  SYNTH_LIBS="$(TOP_LIBS)" SYNTH_LEFS="$(KIT_LEFS)" SYNTH_SDC=flow/kowmung_feq/constraints/func.sdc \
	  $(SYNTHESIS) > build/kowmung_feq/logs/synth.log 2>&1 || { tail -30 build/kowmung_feq/logs/synth.log; exit 1; }
	@grep -h "^cells\|^registers\|^area\|^worst slack" build/kowmung_feq/logs/synth.log
	@echo "kowmung_feq synthesis: done"

# Layout stages of each level

STAGE_INPUTS = flow/%/setup.tcl flow/%/constraints/func.sdc flow/%/constraints/common.sdc \
  flow/common/kit.tcl flow/common/checks.tcl flow/common/scan.tcl

build/%/floorplan.sum: build/%/synth.v flow/common/floorplan_stage.tcl flow/%/floorplan.tcl flow/common/release_pins.tcl \
  flow/%/release_1.1_pins.txt $(STAGE_INPUTS) FORCE
	$(call checksum)

# The top's database takes the partition's abstract, antenna figures included, at the floorplan, and later stages keep that copy
build/kowmung_feq/floorplan.sum: build/feq_band/views/feq_band.lef
build/feq_band/views/feq_band.lef: build/feq_band/views/feq_band_slow.lib ;

build/%/floorplan.odb: build/%/floorplan.sum
	$(call layout_stage,$*,floorplan)

build/%/global.sum: build/%/floorplan.odb flow/common/global_stage.tcl $(STAGE_INPUTS) FORCE
	$(call checksum)

build/%/global.odb: build/%/global.sum
	$(call layout_stage,$*,global)

build/%/global.def: build/%/global.odb ;

build/%/place.sum: build/%/global.odb flow/common/place_stage.tcl flow/%/eco.tcl flow/common/spares.tcl flow/common/spare_sites.py \
  $(STAGE_INPUTS) FORCE
	$(call checksum)

build/%/place.odb: build/%/place.sum
	$(call layout_stage,$*,place)

build/%/place.def: build/%/place.odb ;

build/%/clock.sum: build/%/place.odb flow/common/clock_stage.tcl flow/%/clock.tcl $(STAGE_INPUTS) FORCE
	$(call checksum)

build/%/clock.odb: build/%/clock.sum
	$(call layout_stage,$*,clock)

build/%/route.sum: build/%/clock.odb flow/common/route_stage.tcl flow/%/route.tcl $(STAGE_INPUTS) FORCE
	$(call checksum)

build/%/route.odb: build/%/route.sum
	$(call layout_stage,$*,route)

build/%/eco.sum: build/%/route.odb flow/common/eco_stage.tcl $(STAGE_INPUTS) FORCE
	$(call checksum)

build/%/eco.odb: build/%/eco.sum
	$(call layout_stage,$*,eco)

build/%/final.sum: build/%/eco.odb flow/common/final_stage.tcl $(STAGE_INPUTS) FORCE
	$(call checksum)

build/%/final.odb: build/%/final.sum
	$(call layout_stage,$*,final)

build/%/final.def: build/%/final.odb ;

# GDS: the finished DEF with the kit's cells and memories, and the partitions' own GDS at the top

CELL_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
SRAM_GDS := $(SRAM_DIR)/gds/RM_IHPSG13_1P_1024x64_c2_bm_bist.gds $(SRAM_DIR)/gds/RM_IHPSG13_1P_1024x32_c2_bm_bist.gds
SRAM_LEFS := $(SRAM_DIR)/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef $(SRAM_DIR)/lef/RM_IHPSG13_1P_1024x32_c2_bm_bist.lef

build/feq_band/final.gds: GDS_LEFS = $(KIT_LEFS) $(SRAM_LEFS)
build/feq_band/final.gds: GDS_CELLS = $(CELL_GDS) $(SRAM_GDS)
build/feq_band/final.gds: GDS_BLOCKS =
build/kowmung_feq/final.gds: GDS_LEFS = $(KIT_LEFS) build/feq_band/views/feq_band.lef
build/kowmung_feq/final.gds: GDS_CELLS = $(CELL_GDS)
build/kowmung_feq/final.gds: GDS_BLOCKS = feq_band=build/feq_band/final.gds
build/kowmung_feq/gds.sum: build/feq_band/final.gds build/feq_band/views/feq_band_slow.lib

# The memories' layouts hold empty placeholders of their bit-cell kit
GDS_EMPTY := RM_IHPSG13_1P_BITKIT_.*

build/%/gds.sum: build/%/final.odb flow/common/gds.py $(PLATFORM_DIR)/sg13g2.lyt $(PLATFORM_DIR)/sg13g2.map FORCE
	$(call checksum,$(GDS_LEFS) $(GDS_CELLS) $(GDS_BLOCKS))

build/%/final.gds: build/%/gds.sum
	@echo "$* gds: started"
	@DESIGN=$* DEF=build/$*/final.def GDS=$@ KLAYOUT_TECH=$(PLATFORM_DIR)/sg13g2.lyt LAYER_MAP=$(PLATFORM_DIR)/sg13g2.map \
	  LEFS="$(GDS_LEFS)" CELL_GDS="$(GDS_CELLS)" BLOCK_GDS="$(GDS_BLOCKS)" ALLOW_EMPTY="$(GDS_EMPTY)" \
	  klayout -zz -r flow/common/gds.py > build/$*/logs/gds.log 2>&1 || { tail -20 build/$*/logs/gds.log; echo "$* gds: FAILED"; exit 1; }
	@if grep -q "Invalid via name\|Macro not found" build/$*/logs/gds.log; then \
	  grep -m 5 "Invalid via name\|Macro not found" build/$*/logs/gds.log; echo "$* gds: FAILED, views missing"; rm -f $@; exit 1; fi
	@grep "^gds: wrote" build/$*/logs/gds.log
	@echo "$* gds: done"

# Views of the finished partition

build/feq_band/views.sum: build/feq_band/final.odb flow/common/views_stage.tcl flow/common/antenna_figures.tcl \
  flow/feq_band/setup.tcl flow/feq_band/constraints/func.sdc flow/feq_band/constraints/common.sdc flow/common/kit.tcl FORCE
	$(call checksum,$(CORNERS))

build/feq_band/views/feq_band_slow.lib: build/feq_band/views.sum
	@for corner in $(CORNERS); do \
	  echo "feq_band views $$corner: started"; \
	  LEVEL=feq_band BUILD_DIR=build/feq_band CORNER=$$corner $(PLACE_ROUTE) flow/common/views_stage.tcl \
	    > build/feq_band/logs/views_$$corner.log 2>&1 || { tail -30 build/feq_band/logs/views_$$corner.log; exit 1; }; \
	done
	@echo "feq_band views: done"

# A change in every layer, as a functional ECO of the top's routed database
# The change stands as a patch of the source, which a copy takes: make eco-change ECO_PATCH=eco/NAME.patch

# The final stage and the ECO stage finish a layout with the same procs
build/feq_band/final.sum build/kowmung_feq/final.sum build/feq_band_35b/final.sum build/kowmung_feq_35b/final.sum: flow/common/finish.tcl \
  flow/common/wire_order.tcl

ECO_PATCH ?=
ECO_NAME = $(basename $(notdir $(ECO_PATCH)))
ECO_ITEMS := rtl tb model doc design.json designs tests scripts tools
ECO_DIR := build/kowmung_feq_change

.PHONY: eco-change eco-change-equivalence eco-change-bench

# The change copies and patches the source, synthesizes it and writes its GDS in its own folder
CHANGE_DIRS := $(ECO_DIR)
PATCH_$(ECO_DIR) = $(ECO_PATCH)
LABEL_$(ECO_DIR) := kowmung_feq ECO
CHANGE_SOURCES := $(shell find $(ECO_ITEMS) -type f -not -name '*.pyc' -not -name '*.png')
patched_top_rtl = $(1)/src/rtl/kowmung_feq.v $(wildcard $(1)/src/rtl/kfq_*.v) $(1)/src/rtl/feq_clock_gate.v $(1)/src/rtl/feq_sync2.v

$(ECO_DIR)/sources.sum: $(wildcard $(ECO_PATCH))

$(addsuffix /sources.sum,$(CHANGE_DIRS)): %/sources.sum: flow/common/eco_sources.py $(CHANGE_SOURCES) FORCE
	@test -n "$(PATCH_$*)" -a -f "$(PATCH_$*)" || { echo "$(LABEL_$*): FAILED, no patch found (\"$(PATCH_$*)\")"; exit 1; }
	$(call checksum,$(ECO_ITEMS))

# Refuse a patch of the partition's RTL, which a change of the top would leave out of the layout
$(addsuffix /design.json,$(CHANGE_DIRS)): %/design.json: %/sources.sum
	@for file in $(BAND_RTL); do \
	  if grep -q "^+++ [^/]*/$$file\b" $(PATCH_$*); then \
	    echo "$(LABEL_$*): FAILED, $(PATCH_$*) changes $$file of the partition, which needs the full flow"; exit 1; fi; \
	done
	@python3 flow/common/eco_sources.py $(PATCH_$*) $* $(ECO_ITEMS)

# The sums of the patched RTL go into the checksum, since a new patch may leave the copy's descriptions as they were
$(addsuffix /synth.sum,$(CHANGE_DIRS)): %/synth.sum: %/design.json tools/synth.tcl $(wildcard flow/kowmung_feq/constraints/*.sdc) \
  build/feq_band/views/feq_band_slow.lib FORCE
	$(call checksum,$(TOP_LIBS) $(shell sha256sum $(call patched_top_rtl,$*)))

$(addsuffix /synth.v,$(CHANGE_DIRS)): %/synth.v: %/synth.sum
	@echo "$(LABEL_$*) synthesis: started"
	@mkdir -p $*/logs
	@SYNTH_TOP=kowmung_feq SYNTH_NETLIST=$@ SYNTH_RTL="$(call patched_top_rtl,$*)" SYNTH_PARAMETERS="" \
	  SYNTH_LIBS="$(TOP_LIBS)" SYNTH_LEFS="$(KIT_LEFS)" SYNTH_SDC=flow/kowmung_feq/constraints/func.sdc \
	  $(SYNTHESIS) > $*/logs/synth.log 2>&1 || { tail -30 $*/logs/synth.log; exit 1; }
	@grep -h "^cells\|^registers\|^area\|^worst slack" $*/logs/synth.log
	@echo "$(LABEL_$*) synthesis: done"

$(addsuffix /gds.sum,$(CHANGE_DIRS)): %/gds.sum: %/final.odb build/feq_band/final.gds flow/common/gds.py $(PLATFORM_DIR)/sg13g2.lyt \
  $(PLATFORM_DIR)/sg13g2.map FORCE
	$(call checksum,$(KIT_LEFS) build/feq_band/views/feq_band.lef $(CELL_GDS))

$(addsuffix /final.gds,$(CHANGE_DIRS)): %/final.gds: %/gds.sum
	@echo "$(LABEL_$*) gds: started"
	@DESIGN=kowmung_feq DEF=$*/final.def GDS=$@ KLAYOUT_TECH=$(PLATFORM_DIR)/sg13g2.lyt LAYER_MAP=$(PLATFORM_DIR)/sg13g2.map \
	  LEFS="$(KIT_LEFS) build/feq_band/views/feq_band.lef" CELL_GDS="$(CELL_GDS)" BLOCK_GDS="feq_band=build/feq_band/final.gds" \
	  ALLOW_EMPTY="$(GDS_EMPTY)" klayout -zz -r flow/common/gds.py > $*/logs/gds.log 2>&1 \
	  || { tail -20 $*/logs/gds.log; echo "$(LABEL_$*) gds: FAILED"; exit 1; }
	@if grep -q "Invalid via name\|Macro not found" $*/logs/gds.log; then \
	  grep -m 5 "Invalid via name\|Macro not found" $*/logs/gds.log; echo "$(LABEL_$*) gds: FAILED, views missing"; rm -f $@; exit 1; fi
	@grep "^gds: wrote" $*/logs/gds.log
	@echo "$(LABEL_$*) gds: done"

# Compare the patched netlist with the netlist of the routed top cone by cone
$(ECO_DIR)/patch.json: $(ECO_DIR)/synth.v build/kowmung_feq/synth.v flow/common/eco_cones.py
	@python3 flow/common/eco_cones.py build/kowmung_feq/synth.v $(ECO_DIR)/synth.v $@ \
	  $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib build/feq_band/views/feq_band_slow.lib \
	  > $(ECO_DIR)/logs/patch.log 2>&1 || { tail -20 $(ECO_DIR)/logs/patch.log; exit 1; }
	@grep -v "^eco: changed" $(ECO_DIR)/logs/patch.log

$(ECO_DIR)/final.sum: $(ECO_DIR)/patch.json build/kowmung_feq/final.odb flow/kowmung_feq/functional_eco.tcl flow/common/finish.tcl \
  flow/common/change.tcl $(subst %,kowmung_feq,$(STAGE_INPUTS)) flow/common/eco_cones.py FORCE
	$(call checksum,$(ECO_NAME))

$(ECO_DIR)/final.odb: $(ECO_DIR)/final.sum
	@echo "kowmung_feq ECO: started"
	@mkdir -p $(ECO_DIR)/logs
	@start=$$(date +%s); \
	LEVEL=kowmung_feq BUILD_DIR=$(ECO_DIR) ECO_START=build/kowmung_feq/final.odb ECO_PATCH=$(ECO_DIR)/patch.json \
	  ECO_NAME=$(ECO_NAME) $(PLACE_ROUTE) flow/kowmung_feq/functional_eco.tcl > $(ECO_DIR)/logs/eco.log 2>&1 \
	  || { tail -30 $(ECO_DIR)/logs/eco.log; echo "kowmung_feq ECO: FAILED"; exit 1; }; \
	grep -h "^eco:\|^scan:\|^placement:\|^route:\|^repair:\|^checks:" $(ECO_DIR)/logs/eco.log | grep -v "cells removed that"; \
	echo "kowmung_feq ECO: done in $$(($$(date +%s) - start)) s"

eco-change: $(ECO_DIR)/final.gds

# Prove the ECO's netlist equal to the patched RTL, and show that a planted fault fails
eco-change-equivalence: $(ECO_DIR)/final.odb $(ECO_DIR)/design.json
	@DESIGN_JSON=$(ECO_DIR)/design.json tools/equivalence.sh kowmung_feq $(ECO_DIR)/final.odb $(ECO_DIR)/equivalence
	@if DESIGN_JSON=$(ECO_DIR)/design.json tools/equivalence.sh kowmung_feq $(ECO_DIR)/final.odb $(ECO_DIR)/equivalence_fault fault \
	  > $(ECO_DIR)/equivalence_fault.log 2>&1; then \
	  echo "equivalence passed a planted fault in the ECO: FAILED"; exit 1; \
	else echo "equivalence refused a planted fault in the ECO: passed"; fi

# Run the patched copy's bench and its planted faults, as ci-bench and test-bench-faults do for the source
eco-change-bench: $(ECO_DIR)/design.json
	@cd $(ECO_DIR)/src && sh scripts/run_bench.sh
	@cd $(ECO_DIR)/src && sh scripts/test_bench_faults.sh

# Hand-off views of each level for the chip, in a folder of its own

HANDOFF_DIR := build/handoff
MODES := func shift
HANDOFF_INPUTS = build/%/final.odb build/%/final.gds flow/common/views_stage.tcl flow/common/sdc_view.tcl \
  flow/common/sdc_reasons.py flow/common/kit.tcl flow/%/setup.tcl flow/%/constraints/func.sdc \
  flow/%/constraints/shift.sdc flow/%/constraints/common.sdc $(wildcard flow/common/antenna_figures.tcl)

build/%/handoff.sum: $(HANDOFF_INPUTS) FORCE
	$(call checksum,$(CORNERS) $(MODES))

build/kowmung_feq/handoff.sum: $(HANDOFF_DIR)/feq_band/SHA256SUMS

# Both levels are handed off from their own build folders
HANDOFF_BUILD_feq_band := build/feq_band
HANDOFF_BUILD_kowmung_feq := build/kowmung_feq

# Write the corner's views and then each mode's constraints, one session each, and list what was written
# $(1) is the level, $(2) its build folder and $(3) the folder of the views
define handoff_views
	@echo "$(1) handoff from $(2): started"
	@rm -rf $(3)/$(1)
	@mkdir -p $(3)/$(1) $(2)/logs
	@for corner in $(CORNERS); do \
	  log=$(2)/logs/handoff_$$corner.log; \
	  LEVEL=$(1) BUILD_DIR=$(2) CORNER=$$corner HANDOFF_DIR=$(3) $(PLACE_ROUTE) flow/common/views_stage.tcl \
	    > $$log 2>&1 || { tail -30 $$log; echo "$(1) handoff: FAILED"; exit 1; }; \
	  grep -h "^views:" $$log; \
	  for mode in $(MODES); do \
	    log=$(2)/logs/handoff_$${mode}_$$corner.log; \
	    LEVEL=$(1) BUILD_DIR=$(2) CORNER=$$corner MODE=$$mode HANDOFF_DIR=$(3) $(PLACE_ROUTE) flow/common/sdc_view.tcl \
	      > $$log 2>&1 || { tail -30 $$log; echo "$(1) handoff: FAILED"; exit 1; }; \
	    grep -h "^sdc:" $$log; \
	    python3 flow/common/sdc_reasons.py $(2)/handoff_$${mode}_$$corner.sdc flow/$(1)/constraints/$$mode.sdc \
	      $(3)/$(1)/$(1)_$${mode}_$$corner.sdc || { echo "$(1) handoff: FAILED"; exit 1; }; \
	  done; \
	done
	@cp $(2)/final.gds $(3)/$(1)/$(1).gds
	@cd $(3)/$(1) && sha256sum $(1).* $(1)_* > SHA256SUMS
	@echo "$(1) handoff: done, $$(ls $(3)/$(1) | wc -l) files"
endef

$(HANDOFF_DIR)/%/SHA256SUMS: build/%/handoff.sum
	$(call handoff_views,$*,$(HANDOFF_BUILD_$*),$(HANDOFF_DIR))

handoff: $(HANDOFF_DIR)/feq_band/SHA256SUMS $(HANDOFF_DIR)/kowmung_feq/SHA256SUMS

# Read the views back and time them against flat timing, and show that a damaged view fails
HANDOFF_CHECK_ENV = LEVEL=kowmung_feq BUILD_DIR=build/kowmung_feq PLACE_ROUTE="$(PLACE_ROUTE)" HANDOFF_DIR=$(HANDOFF_DIR)

check-handoff: handoff scripts/check_handoff.sh scripts/check_handoff.tcl
	@$(HANDOFF_CHECK_ENV) sh scripts/check_handoff.sh

test-check-handoff: handoff scripts/check_handoff.sh scripts/check_handoff.tcl
	@$(HANDOFF_CHECK_ENV) sh scripts/test_check_handoff.sh

# Views of the 35b derivative, in a folder of their own, with the partition's own exceptions on each of the top's
# instances for flat timing, taken from the partition's written constraints
HANDOFF_35B_DIR := build/handoff_35b

$(HANDOFF_35B_DIR)/feq_band_35b/SHA256SUMS: build/feq_band_35b/handoff.sum
	$(call handoff_views,feq_band_35b,build/feq_band_35b,$(HANDOFF_35B_DIR))

# The top's views come from the folder of the release's change, in the derivative's own rules

handoff-35b: $(HANDOFF_35B_DIR)/kowmung_feq_35b/SHA256SUMS

HANDOFF_35B_CHECK_ENV = LEVEL=kowmung_feq_35b BUILD_DIR=$(TOP_35B_CHANGE) TOP_LEVEL=kowmung_feq_35b BAND_LEVEL=feq_band_35b \
  BUDGETS=doc/budgets_35b.rst PLACE_ROUTE="$(PLACE_ROUTE)" HANDOFF_DIR=$(HANDOFF_35B_DIR) CLOCK_REFERENCE=$(CLOCK_35B_REFERENCE)

check-handoff-35b: handoff-35b scripts/check_handoff.sh scripts/check_handoff.tcl
	@$(HANDOFF_35B_CHECK_ENV) OUT_DIR=build/handoff_35b_check sh scripts/check_handoff.sh

test-check-handoff-35b: handoff-35b scripts/check_handoff.sh scripts/check_handoff.tcl
	@$(HANDOFF_35B_CHECK_ENV) TEST_DIR=build/handoff_35b_tests sh scripts/test_check_handoff.sh

.PHONY: handoff-35b check-handoff-35b test-check-handoff-35b

synth-%: build/%/synth.v
	@true
floorplan-%: build/%/floorplan.odb
	@true
global-%: build/%/global.odb
	@true
place-%: build/%/place.odb
	@true
clock-%: build/%/clock.odb
	@true
route-%: build/%/route.odb
	@true
eco-%: build/%/eco.odb
	@true
final-%: build/%/final.odb
	@true
gds-%: build/%/final.gds
	@true
views-feq_band: build/feq_band/views/feq_band_slow.lib

# Pictures of the placed and routed layouts

build/%/image.sum: build/%/place.odb flow/common/image.tcl flow/common/kit.tcl FORCE
	$(call checksum)

doc/images/%_placed.png: build/%/image.sum
	@echo "$* picture: started"
	@LEVEL=$* BUILD_DIR=build/$* STAGE=place PICTURE=$@ openroad -exit -no_splash flow/common/image.tcl > build/$*/logs/image.log 2>&1 \
	  || { tail -20 build/$*/logs/image.log; exit 1; }
	@ls -l $@

build/%/routed_image.sum: build/%/final.odb flow/common/image.tcl flow/common/kit.tcl FORCE
	$(call checksum)

doc/images/%_routed.png: build/%/routed_image.sum
	@echo "$* routed picture: started"
	@LEVEL=$* BUILD_DIR=build/$* STAGE=final PICTURE=$@ openroad -exit -no_splash flow/common/image.tcl > build/$*/logs/routed_image.log 2>&1 \
	  || { tail -20 build/$*/logs/routed_image.log; exit 1; }
	@ls -l $@

# The finished layouts with their spare islands marked
doc/images/%_spares.png: build/%/routed_image.sum
	@echo "$* spare picture: started"
	@LEVEL=$* BUILD_DIR=build/$* STAGE=final PICTURE=$@ SPARES=1 openroad -exit -no_splash flow/common/image.tcl > build/$*/logs/spare_image.log 2>&1 \
	  || { tail -20 build/$*/logs/spare_image.log; exit 1; }
	@ls -l $@

images: doc/images/feq_band_placed.png doc/images/kowmung_feq_placed.png \
  doc/images/feq_band_routed.png doc/images/kowmung_feq_routed.png \
  doc/images/feq_band_spares.png doc/images/kowmung_feq_spares.png

# Start DEFs of the frozen check: outline, rows, macros and pins of release 1.1, written from the committed tables

PIN_TABLE_MACROS_feq_band := RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist
PIN_TABLE_MACROS_kowmung_feq := feq_band

build/%/release_1.1_pins.def: flow/%/release_1.1_pins.txt scripts/pin_table.py
	@python3 scripts/pin_table.py def $< $@

# Renew a level's table from its released final DEF: make pin-table-feq_band RELEASE_DEF=path/final.def
pin-table-%: FORCE
	@if [ -z "$(RELEASE_DEF)" ]; then echo "pin table: RELEASE_DEF names no DEF: FAILED"; exit 1; fi
	@python3 scripts/pin_table.py table $(RELEASE_DEF) flow/$*/release_1.1_pins.txt 1.1 $(PIN_TABLE_MACROS_$*)

# Show that the tables pass through their start DEFs unchanged and that broken tables and DEFs are refused
test-pin-table: scripts/pin_table.py scripts/test_pin_table.sh flow/feq_band/release_1.1_pins.txt flow/kowmung_feq/release_1.1_pins.txt
	@sh scripts/test_pin_table.sh

.PHONY: test-pin-table
ci: test-pin-table

# Checksums of a released layout, the final DEF and GDS of each level, which later releases that keep it are held to
# Write them once, from a clean checkout of the release:
# make release-checksums RELEASE=3.1 RELEASE_LEVELS="feq_band_35b kowmung_feq_35b" RELEASE_BUILD=path/build RELEASE_COMMIT=rev
RELEASE ?=
RELEASE_LEVELS ?=
RELEASE_BUILD ?= build
RELEASE_COMMIT ?=

release-checksums: FORCE
	@test -n "$(RELEASE_COMMIT)" || { echo "release checksums: RELEASE_COMMIT names no commit: FAILED"; exit 1; }
	@test -n "$(RELEASE)" -a -n "$(RELEASE_LEVELS)" || { echo "release checksums: give RELEASE and RELEASE_LEVELS: FAILED"; exit 1; }
	@for level in $(RELEASE_LEVELS); do \
	  case $$level in feq_band*) label=partition ;; *) label=top ;; esac; \
	  { echo "# Generated by make release-checksums from the $$label's final DEF and GDS of commit $(RELEASE_COMMIT), built from a clean checkout"; \
	    (cd $(RELEASE_BUILD)/$$level && sha256sum final.def final.gds); } > flow/$$level/release_$(RELEASE)_layout.sha256 || exit 1; \
	  cat flow/$$level/release_$(RELEASE)_layout.sha256; \
	done

.PHONY: release-checksums

# Hold the partition to release 2.0, whose layout the later 17a releases keep
check-partition-2.0: build/feq_band/final.def build/feq_band/final.gds flow/feq_band/release_2.0_layout.sha256
	@cd build/feq_band && sha256sum -c $(CURDIR)/flow/feq_band/release_2.0_layout.sha256 \
	  || { echo "partition: the final DEF or GDS differs from release 2.0: FAILED"; exit 1; }
	@echo "partition: final DEF and GDS those of release 2.0: passed"

# Sign-off of both levels from a clean checkout, the partition first, then the project's own checks

# Pass --record to renew runs/signoff.csv, or --release for the release bars
SIGNOFF_ARGS ?=

signoff-feq_band: build/feq_band/final.gds build/feq_band/views/feq_band_slow.lib build/feq_band/release_1.1_pins.def
	signoff run signoff/feq_band.toml $(SIGNOFF_ARGS)

signoff-kowmung_feq: build/kowmung_feq/final.gds build/kowmung_feq/release_1.1_pins.def | signoff-feq_band
	signoff run signoff/kowmung_feq.toml $(SIGNOFF_ARGS)

# Both products; with make -j2 the derivative's chain runs beside 17a's
signoff: signoff-feq_band signoff-kowmung_feq signoff-feq_band_35b signoff-kowmung_feq_35b
	@$(MAKE) --no-print-directory -j1 check-partition-2.0
	@$(MAKE) --no-print-directory -j1 reset-crossing
	@$(MAKE) --no-print-directory -j1 test-change-35b
	@$(MAKE) --no-print-directory -j1 own-checks
	@$(MAKE) --no-print-directory -j1 check-handoff
	@$(MAKE) --no-print-directory -j1 own-checks PRODUCT=35b
	@$(MAKE) --no-print-directory -j1 check-floorplan PRODUCT=35b
	@$(MAKE) --no-print-directory -j1 check-handoff-35b
	@$(MAKE) --no-print-directory -j1 clock-report-35b

# The project's own checks of the finished layouts, each a make target of its own
include scripts/own.mk
include scripts/power.mk
OWN_CHECKS ?=

own-checks: $(OWN_CHECKS)
	@if [ -z "$(strip $(OWN_CHECKS))" ]; then echo "own checks: OWN_CHECKS names none: FAILED"; exit 1; fi
	@echo "own checks: $(words $(OWN_CHECKS)) passed"

# Clock arrival at the partitions, the stations and the top's registers, at each corner
# CLOCK_LAYOUT names a stage database or a sign-off run's DEF, and CLOCK_PARASITICS that run's parasitics folder.
CLOCK_LAYOUT ?= build/kowmung_feq/clock.odb
CLOCK_PARASITICS ?=

clock-report: $(CLOCK_LAYOUT) scripts/clock_report.tcl
	@for corner in slow fast typ; do \
	  LEVEL=kowmung_feq BUILD_DIR=build/kowmung_feq CORNER=$$corner LAYOUT=$(CLOCK_LAYOUT) PARASITICS=$(CLOCK_PARASITICS) \
	    $(PLACE_ROUTE) scripts/clock_report.tcl > build/kowmung_feq/logs/clock_report_$$corner.log 2>&1 \
	    || { tail -20 build/kowmung_feq/logs/clock_report_$$corner.log; echo "clock report: FAILED"; exit 1; }; \
	  grep "^clock report" build/kowmung_feq/logs/clock_report_$$corner.log; \
	done

# Floorplan and scan targets of the placed layouts

check-floorplan-%: build/%/place.odb scripts/check_floorplan.tcl
	@LEVEL=$* DEF=build/$*/place.def BUILD_DIR=build/$* openroad -exit -no_splash scripts/check_floorplan.tcl \
	  > build/$*/logs/check_floorplan.log 2>&1; status=$$?; grep "^pass\|^FAIL\|^note\|^check" build/$*/logs/check_floorplan.log; exit $$status

# Give PRODUCT=35b for the derivative's levels
check-floorplan: check-floorplan-$(OWN_BAND_LEVEL) check-floorplan-$(OWN_TOP_LEVEL)

# Show that the check refuses a tap store turned to face north, and a tap store whose instance holds the error store's
# macro, with the error store's instance at its place
FLOORPLAN_TESTS := build/flow/tests$(if $(filter-out 17a,$(PRODUCT)),_$(PRODUCT))
FLOORPLAN_TEST_ENV = LEVEL=$(OWN_BAND_LEVEL) BUILD_DIR=build/$(OWN_BAND_LEVEL)

test-check-floorplan: build/$(OWN_BAND_LEVEL)/place.odb scripts/check_floorplan.tcl
	@mkdir -p $(FLOORPLAN_TESTS)
	@awk '$$2 == "u_store.u_tap_store0.u_macro" && !done { sub(/ N ;/, " FS ;"); done = 1 } { print }' \
	  build/$(OWN_BAND_LEVEL)/place.def > $(FLOORPLAN_TESTS)/flipped.def
	@if $(FLOORPLAN_TEST_ENV) DEF=$(FLOORPLAN_TESTS)/flipped.def openroad -exit -no_splash scripts/check_floorplan.tcl \
	  > $(FLOORPLAN_TESTS)/flipped.log 2>&1; then \
	  echo "check-floorplan passed a flipped tap store: FAILED"; exit 1; \
	else grep "^FAIL" $(FLOORPLAN_TESTS)/flipped.log; echo "check-floorplan refused the flipped tap store: passed"; fi
	@sed -e 's/u_store\.u_tap_store1\.u_macro /u_store.swapped /g' -e 's/u_store\.u_error_store\.u_macro /u_store.u_tap_store1.u_macro /g' \
	  -e 's/u_store\.swapped /u_store.u_error_store.u_macro /g' build/$(OWN_BAND_LEVEL)/place.def > $(FLOORPLAN_TESTS)/swapped.def
	@if $(FLOORPLAN_TEST_ENV) DEF=$(FLOORPLAN_TESTS)/swapped.def openroad -exit -no_splash scripts/check_floorplan.tcl \
	  > $(FLOORPLAN_TESTS)/swapped.log 2>&1; then \
	  echo "check-floorplan took the error store for a tap store: FAILED"; exit 1; \
	elif ! grep "^FAIL: two tap stores and one error store" $(FLOORPLAN_TESTS)/swapped.log; then \
	  grep "^FAIL" $(FLOORPLAN_TESTS)/swapped.log; echo "check-floorplan failed the swapped stores for another reason: FAILED"; exit 1; \
	else grep "^note" $(FLOORPLAN_TESTS)/swapped.log; echo "check-floorplan refused the error store at a tap store's instance: passed"; fi

# Show that the flow's checks refuse planted faults

test-flow-checks: build/feq_band/global.odb tests/flow_checks.tcl tests/cases/flow/unloaded_cells.tcl flow/common/checks.tcl
	@mkdir -p build/flow/tests
	@LEVEL=feq_band BUILD_DIR=build/feq_band $(PLACE_ROUTE) tests/flow_checks.tcl > build/flow/tests/flow_checks.log 2>&1 \
	  || { tail -20 build/flow/tests/flow_checks.log; echo "flow checks: FAILED"; exit 1; }
	@grep "^test:" build/flow/tests/flow_checks.log

# Show that the bench and its clock gate checks refuse planted faults of the RTL
test-bench-faults:
	@sh scripts/test_bench_faults.sh

# Continuous integration

CI_FUNCTION := lock,design,bench,mutants,coverage

# Run the sign-off's function checks of a level on the sources alone
ci-function-%: FORCE
	@echo "$* function checks: started"
	@signoff run signoff/$*.toml --only $(CI_FUNCTION) -j 8 --out build/ci/$*-function

# Prove the netlist of the partition's placement, spare cells included, equal to its RTL, and show that a planted fault fails
ci-equivalence: build/feq_band/place.odb
	@tools/equivalence.sh feq_band build/feq_band/place.odb build/ci/equivalence
	@if tools/equivalence.sh feq_band build/feq_band/place.odb build/ci/equivalence_fault fault > build/ci/equivalence_fault.log 2>&1; then \
	  echo "equivalence passed a planted fault: FAILED"; exit 1; \
	else echo "equivalence refused the planted fault: passed"; fi

# Hold each level's constraints to its limits before routing
ci-early-feq_band: build/feq_band/place.def
	@signoff run signoff/feq_band.toml --early build/feq_band/place.def --out build/ci/feq_band-early

ci-early-kowmung_feq: build/kowmung_feq/synth.v
	@signoff run signoff/kowmung_feq.toml --early build/kowmung_feq/synth.v --out build/ci/kowmung_feq-early

# Run every bench entry with the clock-gate checks, on both simulators
ci-bench:
	@sh scripts/run_bench.sh

ci: ci-function-kowmung_feq ci-function-feq_band ci-bench test-bench-faults build/feq_band/place.odb test-flow-checks reset-crossing test-reset-crossing \
  ci-equivalence ci-early-feq_band ci-early-kowmung_feq check-floorplan-feq_band test-check-floorplan test-own-spares

# The 35b derivative: function checks of both levels, its bench and planted faults, and its partition through placement
# The bench and its faults run in the top's patched copy of the source (ci-bench-35b and test-bench-faults-35b in the
# derivative's own rules).

ci-equivalence-35b: build/feq_band_35b/place.odb
	@tools/equivalence.sh feq_band_35b build/feq_band_35b/place.odb build/ci/equivalence_35b
	@if tools/equivalence.sh feq_band_35b build/feq_band_35b/place.odb build/ci/equivalence_35b_fault fault > build/ci/equivalence_35b_fault.log 2>&1; then \
	  echo "equivalence passed a planted fault in the 35b partition: FAILED"; exit 1; \
	else echo "equivalence refused the planted fault in the 35b partition: passed"; fi

# Show that the floorplan check refuses a flipped tap store and swapped stores of the derivative's partition
test-check-floorplan-35b: build/feq_band_35b/place.odb
	@$(MAKE) --no-print-directory test-check-floorplan PRODUCT=35b

.PHONY: ci-bench-35b test-bench-faults-35b ci-equivalence-35b test-check-floorplan-35b

ci: ci-function-kowmung_feq_35b ci-function-feq_band_35b ci-bench-35b test-bench-faults-35b ci-equivalence-35b \
  ci-early-feq_band_35b ci-early-kowmung_feq_35b check-floorplan-feq_band_35b test-check-floorplan-35b \
  test-probe-mutants-35b

clean-%:
	rm -rf build/$*

# Sign-off's parasitics of a finished 35b level, for its views and hand-off: level, its SPEF files
# $(1) is the level, $(2) its parasitics and $(3) its build folder, if not build/$(1)
define signoff_parasitics
	@echo "$(1) sign-off parasitics: started"
	@rm -rf $(or $(3),build/$(1))/signoff_parasitics/parasitics
	@mkdir -p $(or $(3),build/$(1))/logs
	@signoff run signoff/$(1).toml --only parasitics --out $(or $(3),build/$(1))/signoff_parasitics \
	  > $(or $(3),build/$(1))/logs/signoff_parasitics.log 2>&1; \
	  grep "parasitics " $(or $(3),build/$(1))/logs/signoff_parasitics.log; \
	  grep -q "^PASS  parasitics" $(or $(3),build/$(1))/logs/signoff_parasitics.log \
	  || { tail -20 $(or $(3),build/$(1))/logs/signoff_parasitics.log; echo "$(1) sign-off parasitics: FAILED"; exit 1; }
	@for spef in $(2); do test -s $$spef || { echo "$(1) sign-off parasitics: FAILED, no $$spef"; exit 1; }; done
	@echo "$(1) sign-off parasitics: done"
endef

include flow/feq_band_35b.mk
include flow/kowmung_feq_35b.mk
include scripts/reset_crossing.mk
