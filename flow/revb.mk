# Revision B layout
# The ECO rewires spare cells on revision A's routed database (REVB_INPUT) and writes build/flow_b. It runs alone
# beside the main flow, so it takes four threads.
REVB_INPUT ?= $(FLOW_DIR)/final.odb
REVB_DIR := build/flow_b
REVB_THREADS ?= 4
export REVB_INPUT REVB_DIR REVB_THREADS

.PHONY: eco-b gates-b-used xor-b signoff-b-logic layout-b

# Revision B's layout and its own checks, for make signoff
layout-b:
	status=0; \
	$(MAKE) --no-print-directory synth-b || status=1; \
	$(MAKE) --no-print-directory eco-b || status=1; \
	$(MAKE) --no-print-directory gates-b-used || status=1; \
	$(MAKE) --no-print-directory xor-b || status=1; \
	exit $$status

# The layout is written even when the route leaves a violation or a changed net still breaks an antenna rule, so
# that it can be inspected, and eco-b then fails on it.
eco-b: $(REVB_DIR)/final.gds
	python3 scripts/revb_wires.py $(basename $(REVB_INPUT)).def $(REVB_DIR)/final.def $(REVB_DIR)/reports/revb_changed_nets.txt | \
	  grep -v '^revb_wires: changed '
	@test -f $(REVB_DIR)/reports/revb_drc.rpt || { echo "eco-b: FAIL no route report"; exit 1; }
	@violations=$$(cat $(REVB_DIR)/reports/revb_drc*.rpt | grep -c '^violation type:'); \
	if [ $$violations -gt 0 ]; then echo "eco-b: FAIL the route left $$violations routing violations"; fi; \
	if [ -s $(REVB_DIR)/reports/revb_antenna_nets.txt ]; then \
	  echo "eco-b: FAIL changed nets break an antenna rule: $$(tr '\n' ' ' < $(REVB_DIR)/reports/revb_antenna_nets.txt)"; \
	fi; \
	if [ $$violations -gt 0 ] || [ -s $(REVB_DIR)/reports/revb_antenna_nets.txt ]; then exit 1; fi
	@echo "eco-b: PASS no routing violation, and no changed net breaks an antenna rule"

$(REVB_DIR)/final.gds: $(REVB_INPUT) $(basename $(REVB_INPUT)).def flow/revb_eco.tcl flow/revb_check.tcl flow/macro_routing.tcl \
  scripts/def_patches.py scripts/def_to_gds.py
	@mkdir -p $(REVB_DIR)/logs
	@echo "flow: revb_eco started"
	$(OPENROAD) flow/revb_eco.tcl 2>&1 | tee $(REVB_DIR)/logs/revb_eco.log | \
	  { grep --line-buffered -E '^[a-z_]+: |ERROR|Error' || true; }
	@echo "flow: revb_eco done"

# Spare cells of each change, against revision A's netlist
gates-b-used: $(REVB_DIR)/final.gds
	python3 scripts/revb_gates.py --table $(REVB_DIR)/reports/revb_spares.rpt --base $(basename $(REVB_INPUT)).v \
	  --eco $(REVB_DIR)/final.v

# Layers below Metal1 of revision B against revision A
xor-b: $(REVB_DIR)/final.gds
	$(PYTHON_EXE) scripts/xor_base.py $(basename $(REVB_INPUT)).gds $(REVB_DIR)/final.gds --threads $(REVB_THREADS)

# Logic sign-off of revision B: equivalence to the patched RTL and the frozen layout
signoff-b-logic: $(REVB_DIR)/final.gds
	$(SIGNOFF) run $(CONFIG_B) --only design,size,equiv,structure,crossings,frozen --out build/so_b -j $(REVB_THREADS)
