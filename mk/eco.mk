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
	$(SDC_FILES) $(wildcard tools/*) $(ECO_PATCHES)

.PHONY: eco-src eco-synth eco-bench

eco-src: $(ECO_SRC)/rtl/files.f
eco-synth: $(ECO_SYNTH)/garcinia_ntt.v

# Patched copy
# The copy holds what synthesis and the benches read, laid out as in the
# project, so that both run in it unchanged.
$(ECO_DIR)/src.key: $(ECO_INPUTS) FORCE
	$(call update_key,patch -p1)

$(ECO_SRC)/rtl/files.f: $(ECO_DIR)/src.key
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb sim constraints tools $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

# The testbench runs in the simulator, in the copy's folder
eco-bench: $(ECO_SRC)/rtl/files.f
	cd $(ECO_SRC) && $(MAKE) --no-print-directory -f $(CURDIR)/mk/bench.mk -f tools/tools.mk bench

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
	cd $(ECO_SRC) && $(EQUIVALENCE) $(CURDIR)/$(LAYOUT_DIR)/11_error_clear.v $(CURDIR)/$(ECO_SYNTH)/hints \
	  $(CURDIR)/build/equivalence-error-clear

# Vt mix, TT leakage and slack of the ECO against release 1.0, with the Vt
# targets and closed timing; slack comes from each sign-off report made from
# the same DEF, and from the stage reports otherwise.
SIGNOFF_ERROR_CLEAR ?= build/signoff/garcinia_ntt_error_clear/report.json

.PHONY: vt-report-error-clear
vt-report-error-clear: $(LAYOUT_DIR)/11_error_clear.odb
	$(PYTHON) -B flow/vt_report.py $(LAYOUT_DIR)/10_recovered.def $(LAYOUT_DIR)/11_error_clear.def --eco \
	  --flow-before $(LAYOUT_DIR)/reports/10_recovered.rpt --flow-after $(LAYOUT_DIR)/reports/11_error_clear.rpt \
	  --signoff-before $(SIGNOFF_AFTER) --signoff-after $(SIGNOFF_ERROR_CLEAR) \
	  -o $(LAYOUT_DIR)/reports/vt_report_error_clear.rst

# Pictures of the ECO's area before and after, marked cells in colour. The
# area is the box of the new cells with 5 um round it.
.PHONY: eco-pictures
eco-pictures: runs/eco_before.png runs/eco_after.png

ECO_AREA_SCRIPT = import re,sys; d=open(sys.argv[1]).read(); \
	p=[(int(a)/1000,int(b)/1000) for a,b in re.findall(r"- eco_error_clear_cell_\d+ \S+ .*?PLACED \( (\d+) (\d+) \)",d)]; \
	print(min(x for x,_ in p)-5, min(y for _,y in p)-5, max(x for x,_ in p)+5, max(y for _,y in p)+5)

define eco_picture
	@mkdir -p build/pictures
	@rm -f $@
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $(1)) PICTURE=$(abspath $@) \
	  PICTURE_AREA="$$($(PYTHON) -c '$(ECO_AREA_SCRIPT)' $(LAYOUT_DIR)/11_error_clear.def)" \
	  PICTURE_MARK="$(2)" PICTURE_COLOUR=$(3) PICTURE_TITLE="$(4)" \
	  $(VIEWER) -exit flow/picture_eco.tcl > build/pictures/$(basename $(notdir $@)).log 2>&1 \
	  && test -s $@ || { tail -n 20 build/pictures/$(basename $(notdir $@)).log; rm -f $@; exit 1; }
endef

runs/eco_before.png: flow/picture_eco.tcl FORCE
	$(call eco_picture,$(LAYOUT_DIR)/10_recovered.def,$$(sed -n '/^cells removed/,$$p' $(ECO_DIR)/patch.rpt | awk 'NR>1{print $$1}'),1,10_recovered: cells that the ECO removes)

runs/eco_after.png: flow/picture_eco.tcl FORCE
	$(call eco_picture,$(LAYOUT_DIR)/11_error_clear.def,$$(grep -o 'eco_error_clear_cell_[0-9]*' $(LAYOUT_DIR)/11_error_clear.def | sort -u),0,11_error_clear: cells that the ECO adds)

eco-gate-error-clear: $(LAYOUT_DIR)/11_error_clear.odb
	$(SLACK_GATE) error_clear $(LAYOUT_DIR)/reports/11_error_clear.rpt
