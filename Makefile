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
SYNTH_SETTINGS := DESIGN_NAME LANES SLOW_LIB SRAM_SLOW_LIBS CLOCK_PERIOD_PS KEEP_NETS SYNTH_DONT_USE \
  ABC_DRIVER ABC_LOAD_PF
FLOORPLAN_SETTINGS := TECH_LEF CELL_LEF SRAM_LEFS SLOW_LIB SRAM_SLOW_LIBS CORE_UTILIZATION ASPECT_RATIO \
  CORE_MARGIN SITE SCAN_FLOP_MAP LOADER_STRIP BANK_CHANNEL BANK_COLUMN_GAP BANK_PAIR_GAP CROSSBAR_COLUMN \
  MACRO_HALO PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL THREADS
PDN_SETTINGS := SRAMS RAIL_WIDTH MACRO_STRAP_WIDTH MACRO_STRAP_PITCH MACRO_STRAP_OFFSET TOP_STRAP_WIDTH \
  TOP_STRAP_PITCH TOP_STRAP_OFFSET THREADS
GLOBAL_PLACE_SETTINGS := SCAN_FLOP_MAP PLACE_DENSITY KEEP_NETS SIGNAL_RC_LAYERS CLOCK_RC_LAYERS SLEW_MARGIN \
  CAP_MARGIN THREADS
SPARES_SETTINGS := MACRO_HALO SPARE_REACH SPARE_LIMIT SCAN_CHAINS LITE_CHAINS SYNC_FIRST_STAGE THREADS
DETAIL_PLACE_SETTINGS := SIGNAL_RC_LAYERS CLOCK_RC_LAYERS SLEW_MARGIN CAP_MARGIN THREADS
REPORT_SETTINGS := SIGNAL_RC_LAYERS CLOCK_RC_LAYERS THREADS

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
CONGESTION_SETTINGS := SIGNAL_LAYERS ROUTE_ADJUSTMENTS PICTURE_WIDTH THREADS

.PHONY: synth floorplan pdn place report picture congestion ci ci-flow check-constraints check-floorplan early clean-flow FORCE
FORCE:

synth: $(FLOW_DIR)/synth.v
floorplan: $(FLOW_DIR)/floorplan.odb
pdn: $(FLOW_DIR)/pdn.odb
place: $(FLOW_DIR)/placed.odb
report: $(FLOW_DIR)/reports/placed_timing.txt
picture: $(FLOW_DIR)/reports/placement.png
congestion: $(FLOW_DIR)/reports/congestion.rpt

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
	$(call digest,flow/global_place.tcl $(FUNC_SDC) $(FLOW_DIR)/pdn.odb,$(GLOBAL_PLACE_SETTINGS))

$(FLOW_DIR)/global_place.odb: $(STAMPS)/global_place.digest
	$(call run,global_place,$(OPENROAD) flow/global_place.tcl)

# Spare cells and scan chains
$(STAMPS)/spares.digest: $(FLOW_DIR)/global_place.odb FORCE
	$(call digest,flow/spares.tcl $(FUNC_SDC) $(FLOW_DIR)/global_place.odb,$(SPARES_SETTINGS))

$(FLOW_DIR)/spares.odb: $(STAMPS)/spares.digest
	$(call run,spares,$(OPENROAD) flow/spares.tcl)

# Detailed placement
$(STAMPS)/detail_place.digest: $(FLOW_DIR)/spares.odb FORCE
	$(call digest,flow/detail_place.tcl $(FUNC_SDC) $(FLOW_DIR)/spares.odb,$(DETAIL_PLACE_SETTINGS))

$(FLOW_DIR)/placed.odb: $(STAMPS)/detail_place.digest
	$(call run,detail_place,$(OPENROAD) flow/detail_place.tcl)

# Placement timing report
$(STAMPS)/report.digest: $(FLOW_DIR)/placed.odb FORCE
	$(call digest,flow/report.tcl $(FUNC_SDC) $(FLOW_DIR)/placed.odb,$(REPORT_SETTINGS))

$(FLOW_DIR)/reports/placed_timing.txt: $(STAMPS)/report.digest
	$(call run,report,$(OPENROAD) flow/report.tcl)

# Placement picture
# The image is drawn without a display, by the offscreen Qt platform.
$(STAMPS)/picture.digest: $(FLOW_DIR)/placed.odb FORCE
	$(call digest,flow/picture.tcl $(FLOW_DIR)/placed.odb,$(PICTURE_SETTINGS))

$(FLOW_DIR)/reports/placement.png: $(STAMPS)/picture.digest
	$(call run,picture,QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl)

# Global-route congestion estimate
$(STAMPS)/congestion.digest: $(FLOW_DIR)/placed.odb FORCE
	$(call digest,flow/congestion.tcl $(FLOW_DIR)/placed.odb,$(CONGESTION_SETTINGS))

$(FLOW_DIR)/reports/congestion.rpt: $(STAMPS)/congestion.digest
	$(call run,congestion,QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/congestion.tcl)

# Checks
check-constraints: $(FLOW_DIR)/spares.odb
	$(call run,check_func,CHECK_DB=$(FLOW_DIR)/spares.odb CHECK_SDC=$(FUNC_SDC) $(OPENROAD) flow/check_constraints.tcl)
	$(call run,check_shift,CHECK_DB=$(FLOW_DIR)/spares.odb CHECK_SDC=$(SHIFT_SDC) $(OPENROAD) flow/check_constraints.tcl)

check-floorplan:
	$(call run,check_floorplan,$(OPENROAD) scripts/check_floorplan.tcl)

early: $(FLOW_DIR)/spares.odb
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_DIR)/spares.odb

# Continuous integration
ci-flow: $(FLOW_DIR)/spares.odb check-constraints
	$(MAKE) --no-print-directory check-floorplan CHECK_DB=$(FLOW_DIR)/spares.odb

ci:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants -j 12
	$(MAKE) --no-print-directory ci-flow
	$(MAKE) --no-print-directory early

clean-flow:
	rm -rf $(FLOW_DIR)
