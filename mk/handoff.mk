# Hand-off views of the routed block for the chip top

PYTHON     ?= python3
LAYOUT_DIR ?= build/layout

# The source database, the fixed layout of release 1.3;
# HANDOFF_DESIGN=12_spares, 11_error_clear and 10_recovered give the views
# of releases 1.2, 1.1 and 1.0
HANDOFF_DESIGN ?= 13_to_fabric
HANDOFF_DIR    ?= build/handoff

# A prefix reads the constraints of another grade, constraints/<prefix>views.sdc
# and constraints/<prefix><mode>.sdc (fast_ for the 1.6 GHz grade)
VIEW_SDC_PREFIX ?=
export VIEW_SDC_PREFIX

HANDOFF_SOURCE = $(LAYOUT_DIR)/$(HANDOFF_DESIGN)
HANDOFF_BASE   = $(HANDOFF_DIR)/garcinia_ntt
HANDOFF_SLOW   = $(addprefix $(HANDOFF_BASE),.v .lef _ss.spef _ss.lib)
HANDOFF_FAST   = $(addprefix $(HANDOFF_BASE),_ff.spef _ff.lib)
HANDOFF_SDC    = $(addprefix $(HANDOFF_BASE),_func.sdc _shift.sdc)
HANDOFF_VIEWS  = $(HANDOFF_BASE).gds $(HANDOFF_SLOW) $(HANDOFF_FAST) $(HANDOFF_SDC)

.PHONY: handoff check-views view-figures

handoff: check-views

# Keys
$(HANDOFF_DIR)/views.key: $(HANDOFF_SOURCE).odb flow/views.tcl flow/views_sdc.tcl flow/setup.tcl \
  $(SDC_678) $(if $(VIEW_SDC_PREFIX),$(wildcard constraints/$(VIEW_SDC_PREFIX)*.sdc)) FORCE
	$(call update_key,$(LAYOUT))

# The GDS is streamed from the DEF that the stage writes beside its
# database, so the database's content stands for both.
$(HANDOFF_DIR)/gds.key: $(HANDOFF_SOURCE).odb flow/gds.py FORCE
	$(call update_key,$(PYTHON))

# Layout sessions
define run_views
	@mkdir -p $(HANDOFF_DIR)/logs
	@echo "hand-off views, $(1)"
	@HANDOFF_DESIGN=$(HANDOFF_DESIGN) HANDOFF_DIR=$(HANDOFF_DIR) $(2) $(LAYOUT) flow/$(3).tcl \
	  > $(HANDOFF_DIR)/logs/$(1).log 2>&1 || { tail -n 30 $(HANDOFF_DIR)/logs/$(1).log; exit 1; }
endef

$(HANDOFF_SLOW) &: $(HANDOFF_DIR)/views.key
	$(call run_views,slow,VIEW_CORNER=slow,views)

$(HANDOFF_FAST) &: $(HANDOFF_DIR)/views.key
	$(call run_views,fast,VIEW_CORNER=fast,views)

$(HANDOFF_BASE)_%.sdc: $(HANDOFF_DIR)/views.key $(HANDOFF_BASE)_ss.spef
	$(call run_views,$*,VIEW_MODE=$*,views_sdc)

$(HANDOFF_BASE).gds: $(HANDOFF_DIR)/gds.key
	@mkdir -p $(HANDOFF_DIR)/logs
	@echo "hand-off GDS"
	@$(PYTHON) flow/gds.py $(HANDOFF_SOURCE).def $@ > $(HANDOFF_DIR)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_DIR)/logs/gds.log; exit 1; }

# Views against each other
check-views: $(HANDOFF_VIEWS)
	$(PYTHON) flow/check_views.py --netlist $(HANDOFF_BASE).v --lef $(HANDOFF_BASE).lef \
	  --def $(HANDOFF_SOURCE).def --slow $(HANDOFF_BASE)_ss.lib --fast $(HANDOFF_BASE)_ff.lib

# Main figures of the timing models, as the integration notes tabulate them
view-figures: $(HANDOFF_BASE)_ss.lib $(HANDOFF_BASE)_ff.lib
	$(PYTHON) -B flow/view_figures.py $^
