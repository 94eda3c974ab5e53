# Release 1.3: the checks of the metal fix on the spare layout
#
# The fix uses spares of release 1.2, so the checks of that release run
# again with the fix map: a used spare counts as a chain flop or a gate with
# the pins the map gives it, and every other spare is held to the plan and
# the spare map as before. The scan check takes the fix's own chain report,
# which flow/fix_chains.py traces from the fixed netlist and holds to the
# placement stage's report and the map.
#
#   make scan-check reset-check CHECK_LAYOUT=build/layout/13_to_fabric.odb
#
# picks that report and the fix map by itself (SCAN_REPORT_13_to_fabric and
# FIX_MAP_13_to_fabric below), and so does scan-check-to-fabric.

PYTHON     ?= python3
LAYOUT_DIR ?= build/layout

TF_FIX_MAP    ?= $(or $(TF_STAGE_MAP),eco/to_fabric/fix_map.json)
TF_REPORTS    := $(LAYOUT_DIR)/reports
TF_CHAINS     := $(TF_REPORTS)/13_to_fabric_chains.rpt
TF_FAULTS_DIR ?= build/eco/to_fabric/bad_inputs

SCAN_REPORT_13_to_fabric = $(TF_CHAINS)
FIX_MAP_13_to_fabric     = $(TF_FIX_MAP)

.PHONY: to-fabric-chains check-to-fabric check-to-fabric-faults scan-check-to-fabric reset-check-to-fabric \
	vt-report-to-fabric drc-cover-to-fabric

# Chain report, as the stage writes it after the fixed layout is read back
to-fabric-chains: $(LAYOUT_DIR)/13_to_fabric.odb
	$(PYTHON) -B flow/fix_chains.py $(LAYOUT_DIR)/13_to_fabric.v $(TF_REPORTS)/scan_chains.rpt $(TF_FIX_MAP) $(TF_CHAINS)

# Floorplan and scan targets, the fix map against the layout, and the spares
# that are left against the plan. The nets whose wiring changed come from a
# comparison of the two DEFs, which also fails if a cell moved.
check-to-fabric: $(LAYOUT_DIR)/13_to_fabric.odb
	$(PYTHON) -B flow/eco_windows.py $(LAYOUT_DIR)/12_spares.def $(LAYOUT_DIR)/13_to_fabric.def \
	  --nets $(TF_REPORTS)/13_to_fabric_rewired.txt > $(TF_REPORTS)/13_to_fabric_changes.rpt
	@head -n 5 $(TF_REPORTS)/13_to_fabric_changes.rpt
	$(PYTHON) -B flow/check_floorplan.py $(LAYOUT_DIR)/1_floorplan.def $(LAYOUT_DIR)/13_to_fabric.def \
	  --spares $(SPARE_PLAN) --spare-map $(SPARE_DIR)/spare_map.csv --fix-map $(TF_FIX_MAP) \
	  --rewired $(TF_REPORTS)/13_to_fabric_rewired.txt > $(TF_REPORTS)/13_to_fabric_spares.rpt; \
	  status=$$?; cat $(TF_REPORTS)/13_to_fabric_spares.rpt; exit $$status

# The same checks on spoiled copies, and the scan check, shift included, on
# the placement stage's chain report, which must fail
check-to-fabric-faults: $(LAYOUT_DIR)/13_to_fabric.odb
	@mkdir -p $(TF_FAULTS_DIR)
	$(PYTHON) -B tests/to_fabric/bad_inputs.py $(LAYOUT_DIR)/13_to_fabric.def $(LAYOUT_DIR)/13_to_fabric.v \
	  --chain-report $(TF_CHAINS) --placement-report $(TF_REPORTS)/scan_chains.rpt --fix-map $(TF_FIX_MAP) \
	  --floorplan $(LAYOUT_DIR)/1_floorplan.def --plan $(SPARE_PLAN) --map $(SPARE_DIR)/spare_map.csv \
	  --before $(LAYOUT_DIR)/12_spares.def --flow-before $(TF_REPORTS)/12_spares.rpt \
	  --flow-after $(TF_REPORTS)/13_to_fabric.rpt --scratch $(TF_FAULTS_DIR)
	@echo "scan check of 13_to_fabric with the placement stage's chain report, which must fail"
	cp $(LAYOUT_DIR)/13_to_fabric.v $(TF_FAULTS_DIR)/13_to_fabric.v
	@$(MAKE) --no-print-directory scan-check CHECK_LAYOUT=$(LAYOUT_DIR)/13_to_fabric.odb CHECK_DIR=$(TF_FAULTS_DIR) \
	  CHECK_NETLIST=$(TF_FAULTS_DIR)/13_to_fabric.v SCAN_REPORT=$(TF_REPORTS)/scan_chains.rpt \
	  > $(TF_FAULTS_DIR)/old_report.log 2>&1; status=$$?; cat $(TF_FAULTS_DIR)/old_report.log; \
	  test $$status -ne 0 && grep -q 'in the chain report$$' $(TF_FAULTS_DIR)/old_report.log \
	  && grep -q '^SCAN FAIL' $(TF_FAULTS_DIR)/13_to_fabric/scan_shift.log \
	  && echo "scan check failed as it should" || { echo "scan check did not fail on the wrong chain report"; exit 1; }

# Netlist checks of the fixed layout
scan-check-to-fabric: $(LAYOUT_DIR)/13_to_fabric.odb
	$(MAKE) --no-print-directory scan-check CHECK_LAYOUT=$(LAYOUT_DIR)/13_to_fabric.odb SCAN_REPORT=$(TF_CHAINS)

reset-check-to-fabric: $(LAYOUT_DIR)/13_to_fabric.odb
	$(MAKE) --no-print-directory reset-check CHECK_LAYOUT=$(LAYOUT_DIR)/13_to_fabric.odb

# Vt mix and TT leakage of release 1.3 against 1.2
SIGNOFF_TO_FABRIC ?= build/signoff/garcinia_ntt_to_fabric/report.json

vt-report-to-fabric: $(LAYOUT_DIR)/13_to_fabric.odb
	$(PYTHON) -B flow/vt_report.py $(LAYOUT_DIR)/12_spares.def $(LAYOUT_DIR)/13_to_fabric.def --fix --fix-map $(TF_FIX_MAP) \
	  --flow-before $(TF_REPORTS)/12_spares.rpt --flow-after $(TF_REPORTS)/13_to_fabric.rpt \
	  --signoff-before $(SIGNOFF_SPARES) --signoff-after $(SIGNOFF_TO_FABRIC) \
	  -o $(TF_REPORTS)/vt_report_to_fabric.rst

# DRC of the windows within 1 um of a wire whose net the fix rewired, in
# either DEF. Cells and fill are those of 12_spares, so the other windows
# are drc-cover-spares' and drc-cover-error-clear's.
# The fix changes 19 of the 616 windows. The seeds are the fewest whose
# draws on the closed layout (runs/drc_draws.txt) cover them, chosen
# greedily: 59 draws 11, 86 draws 4, 44 and 197 draw 2 each.
DRC_SEEDS_TO_FABRIC ?= 59 86 44 197

drc-cover-to-fabric: $(LAYOUT_DIR)/to_fabric.gds $(LAYOUT_DIR)/13_to_fabric.def
	@test -n "$(DRC_SEEDS_TO_FABRIC)" || { echo "DRC_SEEDS_TO_FABRIC is empty: choose seeds that draw the changed windows"; exit 1; }
	@mkdir -p build/signoff/drc-to_fabric
	$(PYTHON) flow/eco_windows.py $(LAYOUT_DIR)/12_spares.def $(LAYOUT_DIR)/13_to_fabric.def \
	  --windows build/signoff/drc-to_fabric/changed.txt
	$(MAKE) drc-cover DRC_NAME=to_fabric DRC_SEEDS="$(DRC_SEEDS_TO_FABRIC)" \
	  DRC_CONFIG=signoff/garcinia_ntt_to_fabric.toml DRC_DEF=$(LAYOUT_DIR)/13_to_fabric.def \
	  DRC_GDS=$(LAYOUT_DIR)/to_fabric.gds DRC_VARS="-D layout_dir=$(LAYOUT_DIR)" \
	  DRC_REQUIRE="--require build/signoff/drc-to_fabric/changed.txt"
