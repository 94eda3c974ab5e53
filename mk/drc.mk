# DRC over the whole die
#
# The drc check runs the deck on a draw of the die's windows, 124 of its 616,
# and --seed gives another draw. Each draw is a run of its own (--only drc, its
# own --out) that must pass; its windows are saved in a list and its clips,
# 1.4 GB a run, deleted. The record of the DRC windows in runs/ says how the
# seeds were chosen.
#
#   make drc-cover            the closed layout (9_eco, final.gds): DRC_SEEDS
#                             draw every window, and the check fails unless
#                             the lists take in all 616
#   make drc-cover-recovered  the recovered layout (10_recovered): the Vt
#                             recovery changes masters only, so its GDS differs
#                             from the closed one only inside the swapped cells;
#                             flow/changed_windows.py fails unless the DEFs are
#                             the same outside the masters, and lists the
#                             windows within 1 um of a swapped cell, which
#                             DRC_SEEDS_RECOVERED must draw. The other windows
#                             are those of drc-cover, which runs first.
#   make drc-cover-error-clear  the error clear ECO (11_error_clear):
#                             flow/eco_windows.py lists the windows within 1 um
#                             of an added, removed or resized cell or filler and
#                             of a wire of a net whose wiring changed, which
#                             DRC_SEEDS_ERROR_CLEAR must draw. The other windows
#                             draw the same shapes as in the recovered layout.
#   make drc-cover-spares     the spare cells (12_spares): the same for the
#                             windows within 1 um of a spare, a tie cell,
#                             changed fill or a tie net's wiring, which
#                             DRC_SEEDS_SPARES must draw.
#   make drc-cover-to-fabric  the metal fix (13_to_fabric, in
#                             mk/to_fabric_checks.mk): the same for the windows
#                             within 1 um of a wire of a net that the fix
#                             rewired, which DRC_SEEDS_TO_FABRIC must draw.

PYTHON     ?= python3
LAYOUT_DIR ?= build/layout

DRC_SEEDS ?= default 1 8 21 11 42 20 36 13 35 12 43 40 52 17 4 26 51 31 34 37 \
	18 2 14 95 10 89 110 28 126 88 144 6 66 102 187 115 149 196 199 233 72 105 107 \
	170 114 203 246 3 30 67 69 135 151 162 174 270 5003
DRC_SEEDS_RECOVERED ?= default 170 44 157 313 159 111 99 56 260 60 123 85 230 49 54 178
DRC_SEEDS_ERROR_CLEAR ?= default 218 172 125 32 228 267 42 83 226 107 11 14 38
DRC_SEEDS_SPARES ?= 16 142 178 41 22 299 69 203 36 87

DRC_NAME    ?= closed
DRC_CONFIG  ?= signoff/garcinia_ntt.toml
DRC_DEF     ?= $(LAYOUT_DIR)/9_eco.def
DRC_GDS     ?= $(LAYOUT_DIR)/final.gds
DRC_VARS    ?= -D layout=$(LAYOUT_DIR)
DRC_REQUIRE ?= --require-all
DRC_JOBS    ?= 4
DRC_OUT      = build/signoff/drc-$(DRC_NAME)

.PHONY: drc-cover drc-cover-recovered drc-cover-error-clear drc-cover-spares
.PRECIOUS: $(DRC_OUT)/%.key

drc-cover: $(foreach seed,$(DRC_SEEDS),$(DRC_OUT)/$(seed).txt)
	$(PYTHON) flow/drc_windows.py --map $(DRC_REQUIRE) $(DRC_DEF) $^

$(LAYOUT_DIR)/10_recovered.def: $(LAYOUT_DIR)/10_recovered.odb ;

# Keyed on the content of the layout and the configuration, not their dates
$(DRC_OUT)/%.key: $(DRC_GDS) $(DRC_DEF) $(DRC_CONFIG) signoff/garcinia_ntt.limits.toml FORCE
	$(call update_key,drc $*)

$(DRC_OUT)/%.txt: $(DRC_OUT)/%.key
	signoff run $(DRC_CONFIG) $(DRC_VARS) --only drc $(if $(filter default,$*),,--seed $*) \
	  -j $(DRC_JOBS) --out $(DRC_OUT)/$*
	$(PYTHON) flow/drc_windows.py --list $(DRC_DEF) $(DRC_OUT)/$*/drc > $@.new
	rm -f $(DRC_OUT)/$*/drc/window*.gds
	mv $@.new $@

drc-cover-recovered: drc-cover $(LAYOUT_DIR)/recovered.gds $(LAYOUT_DIR)/10_recovered.def
	@mkdir -p build/signoff/drc-recovered
	$(PYTHON) flow/changed_windows.py $(LAYOUT_DIR)/9_eco.def $(LAYOUT_DIR)/10_recovered.def \
	  > build/signoff/drc-recovered/changed.txt
	$(MAKE) drc-cover DRC_NAME=recovered DRC_SEEDS="$(DRC_SEEDS_RECOVERED)" \
	  DRC_CONFIG=signoff/garcinia_ntt_recovered.toml DRC_DEF=$(LAYOUT_DIR)/10_recovered.def \
	  DRC_GDS=$(LAYOUT_DIR)/recovered.gds DRC_VARS="-D layout_dir=$(LAYOUT_DIR)" \
	  DRC_REQUIRE="--require build/signoff/drc-recovered/changed.txt"

# Only the ECO's own windows: the rest of the die is drc-cover-recovered's
drc-cover-error-clear: $(LAYOUT_DIR)/error_clear.gds $(LAYOUT_DIR)/11_error_clear.def
	@mkdir -p build/signoff/drc-error_clear
	$(PYTHON) flow/eco_windows.py $(LAYOUT_DIR)/10_recovered.def $(LAYOUT_DIR)/11_error_clear.def \
	  --windows build/signoff/drc-error_clear/changed.txt
	$(MAKE) drc-cover DRC_NAME=error_clear DRC_SEEDS="$(DRC_SEEDS_ERROR_CLEAR)" \
	  DRC_CONFIG=signoff/garcinia_ntt_error_clear.toml DRC_DEF=$(LAYOUT_DIR)/11_error_clear.def \
	  DRC_GDS=$(LAYOUT_DIR)/error_clear.gds DRC_VARS="-D layout_dir=$(LAYOUT_DIR)" \
	  DRC_REQUIRE="--require build/signoff/drc-error_clear/changed.txt"

# Only the spares' own windows: the rest of the die is drc-cover-error-clear's
drc-cover-spares: $(LAYOUT_DIR)/spares.gds $(LAYOUT_DIR)/12_spares.def
	@mkdir -p build/signoff/drc-spares
	$(PYTHON) flow/eco_windows.py $(LAYOUT_DIR)/11_error_clear.def $(LAYOUT_DIR)/12_spares.def \
	  --windows build/signoff/drc-spares/changed.txt
	$(MAKE) drc-cover DRC_NAME=spares DRC_SEEDS="$(DRC_SEEDS_SPARES)" \
	  DRC_CONFIG=signoff/garcinia_ntt_spares.toml DRC_DEF=$(LAYOUT_DIR)/12_spares.def \
	  DRC_GDS=$(LAYOUT_DIR)/spares.gds DRC_VARS="-D layout_dir=$(LAYOUT_DIR)" \
	  DRC_REQUIRE="--require build/signoff/drc-spares/changed.txt"
