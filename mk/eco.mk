# Release 1.1: error clear as a functional ECO on the released layout
#
# The sources of release 1.0 stay as they are. The patches in eco/error_clear
# are applied to a copy under build/eco/error_clear/src, which is synthesized
# on its own. flow/eco_error_clear.tcl carries the changed logic into the
# recovered database as 11_error_clear.

PYTHON     ?= python3
LAYOUT_DIR ?= build/layout

ECO_DIR     := build/eco/error_clear
ECO_SRC     := $(ECO_DIR)/src
ECO_SYNTH   := $(ECO_DIR)/synth
ECO_PATCHES := $(sort $(wildcard eco/error_clear/*.patch))
ECO_INPUTS  := design.json rtl/files.f $(RTL_FILES) $(wildcard sim/*.sv) tb/files.f $(wildcard tb/*.sv) \
	$(SDC_FILES) tools/synth.tcl $(ECO_PATCHES)

.PHONY: eco-src eco-synth eco-bench eco-bench-verilator

eco-src: $(ECO_SRC)/rtl/files.f
eco-synth: $(ECO_SYNTH)/garcinia_ntt.v

# Patched copy
# The copy holds what synthesis and the benches read, laid out as in the
# project, so that both run in it unchanged.
$(ECO_DIR)/src.key: $(ECO_INPUTS) FORCE
	$(call update_key,patch -p1)

$(ECO_SRC)/rtl/files.f: $(ECO_DIR)/src.key
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tools
	cp -r rtl tb sim constraints $(ECO_SRC)/
	cp tools/synth.tcl $(ECO_SRC)/tools/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

# Synthesis of the copy, with the same script and constraints as release 1.0
$(ECO_SYNTH)/synth.key: $(ECO_DIR)/src.key
	$(call update_key,$(SYNTHESIZE))

$(ECO_SYNTH)/garcinia_ntt.v: $(ECO_SYNTH)/synth.key | $(ECO_SRC)/rtl/files.f
	mkdir -p $(ECO_SYNTH)
	cd $(ECO_SRC) && $(SYNTHESIZE) $(CURDIR)/$(ECO_SYNTH) constraints/func.sdc > $(CURDIR)/$(ECO_SYNTH)/synth.log 2>&1 \
	  || { tail -n 20 $(CURDIR)/$(ECO_SYNTH)/synth.log; exit 1; }

# Patch
# The registers whose next state the RTL patch changes: the error flag, the
# queue count and in_ready, which follow the pop at the queue head, the read
# pointer behind its clock gate, and the class bit that marks a bad beat.
ECO_REGISTERS := 'u_ingress.in_error*' 'u_ingress.count*' 'u_ingress.in_ready*' 'u_ingress.read_slot*' \
	'u_ingress.g_entry*stored_class?2?*'

$(ECO_DIR)/patch.key: $(LAYOUT_DIR)/10_recovered.v $(LAYOUT_DIR)/10_recovered.def $(ECO_SYNTH)/garcinia_ntt.v \
		flow/eco_patch.py tests/netlist/netlist.py flow/defread.py FORCE
	$(call update_key,$(PYTHON) $(ECO_REGISTERS))

$(ECO_DIR)/patch.tcl: $(ECO_DIR)/patch.key
	$(PYTHON) -B flow/eco_patch.py $(LAYOUT_DIR)/10_recovered.v $(ECO_SYNTH)/garcinia_ntt.v \
	  $(LAYOUT_DIR)/10_recovered.def $@.new --prefix eco_error_clear --registers $(ECO_REGISTERS) \
	  > $(ECO_DIR)/patch.rpt
	mv $@.new $@
	cat $(ECO_DIR)/patch.rpt

$(LAYOUT_DIR)/10_recovered.v $(LAYOUT_DIR)/10_recovered.spef: $(LAYOUT_DIR)/10_recovered.odb ;

# ECO stage
$(LAYOUT_DIR)/11_error_clear.key: $(LAYOUT_DIR)/10_recovered.def $(LAYOUT_DIR)/10_recovered.spef $(ECO_DIR)/patch.tcl \
		$(SDC_FILES) flow/setup.tcl flow/eco_error_clear.tcl FORCE
	$(call update_key,$(THREADS) $(LAYOUT))

$(LAYOUT_DIR)/11_error_clear.odb: export ECO_PATCH = $(ECO_DIR)/patch.tcl
$(LAYOUT_DIR)/11_error_clear.odb: $(LAYOUT_DIR)/11_error_clear.key
	$(call run_stage,eco_error_clear,11_error_clear)
	@cat $(LAYOUT_DIR)/reports/11_error_clear.rpt

.PHONY: eco-patch eco-error-clear
eco-patch: $(ECO_DIR)/patch.tcl
eco-error-clear: $(LAYOUT_DIR)/11_error_clear.odb

$(LAYOUT_DIR)/11_error_clear.def $(LAYOUT_DIR)/11_error_clear.v $(LAYOUT_DIR)/11_error_clear.spef: \
	$(LAYOUT_DIR)/11_error_clear.odb ;

# GDS of the ECO layout, streamed as the others are
$(LAYOUT_DIR)/error_clear_gds.key: $(LAYOUT_DIR)/11_error_clear.key flow/gds.py FORCE
	$(call update_key,$(PYTHON))

$(LAYOUT_DIR)/error_clear.gds: $(LAYOUT_DIR)/error_clear_gds.key | $(LAYOUT_DIR)/11_error_clear.odb
	@mkdir -p $(LAYOUT_DIR)/logs
	$(PYTHON) flow/gds.py $(LAYOUT_DIR)/11_error_clear.def $@ > $(LAYOUT_DIR)/logs/error_clear_gds.log 2>&1 \
	  || { tail -n 20 $(LAYOUT_DIR)/logs/error_clear_gds.log; exit 1; }

.PHONY: error-clear-gds equivalence-error-clear eco-gate-error-clear
error-clear-gds: $(LAYOUT_DIR)/error_clear.gds

# The routed netlist against the patched RTL, from the copy's folder
equivalence-error-clear: $(LAYOUT_DIR)/11_error_clear.odb $(ECO_SYNTH)/garcinia_ntt.v
	cp tools/equivalence.tcl $(ECO_SRC)/tools/
	cd $(ECO_SRC) && $(EQUIVALENCE) $(CURDIR)/$(LAYOUT_DIR)/11_error_clear.v $(CURDIR)/$(ECO_SYNTH)/hints \
	  $(CURDIR)/build/equivalence-error-clear
