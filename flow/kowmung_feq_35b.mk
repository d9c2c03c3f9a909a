# Top level of the 35b derivative: synthesis, floorplan, GDS, pictures and sign-off
# The generic stage rules of the Makefile take the layout from the floorplan to the final stage.

TOP_35B := kowmung_feq_35b
TOP_35B_DESIGN := designs/kowmung_feq_35b.json

# The top's own RTL: its design description less the partition's files, which the partition's views stand for
TOP_35B_FILES := $(if $(wildcard $(TOP_35B_DESIGN)),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TOP_35B_DESIGN)))
TOP_35B_RTL := $(filter rtl/35b/$(TOP_35B).v rtl/35b/kfq_% rtl/kfq_% rtl/feq_clock_gate.v rtl/feq_sync2.v,$(TOP_35B_FILES))
TOP_35B_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib build/feq_band_35b/views/feq_band_35b_slow.lib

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

# Pictures of the placed and routed top

images-kowmung_feq_35b: doc/images/kowmung_feq_35b_placed.png doc/images/kowmung_feq_35b_routed.png

# Floorplan and scan targets of the placed top

check-floorplan-top-35b: check-floorplan-kowmung_feq_35b

# Nearest functional clock net of each spare island, from both levels' final layouts

SPARE_LEAVES_35B := feq_band_35b kowmung_feq_35b

spare-leaves-35b: $(foreach level,$(SPARE_LEAVES_35B),build/$(level)/final.def) scripts/spare_leaves.py
	@for level in $(SPARE_LEAVES_35B); do \
	  python3 scripts/spare_leaves.py --table doc/spare_leaves_$$level.rst $(KIT_LEFS) build/$$level/final.def || exit 1; \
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

ci-early-kowmung_feq_35b: build/kowmung_feq_35b/synth.v
	@signoff run signoff/kowmung_feq_35b.toml --early build/kowmung_feq_35b/synth.v --out build/ci/kowmung_feq_35b-early

# Start DEF of the frozen check, and the renewal of the table from the released final DEF:
# make pin-table-kowmung_feq_35b RELEASE_DEF=path/final.def

build/kowmung_feq_35b/release_3.0.1_pins.def: flow/kowmung_feq_35b/release_3.0.1_pins.txt scripts/pin_table.py
	@python3 scripts/pin_table.py def $< $@

pin-table-kowmung_feq_35b: FORCE
	@if [ -z "$(RELEASE_DEF)" ]; then echo "pin table: RELEASE_DEF names no DEF: FAILED"; exit 1; fi
	@python3 scripts/pin_table.py table $(RELEASE_DEF) flow/kowmung_feq_35b/release_3.0.1_pins.txt 3.0.1 feq_band_35b

test-pin-table: flow/kowmung_feq_35b/release_3.0.1_pins.txt

signoff-kowmung_feq_35b: build/kowmung_feq_35b/final.gds build/kowmung_feq_35b/release_3.0.1_pins.def | signoff-feq_band_35b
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

TOP_35B_PARASITICS := build/kowmung_feq_35b/signoff_parasitics
TOP_35B_SPEF := $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(TOP_35B_PARASITICS)/parasitics/$(corner).spef)

build/kowmung_feq_35b/signoff_parasitics.sum: build/kowmung_feq_35b/final.def signoff/kowmung_feq_35b.toml \
  signoff/kowmung_feq_35b.limits.toml FORCE
	$(call checksum)

$(firstword $(TOP_35B_SPEF)): build/kowmung_feq_35b/signoff_parasitics.sum
	$(call signoff_parasitics,kowmung_feq_35b,$(TOP_35B_SPEF))

$(wordlist 2,3,$(TOP_35B_SPEF)): $(firstword $(TOP_35B_SPEF)) ;

build/kowmung_feq_35b/handoff.sum: $(TOP_35B_SPEF) scripts/timing_common.tcl
