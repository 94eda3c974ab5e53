# Release 1.3: the to_fabric fix in metal on the spare layout (13_to_fabric)
#
# The stage moves the pins of the fix map in the database of 12_spares,
# trims the wiring that led to pins that left their nets, routes the new
# branches and made nets alone in a scratch database read from DEF with
# every other wire held, splices that wiring into the trimmed DEF and reads
# the result back as 13_to_fabric. No cell is added, removed or moved.
#
# TF_ROUTE_LAYERS bounds the new wiring, and TF_TOP_LAYER is the highest
# layer, metal or via, that the fix may change at all, new or removed. The
# trims of the tie nets reach M4 and V3, so the fix changes M2 to M4 and V1
# to V3 (build/layout/reports/13_to_fabric_layers.rpt). The fix map puts
# each new flip-flop in front of a chain flop whose scan input net is wired
# no higher than M4, because a branch that joins an M5 wire brings a new V4
# via and changes the M5 mask.

PYTHON     ?= python3
LAYOUT_DIR ?= build/layout

TF_STAGE_MAP    ?= $(FIX_MAP)
TF_STAGE        := $(TF_DIR)/stage
TF_ROUTE_LAYERS ?= M2-M4
TF_TOP_LAYER    ?= M4
TF_TECH_LEF     := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
TF_SPLICE_ARGS   = --map $(TF_STAGE_MAP) --pins $(TF_STAGE)/pins.txt --lef $(TF_TECH_LEF)
TF_TIMING_RUNS  := 12_spares.func 12_spares.shift 13_to_fabric.func 13_to_fabric.shift

.PHONY: to-fabric

to-fabric: $(LAYOUT_DIR)/13_to_fabric.odb

$(LAYOUT_DIR)/13_to_fabric.key: $(LAYOUT_DIR)/12_spares.def $(LAYOUT_DIR)/12_spares.spef $(TF_STAGE_MAP) \
		$(SPARE_DIR)/spares.tcl $(TF_SDC) flow/setup.tcl flow/fix_list.py flow/eco_to_fabric.tcl \
		flow/splice_fix.py flow/fix_route.tcl flow/fix_finish.tcl flow/fix_timing.tcl flow/eco_windows.py \
		flow/vt_mix.py flow/fix_chains.py tools/layout_hooks.tcl FORCE
	$(call update_key,$(THREADS) $(LAYOUT) $(TF_ROUTE_LAYERS) $(TF_TOP_LAYER))

$(LAYOUT_DIR)/13_to_fabric.odb: export TF_FIX_LIST = $(TF_STAGE)/fix_map.tcl
$(LAYOUT_DIR)/13_to_fabric.odb: export TF_PIN_SHAPES = $(TF_STAGE)/pins.txt
$(LAYOUT_DIR)/13_to_fabric.odb: export TF_ROUTE_LAYERS := $(TF_ROUTE_LAYERS)
$(LAYOUT_DIR)/13_to_fabric.odb: export SPARE_LIST = $(SPARE_DIR)/spares.tcl
$(LAYOUT_DIR)/13_to_fabric.odb: $(LAYOUT_DIR)/13_to_fabric.key
	@mkdir -p $(TF_STAGE) $(LAYOUT_DIR)/logs $(LAYOUT_DIR)/reports
	$(PYTHON) -B flow/fix_list.py $(TF_STAGE_MAP) --tcl $(TF_STAGE)/fix_map.tcl --nets $(TF_STAGE)/nets.txt
	@echo "layout to_fabric, connections of the fix map"
	@$(LAYOUT) flow/eco_to_fabric.tcl > $(LAYOUT_DIR)/logs/13_to_fabric_edited.log 2>&1 \
	  || { tail -n 30 $(LAYOUT_DIR)/logs/13_to_fabric_edited.log; exit 1; }
	$(PYTHON) -B flow/splice_fix.py trim $(LAYOUT_DIR)/13_to_fabric_edited.def $(LAYOUT_DIR)/13_to_fabric_trimmed.def \
	  $(TF_SPLICE_ARGS)
	@echo "layout to_fabric, branches and made nets routed with every other wire held"
	@$(LAYOUT) flow/fix_route.tcl > $(LAYOUT_DIR)/logs/13_to_fabric_scratch.log 2>&1 \
	  || { tail -n 30 $(LAYOUT_DIR)/logs/13_to_fabric_scratch.log; exit 1; }
	$(PYTHON) -B flow/splice_fix.py splice $(LAYOUT_DIR)/13_to_fabric_trimmed.def $(LAYOUT_DIR)/13_to_fabric_scratch.def \
	  $(LAYOUT_DIR)/13_to_fabric_spliced.def --layers $(TF_ROUTE_LAYERS) $(TF_SPLICE_ARGS)
	@echo "layout to_fabric, database, parasitics, wiring and DRC checks"
	@$(LAYOUT) flow/fix_finish.tcl > $(LAYOUT_DIR)/logs/13_to_fabric.log 2>&1 \
	  || { tail -n 30 $(LAYOUT_DIR)/logs/13_to_fabric.log; exit 1; }
	@$(PYTHON) flow/vt_mix.py $(LAYOUT_DIR)/13_to_fabric.def > $(LAYOUT_DIR)/reports/13_to_fabric.vt.rpt
	@cat $(LAYOUT_DIR)/reports/13_to_fabric.vt.rpt
	@echo "layout to_fabric, timing of both modes against 12_spares"
	@for run in $(TF_TIMING_RUNS); do \
	  TF_TIMING_DESIGN=$${run%.*} TF_MODE=$${run#*.} $(LAYOUT) flow/fix_timing.tcl \
	    > $(LAYOUT_DIR)/logs/13_to_fabric_timing_$$run.log 2>&1 \
	    || { tail -n 30 $(LAYOUT_DIR)/logs/13_to_fabric_timing_$$run.log; exit 1; }; \
	done
	cat $(LAYOUT_DIR)/reports/13_to_fabric_fix_paths_func.rpt $(LAYOUT_DIR)/reports/13_to_fabric_fix_paths_shift.rpt \
	  > $(LAYOUT_DIR)/reports/13_to_fabric_fix_paths.rpt
	@cat $(LAYOUT_DIR)/reports/13_to_fabric.rpt

# The wiring diff names exactly the nets of the fix map
	$(PYTHON) -B flow/eco_windows.py $(LAYOUT_DIR)/12_spares.def $(LAYOUT_DIR)/13_to_fabric.def \
	  --nets $(TF_STAGE)/rewired.txt --windows $(TF_STAGE)/changed.txt
	@grep -v '^#' $(TF_STAGE)/rewired.txt | LC_ALL=C sort | diff - $(TF_STAGE)/nets.txt \
	  || { echo "the rewired nets (<) differ from those of the fix map (>)"; rm -f $@; exit 1; }
	$(PYTHON) -B flow/splice_fix.py layers $(LAYOUT_DIR)/12_spares.def $(LAYOUT_DIR)/13_to_fabric.def \
	  --top-layer $(TF_TOP_LAYER) --report $(LAYOUT_DIR)/reports/13_to_fabric_layers.rpt $(TF_SPLICE_ARGS) \
	  || { rm -f $@; exit 1; }

# Chains of the fixed netlist, in the format of the placement stage's report
	@test -f flow/fix_chains.py || { echo "flow/fix_chains.py is missing, so 13_to_fabric has no chain report"; \
	  rm -f $@; exit 1; }
	$(PYTHON) -B flow/fix_chains.py $(LAYOUT_DIR)/13_to_fabric.v $(LAYOUT_DIR)/reports/scan_chains.rpt $(TF_STAGE_MAP) \
	  $(LAYOUT_DIR)/reports/13_to_fabric_chains.rpt || { rm -f $@; exit 1; }

$(LAYOUT_DIR)/13_to_fabric.def $(LAYOUT_DIR)/13_to_fabric.v $(LAYOUT_DIR)/13_to_fabric.spef: $(LAYOUT_DIR)/13_to_fabric.odb ;
