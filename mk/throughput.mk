# Throughput at reduced port rates, on the RTL of release 1.3 and release 2.0

PYTHON ?= python3

THROUGHPUT_DIR   := build/throughput
THROUGHPUT_TB    ?= tests/throughput/throughput_tb.sv
THROUGHPUT_TABLE := runs/throughput_rates.txt

# Each run is named by its plusargs, joined by commas
THROUGHPUT_RUNS := \
	case=rate,workload=a,rate=1 \
	case=rate,workload=a,rate=2,ready_phase=0 \
	case=rate,workload=a,rate=2,ready_phase=1 \
	case=rate,workload=a,rate=4 \
	case=rate,workload=b,rate=1 \
	case=rate,workload=b,rate=2,ready_phase=0 \
	case=rate,workload=b,rate=2,ready_phase=1 \
	case=rate,workload=b,rate=4 \
	case=clears,workload=b \
	case=rate,workload=c,rate=1 \
	case=rate,workload=c,rate=2,ready_phase=0 \
	case=rate,workload=c,rate=2,ready_phase=1 \
	case=rate,workload=c,rate=4 \
	case=refill,workload=a \
	case=invalid

# Runs of one patched copy: its folder, the clock period in ns, the log folder.
# The simulator runs in the copy, whose file list is relative to it.
define throughput_runs
mkdir -p $(3); \
for run in $(THROUGHPUT_RUNS); do \
  log=$(CURDIR)/$(3)/$$run.log; \
  ( cd $(1) && $(SIMULATE) $(SIMULATE_FLAGS) $(SIMULATE_SEED) 1 $(SIMULATE_LIST) rtl/files.f sim/*.sv \
      $(CURDIR)/tb/ntt_ref_pkg.sv $(CURDIR)/$(THROUGHPUT_TB) $(SIMULATE_TOP) throughput_tb \
      $$(echo "+$$run" | sed 's/,/ +/g') +period_ns=$(2) ) > $$log 2>&1 \
    && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log \
    && echo "pass  $(notdir $(3)) $$run" \
    || { echo "FAIL  $(notdir $(3)) $$run (see $$log)"; failed=1; }; \
done;
endef

.PHONY: throughput-rates

# TF_SRC is read when the recipe runs, since mk/to_fabric.mk is read after
# this file
throughput-rates: to-fabric-src fast-src
	@rm -rf $(THROUGHPUT_DIR)/to_fabric $(THROUGHPUT_DIR)/fast
	@failed=0; \
	$(call throughput_runs,$(TF_SRC),0.678,$(THROUGHPUT_DIR)/to_fabric) \
	$(call throughput_runs,$(FAST_SRC),0.625,$(THROUGHPUT_DIR)/fast) \
	test $$failed = 0
	$(PYTHON) -B tests/throughput/rates_table.py --runs "$(THROUGHPUT_RUNS)" \
	  --design "Release 1.3" "678 ps" $(THROUGHPUT_DIR)/to_fabric \
	  --design "Release 2.0" "625 ps" $(THROUGHPUT_DIR)/fast -o $(THROUGHPUT_TABLE)
	@cat $(THROUGHPUT_TABLE)

# The target on spoiled copies of the testbench and of the logs of a passing
# run, each of which must fail
.PHONY: throughput-bad-inputs

throughput-bad-inputs: throughput-rates
	$(PYTHON) -B tests/throughput/bad_inputs.py --runs "$(THROUGHPUT_RUNS)" --logs $(THROUGHPUT_DIR) \
	  --scratch $(THROUGHPUT_DIR)/bad_inputs --make $(MAKE)
