# Checks and hand-off views of the 1.6 GHz grade
#
# Each target reads the grade's final database as it is and fails on an input
# that the grade's flow has not written yet. FAST_FINAL=9_eco or 10_recovered
# judges an earlier stage.

PYTHON ?= python3

# The spare layout, the grade's last stage; its GDS is FAST_GDS
FAST_FINAL    ?= 12_spares
FAST_GDS      ?= $(FAST_LAYOUT)/$(if $(filter 12_spares,$(FAST_FINAL)),spares,$(if $(filter 10_recovered,$(FAST_FINAL)),recovered,final)).gds
FAST_DATABASE  = $(FAST_LAYOUT)/$(FAST_FINAL)
FAST_CHECKS   := $(FAST_DIR)/checks
FAST_HANDOFF  := $(FAST_DIR)/handoff
FAST_CHAINS   := $(FAST_LAYOUT)/reports/scan_chains.rpt

.PHONY: fast-clock-report fast-scan-check fast-reset-check fast-equivalence fast-check-floorplan \
	fast-check-spares fast-check-spares-faults fast-vt-report fast-handoff fast-compare-lef fast-compare-lef-faults

define fast_inputs
	@for file in $(1); do test -e $$file || { echo "$$file is missing, and the checks never start the flow"; exit 1; }; done
endef

# The targets below reuse the 678 ps design's, in a make of their own on the
# grade's folders. That make takes the grade's database as old (-o), so it
# neither rehashes the stage keys in the grade's layout folder nor starts a stage.

# Clock insertion and skew at every corner
fast-clock-report:
	$(call fast_inputs,$(FAST_DATABASE).odb $(FAST_DATABASE).def)
	@mkdir -p $(FAST_CHECKS)/logs $(FAST_CHECKS)/reports
	$(MAKE) --no-print-directory clock-report -o $(FAST_DATABASE).odb LAYOUT_DIR=$(FAST_LAYOUT) \
	  CLOCK_DESIGN=$(FAST_FINAL) CLOCK_SDC=constraints/fast_func.sdc CLOCK_OUT=$(FAST_CHECKS)

# Scan shift through every chain, and reset from all X, on the netlist of the
# database. The grade's chains are traced against its own placement report.
fast-scan-check fast-reset-check: fast-%:
	$(call fast_inputs,$(FAST_DATABASE).odb $(FAST_CHAINS))
	$(MAKE) --no-print-directory $* LAYOUT_DIR=$(FAST_LAYOUT) CHECK_DIR=$(FAST_CHECKS) \
	  CHECK_LAYOUT=$(FAST_DATABASE).odb SCAN_REPORT=$(FAST_CHAINS)

# The routed netlist against the grade's RTL, from the grade's copy
fast-equivalence:
	$(call fast_inputs,$(FAST_DATABASE).v $(FAST_SYNTH)/hints $(FAST_SRC)/rtl/files.f)
	cd $(FAST_SRC) && $(EQUIVALENCE) $(CURDIR)/$(FAST_DATABASE).v $(CURDIR)/$(FAST_SYNTH)/hints \
	  $(CURDIR)/build/equivalence-fast

# Floorplan and scan targets, and the spares held to the plan and the
# grade's spare map
fast-check-floorplan:
	$(call fast_inputs,$(FAST_LAYOUT)/1_floorplan.def $(FAST_LAYOUT)/4_place.def)
	$(PYTHON) -B flow/check_floorplan.py $(FAST_LAYOUT)/1_floorplan.def $(FAST_LAYOUT)/4_place.def

FAST_SPARE_PLAN ?= grade/fast/spare_plan.json

fast-check-spares:
	$(call fast_inputs,$(FAST_LAYOUT)/1_floorplan.def $(FAST_DATABASE).def $(FAST_SPARE_PLAN) \
	  $(FAST_DIR)/spares/spare_map.csv)
	$(PYTHON) -B flow/check_floorplan.py $(FAST_LAYOUT)/1_floorplan.def $(FAST_DATABASE).def \
	  --spares $(FAST_SPARE_PLAN) --spare-map $(FAST_DIR)/spares/spare_map.csv

# The spare checks on spoiled copies of the grade's spare layout: each fault
# must fail (tests/spares/bad_inputs.py), the plan's beyond rule among them
fast-check-spares-faults:
	$(call fast_inputs,$(FAST_LAYOUT)/1_floorplan.def $(FAST_LAYOUT)/12_spares.def $(FAST_LAYOUT)/12_spares.v \
	  $(FAST_SPARE_PLAN) $(FAST_DIR)/spares/spare_map.csv)
	$(PYTHON) -B tests/spares/bad_inputs.py $(FAST_LAYOUT)/12_spares.def $(FAST_LAYOUT)/12_spares.v \
	  --floorplan $(FAST_LAYOUT)/1_floorplan.def --plan $(FAST_SPARE_PLAN) --map $(FAST_DIR)/spares/spare_map.csv \
	  --scratch $(FAST_CHECKS)/bad_spares

# Vt mix and TT leakage of the grade's recovery, with release 1.3 beside it, and
# of its spares against the recovery.
# Slack comes from the stage reports unless a sign-off report.json of the
# same DEF is given.
FAST_SIGNOFF_BEFORE ?=
FAST_SIGNOFF_AFTER  ?=
FAST_SIGNOFF_SPARES ?= $(wildcard build/signoff/garcinia_ntt_fast/report.json)
FAST_VT_REFERENCE   ?= build/layout/13_to_fabric.def
FAST_VT_OPTIONS      = $(strip $(if $(FAST_SIGNOFF_BEFORE),--signoff-before $(FAST_SIGNOFF_BEFORE)) \
	$(if $(FAST_SIGNOFF_AFTER),--signoff-after $(FAST_SIGNOFF_AFTER)) \
	$(if $(FAST_VT_REFERENCE),--reference $(FAST_VT_REFERENCE) --signoff-reference $(SIGNOFF_TO_FABRIC)))

fast-vt-report:
	$(call fast_inputs,$(FAST_LAYOUT)/9_eco.def $(FAST_LAYOUT)/10_recovered.def $(FAST_LAYOUT)/12_spares.def \
	  $(FAST_VT_REFERENCE) $(FAST_LAYOUT)/reports/9_eco.rpt $(FAST_LAYOUT)/reports/10_recovered.rpt \
	  $(FAST_LAYOUT)/reports/12_spares.rpt)
	@mkdir -p $(FAST_CHECKS)
	$(PYTHON) -B flow/vt_report.py $(FAST_LAYOUT)/9_eco.def $(FAST_LAYOUT)/10_recovered.def \
	  --flow-before $(FAST_LAYOUT)/reports/9_eco.rpt --flow-after $(FAST_LAYOUT)/reports/10_recovered.rpt \
	  $(FAST_VT_OPTIONS) -o $(FAST_CHECKS)/vt_report.rst
	$(PYTHON) -B flow/vt_report.py $(FAST_LAYOUT)/10_recovered.def $(FAST_LAYOUT)/12_spares.def --spares \
	  --release-1-0 $(FAST_LAYOUT)/9_eco.def --signoff-1-0 "" \
	  --flow-before $(FAST_LAYOUT)/reports/10_recovered.rpt --flow-after $(FAST_LAYOUT)/reports/12_spares.rpt \
	  $(if $(FAST_SIGNOFF_SPARES),--signoff-after $(FAST_SIGNOFF_SPARES)) -o $(FAST_CHECKS)/vt_report_spares.rst

# Hand-off views, every corner and mode in a session of its own, with the
# grade's constraints
fast-handoff:
	$(call fast_inputs,$(FAST_DATABASE).odb $(FAST_DATABASE).def)
	$(MAKE) --no-print-directory handoff -o $(FAST_DATABASE).odb LAYOUT_DIR=$(FAST_LAYOUT) \
	  HANDOFF_DESIGN=$(FAST_FINAL) HANDOFF_DIR=$(FAST_HANDOFF) VIEW_SDC_PREFIX=fast_

# The grade takes release 1.3's place on the die, so its abstract must match
# release 1.3's in size, pins and pin shapes
FAST_LEF_REFERENCE ?= build/handoff/garcinia_ntt.lef

fast-compare-lef: fast-handoff
	$(call fast_inputs,$(FAST_LEF_REFERENCE))
	$(PYTHON) -B flow/compare_lef.py $(FAST_HANDOFF)/garcinia_ntt.lef $(FAST_LEF_REFERENCE)

fast-compare-lef-faults:
	$(call fast_inputs,$(FAST_LEF_REFERENCE))
	$(PYTHON) -B tests/lef/bad_inputs.py $(FAST_LEF_REFERENCE) --scratch $(FAST_CHECKS)/bad_lefs

# DRC over the whole die of the grade: seeded draws of the drc check, each in
# a run of its own. The grade is a new layout, so no window is taken from the
# 678 ps design's runs.
#
#   make fast-drc-cover          draws on the Vt-recovered layout (10_recovered,
#                                recovered.gds), FAST_DRC_SEEDS; they need not
#                                cover the die
#   make fast-drc-cover-spares   draws on the spare layout (12_spares,
#                                spares.gds), FAST_DRC_SEEDS_SPARES: they must
#                                cover every window within 1 um of a spare, a
#                                tie cell, changed fill or a tie net's wiring
#                                (flow/eco_windows.py) and every window that
#                                the draws on 10_recovered never drew, so that
#                                the two sets take in the whole die
FAST_DRC_SEEDS ?= default 1 4 8 11 12 13 17 20 21 26 35 36 40 42 43 51 52 135 151 162 174 270 5003
# Chosen from draws read by flow/drc_screen.py (runs/fast_drc_draws.txt), each
# for the most required windows not yet drawn; the last 13 are the fewest, by
# an exhaustive search over the draws screened by then, that draw the windows
# which the first 28 left
FAST_DRC_SEEDS_SPARES ?= 17 18 68 110 144 34 95 336 114 31 196 2 105 88 69 \
  191 142 150 145 72 233 54 187 335 30 107 170 185 405 53 87 437 409 \
  203 428 7 115 326 221 101 462

.PHONY: fast-drc-cover fast-drc-cover-spares
fast-drc-cover:
	$(call fast_inputs,$(FAST_LAYOUT)/10_recovered.def $(FAST_LAYOUT)/recovered.gds)
	$(MAKE) --no-print-directory drc-cover DRC_NAME=fast DRC_SEEDS="$(FAST_DRC_SEEDS)" \
	  DRC_CONFIG=signoff/garcinia_ntt_fast.toml DRC_DEF=$(FAST_LAYOUT)/10_recovered.def \
	  DRC_GDS=$(FAST_LAYOUT)/recovered.gds DRC_VARS="-D final=10_recovered -D gds=recovered" DRC_REQUIRE=

# Every seed's draw on 12_spares, from flow/drc_screen.py's lists in
# build/signoff/drc-fast-screen and the full runs' lists, into
# runs/fast_drc_draws.txt; a seed with both must draw the same windows
.PHONY: fast-drc-draws
fast-drc-draws:
	$(PYTHON) -B flow/drc_draws.py runs/fast_drc_draws.txt build/signoff/drc-fast-screen build/signoff/drc-fast-spares

# The lists of make fast-drc-cover are its inputs; it does not start those runs
fast-drc-cover-spares:
	@test -n "$(FAST_DRC_SEEDS_SPARES)" || { echo "FAST_DRC_SEEDS_SPARES is empty: choose seeds that draw the required windows"; exit 1; }
	$(call fast_inputs,$(FAST_LAYOUT)/12_spares.def $(FAST_LAYOUT)/spares.gds $(FAST_DIR)/spares/changed.txt \
	  $(foreach seed,$(FAST_DRC_SEEDS),build/signoff/drc-fast/$(seed).txt))
	$(MAKE) --no-print-directory drc-cover DRC_NAME=fast-spares DRC_SEEDS="$(FAST_DRC_SEEDS_SPARES)" \
	  DRC_CONFIG=signoff/garcinia_ntt_fast.toml DRC_DEF=$(FAST_LAYOUT)/12_spares.def \
	  DRC_GDS=$(FAST_LAYOUT)/spares.gds DRC_VARS="-D final=12_spares -D gds=spares" \
	  DRC_REQUIRE="--require $(FAST_DIR)/spares/changed.txt $(foreach seed,$(FAST_DRC_SEEDS),--require-undrawn build/signoff/drc-fast/$(seed).txt)"
