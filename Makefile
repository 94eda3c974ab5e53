# Garcinia-NTT: synthesis, layout and checks

include tools/tools.mk

# The 678 ps design's constraints; the 1.6 GHz grade's are constraints/fast_*.sdc
SDC_678 := $(filter-out constraints/fast_%,$(wildcard constraints/*.sdc))

-include mk/*.mk

PYTHON     ?= python3
THREADS    ?= 8
SYNTH_DIR  ?= build/synth
LAYOUT_DIR ?= build/layout
NETLIST    ?= $(SYNTH_DIR)/garcinia_ntt.v
SDC        ?= constraints/flow.sdc
VIEWER     ?= openroad

export LAYOUT_DIR THREADS NETLIST SDC DIE_AREA CORE_AREA

.PHONY: all synth floorplan pdn scan place picture check-floorplan vt-mix early clean FORCE \
	ci function-checks function-checks-error-clear place-gate eco-gate vt-mix cts route finish eco gds clock-report equivalence signoff \
	signoff-closed signoff-recovered signoff-error-clear signoff-spares signoff-to-fabric release release-spares \
	equivalence-recovered recover-gate
.DELETE_ON_ERROR:

.DEFAULT_GOAL := all

all: place picture check-floorplan

# Content keys
# A stage is redone when the content of its inputs changes, not their dates.
# Each key holds the hash of the content of the stage's inputs and scripts,
# the previous key and the tool command given as the argument, and no path.
# It is rewritten only when that hash changes, so a build folder restored
# beside a fresh checkout, or copied under another name, is taken as current.
# Two makes may rehash one key at once (make -j signoff, CI), so each hashes
# into a file of its own and renames it over the key.
define update_key
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { echo "$(1)"; sha256sum $(filter-out FORCE,$^) | cut -d" " -f1; } | sha256sum > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv -f $$new $@; echo "$@ changed"; fi
endef

# Synthesis
RTL_FILES := $(filter %.sv %.v,$(shell cat rtl/files.f 2>/dev/null))
SDC_FILES := $(SDC_678)

synth: $(SYNTH_DIR)/garcinia_ntt.v

$(SYNTH_DIR)/synth.key: rtl/files.f $(RTL_FILES) $(SDC_FILES) $(wildcard tools/synth.tcl) FORCE
	$(call update_key,$(SYNTHESIZE))

$(SYNTH_DIR)/garcinia_ntt.v: $(SYNTH_DIR)/synth.key
	$(SYNTHESIZE) $(SYNTH_DIR) constraints/func.sdc

# Layout stages
SETUP := flow/setup.tcl

define run_stage
	@mkdir -p $(LAYOUT_DIR)/logs $(LAYOUT_DIR)/reports
	@echo "layout $(1)"
	@$(LAYOUT) flow/$(1).tcl > $(LAYOUT_DIR)/logs/$(2).log 2>&1 \
	  || { tail -n 30 $(LAYOUT_DIR)/logs/$(2).log; exit 1; }
	@$(PYTHON) flow/vt_mix.py $(LAYOUT_DIR)/$(2).def > $(LAYOUT_DIR)/reports/$(2).vt.rpt
	@cat $(LAYOUT_DIR)/reports/$(2).vt.rpt
endef

$(LAYOUT_DIR)/1_floorplan.key: $(NETLIST) $(SDC_FILES) $(SDC) $(SETUP) flow/floorplan.tcl FORCE
	$(call update_key,$(THREADS) $(LAYOUT)$(if $(DIE_AREA), $(DIE_AREA) $(CORE_AREA)))
$(LAYOUT_DIR)/1_floorplan.odb: $(LAYOUT_DIR)/1_floorplan.key
	$(call run_stage,floorplan,1_floorplan)

$(LAYOUT_DIR)/2_pdn.key: $(LAYOUT_DIR)/1_floorplan.key $(SETUP) flow/pdn.tcl FORCE
	$(call update_key,$(THREADS) $(LAYOUT))
$(LAYOUT_DIR)/2_pdn.odb: $(LAYOUT_DIR)/2_pdn.key | $(LAYOUT_DIR)/1_floorplan.odb
	$(call run_stage,pdn,2_pdn)

$(LAYOUT_DIR)/3_scan.key: $(LAYOUT_DIR)/2_pdn.key $(SETUP) flow/scan_swap.tcl FORCE
	$(call update_key,$(THREADS) $(LAYOUT))
$(LAYOUT_DIR)/3_scan.odb: $(LAYOUT_DIR)/3_scan.key | $(LAYOUT_DIR)/2_pdn.odb
	$(call run_stage,scan_swap,3_scan)

$(LAYOUT_DIR)/4_place.key: $(LAYOUT_DIR)/3_scan.key $(SETUP) flow/place.tcl flow/scan_stitch.tcl FORCE
	$(call update_key,$(THREADS) $(LAYOUT))
$(LAYOUT_DIR)/4_place.odb: $(LAYOUT_DIR)/4_place.key | $(LAYOUT_DIR)/3_scan.odb
	$(call run_stage,place,4_place)
	@cat $(LAYOUT_DIR)/reports/place.rpt
# Written by the scan stitch, and read as an input by later stages
$(LAYOUT_DIR)/reports/scan_chains.rpt: $(LAYOUT_DIR)/4_place.odb ;

# Clock tree, routing, finishing
$(LAYOUT_DIR)/5_cts.key: $(LAYOUT_DIR)/4_place.key $(SETUP) flow/cts.tcl FORCE
	$(call update_key,$(THREADS) $(LAYOUT))
$(LAYOUT_DIR)/5_cts.odb: $(LAYOUT_DIR)/5_cts.key | $(LAYOUT_DIR)/4_place.odb
	$(call run_stage,cts,5_cts)
	@cat $(LAYOUT_DIR)/reports/cts_timing.rpt

$(LAYOUT_DIR)/7_route.key: $(LAYOUT_DIR)/5_cts.key $(SETUP) flow/route.tcl FORCE
	$(call update_key,$(THREADS) $(LAYOUT))
$(LAYOUT_DIR)/7_route.odb: $(LAYOUT_DIR)/7_route.key | $(LAYOUT_DIR)/5_cts.odb
	$(call run_stage,route,7_route)
	@cat $(LAYOUT_DIR)/reports/global_route.rpt $(LAYOUT_DIR)/reports/route.rpt

$(LAYOUT_DIR)/8_final.key: $(LAYOUT_DIR)/7_route.key $(SETUP) flow/finish.tcl FORCE
	$(call update_key,$(THREADS) $(LAYOUT))
$(LAYOUT_DIR)/8_final.odb: $(LAYOUT_DIR)/8_final.key | $(LAYOUT_DIR)/7_route.odb
	$(call run_stage,finish,8_final)
	@cat $(LAYOUT_DIR)/reports/final.rpt

# GDS (KLayout's Python module; plain python3 has it too)
# Timing ECO on the routed database
$(LAYOUT_DIR)/9_eco.key: $(LAYOUT_DIR)/8_final.key $(SETUP) flow/eco.tcl FORCE
	$(call update_key,$(THREADS) $(LAYOUT))
$(LAYOUT_DIR)/9_eco.odb: export ECO_ROUND = 2
$(LAYOUT_DIR)/9_eco.odb: $(LAYOUT_DIR)/9_eco.key | $(LAYOUT_DIR)/8_final.odb
	@mkdir -p $(LAYOUT_DIR)/logs $(LAYOUT_DIR)/reports
	@echo "layout eco, first round"
	@ECO_ROUND=1 $(LAYOUT) flow/eco.tcl > $(LAYOUT_DIR)/logs/9_eco_first.log 2>&1 \
	  || { tail -n 30 $(LAYOUT_DIR)/logs/9_eco_first.log; exit 1; }
	@cat $(LAYOUT_DIR)/reports/9_eco_first.rpt
	$(call run_stage,eco,9_eco)
	@cat $(LAYOUT_DIR)/reports/9_eco.rpt

$(LAYOUT_DIR)/gds.key: $(LAYOUT_DIR)/9_eco.key flow/gds.py FORCE
	$(call update_key,$(PYTHON))
$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/gds.key | $(LAYOUT_DIR)/9_eco.odb
	$(PYTHON) flow/gds.py $(LAYOUT_DIR)/9_eco.def $@ > $(LAYOUT_DIR)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(LAYOUT_DIR)/logs/gds.log; exit 1; }

# Own clock measurement, every corner, fails on insertion > 380 ps or skew > 60 ps
# The logs and reports go under CLOCK_OUT, the layout folder unless it is given.
CLOCK_DESIGN ?= 9_eco
CLOCK_SDC    ?= constraints/func.sdc
CLOCK_OUT    ?= $(LAYOUT_DIR)

clock-report: export CLOCK_OUT := $(CLOCK_OUT)
clock-report: $(LAYOUT_DIR)/$(CLOCK_DESIGN).odb
	@status=0; for corner in slow fast typical; do \
	  CORNER=$$corner CLOCK_DESIGN=$(CLOCK_DESIGN) SDC=$(CLOCK_SDC) $(LAYOUT) flow/clock_report.tcl \
	    > $(CLOCK_OUT)/logs/clock_$(CLOCK_DESIGN)_$$corner.log 2>&1 || status=1; \
	  sed -n '1,8p' $(CLOCK_OUT)/reports/clock_$(CLOCK_DESIGN)_$$corner.rpt; \
	done; exit $$status

cts: $(LAYOUT_DIR)/5_cts.odb
route: $(LAYOUT_DIR)/7_route.odb
finish: $(LAYOUT_DIR)/8_final.odb
eco: $(LAYOUT_DIR)/9_eco.odb
gds: $(LAYOUT_DIR)/final.gds

floorplan: $(LAYOUT_DIR)/1_floorplan.odb
pdn: $(LAYOUT_DIR)/2_pdn.odb
scan: $(LAYOUT_DIR)/3_scan.odb
place: $(LAYOUT_DIR)/4_place.odb

# Reports and checks
picture: runs/placed.png

$(LAYOUT_DIR)/picture.key: $(LAYOUT_DIR)/4_place.key flow/picture.tcl FORCE
	$(call update_key,$(VIEWER))

runs/placed.png: $(LAYOUT_DIR)/picture.key | $(LAYOUT_DIR)/4_place.odb
	@mkdir -p runs
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $(LAYOUT_DIR))/4_place.def PICTURE=$(CURDIR)/$@ \
	  $(VIEWER) -exit flow/picture.tcl > $(LAYOUT_DIR)/logs/picture.log 2>&1

check-floorplan: $(LAYOUT_DIR)/4_place.odb
	$(PYTHON) flow/check_floorplan.py $(LAYOUT_DIR)/1_floorplan.def $(LAYOUT_DIR)/4_place.def

vt-mix: $(LAYOUT_DIR)/9_eco.odb
	@$(PYTHON) flow/vt_mix.py $(LAYOUT_DIR)/[0-9]_*.def

early: $(LAYOUT_DIR)/4_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT_DIR)/4_place.def

# Slack gates: every setup and hold figure of a stage's report, each against
# its sign-off item in signoff/pending
GATE_DESIGN ?= garcinia_ntt
SLACK_GATE   = $(PYTHON) flow/slack_gate.py --design $(GATE_DESIGN)

.PHONY: cts-gate route-gate finish-gate stage-gates gate-faults
place-gate: $(LAYOUT_DIR)/4_place.odb
	$(SLACK_GATE) place $(LAYOUT_DIR)/reports/place.rpt

cts-gate: $(LAYOUT_DIR)/5_cts.odb
	$(SLACK_GATE) cts $(LAYOUT_DIR)/reports/cts_timing.rpt

route-gate: $(LAYOUT_DIR)/7_route.odb
	$(SLACK_GATE) global_route $(LAYOUT_DIR)/reports/global_route.rpt

finish-gate: $(LAYOUT_DIR)/8_final.odb
	$(SLACK_GATE) final $(LAYOUT_DIR)/reports/final.rpt

eco-gate: $(LAYOUT_DIR)/9_eco.odb
	$(SLACK_GATE) eco $(LAYOUT_DIR)/reports/9_eco.rpt

stage-gates: place-gate cts-gate route-gate finish-gate eco-gate

# The gate against good and bad reports of each kind
gate-faults:
	$(PYTHON) tests/gates/bad_reports.py

# Continuous integration
# Sign-off's function group on the RTL and on the patched copies, the models
# and unit benches, and the flow at full size through the timing ECO, with the
# early sign-off on its placed DEF and the slack gates after each stage. The stages that start from the routed
# database (10_recovered and later) are left to make signoff.
SIGNOFF_CONFIG ?= signoff/garcinia_ntt.toml

function-checks:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci-function

# The same checks of release 1.1's patched copy
function-checks-error-clear: eco-src
	signoff run $(ERROR_CLEAR_CONFIG) --only lock,design,bench,coverage,mutants -j 4 \
	  --out build/signoff/ci-function-error-clear

# and of release 1.3's
.PHONY: function-checks-to-fabric
function-checks-to-fabric: to-fabric-src
	signoff run $(TO_FABRIC_CONFIG) --only lock,design,bench,coverage,mutants -j 4 \
	  --out build/signoff/ci-function-to-fabric

equivalence: $(LAYOUT_DIR)/9_eco.odb
	$(EQUIVALENCE) $(LAYOUT_DIR)/9_eco.v $(SYNTH_DIR)/hints build/equivalence

equivalence-recovered: $(LAYOUT_DIR)/10_recovered.odb
	$(EQUIVALENCE) $(LAYOUT_DIR)/10_recovered.v $(SYNTH_DIR)/hints build/equivalence-recovered

recover-gate: $(LAYOUT_DIR)/10_recovered.odb
	$(SLACK_GATE) recover $(LAYOUT_DIR)/reports/10_recovered.rpt

# The function checks run one after another in a make of their own, beside
# the two flows, the 678 ps design's and the 1.6 GHz grade's, each at four
# layout threads. The grade's flow runs through the timing ECO as well, with
# its equivalence, early sign-off and floorplan and scan check. The output of
# the grade and of the checks follows the 678 ps flow's once all have ended.
ci: THREADS = 4
ci:
	@mkdir -p build
	@$(MAKE) --no-print-directory function-checks function-checks-error-clear function-checks-to-fabric \
	  function-checks-fast > build/ci-function-checks.log 2>&1 & checks=$$!; \
	{ $(MAKE) --no-print-directory fast-place && \
	  $(MAKE) --no-print-directory -j 2 -O fast-eco ci-fast-placed && \
	  $(MAKE) --no-print-directory fast-stage-gates && \
	  $(MAKE) --no-print-directory fast-equivalence FAST_FINAL=9_eco; } > build/ci-fast.log 2>&1 & fast=$$!; \
	$(MAKE) --no-print-directory -j 3 -O model schedule unit gate-faults place check-floorplan place-gate early \
	  cts-gate route-gate finish-gate eco eco-gate equivalence; flow_status=$$?; \
	wait $$fast; fast_status=$$?; \
	wait $$checks; check_status=$$?; \
	cat build/ci-fast.log build/ci-function-checks.log; \
	test $$flow_status -eq 0 && test $$fast_status -eq 0 && test $$check_status -eq 0

clean:
	rm -rf $(SYNTH_DIR) $(LAYOUT_DIR) build/signoff

# Every DEF of both flows by content, so that a later build can be held to
# the one that the DRC draws read
.PHONY: layout-hashes layout-hashes-check
layout-hashes:
	@{ echo "# Generated by make layout-hashes: sha256 of every DEF of build/layout and build/fast/layout; do not edit"; \
	  cd build && sha256sum layout/*.def fast/layout/*.def; } > runs/layout_hashes.txt
	@cat runs/layout_hashes.txt

layout-hashes-check:
	cd build && grep -v '^#' $(CURDIR)/runs/layout_hashes.txt | sha256sum --check --strict --quiet

# Sign-off of the whole design from this checkout, with the project's own
# checks beside it: clock insertion and skew, scan shift through every chain,
# the netlist after reset, the routed netlist against the RTL, and the paths
# from scan_en on each sign-off run's layout. The closed
# layout is signed off first, then the Vt-recovered one (release 1.0), then
# the error clear ECO on it (release 1.1), under the same limits, and the
# hand-off views are written from the ECO's layout.
RECOVERED_CONFIG   ?= signoff/garcinia_ntt_recovered.toml
ERROR_CLEAR_CONFIG ?= signoff/garcinia_ntt_error_clear.toml
SPARES_CONFIG      ?= signoff/garcinia_ntt_spares.toml
TO_FABRIC_CONFIG   ?= signoff/garcinia_ntt_to_fabric.toml
SIGNOFF_FLAGS      ?=
SIGNOFF_JOBS       ?= $(THREADS)
RECOVERED_FLAGS    ?= $(SIGNOFF_FLAGS)
ERROR_CLEAR_FLAGS  ?= $(SIGNOFF_FLAGS)
SPARES_FLAGS       ?= $(SIGNOFF_FLAGS)
TO_FABRIC_FLAGS    ?= $(SIGNOFF_FLAGS)

# Every run that a record names keeps its own folder until make clean
SIGNOFF_RUNS ?= build/signoff

# make -j2 signoff runs the grade beside the 678 ps releases, which stay in
# turn: each sign-off's own checks run in makes of their own, and a release's
# Vt report reads the sign-off report of the one before.
signoff: signoff-678 signoff-fast
	$(MAKE) --no-print-directory fast-vt-report fast-compare-lef

.PHONY: signoff-678
signoff-678: signoff-closed .WAIT signoff-recovered .WAIT signoff-error-clear .WAIT signoff-spares .WAIT \
	signoff-to-fabric .WAIT handoff

# The netlist checks run in a second make, which finds the layout's newest
# checkpoint only once the layout exists.
signoff-closed: eco gds check-floorplan vt-mix clock-report equivalence
	$(MAKE) scan-check reset-check
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_RUNS)/garcinia_ntt
	$(MAKE) --no-print-directory scan-en-slack SCAN_EN_RUN=$(SIGNOFF_RUNS)/garcinia_ntt

signoff-recovered: signoff-closed recover recovered-gds equivalence-recovered
	$(MAKE) clock-report CLOCK_DESIGN=10_recovered
	$(MAKE) scan-check reset-check CHECK_LAYOUT=$(LAYOUT_DIR)/10_recovered.odb
	signoff run $(RECOVERED_CONFIG) -j $(SIGNOFF_JOBS) $(RECOVERED_FLAGS) --out $(SIGNOFF_RUNS)/garcinia_ntt_recovered
	$(MAKE) --no-print-directory scan-en-slack SCAN_EN_RUN=$(SIGNOFF_RUNS)/garcinia_ntt_recovered
	$(MAKE) vt-report

signoff-error-clear: signoff-recovered eco-error-clear error-clear-gds equivalence-error-clear
	$(MAKE) clock-report CLOCK_DESIGN=11_error_clear
	$(MAKE) scan-check reset-check CHECK_LAYOUT=$(LAYOUT_DIR)/11_error_clear.odb
	$(PYTHON) flow/eco_windows.py $(LAYOUT_DIR)/10_recovered.def $(LAYOUT_DIR)/11_error_clear.def \
	  --nets $(ECO_DIR)/rewired.txt --windows $(ECO_DIR)/changed.txt
	signoff run $(ERROR_CLEAR_CONFIG) -j $(SIGNOFF_JOBS) $(ERROR_CLEAR_FLAGS) --out $(SIGNOFF_RUNS)/garcinia_ntt_error_clear
	$(MAKE) --no-print-directory scan-en-slack SCAN_EN_RUN=$(SIGNOFF_RUNS)/garcinia_ntt_error_clear
	$(MAKE) vt-report-error-clear

# Release 1.2 needs release 1.1's layout, not its sign-off, so it can be
# signed off again on its own
signoff-spares: eco-error-clear spares spares-gds equivalence-spares check-spares check-spares-faults
	$(MAKE) clock-report CLOCK_DESIGN=12_spares
	$(MAKE) scan-check reset-check CHECK_LAYOUT=$(LAYOUT_DIR)/12_spares.odb
	signoff run $(SPARES_CONFIG) -j $(SIGNOFF_JOBS) $(SPARES_FLAGS) --out $(SIGNOFF_RUNS)/garcinia_ntt_spares
	$(MAKE) --no-print-directory scan-en-slack SCAN_EN_RUN=$(SIGNOFF_RUNS)/garcinia_ntt_spares
	$(MAKE) vt-report-spares

# Release 1.3 needs release 1.2's layout and the fix map, which make
# fix-map holds to what the generator writes
signoff-to-fabric: spares fix-map to-fabric to-fabric-gds equivalence-to-fabric check-to-fabric check-to-fabric-faults
	$(MAKE) clock-report CLOCK_DESIGN=13_to_fabric
	$(MAKE) scan-check reset-check CHECK_LAYOUT=$(LAYOUT_DIR)/13_to_fabric.odb \
	  SCAN_REPORT=$(LAYOUT_DIR)/reports/13_to_fabric_chains.rpt
	signoff run $(TO_FABRIC_CONFIG) -j $(SIGNOFF_JOBS) $(TO_FABRIC_FLAGS) --out $(SIGNOFF_RUNS)/garcinia_ntt_to_fabric
	$(MAKE) --no-print-directory scan-en-slack SCAN_EN_RUN=$(SIGNOFF_RUNS)/garcinia_ntt_to_fabric
	$(MAKE) vt-report-to-fabric

# The 1.6 GHz grade, in a build folder of its own, with its own checks and
# hand-off views, and its LEF held to release 1.3's
FAST_FLAGS ?= $(SIGNOFF_FLAGS)

.PHONY: signoff-fast release-fast
# The grade's sign-off holds its outline to release 1.3's 13_to_fabric. Its
# Vt report and LEF comparison read release 1.3's sign-off and views, so make
# signoff runs them last; run alone, signoff-fast leaves them out.
signoff-fast: fast-layout to-fabric
	$(MAKE) fast-scan-check
	$(MAKE) fast-check-floorplan fast-check-spares fast-check-spares-faults fast-clock-report \
	  fast-reset-check fast-equivalence
	signoff run $(FAST_CONFIG) -j $(SIGNOFF_JOBS) $(FAST_FLAGS) --out $(SIGNOFF_RUNS)/garcinia_ntt_fast
	$(MAKE) --no-print-directory scan-en-slack SCAN_EN_RUN=$(SIGNOFF_RUNS)/garcinia_ntt_fast SCAN_EN_SDC=constraints/fast_shift.sdc
	$(MAKE) fast-handoff

release-fast: signoff-fast
	signoff run $(FAST_CONFIG) -j $(SIGNOFF_JOBS) --release --out $(SIGNOFF_RUNS)/garcinia_ntt_fast_release

# The release bars, each configuration in a folder of its own
release: signoff-to-fabric
	signoff run $(TO_FABRIC_CONFIG) -j $(SIGNOFF_JOBS) --release --out $(SIGNOFF_RUNS)/garcinia_ntt_to_fabric_release

release-spares: signoff-spares
	signoff run $(SPARES_CONFIG) -j $(SIGNOFF_JOBS) --release --out $(SIGNOFF_RUNS)/garcinia_ntt_spares_release
