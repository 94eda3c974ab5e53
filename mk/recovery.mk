# Vt recovery on the routed database, its GDS and the Vt and leakage report

PYTHON     ?= python3
LAYOUT_DIR ?= build/layout

RECOVERY_INPUTS = $(LAYOUT_DIR)/9_eco.def $(LAYOUT_DIR)/9_eco.spef
SIGNOFF_BEFORE ?= build/signoff/garcinia_ntt/report.json
SIGNOFF_AFTER  ?= build/signoff/garcinia_ntt_recovered/report.json

.PHONY: recover recovered-gds vt-report

recover: $(LAYOUT_DIR)/10_recovered.odb
recovered-gds: $(LAYOUT_DIR)/recovered.gds

# The stage reads the ECO database with its SPEF, which the ECO writes beside it
$(RECOVERY_INPUTS): $(LAYOUT_DIR)/9_eco.odb ;

# Keyed on the content of the ECO's DEF and SPEF rather than on its key, so
# that a copy of the ECO's files in another folder is taken as it is.
$(LAYOUT_DIR)/10_recovered.key: $(RECOVERY_INPUTS) $(SDC_678) $(SDC) flow/setup.tcl flow/vt_recovery.tcl \
		flow/check_flavours.py FORCE
	$(call update_key,$(THREADS) $(LAYOUT))

$(LAYOUT_DIR)/10_recovered.odb: $(LAYOUT_DIR)/10_recovered.key
	$(call run_stage,vt_recovery,10_recovered)
	@cat $(LAYOUT_DIR)/reports/10_recovered.rpt
	$(PYTHON) flow/check_flavours.py $(LAYOUT_DIR)/9_eco.def $(LAYOUT_DIR)/10_recovered.def

$(LAYOUT_DIR)/recovered_gds.key: $(LAYOUT_DIR)/10_recovered.key flow/gds.py FORCE
	$(call update_key,$(PYTHON))

$(LAYOUT_DIR)/recovered.gds: $(LAYOUT_DIR)/recovered_gds.key | $(LAYOUT_DIR)/10_recovered.odb
	@mkdir -p $(LAYOUT_DIR)/logs
	$(PYTHON) flow/gds.py $(LAYOUT_DIR)/10_recovered.def $@ > $(LAYOUT_DIR)/logs/recovered_gds.log 2>&1 \
	  || { tail -n 20 $(LAYOUT_DIR)/logs/recovered_gds.log; exit 1; }

# Slack comes from each sign-off report.json that was made from the same DEF,
# and from the stage reports otherwise. The report fails on a missed target.
vt-report: $(LAYOUT_DIR)/10_recovered.odb
	$(PYTHON) -B flow/vt_report.py $(LAYOUT_DIR)/9_eco.def $(LAYOUT_DIR)/10_recovered.def \
	  --flow-before $(LAYOUT_DIR)/reports/9_eco.rpt --flow-after $(LAYOUT_DIR)/reports/10_recovered.rpt \
	  --signoff-before $(SIGNOFF_BEFORE) --signoff-after $(SIGNOFF_AFTER) \
	  -o $(LAYOUT_DIR)/reports/vt_report.rst
