# Top level of the 35b derivative: synthesis, floorplan, GDS, pictures and sign-off
# The generic stage rules of the Makefile take the layout from the floorplan to the final stage.

TOP_35B := kowmung_feq_35b
TOP_35B_DESIGN := designs/kowmung_feq_35b.json

# The top's own RTL: its design description less the partition's files, which the partition's views stand for
TOP_35B_FILES := $(if $(wildcard $(TOP_35B_DESIGN)),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TOP_35B_DESIGN)))
TOP_35B_RTL := $(filter rtl/35b/$(TOP_35B).v rtl/35b/kfq_% rtl/kfq_% rtl/feq_clock_gate.v rtl/feq_sync2.v,$(TOP_35B_FILES))
TOP_35B_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib build/feq_band_35b/views/feq_band_35b_slow.lib

# Release 3.1.1 is the change of eco/reset_crossing_35b.patch in the metal layers of the routed 3.1 top, which the
# head's source builds; the change, its sign-off and hand-off live in a folder of their own
TOP_35B_PATCH := eco/reset_crossing_35b.patch
TOP_35B_CHANGE := build/kowmung_feq_35b_metal
TOP_35B_CHANGE_RTL := $(addprefix $(TOP_35B_CHANGE)/src/,$(TOP_35B_RTL))
TOP_35B_RELEASE_SUMS := flow/kowmung_feq_35b/release_3.1_layout.sha256 flow/feq_band_35b/release_3.1_layout.sha256

.PHONY: top-35b images-kowmung_feq_35b check-floorplan-top-35b signoff-kowmung_feq_35b ci-early-kowmung_feq_35b \
  spare-leaves-35b test-spare-leaves-35b

top-35b: gds-kowmung_feq_35b

# Synthesis against the partition's slow timing view

build/kowmung_feq_35b/synth.sum: $(TOP_35B_DESIGN) $(TOP_35B_RTL) tools/synth.tcl $(wildcard flow/kowmung_feq_35b/constraints/*.sdc) \
  build/feq_band_35b/views/feq_band_35b_slow.lib FORCE
	@test -n "$(TOP_35B_RTL)" || { echo "$(TOP_35B) synthesis: FAILED, $(TOP_35B_DESIGN) lists no top files"; exit 1; }
	$(call checksum,$(TOP_35B_LIBS))

build/kowmung_feq_35b/synth.v: build/kowmung_feq_35b/synth.sum
	@echo "$(TOP_35B) synthesis: started"
	@mkdir -p build/$(TOP_35B)/logs
	@SYNTH_TOP=$(TOP_35B) SYNTH_NETLIST=$@ SYNTH_RTL="$(TOP_35B_RTL)" SYNTH_PARAMETERS="" \
	  SYNTH_LIBS="$(TOP_35B_LIBS)" SYNTH_LEFS="$(KIT_LEFS)" SYNTH_SDC=flow/$(TOP_35B)/constraints/func.sdc \
	  $(SYNTHESIS) > build/$(TOP_35B)/logs/synth.log 2>&1 || { tail -30 build/$(TOP_35B)/logs/synth.log; exit 1; }
	@grep -h "^cells\|^registers\|^area\|^worst slack" build/$(TOP_35B)/logs/synth.log
	@echo "$(TOP_35B) synthesis: done"

# Floorplan with the outline and pins of release 3.0.1 from its table
# The database takes the partition's abstract here, and later stages keep that copy.

build/kowmung_feq_35b/floorplan.sum: build/kowmung_feq_35b/synth.v flow/common/floorplan_stage.tcl flow/common/release_pins.tcl \
  flow/common/release_outline.tcl flow/kowmung_feq_35b/release_3.0.1_pins.txt flow/kowmung_feq_35b/floorplan.tcl \
  build/feq_band_35b/views/feq_band_35b.lef $(subst %,kowmung_feq_35b,$(STAGE_INPUTS)) FORCE
	$(call checksum)

# The pin procs serve the floorplan and the place stage, which moves the scan outputs below their chains' ends
# unless the table holds them
build/kowmung_feq_35b/floorplan.sum build/kowmung_feq_35b/place.sum: flow/kowmung_feq_35b/pins.tcl

# The route and ECO stages repair the partitions' output paths to the budgets of the budget document
build/kowmung_feq_35b/route.sum build/kowmung_feq_35b/eco.sum: doc/budgets_35b.rst scripts/port_budgets.py \
  flow/kowmung_feq_35b/budgets.tcl

# GDS with the kit's cells and the partition's own GDS

build/kowmung_feq_35b/final.gds: GDS_LEFS = $(KIT_LEFS) build/feq_band_35b/views/feq_band_35b.lef
build/kowmung_feq_35b/final.gds: GDS_CELLS = $(CELL_GDS)
build/kowmung_feq_35b/final.gds: GDS_BLOCKS = feq_band_35b=build/feq_band_35b/final.gds
build/kowmung_feq_35b/gds.sum: build/feq_band_35b/final.gds build/feq_band_35b/views/feq_band_35b_slow.lib

# Pictures of the placed and routed top, the routed one that of the change

images-kowmung_feq_35b: doc/images/kowmung_feq_35b_placed.png doc/images/kowmung_feq_35b_routed.png

$(TOP_35B_CHANGE)/routed_image.sum: $(TOP_35B_CHANGE)/final.odb flow/common/image.tcl flow/common/kit.tcl FORCE
	$(call checksum)

doc/images/kowmung_feq_35b_routed.png: $(TOP_35B_CHANGE)/routed_image.sum
	@echo "kowmung_feq_35b routed picture: started"
	@LEVEL=$(TOP_35B) BUILD_DIR=$(TOP_35B_CHANGE) STAGE=final PICTURE=$@ openroad -exit -no_splash flow/common/image.tcl \
	  > $(TOP_35B_CHANGE)/logs/routed_image.log 2>&1 || { tail -20 $(TOP_35B_CHANGE)/logs/routed_image.log; exit 1; }
	@ls -l $@

# Floorplan and scan targets of the placed top

check-floorplan-top-35b: check-floorplan-kowmung_feq_35b

# Nearest functional clock net of each spare island, from both levels' final layouts

# The top's final layout is that of its change
SPARE_LEAVES_35B := feq_band_35b:build/feq_band_35b kowmung_feq_35b:$(TOP_35B_CHANGE)

spare-leaves-35b: build/feq_band_35b/final.def $(TOP_35B_CHANGE)/final.def scripts/spare_leaves.py
	@for entry in $(SPARE_LEAVES_35B); do \
	  level=$${entry%%:*}; \
	  python3 scripts/spare_leaves.py --table doc/spare_leaves_$$level.rst $(KIT_LEFS) $${entry#*:}/final.def || exit 1; \
	done

# Show that the table refuses a partition whose spare flop has left the spare branch
test-spare-leaves-35b: build/feq_band_35b/final.def scripts/spare_leaves.py
	@mkdir -p build/tests
	@echo "test: spare leaves with a spare flop off the spare branch"
	@sed 's/ ( spare_00_flop0 CLK )//' build/feq_band_35b/final.def > build/tests/spare_off_branch.def
	@if python3 scripts/spare_leaves.py --table build/tests/spare_off_branch.rst $(KIT_LEFS) build/tests/spare_off_branch.def \
	  > build/tests/spare_off_branch.log 2>&1; then \
	  tail -3 build/tests/spare_off_branch.log; echo "test: spare leaves: the script passed a bad input: FAILED"; exit 1; \
	elif ! grep "spare flop spare_00_flop0 is clocked from no net" build/tests/spare_off_branch.log; then \
	  tail -3 build/tests/spare_off_branch.log; echo "test: spare leaves: the script failed for another reason: FAILED"; exit 1; \
	fi
	@echo "test-spare-leaves-35b: refused as expected"

# Constraints before routing, and the sign-off of the finished top after the partition's

ci-early-kowmung_feq_35b: $(TOP_35B_CHANGE)/synth.v
	@signoff run signoff/kowmung_feq_35b.toml --early $(TOP_35B_CHANGE)/synth.v --out build/ci/kowmung_feq_35b-early

# The function checks of both levels read the design from the top's patched copy of the source
ci-function-feq_band_35b ci-function-kowmung_feq_35b: $(TOP_35B_CHANGE)/design.json

# Start DEF of the frozen check, and the renewal of the table from the released final DEF:
# make pin-table-kowmung_feq_35b RELEASE_DEF=path/final.def

build/kowmung_feq_35b/release_3.0.1_pins.def: flow/kowmung_feq_35b/release_3.0.1_pins.txt scripts/pin_table.py
	@python3 scripts/pin_table.py def $< $@

pin-table-kowmung_feq_35b: FORCE
	@if [ -z "$(RELEASE_DEF)" ]; then echo "pin table: RELEASE_DEF names no DEF: FAILED"; exit 1; fi
	@python3 scripts/pin_table.py table $(RELEASE_DEF) flow/kowmung_feq_35b/release_3.0.1_pins.txt 3.0.1 feq_band_35b

test-pin-table: flow/kowmung_feq_35b/release_3.0.1_pins.txt

# The top of release 3.1.1 is the change of the routed 3.1 top, which its frozen check compares it with
signoff-kowmung_feq_35b: build/kowmung_feq_35b_metal/final.gds build/kowmung_feq_35b_metal/synth.v \
  build/kowmung_feq_35b/final.def | signoff-feq_band_35b
	signoff run signoff/kowmung_feq_35b.toml $(SIGNOFF_ARGS)

# Clock arrivals of both levels on the sign-off runs' layouts and parasitics, held to those of release 3.0.1
CLOCK_35B_RUNS ?= build/signoff
CLOCK_35B_VIEWS ?= build/feq_band_35b/views
CLOCK_35B_OUT ?= build/clock_35b
CLOCK_35B_REFERENCE := flow/kowmung_feq_35b/release_3.0.1_clock.txt

# $(1) is the layout of each $$level, $(2) its parasitics at each $$corner, $(3) the partition's views and $(4) the
# environment of the session beside them
define clock_report_35b
# Every level and corner is reported, and the step fails at the end if any of them failed
	@mkdir -p $(CLOCK_35B_OUT)
	@status=0; for level in $(BAND_35B) $(TOP_35B); do \
	  for corner in slow fast typ; do \
	    log=$(CLOCK_35B_OUT)/$${level}_$$corner.log; \
	    LEVEL=$$level BUILD_DIR=build/$$level CORNER=$$corner LAYOUT=$(1) PARASITICS=$(2) BLOCK_VIEW_DIR=$(3) $(4) \
	      $(PLACE_ROUTE) scripts/clock_report.tcl > $$log 2>&1; result=$$?; \
	    sed -n "s/^clock report/clock report $$level/p" $$log; \
	    if [ $$result -ne 0 ]; then grep -v "^clock report" $$log | tail -5; echo "clock report $$level $$corner: FAILED"; status=1; fi; \
	  done; \
	done; exit $$status
endef

CLOCK_35B_RUN_LAYOUT = $(CLOCK_35B_RUNS)/$$level/layout/final.def
CLOCK_35B_RUN_PARASITICS = $(CLOCK_35B_RUNS)/$$level/parasitics
CLOCK_35B_LISTED := flow/kowmung_feq_35b/release_3.1_clock_listed.txt
CLOCK_35B_CHECK = CLOCK_REFERENCE=$(CLOCK_35B_REFERENCE) CLOCK_LISTED=$(CLOCK_35B_LISTED) CLOCK_SOURCE=signoff

# The mean arrivals are also held to the figures of the open item as release 3.1 lists them
clock-report-35b: scripts/clock_report.tcl $(CLOCK_35B_REFERENCE) $(CLOCK_35B_LISTED)
	$(call clock_report_35b,$(CLOCK_35B_RUN_LAYOUT),$(CLOCK_35B_RUN_PARASITICS),$(CLOCK_35B_VIEWS),$(CLOCK_35B_CHECK))
	@echo "clock report: both levels within the tolerance of release 3.0.1 and no later than listed"

# Write the release table from the release's own sign-off runs and hand-off views, given as CLOCK_35B_RUNS,
# CLOCK_35B_VIEWS, CLOCK_35B_BUILD (the final layouts) and CLOCK_35B_HANDOFF
CLOCK_35B_BUILD ?= build
CLOCK_35B_HANDOFF ?= $(HANDOFF_35B_DIR)
CLOCK_35B_BUILD_LAYOUT = $(CLOCK_35B_BUILD)/$$level/final.odb
CLOCK_35B_HANDOFF_PARASITICS = $(CLOCK_35B_HANDOFF)/$$level/$${level}_$$corner.spef
CLOCK_35B_TABLE = CLOCK_TABLE=$(CLOCK_35B_OUT)/reference.tsv

clock-reference-35b: scripts/clock_report.tcl
	@rm -f $(CLOCK_35B_OUT)/reference.tsv
	$(call clock_report_35b,$(CLOCK_35B_RUN_LAYOUT),$(CLOCK_35B_RUN_PARASITICS),$(CLOCK_35B_VIEWS),$(CLOCK_35B_TABLE) CLOCK_SOURCE=signoff)
	$(call clock_report_35b,$(CLOCK_35B_BUILD_LAYOUT),$(CLOCK_35B_HANDOFF_PARASITICS),$(CLOCK_35B_HANDOFF)/$(BAND_35B),$(CLOCK_35B_TABLE) CLOCK_SOURCE=views)
	@{ echo "# Clock arrivals of release 3.0.1 at the registers of both 35b levels, written by make clock-reference-35b"; \
	  echo "# from make-signoff-8 (commit 04afb21): the sign-off runs with their extracted parasitics and the partition's"; \
	  echo "# views, and the final layouts with the parasitics and partition views of the hand-off"; \
	  printf "level\tclock\tcorner\tparasitics\tearliest_ns\tlatest_ns\tmean_ns\n"; \
	  grep -v "	typ	" $(CLOCK_35B_OUT)/reference.tsv; } > $(CLOCK_35B_REFERENCE)
	@echo "clock report: $(CLOCK_35B_REFERENCE) written"

# The hand-off read-back holds the delivered views' clock arrivals to the same table
check-handoff-35b test-check-handoff-35b: scripts/clock_report.tcl $(CLOCK_35B_REFERENCE)

.PHONY: clock-report-35b clock-reference-35b

# Sign-off's parasitics of the finished top, for its hand-off views

TOP_35B_PARASITICS := $(TOP_35B_CHANGE)/signoff_parasitics
TOP_35B_SPEF := $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(TOP_35B_PARASITICS)/parasitics/$(corner).spef)

$(TOP_35B_CHANGE)/signoff_parasitics.sum: $(TOP_35B_CHANGE)/final.def $(TOP_35B_CHANGE)/kowmung_feq_35b.json \
  signoff/kowmung_feq_35b.toml signoff/kowmung_feq_35b.limits.toml FORCE
	$(call checksum)

$(firstword $(TOP_35B_SPEF)): $(TOP_35B_CHANGE)/signoff_parasitics.sum
	$(call signoff_parasitics,kowmung_feq_35b,$(TOP_35B_SPEF),$(TOP_35B_CHANGE))

$(wordlist 2,3,$(TOP_35B_SPEF)): $(firstword $(TOP_35B_SPEF)) ;

# Hand-off views of the changed top, from its own folder
$(TOP_35B_CHANGE)/handoff.sum: $(TOP_35B_CHANGE)/final.odb $(TOP_35B_CHANGE)/final.gds flow/common/views_stage.tcl \
  flow/common/sdc_view.tcl flow/common/sdc_reasons.py flow/common/kit.tcl flow/common/antenna_figures.tcl \
  flow/kowmung_feq_35b/setup.tcl $(wildcard flow/kowmung_feq_35b/constraints/*.sdc) $(TOP_35B_SPEF) scripts/timing_common.tcl \
  $(HANDOFF_35B_DIR)/feq_band_35b/SHA256SUMS FORCE
	$(call checksum,$(CORNERS) $(MODES))

$(HANDOFF_35B_DIR)/kowmung_feq_35b/SHA256SUMS: $(TOP_35B_CHANGE)/handoff.sum scripts/partition_exceptions.py
	$(call handoff_views,kowmung_feq_35b,$(TOP_35B_CHANGE),$(HANDOFF_35B_DIR))
	@for mode in $(MODES); do \
	  exceptions=$(HANDOFF_35B_DIR)/kowmung_feq_35b/kowmung_feq_35b_$${mode}_partitions.sdc; \
	  log=$(TOP_35B_CHANGE)/logs/handoff_$${mode}_partitions.log; \
	  python3 scripts/partition_exceptions.py $(HANDOFF_35B_DIR)/feq_band_35b/feq_band_35b_$${mode}_slow.sdc $$exceptions \
	    u_band0 u_band1 u_band2 u_band3 > $$log 2>&1 || { cat $$log; echo "kowmung_feq_35b handoff: FAILED"; exit 1; }; \
	  if grep -q "^set_" $$exceptions; then grep " set on " $$log; else rm $$exceptions; fi; \
	done
	@cd $(HANDOFF_35B_DIR)/kowmung_feq_35b && sha256sum kowmung_feq_35b.* kowmung_feq_35b_* > SHA256SUMS

# Release 3.1.1: the change of eco/reset_crossing_35b.patch, made in the metal layers of the routed 3.1 top
# The head's source builds the 3.1 top above. The change copies and patches the source, synthesizes the copy, finds
# the pins that the patch moves, binds them on the routed 3.1 top and routes them with every other wire held, so
# that the top keeps the clock trees, cells and places of release 3.1.

.PHONY: change-35b

change-35b: $(TOP_35B_CHANGE)/final.gds

$(TOP_35B_CHANGE)/sources.sum: flow/common/eco_sources.py $(TOP_35B_PATCH) $(CHANGE_SOURCES) FORCE
	$(call checksum,$(ECO_ITEMS))

# Refuse a patch of the partition's RTL, since the partition stays that of release 3.1
$(TOP_35B_CHANGE)/design.json: $(TOP_35B_CHANGE)/sources.sum
	@for file in $(BAND_35B_RTL); do \
	  if grep -q "^+++ [^/]*/$$file\b" $(TOP_35B_PATCH); then \
	    echo "kowmung_feq_35b change: FAILED, $(TOP_35B_PATCH) changes $$file of the partition"; exit 1; fi; \
	done
	@python3 flow/common/eco_sources.py $(TOP_35B_PATCH) $(TOP_35B_CHANGE) $(ECO_ITEMS)

$(TOP_35B_CHANGE)/kowmung_feq_35b.json $(TOP_35B_CHANGE)/feq_band_35b.json: $(TOP_35B_CHANGE)/design.json ;

# Synthesis of the patched copy, for the binding and for the sign-off's equivalence
# The copy's RTL files come with its design description, and their sums go into the checksum.
$(TOP_35B_CHANGE_RTL): $(TOP_35B_CHANGE)/design.json ;

$(TOP_35B_CHANGE)/synth.sum: $(TOP_35B_CHANGE)/design.json $(TOP_35B_CHANGE_RTL) tools/synth.tcl \
  $(wildcard flow/kowmung_feq_35b/constraints/*.sdc) build/feq_band_35b/views/feq_band_35b_slow.lib FORCE
	$(call checksum,$(TOP_35B_LIBS))

$(TOP_35B_CHANGE)/synth.v: $(TOP_35B_CHANGE)/synth.sum
	@echo "kowmung_feq_35b change synthesis: started"
	@mkdir -p $(TOP_35B_CHANGE)/logs
	@SYNTH_TOP=$(TOP_35B) SYNTH_NETLIST=$@ SYNTH_RTL="$(TOP_35B_CHANGE_RTL)" SYNTH_PARAMETERS="" \
	  SYNTH_LIBS="$(TOP_35B_LIBS)" SYNTH_LEFS="$(KIT_LEFS)" SYNTH_SDC=flow/$(TOP_35B)/constraints/func.sdc \
	  $(SYNTHESIS) > $(TOP_35B_CHANGE)/logs/synth.log 2>&1 || { tail -30 $(TOP_35B_CHANGE)/logs/synth.log; exit 1; }
	@grep -h "^cells\|^registers\|^area\|^worst slack" $(TOP_35B_CHANGE)/logs/synth.log
	@echo "kowmung_feq_35b change synthesis: done"

# Check the base against the checksums of release 3.1, and write its routed netlist for the binding
$(TOP_35B_CHANGE)/start.sum: build/kowmung_feq_35b/final.odb build/kowmung_feq_35b/final.def build/kowmung_feq_35b/final.gds \
  build/feq_band_35b/final.def build/feq_band_35b/final.gds $(TOP_35B_RELEASE_SUMS) flow/common/metal_start.tcl \
  flow/common/kit.tcl flow/kowmung_feq_35b/setup.tcl FORCE
	$(call checksum)

$(TOP_35B_CHANGE)/start.v: $(TOP_35B_CHANGE)/start.sum
	@echo "kowmung_feq_35b change start: started"
	@mkdir -p $(TOP_35B_CHANGE)/logs
	@LEVEL=$(TOP_35B) BUILD_DIR=$(TOP_35B_CHANGE) METAL_START=build/kowmung_feq_35b/final.odb \
	  METAL_BASE_DEF=build/kowmung_feq_35b/final.def METAL_BASE_GDS=build/kowmung_feq_35b/final.gds \
	  METAL_BAND_DEF=build/feq_band_35b/final.def METAL_BAND_GDS=build/feq_band_35b/final.gds \
	  METAL_SUMS=$(word 1,$(TOP_35B_RELEASE_SUMS)) METAL_BAND_SUMS=$(word 2,$(TOP_35B_RELEASE_SUMS)) \
	  $(PLACE_ROUTE) flow/common/metal_start.tcl > $(TOP_35B_CHANGE)/logs/start.log 2>&1 \
	  || { tail -5 $(TOP_35B_CHANGE)/logs/start.log; echo "kowmung_feq_35b change start: FAILED"; exit 1; }
	@grep -h "^metal start:" $(TOP_35B_CHANGE)/logs/start.log
	@echo "kowmung_feq_35b change start: done"

# Find the pins and logic that the patch changes, and bind them on the routed top
$(TOP_35B_CHANGE)/binding.json: $(TOP_35B_CHANGE)/synth.v $(TOP_35B_CHANGE)/start.v flow/common/spare_patch.py \
  flow/common/eco_cones.py tools/spare_map.tcl $(TOP_35B_PATCH)
	@echo "kowmung_feq_35b change binding: started"
	@python3 flow/common/spare_patch.py --old $(TOP_35B_CHANGE)/start.v --def $(TOP_35B_CHANGE)/start.def \
	  --new $(TOP_35B_CHANGE)/synth.v --out $@ --work $(TOP_35B_CHANGE)/binding --map "$(SPARE_MAP)" --patch $(TOP_35B_PATCH) \
	  --lib $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib --lib build/feq_band_35b/views/feq_band_35b_slow.lib \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --lef build/feq_band_35b/views/feq_band_35b.lef \
	  > $(TOP_35B_CHANGE)/logs/binding.log 2>&1 \
	  || { tail -20 $(TOP_35B_CHANGE)/logs/binding.log; echo "kowmung_feq_35b change binding: FAILED"; exit 1; }
	@tail -5 $(TOP_35B_CHANGE)/logs/binding.log
	@echo "kowmung_feq_35b change binding: done"

# Route the bound pins with every other wire held, and hold the antenna margin across the partitions' edges
$(TOP_35B_CHANGE)/final.sum: $(TOP_35B_CHANGE)/binding.json $(TOP_35B_CHANGE)/start.v build/kowmung_feq_35b/final.odb \
  flow/common/metal_eco.tcl flow/common/change.tcl scripts/antenna_check.py $(subst %,kowmung_feq_35b,$(STAGE_INPUTS)) FORCE
	$(call checksum)

$(TOP_35B_CHANGE)/final.odb: $(TOP_35B_CHANGE)/final.sum
	@echo "kowmung_feq_35b change: started"
	@start=$$(date +%s); \
	LEVEL=$(TOP_35B) BUILD_DIR=$(TOP_35B_CHANGE) METAL_START=build/kowmung_feq_35b/final.odb \
	  METAL_BINDING=$(TOP_35B_CHANGE)/binding.json \
	  $(PLACE_ROUTE) flow/common/metal_eco.tcl > $(TOP_35B_CHANGE)/logs/metal.log 2>&1 \
	  || { tail -30 $(TOP_35B_CHANGE)/logs/metal.log; echo "kowmung_feq_35b change: FAILED"; exit 1; }; \
	grep -h "^metal:\|^route:\|^checks:" $(TOP_35B_CHANGE)/logs/metal.log; \
	python3 scripts/antenna_check.py $(KIT_LEFS) $(TOP_35B_CHANGE)/final.def build/feq_band_35b/final.def \
	  > $(TOP_35B_CHANGE)/logs/antenna.log 2>&1 \
	  || { tail -5 $(TOP_35B_CHANGE)/logs/antenna.log; rm -f $@; echo "kowmung_feq_35b change: FAILED, antenna margin"; exit 1; }; \
	grep -h "worst ratio" $(TOP_35B_CHANGE)/logs/antenna.log; \
	echo "kowmung_feq_35b change: done in $$(($$(date +%s) - start)) s"

$(TOP_35B_CHANGE)/final.def: $(TOP_35B_CHANGE)/final.odb ;

# GDS of the changed top with the kit's cells and the partition's own GDS
$(TOP_35B_CHANGE)/gds.sum: $(TOP_35B_CHANGE)/final.odb build/feq_band_35b/final.gds flow/common/gds.py $(PLATFORM_DIR)/sg13g2.lyt \
  $(PLATFORM_DIR)/sg13g2.map FORCE
	$(call checksum,$(KIT_LEFS) build/feq_band_35b/views/feq_band_35b.lef $(CELL_GDS))

$(TOP_35B_CHANGE)/final.gds: $(TOP_35B_CHANGE)/gds.sum
	@echo "kowmung_feq_35b change gds: started"
	@DESIGN=$(TOP_35B) DEF=$(TOP_35B_CHANGE)/final.def GDS=$@ KLAYOUT_TECH=$(PLATFORM_DIR)/sg13g2.lyt LAYER_MAP=$(PLATFORM_DIR)/sg13g2.map \
	  LEFS="$(KIT_LEFS) build/feq_band_35b/views/feq_band_35b.lef" CELL_GDS="$(CELL_GDS)" \
	  BLOCK_GDS="feq_band_35b=build/feq_band_35b/final.gds" ALLOW_EMPTY="$(GDS_EMPTY)" klayout -zz -r flow/common/gds.py \
	  > $(TOP_35B_CHANGE)/logs/gds.log 2>&1 || { tail -20 $(TOP_35B_CHANGE)/logs/gds.log; echo "kowmung_feq_35b change gds: FAILED"; exit 1; }
	@if grep -q "Invalid via name\|Macro not found" $(TOP_35B_CHANGE)/logs/gds.log; then \
	  grep -m 5 "Invalid via name\|Macro not found" $(TOP_35B_CHANGE)/logs/gds.log; \
	  echo "kowmung_feq_35b change gds: FAILED, views missing"; rm -f $@; exit 1; fi
	@grep "^gds: wrote" $(TOP_35B_CHANGE)/logs/gds.log
	@echo "kowmung_feq_35b change gds: done"

# Run the bench and its planted faults in the patched copy, which release 3.1.1 is built from
ci-bench-35b: $(TOP_35B_CHANGE)/design.json
	@cd $(TOP_35B_CHANGE)/src && sh scripts/run_bench_35b.sh

test-bench-faults-35b: $(TOP_35B_CHANGE)/design.json
	@cd $(TOP_35B_CHANGE)/src && sh scripts/test_bench_faults_35b.sh

# Show that the binding's self-check refuses the tied pin on a tie net of the other value
TOP_35B_BINDING_CHECK = python3 flow/common/spare_patch.py --old $(TOP_35B_CHANGE)/start.v --def $(TOP_35B_CHANGE)/start.def \
  --new $(TOP_35B_CHANGE)/synth.v --lib $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  --lib build/feq_band_35b/views/feq_band_35b_slow.lib --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  --lef build/feq_band_35b/views/feq_band_35b.lef

test-change-35b: $(TOP_35B_CHANGE)/binding.json tests/cases/metal/tie_other_value.py
	@mkdir -p build/tests
	@echo "test: change binding with the tied pin on the other value"
	@python3 tests/cases/metal/tie_other_value.py $(TOP_35B_CHANGE)/binding.json $(TOP_35B_CHANGE)/start.v \
	  build/tests/tie_other_value.json
	@if $(TOP_35B_BINDING_CHECK) --check build/tests/tie_other_value.json > build/tests/tie_other_value.log 2>&1; then \
	  tail -3 build/tests/tie_other_value.log; echo "test-change-35b: the self-check passed a bad binding: FAILED"; exit 1; \
	elif ! grep "endpoints of the bound netlist differ from the patched synthesis" build/tests/tie_other_value.log; then \
	  tail -3 build/tests/tie_other_value.log; echo "test-change-35b: failed for another reason: FAILED"; exit 1; \
	fi
	@echo "test-change-35b: refused as expected"

.PHONY: test-change-35b
