# Release 1.3: destination bit for the final pass, as a metal-only fix with
# the spares of release 1.2
#
# The patches in eco/to_fabric are applied to a copy of release 1.1's
# patched copy, under build/eco/to_fabric/src, which is synthesized on its
# own. Release 1.0's and 1.1's sources and patches stay as they are.

PYTHON     ?= python3
LAYOUT_DIR ?= build/layout

TF_DIR     := build/eco/to_fabric
TF_SRC     := $(TF_DIR)/src
TF_SYNTH   := $(TF_DIR)/synth
TF_PATCHES := $(sort $(wildcard eco/to_fabric/*.patch))
# This file is read before the Makefile sets RTL_FILES and SDC_FILES
TF_RTL     := $(filter %.sv %.v,$(shell cat rtl/files.f 2>/dev/null))
TF_SDC     := $(SDC_678)
TF_INPUTS  := $(ECO_INPUTS) $(TF_RTL) $(TF_SDC) $(TF_PATCHES) $(wildcard model/*.py)

.PHONY: to-fabric-src to-fabric-synth to-fabric-bench

to-fabric-src: $(TF_SRC)/rtl/files.f
to-fabric-synth: $(TF_SYNTH)/garcinia_ntt.v

# Patched copy: release 1.1's patches first, then this release's
$(TF_DIR)/src.key: $(TF_INPUTS) FORCE
	$(call update_key,patch -p1)

$(TF_SRC)/rtl/files.f: $(TF_DIR)/src.key
	rm -rf $(TF_SRC)
	mkdir -p $(TF_SRC)
	cp -r rtl tb sim constraints tools model $(TF_SRC)/
	for patch in $(ECO_PATCHES) $(TF_PATCHES); do patch -s -p1 -d $(TF_SRC) < $$patch || exit 1; done
	touch $@

# The testbench runs in the simulator, in the copy's folder
to-fabric-bench: $(TF_SRC)/rtl/files.f
	cd $(TF_SRC) && $(MAKE) --no-print-directory -f $(CURDIR)/mk/bench.mk -f tools/tools.mk bench

# Synthesis of the copy, with the same script and constraints as release 1.0.
# Its key holds what synthesis reads, so a testbench patch leaves it alone.
TF_SYNTH_INPUTS := rtl/files.f $(TF_RTL) $(TF_SDC) $(wildcard tools/*) $(filter %/rtl.patch,$(ECO_PATCHES) $(TF_PATCHES))

$(TF_SYNTH)/synth.key: $(TF_SYNTH_INPUTS) FORCE
	$(call update_key,$(SYNTHESIZE))

$(TF_SYNTH)/garcinia_ntt.v: $(TF_SYNTH)/synth.key | $(TF_SRC)/rtl/files.f
	mkdir -p $(TF_SYNTH)
	cd $(TF_SRC) && $(SYNTHESIZE) $(CURDIR)/$(TF_SYNTH) constraints/func.sdc > $(CURDIR)/$(TF_SYNTH)/synth.log 2>&1 \
	  || { tail -n 20 $(CURDIR)/$(TF_SYNTH)/synth.log; exit 1; }

# Fix map
# flow/fix_map.py compares the copy's netlist with the routed one of
# 12_spares and maps the difference onto unused spares. The map is
# committed; make fix-map regenerates it and fails if it differs.
FIX_MAP := eco/to_fabric/fix_map.json
FIX_MAP_INPUTS := $(LAYOUT_DIR)/12_spares.v $(LAYOUT_DIR)/12_spares.def $(SPARE_DIR)/spare_map.csv $(SPARE_PLAN) \
	$(LAYOUT_DIR)/reports/scan_chains.rpt $(TF_SYNTH)/garcinia_ntt.v flow/fix_map.py flow/eco_patch.py \
	flow/spare_plan.py flow/defread.py tests/netlist/netlist.py tests/scan/scan_chains.py

.PHONY: fix-map fix-map-update

$(TF_DIR)/fix_map.key: $(FIX_MAP_INPUTS) FORCE
	$(call update_key,$(PYTHON))

$(TF_DIR)/fix_map.json: $(TF_DIR)/fix_map.key
	$(PYTHON) -B flow/fix_map.py $(LAYOUT_DIR)/12_spares.v $(TF_SYNTH)/garcinia_ntt.v $(LAYOUT_DIR)/12_spares.def \
	  --spare-map $(SPARE_DIR)/spare_map.csv --plan $(SPARE_PLAN) --chains $(LAYOUT_DIR)/reports/scan_chains.rpt \
	  --lib-dir $(FLOW_HOME)/platforms/asap7/lib/NLDM -o $@.new > $(TF_DIR)/fix_map.rpt
	mv $@.new $@
	cat $(TF_DIR)/fix_map.rpt

fix-map: $(TF_DIR)/fix_map.json
	@cmp -s $< $(FIX_MAP) || { echo "the committed fix map differs from $<: make fix-map-update"; exit 1; }
	@echo "fix map: $(FIX_MAP) is current"

fix-map-update: $(TF_DIR)/fix_map.json
	cp $< $(FIX_MAP)

# GDS of the fixed layout, streamed as the others are
$(LAYOUT_DIR)/to_fabric_gds.key: $(LAYOUT_DIR)/13_to_fabric.key flow/gds.py FORCE
	$(call update_key,$(PYTHON))

$(LAYOUT_DIR)/to_fabric.gds: $(LAYOUT_DIR)/to_fabric_gds.key | $(LAYOUT_DIR)/13_to_fabric.odb
	@mkdir -p $(LAYOUT_DIR)/logs
	$(PYTHON) flow/gds.py $(LAYOUT_DIR)/13_to_fabric.def $@ > $(LAYOUT_DIR)/logs/to_fabric_gds.log 2>&1 \
	  || { tail -n 20 $(LAYOUT_DIR)/logs/to_fabric_gds.log; exit 1; }

.PHONY: to-fabric-gds equivalence-to-fabric
to-fabric-gds: $(LAYOUT_DIR)/to_fabric.gds

# The fixed netlist against the copy's RTL, from the copy's folder. The
# checker pairs registers by name, and a spare flip-flop keeps its spare
# name, so it reads a copy in which the fix map's spares carry the names of
# their registers; cells and nets are the same.
equivalence-to-fabric: $(LAYOUT_DIR)/13_to_fabric.odb $(TF_SYNTH)/garcinia_ntt.v
	@mkdir -p build/equivalence-to-fabric
	$(PYTHON) -B flow/fix_names.py $(LAYOUT_DIR)/13_to_fabric.v $(FIX_MAP) build/equivalence-to-fabric/named.v
	cd $(TF_SRC) && $(EQUIVALENCE) $(CURDIR)/build/equivalence-to-fabric/named.v $(CURDIR)/$(TF_SYNTH)/hints \
	  $(CURDIR)/build/equivalence-to-fabric/work

# Picture of the used spares and the fix's wiring over the placement
.PHONY: to-fabric-picture
to-fabric-picture: runs/to_fabric.png

runs/to_fabric.png: flow/picture_fix.tcl $(FIX_MAP) FORCE
	@mkdir -p build/pictures
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $(LAYOUT_DIR))/13_to_fabric.def PICTURE=$(abspath $@) \
	  PICTURE_FIX=$(abspath $(TF_DIR))/stage/fix_map.tcl \
	  $(VIEWER) -exit flow/picture_fix.tcl > build/pictures/to_fabric.log 2>&1 \
	  && test -s $@ || { tail -n 20 build/pictures/to_fabric.log; rm -f $@; exit 1; }
