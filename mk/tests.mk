# Reference model, schedule model and unit testbenches

PYTHON     ?= python3
SEED       ?= 1
RTL_DIR    ?= rtl
UNIT_BUILD ?= build/unit

UNIT_BENCHES = ntt_mont_mul ntt_lane
UNIT_SOURCES_ntt_mont_mul = $(RTL_DIR)/ntt_mont_mul.sv
UNIT_SOURCES_ntt_lane     = $(RTL_DIR)/ntt_mont_mul.sv $(RTL_DIR)/ntt_lane.sv

VERILATOR       ?= verilator
VERILATOR_FLAGS ?= --binary --timing -j 4 --x-assign unique --x-initial unique

.PHONY: model schedule unit unit-verilator unit-vectors

model:
	$(PYTHON) model/ntt_model.py --test
	$(PYTHON) model/gen_unit_vectors.py --check

schedule:
	$(PYTHON) model/schedule_model.py

unit-vectors:
	$(PYTHON) model/gen_unit_vectors.py

# A bench passes only when the simulator exits 0 and the log closes with BENCH PASS.
unit: $(UNIT_BENCHES:%=unit-sim-%)

$(UNIT_BENCHES:%=unit-sim-%): unit-sim-%:
	@mkdir -p $(UNIT_BUILD)
	@echo "unit $* (simulator, seed $(SEED))"
	@$(SIMULATE) $(SIMULATE_FLAGS) $(SIMULATE_SEED) $(SEED) $(UNIT_SOURCES_$*) tests/unit/$*_tb.sv \
	  > $(UNIT_BUILD)/$*.log 2>&1; status=$$?; \
	  grep -E 'checked|BENCH' $(UNIT_BUILD)/$*.log || tail -n 20 $(UNIT_BUILD)/$*.log; \
	  test $$status -eq 0 && grep -q '^BENCH PASS' $(UNIT_BUILD)/$*.log

unit-verilator: $(UNIT_BENCHES:%=unit-verilator-%)

$(UNIT_BENCHES:%=unit-verilator-%): unit-verilator-%:
	@mkdir -p $(UNIT_BUILD)/verilator
	@echo "unit $* (Verilator)"
	@$(VERILATOR) $(VERILATOR_FLAGS) --Mdir $(UNIT_BUILD)/verilator/$* --top-module $*_tb -o $*_tb \
	  $(UNIT_SOURCES_$*) tests/unit/$*_tb.sv > $(UNIT_BUILD)/verilator/$*.build.log 2>&1 \
	  || { tail -n 20 $(UNIT_BUILD)/verilator/$*.build.log; exit 1; }
	@$(UNIT_BUILD)/verilator/$*/$*_tb +verilator+rand+reset+2 +verilator+seed+$(SEED) \
	  > $(UNIT_BUILD)/verilator/$*.log 2>&1; status=$$?; \
	  grep -E 'checked|BENCH' $(UNIT_BUILD)/verilator/$*.log || tail -n 20 $(UNIT_BUILD)/verilator/$*.log; \
	  test $$status -eq 0 && grep -q '^BENCH PASS' $(UNIT_BUILD)/verilator/$*.log
