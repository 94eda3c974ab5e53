# Release 1.2: spare cells in the error clear layout
#
# flow/spare_plan.py chooses the spares and their places on free sites from
# the routed netlist and DEF of 11_error_clear and eco/spares/plan.json. The
# stage places them, routes their tie nets alone in a scratch database with
# every other net held, splices that wiring into the placed DEF, and reads
# the result back as 12_spares.

PYTHON     ?= python3
LAYOUT_DIR ?= build/layout

SPARE_DIR  ?= build/eco/spares
# The routed stage that takes the spares (the grade has no error clear stage)
SPARE_BASE ?= 11_error_clear
export SPARE_BASE
SPARE_PLAN ?= eco/spares/plan.json
SPARE_LEFS  = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_R_1x_220121a.lef \
	asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_64x256.lef fakeram_256x128.lef)

.PHONY: spare-plan spares spares-gds equivalence-spares check-spares check-spares-faults \
	vt-report-spares spares-picture

spare-plan: $(SPARE_DIR)/spares.tcl
spares: $(LAYOUT_DIR)/12_spares.odb
spares-gds: $(LAYOUT_DIR)/spares.gds

# Slack of the listed registers, which the plan reports beside its budget
$(SPARE_DIR)/slack.key: $(LAYOUT_DIR)/$(SPARE_BASE).def $(LAYOUT_DIR)/$(SPARE_BASE).spef $(SDC_FILES) \
		flow/setup.tcl flow/spare_slack.tcl FORCE
	$(call update_key,$(THREADS) $(LAYOUT))

$(SPARE_DIR)/slack.txt: $(SPARE_DIR)/slack.key
	@mkdir -p $(SPARE_DIR)
	SLACK_DESIGN=$(SPARE_BASE) SLACK_LIST=$@.new $(LAYOUT) flow/spare_slack.tcl > $(SPARE_DIR)/slack.log 2>&1 \
	  || { tail -n 20 $(SPARE_DIR)/slack.log; exit 1; }
	mv $@.new $@

# Plan
$(SPARE_DIR)/plan.key: $(LAYOUT_DIR)/$(SPARE_BASE).v $(LAYOUT_DIR)/$(SPARE_BASE).def $(SPARE_DIR)/slack.txt \
		$(SPARE_PLAN) flow/spare_plan.py tests/netlist/netlist.py FORCE
	$(call update_key,$(PYTHON))

$(SPARE_DIR)/spares.tcl $(SPARE_DIR)/spare_map.csv &: $(SPARE_DIR)/plan.key
	$(PYTHON) -B flow/spare_plan.py $(LAYOUT_DIR)/$(SPARE_BASE).v $(LAYOUT_DIR)/$(SPARE_BASE).def \
	  --plan $(SPARE_PLAN) --lef $(SPARE_LEFS) --lib-dir $(FLOW_HOME)/platforms/asap7/lib/NLDM \
	  --slack $(SPARE_DIR)/slack.txt --tcl $(SPARE_DIR)/spares.tcl.new --map $(SPARE_DIR)/spare_map.csv.new \
	  > $(SPARE_DIR)/plan.rpt
	mv $(SPARE_DIR)/spares.tcl.new $(SPARE_DIR)/spares.tcl
	mv $(SPARE_DIR)/spare_map.csv.new $(SPARE_DIR)/spare_map.csv
	cat $(SPARE_DIR)/plan.rpt

# Stage
$(LAYOUT_DIR)/12_spares.key: $(LAYOUT_DIR)/$(SPARE_BASE).def $(LAYOUT_DIR)/$(SPARE_BASE).spef $(SPARE_DIR)/spares.tcl \
		$(SDC_FILES) flow/setup.tcl flow/eco_spares.tcl flow/spare_route.tcl flow/splice_nets.py \
		flow/spare_finish.tcl FORCE
	$(call update_key,$(THREADS) $(LAYOUT))

$(LAYOUT_DIR)/12_spares.odb: export SPARE_LIST = $(SPARE_DIR)/spares.tcl
$(LAYOUT_DIR)/12_spares.odb: $(LAYOUT_DIR)/12_spares.key
	@mkdir -p $(LAYOUT_DIR)/logs $(LAYOUT_DIR)/reports
	@echo "layout spares, placement and tie nets"
	@$(LAYOUT) flow/eco_spares.tcl > $(LAYOUT_DIR)/logs/12_spares_placed.log 2>&1 \
	  || { tail -n 30 $(LAYOUT_DIR)/logs/12_spares_placed.log; exit 1; }
	@echo "layout spares, tie nets routed with every other net held"
	@$(LAYOUT) flow/spare_route.tcl > $(LAYOUT_DIR)/logs/12_spares_scratch.log 2>&1 \
	  || { tail -n 30 $(LAYOUT_DIR)/logs/12_spares_scratch.log; exit 1; }
	$(PYTHON) -B flow/splice_nets.py $(LAYOUT_DIR)/12_spares_placed.def $(LAYOUT_DIR)/12_spares_scratch.def \
	  $(LAYOUT_DIR)/12_spares_spliced.def --prefix spare_
	$(call run_stage,spare_finish,12_spares)
	@cat $(LAYOUT_DIR)/reports/12_spares.rpt
	$(PYTHON) -B flow/eco_windows.py $(LAYOUT_DIR)/$(SPARE_BASE).def $(LAYOUT_DIR)/12_spares.def \
	  --nets $(SPARE_DIR)/rewired.txt --windows $(SPARE_DIR)/changed.txt
	@grep -v '^#' $(SPARE_DIR)/rewired.txt | grep -v '^spare_g[0-9]*_tie$$' \
	  && { echo "nets other than the tie nets were rewired"; rm -f $@; exit 1; } || true

$(LAYOUT_DIR)/12_spares.def $(LAYOUT_DIR)/12_spares.v $(LAYOUT_DIR)/12_spares.spef: $(LAYOUT_DIR)/12_spares.odb ;

# GDS, streamed as the others are
$(LAYOUT_DIR)/spares_gds.key: $(LAYOUT_DIR)/12_spares.key flow/gds.py FORCE
	$(call update_key,$(PYTHON))

$(LAYOUT_DIR)/spares.gds: $(LAYOUT_DIR)/spares_gds.key | $(LAYOUT_DIR)/12_spares.odb
	@mkdir -p $(LAYOUT_DIR)/logs
	$(PYTHON) flow/gds.py $(LAYOUT_DIR)/12_spares.def $@ > $(LAYOUT_DIR)/logs/spares_gds.log 2>&1 \
	  || { tail -n 20 $(LAYOUT_DIR)/logs/spares_gds.log; exit 1; }

# The routed netlist against the patched RTL of release 1.1
equivalence-spares: $(LAYOUT_DIR)/12_spares.odb $(ECO_SYNTH)/garcinia_ntt.v
	cd $(ECO_SRC) && $(EQUIVALENCE) $(CURDIR)/$(LAYOUT_DIR)/12_spares.v $(CURDIR)/$(ECO_SYNTH)/hints \
	  $(CURDIR)/build/equivalence-spares

# The floorplan and scan targets with the spares held to the plan, and the
# same checks failing on spares left off a tie net, loaded or moved
check-spares: $(LAYOUT_DIR)/12_spares.odb
	$(PYTHON) -B flow/check_floorplan.py $(LAYOUT_DIR)/1_floorplan.def $(LAYOUT_DIR)/12_spares.def \
	  --spares $(SPARE_PLAN) --spare-map $(SPARE_DIR)/spare_map.csv

check-spares-faults: $(LAYOUT_DIR)/12_spares.odb
	$(MAKE) build/checks/12_spares.v CHECK_LAYOUT=$(LAYOUT_DIR)/12_spares.odb
	$(PYTHON) -B tests/spares/bad_inputs.py $(LAYOUT_DIR)/12_spares.def build/checks/12_spares.v \
	  --floorplan $(LAYOUT_DIR)/1_floorplan.def --plan $(SPARE_PLAN) --map $(SPARE_DIR)/spare_map.csv \
	  --scratch $(SPARE_DIR)/bad_inputs

# Vt mix and TT leakage of release 1.2 against 1.1 and 1.0
SIGNOFF_SPARES ?= build/signoff/garcinia_ntt_spares/report.json

vt-report-spares: $(LAYOUT_DIR)/12_spares.odb
	$(PYTHON) -B flow/vt_report.py $(LAYOUT_DIR)/11_error_clear.def $(LAYOUT_DIR)/12_spares.def --spares \
	  --release-1-0 $(LAYOUT_DIR)/10_recovered.def \
	  --flow-before $(LAYOUT_DIR)/reports/11_error_clear.rpt --flow-after $(LAYOUT_DIR)/reports/12_spares.rpt \
	  --signoff-before $(SIGNOFF_ERROR_CLEAR) --signoff-after $(SIGNOFF_SPARES) \
	  -o $(LAYOUT_DIR)/reports/vt_report_spares.rst

# Picture of the spare groups over the placement
spares-picture: runs/spares.png

runs/spares.png: flow/picture_spares.tcl $(SPARE_DIR)/spare_map.csv FORCE
	@mkdir -p build/pictures
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $(LAYOUT_DIR))/12_spares.def PICTURE=$(abspath $@) \
	  $(VIEWER) -exit flow/picture_spares.tcl > build/pictures/spares.log 2>&1 \
	  && test -s $@ || { tail -n 20 build/pictures/spares.log; rm -f $@; exit 1; }
