# Trammel-GFS build
include flow/config.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

OPENROAD := openroad -no_init -exit
YOSYS := yosys
SIGNOFF := signoff
CONFIG := signoff/trammel_gfs.toml
STAMPS := $(FLOW_DIR)/stamps
LOGS := $(FLOW_DIR)/logs
CHECK_DB ?= $(FLOW_DIR)/placed.odb
export CHECK_DB

RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')

# Settings that each stage reads
SYNTH_SETTINGS := DESIGN_NAME LANES SYNTH_UNITS SLOW_LIB SRAM_SLOW_LIBS CLOCK_PERIOD_PS KEEP_NETS SYNTH_DONT_USE \
  ABC_DRIVER ABC_LOAD_PF
FLOORPLAN_SETTINGS := TECH_LEF CELL_LEF SRAM_LEFS SLOW_LIB SRAM_SLOW_LIBS CORE_UTILIZATION ASPECT_RATIO CORE_WIDTH CORE_HEIGHT \
  CORE_MARGIN SITE SCAN_FLOP_MAP LOADER_STRIP BANK_CHANNEL BANK_COLUMN_GAP BANK_PAIR_GAP CROSSBAR_COLUMN \
  MACRO_HALO PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL THREADS
PDN_SETTINGS := SRAMS RAIL_WIDTH MACRO_STRAP_WIDTH MACRO_STRAP_PITCH MACRO_STRAP_OFFSET TOP_STRAP_WIDTH \
  TOP_STRAP_PITCH TOP_STRAP_OFFSET THREADS
GLOBAL_PLACE_SETTINGS := LOADER_CELLS CROSSBAR_CELLS CROSSBAR_COLUMN_DENSITY SOLVER_H_AREA CHANNEL_BUFFER MACRO_TIE_LOADS RESET_TREE_MIN_LOADS \
  RESET_TREE_LEAF_BUFFER RESET_TREE_BUFFER RESET_TREE_ROOT_BUFFER CLOCK_FANOUT_LIMIT CROSSBAR_COLUMN BANK_CHANNEL MACRO_HALO SCAN_FLOP_MAP PLACE_DENSITY PLACE_AGAIN_OVERFLOW \
  KEEP_NETS SIGNAL_RC_LAYERS CLOCK_RC_LAYERS WIRE_CAP_FF_UM WIRE_CAP_SCALE SLEW_MARGIN \
  CAP_MARGIN THREADS
SPARES_SETTINGS := SPARE_REACH SPARE_LIMIT SCAN_CHAINS LITE_CHAINS SYNC_FIRST_STAGE THREADS
DETAIL_PLACE_SETTINGS := PLACE_PADDING_SITES PADDED_MASTERS SPARE_REACH SPARE_LIMIT SIGNAL_RC_LAYERS CLOCK_RC_LAYERS WIRE_CAP_FF_UM WIRE_CAP_SCALE SLEW_MARGIN CAP_MARGIN THREADS
REPORT_SETTINGS := SIGNAL_RC_LAYERS CLOCK_RC_LAYERS WIRE_CAP_FF_UM WIRE_CAP_SCALE THREADS
CTS_SETTINGS := PLACE_PADDING_SITES PADDED_MASTERS SLOW_LIB SRAM_SLOW_LIBS SIGNAL_RC_LAYERS CLOCK_RC_LAYERS WIRE_CAP_FF_UM WIRE_CAP_SCALE \
  CTS_ROOT_BUFFER CTS_BUFFERS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUFFER_DISTANCE CTS_TRUNK_BUFFER CTS_TRUNK_SPACING CTS_H_LEVELS CTS_BALANCE_BUFFER CTS_BALANCE_STEP CTS_BALANCE_LIMIT LITE_BALANCE_BUFFER LITE_BALANCE_STEP \
  LITE_BALANCE_LIMIT CLOCK_FANOUT_LIMIT SPARE_REACH SPARE_LIMIT THREADS
POST_CTS_SETTINGS := PLACE_PADDING_SITES PADDED_MASTERS PADDED_MASTERS SLOW_LIB SRAM_SLOW_LIBS FAST_LIB SRAM_FAST_LIBS SIGNAL_RC_LAYERS CLOCK_RC_LAYERS WIRE_CAP_FF_UM WIRE_CAP_SCALE SETUP_MARGIN \
  HOLD_MARGIN SPARE_REACH SPARE_LIMIT THREADS
GLOBAL_ROUTE_SETTINGS := PLACE_PADDING_SITES PADDED_MASTERS SLOW_LIB SRAM_SLOW_LIBS FAST_LIB SRAM_FAST_LIBS SIGNAL_RC_LAYERS CLOCK_RC_LAYERS WIRE_CAP_FF_UM WIRE_CAP_SCALE ROUTE_LAYERS \
  SLEW_MARGIN CAP_MARGIN GRT_SETUP_MARGIN \
  ROUTE_ADJUSTMENTS MACRO_CLOSED_LAYERS MACRO_RIM ANTENNA_CELL TRUNK_NDR_LAYERS TRUNK_NDR_WIDTH TRUNK_NDR_SPACING SPARE_REACH SPARE_LIMIT THREADS
DETAIL_ROUTE_SETTINGS := FILL_CELLS ROUTE_LAYERS DETAIL_ROUTE_ITERATIONS ANTENNA_ROUTE_ITERATIONS ANTENNA_CELL ANTENNA_ROUNDS ROUTE_THREADS
EXTRACT_SETTINGS := RCX_RULES WIRE_CAP_SCALE THREADS
ECO_SETTINGS := PLACE_PADDING_SITES PADDED_MASTERS SLOW_LIB SRAM_SLOW_LIBS FAST_LIB SRAM_FAST_LIBS SIGNAL_RC_LAYERS CLOCK_RC_LAYERS WIRE_CAP_FF_UM WIRE_CAP_SCALE \
  ROUTE_LAYERS ROUTE_ADJUSTMENTS MACRO_CLOSED_LAYERS MACRO_RIM MACRO_OUTPUT_BUFFER MACRO_OUTPUT_CAP_LIMIT PRIO_BRANCH_BUFFER PRIO_BRANCH_REACH ECO_SLEW_MARGINS ECO_CAP_MARGINS ECO_SETUP_MARGINS ECO_HOLD_MARGINS ECO_SHIFT_REACH FILL_CELLS \
  ECO_ROUTE_ITERATIONS ANTENNA_CELL ANTENNA_ROUNDS CLOCK_FANOUT_LIMIT SPARE_REACH SPARE_LIMIT ROUTE_THREADS
FINAL_SETTINGS := TECH_LEF CELL_LEF SRAM_LEFS CELL_GDS SRAM_GDS THREADS

# Write a stage's input digest, touching it only when the content changes
# Stages depend on these digests rather than on file dates, so a rebuilt but identical checkpoint or a touched
# script reruns nothing.
define digest
	@mkdir -p $(STAMPS) $(LOGS)
	@{ sha256sum $(1); printf '%s\n' $(foreach v,$(2),'$(v)=$($(v))'); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: $(basename $(notdir $@)) inputs changed"; fi
endef

# Run a tool, keep its log and show its progress lines
define run
	@echo "flow: $(1) started"
	$(2) 2>&1 | tee $(LOGS)/$(1).log | { grep --line-buffered -E '^[a-z_]+: |^(PASS|FAIL) |ERROR|Error' || true; }
	@echo "flow: $(1) done"
endef

PICTURE_SETTINGS := PICTURE_WIDTH
CONGESTION_SETTINGS := SIGNAL_LAYERS ROUTE_ADJUSTMENTS MACRO_CLOSED_LAYERS MACRO_RIM PICTURE_WIDTH THREADS

.PHONY: synth floorplan pdn place report picture clock-picture congestion cts post-cts global-route detail-route eco final signoff \
  skew clock-parts clock-pins scan power-sources guide-fit drc-map routed-picture unit-size ci ci-flow check-constraints check-floorplan check-spares early clean-flow FORCE
FORCE:

synth: $(FLOW_DIR)/synth.v
floorplan: $(FLOW_DIR)/floorplan.odb
pdn: $(FLOW_DIR)/pdn.odb
place: $(FLOW_DIR)/placed.odb
report: $(FLOW_DIR)/reports/placed_timing.txt
picture: $(FLOW_DIR)/reports/placement.png
congestion: $(FLOW_DIR)/reports/congestion.rpt
cts: $(FLOW_DIR)/cts.odb
post-cts: $(FLOW_DIR)/post_cts.odb
global-route: $(FLOW_DIR)/global_route.odb
detail-route: $(FLOW_DIR)/detail_route.odb
eco: $(FLOW_DIR)/eco.odb
final: $(FLOW_DIR)/final.gds

# Synthesis
$(STAMPS)/synth.digest: FORCE
	$(call digest,flow/synth.tcl $(DESIGN_JSON) $(RTL_FILES),$(SYNTH_SETTINGS))

$(FLOW_DIR)/synth.v: $(STAMPS)/synth.digest
	$(call run,synth,$(YOSYS) -c flow/synth.tcl)

# Floorplan
$(STAMPS)/floorplan.digest: $(FLOW_DIR)/synth.v FORCE
	$(call digest,flow/floorplan.tcl $(FUNC_SDC) $(FLOW_DIR)/synth.v,$(FLOORPLAN_SETTINGS))

$(FLOW_DIR)/floorplan.odb: $(STAMPS)/floorplan.digest
	$(call run,floorplan,$(OPENROAD) flow/floorplan.tcl)

# Power grid
$(STAMPS)/pdn.digest: $(FLOW_DIR)/floorplan.odb FORCE
	$(call digest,flow/pdn.tcl $(FLOW_DIR)/floorplan.odb,$(PDN_SETTINGS))

$(FLOW_DIR)/pdn.odb: $(STAMPS)/pdn.digest
	$(call run,pdn,$(OPENROAD) flow/pdn.tcl)

# Scan replacement and global placement
$(STAMPS)/global_place.digest: $(FLOW_DIR)/pdn.odb FORCE
	$(call digest,flow/global_place.tcl flow/reset_tree.tcl flow/halve_loads.tcl flow/wire_rc.tcl $(FUNC_SDC) $(FLOW_DIR)/pdn.odb,$(GLOBAL_PLACE_SETTINGS))

$(FLOW_DIR)/global_place.odb: $(STAMPS)/global_place.digest
	$(call run,global_place,$(OPENROAD) flow/global_place.tcl)

# Spare cells and scan chains
$(STAMPS)/spares.digest: $(FLOW_DIR)/global_place.odb FORCE
	$(call digest,flow/spares.tcl $(FUNC_SDC) $(FLOW_DIR)/global_place.odb,$(SPARES_SETTINGS))

$(FLOW_DIR)/spares.odb: $(STAMPS)/spares.digest
	$(call run,spares,$(OPENROAD) flow/spares.tcl)

# Detailed placement
$(STAMPS)/detail_place.digest: $(FLOW_DIR)/spares.odb FORCE
	$(call digest,flow/detail_place.tcl flow/wire_rc.tcl flow/spare_reach.tcl $(FUNC_SDC) $(FLOW_DIR)/spares.odb,$(DETAIL_PLACE_SETTINGS))

$(FLOW_DIR)/placed.odb: $(STAMPS)/detail_place.digest
	$(call run,detail_place,$(OPENROAD) flow/detail_place.tcl)

# Clock tree
$(STAMPS)/cts.digest: $(FLOW_DIR)/placed.odb FORCE
	$(call digest,flow/cts.tcl flow/halve_loads.tcl flow/wire_rc.tcl flow/spare_reach.tcl flow/clock_trunk.tcl flow/clock_balance.tcl flow/views.tcl $(FUNC_SDC) $(FLOW_DIR)/placed.odb,$(CTS_SETTINGS))

$(FLOW_DIR)/cts.odb: $(STAMPS)/cts.digest
	$(call run,cts,$(OPENROAD) flow/cts.tcl)

# Timing repair after the tree
$(STAMPS)/post_cts.digest: $(FLOW_DIR)/cts.odb FORCE
	$(call digest,flow/post_cts.tcl flow/wire_rc.tcl flow/spare_reach.tcl flow/views.tcl $(FUNC_SDC) $(FLOW_DIR)/cts.odb,$(POST_CTS_SETTINGS))

$(FLOW_DIR)/post_cts.odb: $(STAMPS)/post_cts.digest
	$(call run,post_cts,$(OPENROAD) flow/post_cts.tcl)

# Global route
$(STAMPS)/global_route.digest: $(FLOW_DIR)/post_cts.odb FORCE
	$(call digest,flow/global_route.tcl flow/wire_rc.tcl flow/spare_reach.tcl flow/views.tcl flow/macro_routing.tcl flow/antennas.tcl $(FUNC_SDC) $(FLOW_DIR)/post_cts.odb,$(GLOBAL_ROUTE_SETTINGS))

$(FLOW_DIR)/global_route.odb: $(STAMPS)/global_route.digest
	$(call run,global_route,$(OPENROAD) flow/global_route.tcl)

# Detailed route
$(STAMPS)/detail_route.digest: $(FLOW_DIR)/global_route.odb FORCE
	$(call digest,flow/detail_route.tcl flow/antennas.tcl $(FLOW_DIR)/global_route.odb,$(DETAIL_ROUTE_SETTINGS))

$(FLOW_DIR)/detail_route.odb: $(STAMPS)/detail_route.digest
	$(call run,detail_route,$(OPENROAD) flow/detail_route.tcl)

# Extraction of the routed database for the ECO
$(STAMPS)/extract.digest: $(FLOW_DIR)/detail_route.odb FORCE
	$(call digest,flow/extract.tcl $(FLOW_DIR)/detail_route.odb,$(EXTRACT_SETTINGS))

$(FLOW_DIR)/eco_extract.spef: $(STAMPS)/extract.digest
	$(call run,extract,EXTRACT_DB=$(FLOW_DIR)/detail_route.odb EXTRACT_SPEF=$@ $(OPENROAD) flow/extract.tcl)

# Timing ECO on the routed database, in two rounds
# The first round repairs on the extraction of the detailed route with the margins that cover the gap between
# its global-route estimate of the new nets and their routed wires; the second repairs on the extraction of the
# first round's layout what is still short of the usual margins, and routes nothing when nothing is.
ECO_SOURCES := flow/eco.tcl flow/macro_outputs.tcl flow/prio_branch.tcl flow/hold_nets.tcl flow/spare_reach.tcl flow/wire_rc.tcl flow/views.tcl flow/macro_routing.tcl flow/antennas.tcl \
  $(FUNC_SDC)

$(STAMPS)/eco1.digest: $(FLOW_DIR)/eco_extract.spef FORCE
	$(call digest,$(ECO_SOURCES) $(FLOW_DIR)/detail_route.odb $(FLOW_DIR)/eco_extract.spef,$(ECO_SETTINGS))

$(FLOW_DIR)/eco1.odb: $(STAMPS)/eco1.digest
	$(call run,eco1,ECO_ROUND=1 ECO_INPUT=$(FLOW_DIR)/detail_route.odb ECO_SPEF=$(FLOW_DIR)/eco_extract.spef \
	  ECO_OUTPUT=$@ $(OPENROAD) flow/eco.tcl)

$(STAMPS)/extract_eco1.digest: $(FLOW_DIR)/eco1.odb FORCE
	$(call digest,flow/extract.tcl $(FLOW_DIR)/eco1.odb,$(EXTRACT_SETTINGS))

$(FLOW_DIR)/eco1_extract.spef: $(STAMPS)/extract_eco1.digest
	$(call run,extract_eco1,EXTRACT_DB=$(FLOW_DIR)/eco1.odb EXTRACT_SPEF=$@ $(OPENROAD) flow/extract.tcl)

$(STAMPS)/eco.digest: $(FLOW_DIR)/eco1_extract.spef FORCE
	$(call digest,$(ECO_SOURCES) $(FLOW_DIR)/eco1.odb $(FLOW_DIR)/eco1_extract.spef,$(ECO_SETTINGS))

$(FLOW_DIR)/eco.odb: $(STAMPS)/eco.digest
	$(call run,eco2,ECO_ROUND=2 ECO_INPUT=$(FLOW_DIR)/eco1.odb ECO_SPEF=$(FLOW_DIR)/eco1_extract.spef \
	  ECO_OUTPUT=$@ $(OPENROAD) flow/eco.tcl)

# Final views
$(STAMPS)/final.digest: $(FLOW_DIR)/eco.odb FORCE
	$(call digest,flow/final.tcl scripts/def_to_gds.py $(FLOW_DIR)/eco.odb,$(FINAL_SETTINGS))

$(FLOW_DIR)/final.gds: $(STAMPS)/final.digest
	$(call run,final,$(OPENROAD) flow/final.tcl)

# Placement timing report
$(STAMPS)/report.digest: $(FLOW_DIR)/placed.odb FORCE
	$(call digest,flow/report.tcl flow/wire_rc.tcl $(FUNC_SDC) $(FLOW_DIR)/placed.odb,$(REPORT_SETTINGS))

$(FLOW_DIR)/reports/placed_timing.txt: $(STAMPS)/report.digest
	$(call run,report,$(OPENROAD) flow/report.tcl)

# Placement picture
# The image is drawn without a display, by the offscreen Qt platform.
$(STAMPS)/picture.digest: $(FLOW_DIR)/placed.odb FORCE
	$(call digest,flow/picture.tcl flow/boxes.tcl $(FLOW_DIR)/placed.odb,$(PICTURE_SETTINGS))

$(FLOW_DIR)/reports/placement.png: $(STAMPS)/picture.digest
	$(call run,picture,QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl)

# Global-route congestion estimate
$(STAMPS)/congestion.digest: $(FLOW_DIR)/placed.odb FORCE
	$(call digest,flow/congestion.tcl flow/macro_routing.tcl $(FLOW_DIR)/placed.odb,$(CONGESTION_SETTINGS))

$(FLOW_DIR)/reports/congestion.rpt: $(STAMPS)/congestion.digest
	$(call run,congestion,QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/congestion.tcl)

# Checks
check-constraints: $(FLOW_DIR)/spares.odb
	$(call run,check_func,CHECK_DB=$(FLOW_DIR)/spares.odb CHECK_SDC=$(FUNC_SDC) $(OPENROAD) flow/check_constraints.tcl)
	$(call run,check_shift,CHECK_DB=$(FLOW_DIR)/spares.odb CHECK_SDC=$(SHIFT_SDC) $(OPENROAD) flow/check_constraints.tcl)

check-floorplan:
	$(call run,check_floorplan,$(OPENROAD) scripts/check_floorplan.tcl)

check-spares:
	$(call run,check_spares,$(OPENROAD) scripts/check_spares.tcl)

early: $(FLOW_DIR)/spares.odb
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_DIR)/spares.odb

# Clock insertion delay and skew of CHECK_DB: parasitics from CHECK_SPEF, from the global route's guides with
# CHECK_GUIDES=1, or from the placement
skew:
	$(call run,clock_skew,$(OPENROAD) scripts/clock_skew.tcl)

# Each clock sink's latency by part of the tree (trunk, H-tree, builder, gates, balancing, leaf wire), parasitics as
# for skew
clock-parts:
	$(call run,clock_parts,$(OPENROAD) scripts/clock_parts.tcl)

# Macro clock pins against the registers that feed them, clock-pin slew and clock fanout at the slow and fast corners
# (CHECK_SPEF and CHECK_SPEF_FAST, CHECK_GUIDES=1, or the placement)
clock-pins:
	$(call run,clock_pins,$(OPENROAD) scripts/clock_pins.tcl)

# Wire estimate against the extraction: guide lengths and estimate of the global route, fitted against the
# extraction of the detailed route (scripts/fit_guide_rc.py prints the values for WIRE_CAP_FF_UM)
guide-fit:
	$(call run,guide_lengths,CHECK_DB=$(FLOW_DIR)/global_route.odb GUIDE_LENGTHS=$(FLOW_DIR)/reports/guide_lengths.txt \
	  ESTIMATE_SPEF=$(FLOW_DIR)/reports/guide_estimate.spef $(OPENROAD) scripts/guide_lengths.tcl)
	python3 scripts/fit_guide_rc.py $(FLOW_DIR)/reports/guide_lengths.txt $(FLOW_DIR)/reports/guide_estimate_slow.spef \
	  $(FLOW_DIR)/eco_extract_slow.spef '$(WIRE_CAP_FF_UM)'

# Picture of the clock tree of CHECK_DB
# Routing-violation map of a detailed route (CHECK_DB, DRC_REPORT)
drc-map:
	$(call run,drc_map,QT_QPA_PLATFORM=offscreen CHECK_DB=$(or $(CHECK_DB_ROUTED),$(FLOW_DIR)/detail_route.odb) \
	  DRC_REPORT=$(or $(DRC_REPORT),$(FLOW_DIR)/reports/detail_route_drc.rpt) $(OPENROAD) flow/drc_map.tcl)

clock-picture:
	$(call run,clock_picture,$(OPENROAD) flow/clock_picture.tcl)

# Picture of the routed layout's GDS: Metal2 to TopMetal1 of the top cell, the cells and macros as outlines
routed-picture:
	$(PYTHON_EXE) scripts/draw_routed.py $(FLOW_DIR)/final.gds $(FLOW_DIR)/reports/routed.png $(PICTURE_WIDTH)

# Size by unit: synthesized and placed cells and area of each unit
unit-size: $(FLOW_DIR)/placed.odb
	$(call run,unit_size,$(OPENROAD) scripts/unit_size.tcl)

# Scan shift through every chain of the final netlist
scan:
	BUILD_DIR=build/scan scripts/scan_shift.sh $(FLOW_DIR)/final.v

# Supply feed points for the sign-off's IR drop
power-sources:
	$(call run,power_sources,CHECK_DB=$(FLOW_DIR)/final.odb SOURCES_FILE=signoff/trammel_gfs.power.toml \
	  $(OPENROAD) scripts/power_sources.tcl)

# Sign-off
# signoff judges the layout; the own checks then cover the scan chains, the four-state start, the clock tree
# against its limits on the sign-off parasitics, and the starting floorplan and spare cells. Every one runs, and
# the target fails if any of them does. The sign-off run writes its figures to runs/signoff.csv.
# Revision B's layout is built from revision A's final database, and judged, while revision A is judged. The two
# sign-off runs share the machine at a pinned 8 and 7 cores; each writes only its own rows of runs/signoff.csv.
signoff: $(FLOW_DIR)/final.gds
	$(MAKE) --no-print-directory power-sources
	status=0; \
	mkdir -p $(LOGS); \
	{ b=0; $(MAKE) --no-print-directory layout-b || { echo "signoff: revision B's layout failed"; b=1; }; \
	  $(SIGNOFF) run $(CONFIG_B) --record -j 7 || b=1; exit $$b; } > $(LOGS)/revision_b.log 2>&1 & revision_b=$$!; \
	$(SIGNOFF) run $(CONFIG) --record -j 8 || status=1; \
	$(MAKE) --no-print-directory scan || status=1; \
	scripts/xcheck.sh || status=1; \
	$(MAKE) --no-print-directory skew CHECK_DB=$(FLOW_DIR)/final.odb \
	  CHECK_SPEF=build/signoff/trammel_gfs/parasitics/slow_1p08V_125C.spef || status=1; \
	$(MAKE) --no-print-directory check-floorplan CHECK_DB=$(FLOW_DIR)/spares.odb || status=1; \
	$(MAKE) --no-print-directory check-spares CHECK_DB=$(FLOW_DIR)/final.odb || status=1; \
	wait $$revision_b || { echo "signoff: revision B's layout or sign-off failed, see $(LOGS)/revision_b.log"; status=1; }; \
	cat $(LOGS)/revision_b.log; \
	BUILD_DIR=build/scan_b scripts/scan_shift.sh $(REVB_DIR)/final.v || status=1; \
	exit $$status

# Continuous integration
ci-flow: $(FLOW_DIR)/spares.odb check-constraints
	$(MAKE) --no-print-directory check-floorplan CHECK_DB=$(FLOW_DIR)/spares.odb

ci:
	scripts/xcheck.sh
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j 12
	$(MAKE) --no-print-directory ci-flow
	$(MAKE) --no-print-directory early

clean-flow:
	rm -rf $(FLOW_DIR)

# Revision B
# Revision B's RTL, testbench and model changes are patches in eco/ on the frozen sources. They are applied to a
# copy in ECO_DIR, so that rtl/, tb/ and model/ go on building revision A exactly.
ECO_DIR := build/eco
ECO_PATCHES := eco/rtl.patch eco/tb.patch eco/model.patch
DESIGN_JSON_B := designs/trammel_gfs_b.json
CONFIG_B := signoff/trammel_gfs_b.toml
FROZEN_SOURCES := $(wildcard rtl/*.sv tb/*.sv model/*.py scripts/*)

.PHONY: eco-sources bench-b cases-b sweep-b synth-b gates-b ci-b

eco-sources: $(ECO_DIR)/sources.stamp

$(ECO_DIR)/sources.stamp: $(ECO_PATCHES) $(DESIGN_JSON_B) $(FROZEN_SOURCES)
	rm -rf $(ECO_DIR)
	mkdir -p $(ECO_DIR)
	cp -r rtl tb model scripts $(ECO_DIR)/
	for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -d $(ECO_DIR) -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; \
	done
	ln -s $(CURDIR)/tests $(ECO_DIR)/tests
	sed 's|build/eco/||g' $(DESIGN_JSON_B) > $(ECO_DIR)/design.json
	touch $@

# Testbench runs of revision B, all or those named in RUNS
bench-b: $(ECO_DIR)/sources.stamp
	$(ECO_DIR)/scripts/bench.sh $(RUNS)

# Case vectors of revision B, written by the patched model into tests/cases
cases-b: $(ECO_DIR)/sources.stamp
	cd $(ECO_DIR) && python3 model/write_cases.py --revision b --out $(CURDIR)/tests/cases

# Walk order sweep of the chosen order under alternating priority
sweep-b: $(ECO_DIR)/sources.stamp
	cd $(ECO_DIR) && python3 model/sweep.py --orders row --rules toggle --workers 2 --csv $(CURDIR)/build/sweep_b.csv

# Synthesis of the patched RTL for files.synth of revision B
synth-b: $(ECO_DIR)/sources.stamp
	$(MAKE) --no-print-directory synth DESIGN_JSON=$(DESIGN_JSON_B) FLOW_DIR=build/flow_b

# Gates of each change, mapped onto the NAND2, NOR2 and inverter spares
gates-b:
	mkdir -p build/gates
	for change in toggle_change outside_change; do \
	  $(YOSYS) -q -p "read_verilog eco/spare_logic.v; synth -top $$change -flatten; abc -g NAND,NOR; opt_clean; \
	    tee -q -o build/gates/$$change.txt stat" || exit 1; \
	  echo "eco: $$change:$$(grep -E '[$$]_(NAND|NOR|NOT)_' build/gates/$$change.txt | tr -s ' ' | tr '\n' ' ')"; \
	done

ci-b: $(ECO_DIR)/sources.stamp
	$(SIGNOFF) run $(CONFIG_B) --only lock,design,bench,coverage,mutants -j 12

# Lane rate walks of revisions A and B through the ports, all or those named in CASES
.PHONY: lane-rate lane-rate-b

lane-rate:
	scripts/lane_rate.sh rtl $(CASES)

lane-rate-b: $(ECO_DIR)/sources.stamp
	scripts/lane_rate.sh $(ECO_DIR)/rtl $(CASES)

include flow/handoff.mk
include flow/revb.mk
