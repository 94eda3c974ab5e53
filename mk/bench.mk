# Testbench runs, in the simulator of tools/tools.mk and in Verilator

BENCH_TOP     := garcinia_ntt_tb
BENCH_DIR     := build/bench
BENCH_PERIOD  := 0.678
BENCH_SOURCES := rtl/files.f $(shell cat rtl/files.f 2>/dev/null) $(wildcard sim/*.sv) tb/files.f $(shell cat tb/files.f)

# Each run is named as sign-off names it, its plusargs joined by commas
BENCH_RUNS := \
	test=workload \
	test=multipass,length=256 \
	test=multipass,length=4096,inverse=0 \
	test=multipass,length=4096,inverse=1 \
	test=columns \
	test=single \
	test=stalls,seed=1 \
	test=stalls,seed=2 \
	test=errors \
	test=tables \
	test=reset,seed=1 \
	test=reset,seed=2,verilator+rand+reset+2

# A run passes when it ends in BENCH PASS and reports no failure
define bench_verdict
if grep -q '^BENCH PASS' $(1) && ! grep -q 'BENCH FAIL\|%Error\|%Fatal' $(1); then \
  echo "pass  $(2)"; \
else \
  echo "FAIL  $(2) (see $(1))"; failed=1; \
fi
endef

.PHONY: bench bench-verilator

bench: $(BENCH_SOURCES)
	@mkdir -p $(BENCH_DIR)/sim
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/sim/$$run.log; \
	  $(SIMULATE) $(SIMULATE_FLAGS) $(SIMULATE_SEED) 1 $(SIMULATE_LIST) rtl/files.f $(wildcard sim/*.sv) $(SIMULATE_LIST) tb/files.f \
	    $(SIMULATE_TOP) $(BENCH_TOP) $$(echo "+$$run" | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  $(call bench_verdict,$$log,$$run); \
	done; \
	test $$failed = 0

$(BENCH_DIR)/verilator/bench: $(BENCH_SOURCES)
	@mkdir -p $(BENCH_DIR)/verilator
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
	  --x-initial unique --x-assign unique \
	  --top-module $(BENCH_TOP) --Mdir $(BENCH_DIR)/verilator -o bench \
	  -f rtl/files.f $(wildcard sim/*.sv) -f tb/files.f > $(BENCH_DIR)/verilator/build.log 2>&1 \
	  || { grep '%Error' $(BENCH_DIR)/verilator/build.log | head -20; exit 1; }

bench-verilator: $(BENCH_DIR)/verilator/bench
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/verilator/$$run.log; \
	  $(BENCH_DIR)/verilator/bench $$(echo "+$$run" | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  $(call bench_verdict,$$log,$$run); \
	done; \
	test $$failed = 0
