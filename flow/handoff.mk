# Hand-off views

# Revision
# Revision B takes FLOW_DIR=build/flow_b DESIGN_NAME=trammel_gfs_b, and the sign-off folder follows DESIGN_NAME.
SIGNOFF_DIR ?= build/signoff/$(DESIGN_NAME)
VIEWS_DIR ?= build/views/$(DESIGN_NAME)
HANDOFF_WORK ?= build/handoff/$(DESIGN_NAME)
HANDOFF_THREADS ?= 1

# Inputs as they stand
# They are named by absolute paths, so that make views never matches the flow's own rules and reruns no stage.
HANDOFF_DB := $(abspath $(FLOW_DIR)/final.odb)
HANDOFF_GDS := $(abspath $(FLOW_DIR)/final.gds)
HANDOFF_PARASITICS := $(abspath $(SIGNOFF_DIR)/parasitics)
HANDOFF_TOP = $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["top"])')
VIEW := $(VIEWS_DIR)/$(DESIGN_NAME)
export HANDOFF_THREADS HANDOFF_WORK HANDOFF_DB VIEWS_DIR

# Corners and modes
# The corners carry the sign-off extraction's names. The typical corner's files are the kit's, named as the others.
export VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
export VIEW_LIBS_slow_1p08V_125C := $(SLOW_LIB) $(SRAM_SLOW_LIBS)
export VIEW_LIBS_typ_1p20V_25C := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(m)_typ_1p20V_25C.lib)
export VIEW_LIBS_fast_1p32V_m40C := $(FAST_LIB) $(SRAM_FAST_LIBS)
VIEW_MODES := func shift
MODE_SDC_PREFIX := $(patsubst %_func.sdc,%,$(FUNC_SDC))
VIEW_SPEFS := $(foreach c,$(VIEW_CORNERS),$(VIEW)_$(c).spef)
VIEW_LIBS := $(foreach c,$(VIEW_CORNERS),$(VIEW)_$(c).lib)
VIEW_SDCS := $(foreach m,$(VIEW_MODES),$(VIEW)_$(m).sdc)
VIEW_FILES := $(VIEW).gds $(VIEW).v $(VIEW)_pg.v $(VIEW).lef $(VIEW_SPEFS) $(VIEW_LIBS) $(VIEW_SDCS)

# Abstract rules
VIEW_SUPPLY_LAYER := TopMetal1
VIEW_BLOCKED_LAYERS := Metal1 Metal2 Metal3 Metal4 Metal5

# Arcs printed from each timing model
VIEW_ARC_OUTPUTS := m_axis_mod_tvalid s_axis_pix_tready s_axil_rvalid
VIEW_ARC_INPUTS := s_axis_pix_tvalid m_axis_mod_tready s_axil_wvalid

# Run one step of the views, keep its log and show its progress lines and its time
define handoff_run
	@mkdir -p $(VIEWS_DIR) $(HANDOFF_WORK)/logs
	@echo "views: $(1) started"
	@start=$$(date +%s); \
	{ $(2); } 2>&1 | tee $(HANDOFF_WORK)/logs/$(1).log | { grep --line-buffered -E '^views: |ERROR|Error' || true; } && \
	echo "views: $(1) done in $$(( $$(date +%s) - start )) s"
endef

.PHONY: views views-check

# Stop on a missing input
$(HANDOFF_DB) $(HANDOFF_GDS):
	@echo "views: $@ is missing; build the revision's final stage first"
	@exit 1

$(HANDOFF_PARASITICS)/%.spef:
	@echo "views: $@ is missing; run the revision's sign-off first"
	@exit 1

views: $(VIEWS_DIR)/MANIFEST.txt
	@$(MAKE) --no-print-directory views-check

# Layout
$(VIEW).gds: $(HANDOFF_GDS)
	$(call handoff_run,gds,cp $< $@)

# Netlists and abstract
$(VIEW).v $(VIEW)_pg.v $(VIEW).lef &: $(HANDOFF_DB) flow/handoff_layout.tcl
	$(call handoff_run,layout,$(OPENROAD) flow/handoff_layout.tcl)

$(HANDOFF_WORK)/lef.ok: $(VIEW).lef $(VIEW).v $(VIEW)_pg.v flow/handoff_lef_check.tcl
	$(call handoff_run,lef_check,HANDOFF_LEF=$(VIEW).lef HANDOFF_NETLIST=$(VIEW).v HANDOFF_PG_NETLIST=$(VIEW)_pg.v \
	  HANDOFF_SUPPLY_LAYER=$(VIEW_SUPPLY_LAYER) HANDOFF_OBS_LAYERS="$(VIEW_BLOCKED_LAYERS)" \
	  $(OPENROAD) flow/handoff_lef_check.tcl)
	@touch $@

# Parasitics of each corner
$(VIEW)_%.spef: $(HANDOFF_PARASITICS)/%.spef
	$(call handoff_run,spef_$*,cp $< $@)

# Constraints of each mode
$(VIEW)_%.sdc: $(MODE_SDC_PREFIX)_%.sdc $(HANDOFF_DB) $(VIEW_SPEFS) flow/handoff_sdc.tcl flow/handoff_slacks.tcl
	$(call handoff_run,sdc_$*,HANDOFF_MODE=$* HANDOFF_MODE_SDC=$< HANDOFF_SDC=$@ HANDOFF_SPEF_PREFIX=$(VIEW) \
	  HANDOFF_FIGURES=$(HANDOFF_WORK)/slack_$*.txt $(OPENROAD) flow/handoff_sdc.tcl)

$(HANDOFF_WORK)/timing_%.ok: $(VIEW)_%.sdc $(VIEW).v $(VIEW_SPEFS) flow/handoff_timing_check.tcl flow/handoff_slacks.tcl
	$(call handoff_run,timing_check_$*,HANDOFF_MODE=$* HANDOFF_SDC=$< HANDOFF_NETLIST=$(VIEW).v HANDOFF_TOP=$(HANDOFF_TOP) \
	  HANDOFF_SPEF_PREFIX=$(VIEW) HANDOFF_FIGURES=$(HANDOFF_WORK)/slack_$*.txt sta -no_init -exit flow/handoff_timing_check.tcl)
	@touch $@

# Timing models of each corner
$(VIEW)_%.lib: $(VIEW)_func.sdc $(VIEW)_%.spef $(HANDOFF_DB) flow/handoff_liberty.tcl
	$(call handoff_run,liberty_$*,HANDOFF_CORNER=$* HANDOFF_MODE_SDC=$< HANDOFF_SPEF=$(VIEW)_$*.spef HANDOFF_LIB=$@ \
	  HANDOFF_LIBRARY=$(DESIGN_NAME)_$* $(OPENROAD) flow/handoff_liberty.tcl)

$(HANDOFF_WORK)/arcs.txt: $(VIEW_LIBS) scripts/handoff_arcs.py
	$(call handoff_run,arcs,python3 scripts/handoff_arcs.py $(foreach p,$(VIEW_ARC_OUTPUTS),--output $(p)) \
	  $(foreach p,$(VIEW_ARC_INPUTS),--input $(p)) $(VIEW_LIBS) | tee $@.tmp)
	@mv $@.tmp $@

# Manifest of the checked views
$(VIEWS_DIR)/MANIFEST.txt: $(VIEW_FILES) $(HANDOFF_WORK)/lef.ok $(foreach m,$(VIEW_MODES),$(HANDOFF_WORK)/timing_$(m).ok) \
  $(HANDOFF_WORK)/arcs.txt
	@cd $(VIEWS_DIR) && for file in $(notdir $(VIEW_FILES)); do \
	  printf '%-40s %12d  %s\n' $$file $$(stat -L -c %s $$file) $$(sha256sum $$file | cut -d' ' -f1); \
	done > MANIFEST.txt.tmp && mv MANIFEST.txt.tmp MANIFEST.txt
	@echo "views: wrote $@"

views-check:
	@scripts/handoff_check.sh $(VIEWS_DIR) $(notdir $(VIEW_FILES))
