# The chain lag bench, tb/chain_lag_tb.sv: one Verilator build, each run, then the same runs in the team's
# simulator, whose command line (CHAIN_LAG_SIM) is set with the tools, each from the project root.
# CHAIN_LAG_RTL_DIR chooses the RTL, by default the project's.

CHAIN_LAG_DIR ?= /var/cache/prutah/bench/chain_lag
CHAIN_LAG_TOP = chain_lag_tb
CHAIN_LAG_RUNS = lead_entry lag_dip random_lags coarse_spread two_cycle_skew first_gap_change zero_lost_pair lead_lag_spread
CHAIN_LAG_PERIOD_NS = 1.04
CHAIN_LAG_SEED ?= 1
CHAIN_LAG_RTL_DIR ?= rtl
CHAIN_LAG_FILES = $(CHAIN_LAG_RTL_DIR)/prutah_pkg.sv \
  $(filter-out $(CHAIN_LAG_RTL_DIR)/prutah_pkg.sv,$(wildcard $(CHAIN_LAG_RTL_DIR)/*.sv)) \
  $(wildcard macros/*.v) $(wildcard sim/cells/*.v) tb/chain_lag_tb.sv
CHAIN_LAG_CASES = $(foreach case,traffic skew lag_coarse lag_spread,$(wildcard tests/cases/$(case)_*.hex)) tests/cases/valid_962.hex

# the build records the RTL folder, so that a build of other RTL is never taken for this one
$(CHAIN_LAG_DIR)/rtl_dir: FORCE
	@mkdir -p $(CHAIN_LAG_DIR)
	@echo "$(abspath $(CHAIN_LAG_RTL_DIR))" | cmp -s - $@ || echo "$(abspath $(CHAIN_LAG_RTL_DIR))" > $@

$(CHAIN_LAG_DIR)/$(CHAIN_LAG_TOP): $(CHAIN_LAG_FILES) $(CHAIN_LAG_DIR)/rtl_dir
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module $(CHAIN_LAG_TOP) \
	  --Mdir $(CHAIN_LAG_DIR)/obj -o $(CHAIN_LAG_TOP) $(CHAIN_LAG_FILES) > $(CHAIN_LAG_DIR)/build.log 2>&1 \
	  || { grep -E '%Error' $(CHAIN_LAG_DIR)/build.log | head -20; false; }
	cp $(CHAIN_LAG_DIR)/obj/$(CHAIN_LAG_TOP) $@

# every run in Verilator, then in the simulator; a run passes as in tb/bench.mk
bench-chain-lag: $(CHAIN_LAG_DIR)/$(CHAIN_LAG_TOP) $(CHAIN_LAG_CASES)
	@mkdir -p $(CHAIN_LAG_DIR)/sim
	@echo "RTL: $(CHAIN_LAG_RTL_DIR)"
	@failed=0; for run in $(CHAIN_LAG_RUNS); do \
	  start=$$(date +%s.%N); \
	  $(CHAIN_LAG_DIR)/$(CHAIN_LAG_TOP) +test=$$run +seed=$(CHAIN_LAG_SEED) +period_ns=$(CHAIN_LAG_PERIOD_NS) \
	    > $(CHAIN_LAG_DIR)/$$run.log 2>&1; \
	  end=$$(date +%s.%N); \
	  $(call bench_verdict,$(CHAIN_LAG_DIR)/$$run.log); \
	  printf 'verilator  %-16s %-10s %6.2f s  %s\n' $$run "$$verdict" $$(awk "BEGIN { print $$end - $$start }") \
	    "$$(grep '^FIGURE' $(CHAIN_LAG_DIR)/$$run.log | cut -d' ' -f2- | tr '\n' ' ')"; \
	done; \
	for run in $(CHAIN_LAG_RUNS); do \
	  start=$$(date +%s.%N); \
	  $(CHAIN_LAG_SIM) $(CHAIN_LAG_FILES) +test=$$run +seed=$(CHAIN_LAG_SEED) +period_ns=$(CHAIN_LAG_PERIOD_NS) \
	    > $(CHAIN_LAG_DIR)/sim/$$run.log 2>&1 || failed=1; \
	  end=$$(date +%s.%N); \
	  $(call bench_verdict,$(CHAIN_LAG_DIR)/sim/$$run.log); \
	  printf 'simulator  %-16s %-10s %6.2f s\n' $$run "$$verdict" $$(awk "BEGIN { print $$end - $$start }"); \
	done; test $$failed = 0

# lead_lag_spread on each of its cases, in Verilator alone
CHAIN_LAG_SPREAD_SEEDS = 1 2 3 4 5 6 7 8

bench-chain-lag-spread: $(CHAIN_LAG_DIR)/$(CHAIN_LAG_TOP) $(CHAIN_LAG_CASES)
	@echo "RTL: $(CHAIN_LAG_RTL_DIR)"
	@failed=0; for seed in $(CHAIN_LAG_SPREAD_SEEDS); do \
	  log=$(CHAIN_LAG_DIR)/lead_lag_spread_$$seed.log; \
	  start=$$(date +%s.%N); \
	  $(CHAIN_LAG_DIR)/$(CHAIN_LAG_TOP) +test=lead_lag_spread +seed=$$seed +period_ns=$(CHAIN_LAG_PERIOD_NS) > $$log 2>&1; \
	  end=$$(date +%s.%N); \
	  $(call bench_verdict,$$log); \
	  printf 'seed %-2s %-10s %6.2f s  %s\n' $$seed "$$verdict" $$(awk "BEGIN { print $$end - $$start }") \
	    "$$(grep '^FIGURE' $$log | cut -d' ' -f2- | tr '\n' ' ')"; \
	done; test $$failed = 0

# the lag bench's cases, written by model/lag_cases.py
bench-chain-lag-cases:
	python3 model/lag_cases.py --quiet

bench-chain-lag-cases-check:
	python3 model/lag_cases.py --quiet --check

.PHONY: bench-chain-lag bench-chain-lag-spread bench-chain-lag-cases bench-chain-lag-cases-check
