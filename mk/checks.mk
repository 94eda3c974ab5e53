# Netlist checks in the simulator: scan shift through every chain, and reset from all X

PYTHON     ?= python3
LAYOUT_DIR ?= build/layout
CHECK_DIR  ?= build/checks
CHECK_SEED ?= 1

# The netlist under test defaults to one written from the newest layout
# checkpoint. Any other flat netlist can be given as CHECK_NETLIST, with
# SCAN_REPORT set to its chain report or left empty.
CHECK_LAYOUT  ?= $(lastword $(sort $(filter-out %_first.odb,$(wildcard $(LAYOUT_DIR)/[0-9]_*.odb))))
CHECK_STAGE    = $(if $(CHECK_LAYOUT),$(basename $(notdir $(CHECK_LAYOUT))),layout)
CHECK_NETLIST ?= $(CHECK_DIR)/$(CHECK_STAGE).v

# A metal fix that uses spare flops has a chain report of its own and a fix
# map, which its make include gives as SCAN_REPORT_<stage> and FIX_MAP_<stage>.
# The placement stage's report serves every other stage.
SCAN_REPORT   ?= $(or $(SCAN_REPORT_$(CHECK_STAGE)),$(wildcard $(LAYOUT_DIR)/reports/scan_chains.rpt))
CHECK_FIX_MAP ?= $(FIX_MAP_$(CHECK_STAGE))

CHECK_WORK   = $(CHECK_DIR)/$(basename $(notdir $(CHECK_NETLIST)))
CHECK_MODELS = $(CHECK_WORK)/cells.v $(CHECK_WORK)/memory_enables.sv $(wildcard sim/fakeram*.sv)

.PHONY: scan-check reset-check

# The checks take the checkpoint as it is and never start the flow, so the
# netlist is rewritten only when its checkpoint is newer.
$(CHECK_DIR)/$(CHECK_STAGE).v: FORCE
	@test -n "$(CHECK_LAYOUT)" || { echo "no layout checkpoint in $(LAYOUT_DIR), give CHECK_NETLIST"; exit 1; }
	@mkdir -p $(@D)
	@if [ ! -f $@ ] || [ $(CHECK_LAYOUT) -nt $@ ]; then \
	  echo "netlist of $(CHECK_LAYOUT)"; \
	  CHECK_LAYOUT=$(CHECK_LAYOUT) CHECK_NETLIST=$@ $(LAYOUT) tests/netlist/write_netlist.tcl > $(CHECK_DIR)/$(CHECK_STAGE).log 2>&1 \
	    || { tail -n 20 $(CHECK_DIR)/$(CHECK_STAGE).log; rm -f $@; exit 1; }; \
	fi

# Cell models are written from the kit for every flavour that the netlist uses
$(CHECK_WORK)/cells.v: $(CHECK_NETLIST) tests/netlist/cell_models.py
	@mkdir -p $(@D)
	@$(PYTHON) -B tests/netlist/cell_models.py $< $@

$(CHECK_WORK)/memory_enables.sv: $(CHECK_NETLIST) tests/netlist/memory_enables.py tests/netlist/netlist.py
	@mkdir -p $(@D)
	@$(PYTHON) -B tests/netlist/memory_enables.py $< $@

# The chain trace and the shift simulation both run, and either fails the check
scan-check: $(CHECK_NETLIST) $(CHECK_MODELS) tests/scan/scan_shift_tb.sv
	@echo "scan check of $(CHECK_NETLIST)"
	@$(PYTHON) -B tests/scan/scan_chains.py $(CHECK_NETLIST) --map $(CHECK_WORK)/scan_chain_map.sv \
	  $(if $(SCAN_REPORT),--report $(SCAN_REPORT)) $(if $(CHECK_FIX_MAP),--fix-map $(CHECK_FIX_MAP)); traced=$$?; \
	$(SIMULATE) $(SIMULATE_FLAGS) $(SIMULATE_SEED) $(CHECK_SEED) $(CHECK_WORK)/scan_chain_map.sv $(CHECK_MODELS) \
	  $(CHECK_NETLIST) tests/scan/scan_shift_tb.sv $(SIMULATE_TOP) scan_shift_tb > $(CHECK_WORK)/scan_shift.log 2>&1; \
	simulated=$$?; \
	grep -iE '^scan shift|SCAN (PASS|FAIL)|error' $(CHECK_WORK)/scan_shift.log | head -n 30; \
	test $$traced -eq 0 -a $$simulated -eq 0 && grep -q '^SCAN PASS' $(CHECK_WORK)/scan_shift.log

reset-check: $(CHECK_NETLIST) $(CHECK_MODELS) tests/netlist/reset_tb.sv
	@echo "reset check of $(CHECK_NETLIST)"
	@$(SIMULATE) $(SIMULATE_FLAGS) $(SIMULATE_SEED) $(CHECK_SEED) $(CHECK_MODELS) \
	  $(CHECK_NETLIST) tests/netlist/reset_tb.sv $(SIMULATE_TOP) reset_tb > $(CHECK_WORK)/reset.log 2>&1; \
	simulated=$$?; \
	grep -iE '^reset:|RESET (PASS|FAIL)|error' $(CHECK_WORK)/reset.log | head -n 30; \
	test $$simulated -eq 0 && grep -q '^RESET PASS' $(CHECK_WORK)/reset.log
