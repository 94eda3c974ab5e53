# Release 2.0: the 1.6 GHz grade (625 ps at SS) of release 1.3, in the same
# outline
#
# The grade's RTL is release 1.3's patched copy with the patches in
# grade/fast applied on top, under build/fast/src, synthesized with the
# grade's constraints (constraints/fast_*.sdc). Its layout runs the same stage
# scripts as the 678 ps design, in build/fast/layout, with the outline fixed
# to the 678 ps design's die and core. rtl/, eco/ and the 678 ps databases
# stay as they are.

PYTHON ?= python3

FAST_DIR      := build/fast
FAST_SRC      := $(FAST_DIR)/src
FAST_SYNTH    := $(FAST_DIR)/synth
FAST_LAYOUT   := $(FAST_DIR)/layout
FAST_PATCHES  := $(sort $(wildcard grade/fast/*.patch))
# Release 1.1's and 1.3's patches, named here since mk/to_fabric.mk is read
# after this file
FAST_BASE_PATCHES := $(sort $(wildcard eco/error_clear/*.patch)) $(sort $(wildcard eco/to_fabric/*.patch))
FAST_SDC      := $(wildcard constraints/fast_*.sdc)
# This file is read before the Makefile sets RTL_FILES and SDC_FILES
FAST_RTL      := $(filter %.sv %.v,$(shell cat rtl/files.f 2>/dev/null))
FAST_INPUTS   := design.json rtl/files.f $(FAST_RTL) $(wildcard sim/*.sv) tb/files.f $(wildcard tb/*.sv) \
	$(SDC_678) $(FAST_SDC) $(wildcard tools/*) $(FAST_BASE_PATCHES) $(FAST_PATCHES) \
	$(wildcard model/*.py)

# The outline of the 678 ps design (1_floorplan of build/layout, derived
# there from the netlist at 62%): die and core in um
FAST_DIE_AREA  := 0 0 274.59 212.22
FAST_CORE_AREA := 2.16 2.16 272.43 210.06

.PHONY: fast-src fast-synth fast-trial

fast-src: $(FAST_SRC)/rtl/files.f
fast-synth: $(FAST_SYNTH)/garcinia_ntt.v

# Patched copy: release 1.1's and 1.3's patches, then the grade's
$(FAST_DIR)/src.key: $(FAST_INPUTS) FORCE
	$(call update_key,patch -p1)

$(FAST_SRC)/rtl/files.f: $(FAST_DIR)/src.key
	rm -rf $(FAST_SRC)
	mkdir -p $(FAST_SRC)
	cp -r rtl tb sim constraints tools model $(FAST_SRC)/
	for patch in $(FAST_BASE_PATCHES) $(FAST_PATCHES); do patch -s -p1 -d $(FAST_SRC) < $$patch || exit 1; done
	touch $@

# Synthesis of the copy with the grade's functional constraints. Its key
# holds what synthesis reads, so a testbench patch leaves it alone.
FAST_SYNTH_INPUTS := rtl/files.f $(FAST_RTL) $(SDC_678) $(FAST_SDC) $(wildcard tools/*) \
	$(filter %/rtl.patch,$(FAST_BASE_PATCHES) $(FAST_PATCHES))

# The output register holds its word through a multiplexer on the free clock
# (out_ready arrives too late for a gate's enable), and the multipliers'
# stages, the trial's worst class, get synthesis's longer effort.
FAST_CLOCK_GATE_EXCEPT := u_emitter.out_data*
FAST_SYNTH_EFFORT      := high

$(FAST_SYNTH)/synth.key: $(FAST_SYNTH_INPUTS) FORCE
	$(call update_key,$(SYNTHESIZE) $(FAST_CLOCK_GATE_EXCEPT) $(FAST_SYNTH_EFFORT))

$(FAST_SYNTH)/garcinia_ntt.v: $(FAST_SYNTH)/synth.key | $(FAST_SRC)/rtl/files.f
	mkdir -p $(FAST_SYNTH)
	cd $(FAST_SRC) && CLOCK_GATE_EXCEPT="$(FAST_CLOCK_GATE_EXCEPT)" SYNTH_EFFORT=$(FAST_SYNTH_EFFORT) $(SYNTHESIZE) $(CURDIR)/$(FAST_SYNTH) constraints/fast_func.sdc > $(CURDIR)/$(FAST_SYNTH)/synth.log 2>&1 \
	  || { tail -n 20 $(CURDIR)/$(FAST_SYNTH)/synth.log; exit 1; }

# Layout: the 678 ps stages in a make of their own, on the grade's netlist,
# constraints and build folder, with the outline fixed
# Spares are placed on the Vt-recovered database, since the grade has no
# error clear stage.
FAST_LAYOUT_VARS = LAYOUT_DIR=$(FAST_LAYOUT) NETLIST=$(FAST_SYNTH)/garcinia_ntt.v SDC=constraints/fast_flow.sdc \
	DIE_AREA="$(FAST_DIE_AREA)" CORE_AREA="$(FAST_CORE_AREA)" SPARE_BASE=10_recovered SPARE_DIR=$(FAST_DIR)/spares \
	SPARE_PLAN=grade/fast/spare_plan.json

FAST_STAGES := floorplan place cts route eco gds recover recovered-gds spares spares-gds
.PHONY: $(addprefix fast-,$(FAST_STAGES))

$(addprefix fast-,$(FAST_STAGES)): fast-%: $(FAST_SYNTH)/garcinia_ntt.v
	$(MAKE) --no-print-directory $(FAST_LAYOUT_VARS) $*

# Every stage of the grade's layout in one make, so that no stage runs twice
.PHONY: fast-layout
fast-layout: $(FAST_SYNTH)/garcinia_ntt.v
	$(MAKE) --no-print-directory $(FAST_LAYOUT_VARS) recover recovered-gds spares spares-gds

# Trial timing of the placed and clock-tree database with propagated clocks:
# every failing endpoint at SS, sorted into the classes of flow/path_classes.py
FAST_TRIAL_STAGE ?= 5_cts

fast-trial: fast-cts
	@mkdir -p $(FAST_LAYOUT)/reports $(FAST_LAYOUT)/logs
	LAYOUT_DIR=$(FAST_LAYOUT) TRIAL_STAGE=$(FAST_TRIAL_STAGE) SDC=constraints/fast_func.sdc \
	  PYTHON=$(PYTHON) $(LAYOUT) flow/trial_paths.tcl > $(FAST_LAYOUT)/logs/trial_$(FAST_TRIAL_STAGE).log 2>&1 \
	  || { tail -n 20 $(FAST_LAYOUT)/logs/trial_$(FAST_TRIAL_STAGE).log; exit 1; }
	cat $(FAST_LAYOUT)/reports/trial_$(FAST_TRIAL_STAGE).rpt $(FAST_LAYOUT)/reports/trial_$(FAST_TRIAL_STAGE)_classes.rpt

# Early sign-off on the grade's placed DEF, and the function checks of its
# configuration. The grade's RTL is frozen since its first whole sign-off
# run called for no change, so coverage is among them.
FAST_CONFIG ?= signoff/garcinia_ntt_fast.toml

.PHONY: fast-early function-checks-fast
fast-early: fast-place
	signoff run $(FAST_CONFIG) --early $(FAST_LAYOUT)/4_place.def --out build/signoff/fast-early

function-checks-fast: fast-src
	signoff run $(FAST_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci-function-fast

# Slack gates of the grade's stages through the timing ECO, under its own
# sign-off items
.PHONY: fast-stage-gates fast-recover-gate
fast-stage-gates fast-recover-gate: fast-%: $(FAST_SYNTH)/garcinia_ntt.v
	$(MAKE) --no-print-directory $(FAST_LAYOUT_VARS) GATE_DESIGN=garcinia_ntt_fast $*

# CI's checks of the grade's placed database, which read its files only, so
# that they can run beside the stages that follow
.PHONY: ci-fast-placed
ci-fast-placed:
	$(PYTHON) flow/check_floorplan.py $(FAST_LAYOUT)/1_floorplan.def $(FAST_LAYOUT)/4_place.def
	signoff run $(FAST_CONFIG) --early $(FAST_LAYOUT)/4_place.def --out build/signoff/fast-early

# Pictures of the grade: placement, spares, clock tree and SRAM data wiring
.PHONY: fast-pictures
fast-pictures:
	@mkdir -p runs/fast build/fast/pictures
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $(FAST_LAYOUT))/4_place.def PICTURE=$(CURDIR)/runs/fast/placed.png \
	  $(VIEWER) -exit flow/picture.tcl > build/fast/pictures/placed.log 2>&1 && test -s runs/fast/placed.png \
	  || { tail -n 20 build/fast/pictures/placed.log; exit 1; }
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $(FAST_LAYOUT))/12_spares.def PICTURE=$(CURDIR)/runs/fast/spares.png \
	  PICTURE_EXCLUDE='stage_one_(west|east)\[' $(VIEWER) -exit flow/picture_spares.tcl > build/fast/pictures/spares.log 2>&1 \
	  && test -s runs/fast/spares.png || { tail -n 20 build/fast/pictures/spares.log; exit 1; }
	$(MAKE) --no-print-directory routed-picture clock-picture LAYOUT_DIR=$(FAST_LAYOUT) \
	  PICTURE_DESIGN=$(FAST_FINAL) PICTURE_DIR=runs/fast PICTURE_LOGS=build/fast/pictures
