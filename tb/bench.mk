# top-level testbench of prutah_sync: one Verilator build, then each run from the project root

THREADS ?= 4
BENCH_DIR ?= /var/cache/prutah/bench/build
BENCH_TOP = prutah_sync_tb
BENCH_RUNS = workload reset_main offset_max false_detect timeout rate_1ghz ring previous_step boundaries \
  fade valid_skew payload_hold
BENCH_PERIOD_NS = 1.04
BENCH_RTL = rtl/prutah_pkg.sv $(filter-out rtl/prutah_pkg.sv,$(wildcard rtl/*.sv)) $(wildcard macros/*.v) $(wildcard sim/cells/*.v)
BENCH_FILES = $(BENCH_RTL) tb/prutah_sync_tb.sv
BENCH_CASES = $(wildcard tests/cases/*.hex)

$(BENCH_DIR)/$(BENCH_TOP): $(BENCH_FILES)
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module $(BENCH_TOP) \
	  --Mdir $(BENCH_DIR)/obj -o $(BENCH_TOP) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { grep -E '%Error' $(BENCH_DIR)/build.log | head -20; false; }
	cp $(BENCH_DIR)/obj/$(BENCH_TOP) $@

# a run passes when its last bench line is BENCH PASS and nothing reported an error
define bench_verdict
	verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $(1) | tail -n 1); \
	if [ "$$verdict" != "BENCH PASS" ] || grep -qE '%Error|^ERROR' $(1); then verdict="BENCH FAIL"; failed=1; fi
endef

bench: $(BENCH_DIR)/$(BENCH_TOP) $(BENCH_CASES)
	@failed=0; for run in $(BENCH_RUNS); do \
	  start=$$(date +%s.%N); \
	  $(BENCH_DIR)/$(BENCH_TOP) +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$$run.log 2>&1; \
	  end=$$(date +%s.%N); \
	  $(call bench_verdict,$(BENCH_DIR)/$$run.log); \
	  printf '%-14s %-10s %6.2f s  %s\n' $$run "$$verdict" $$(awk "BEGIN { print $$end - $$start }") \
	    "$$(grep '^FIGURE' $(BENCH_DIR)/$$run.log | cut -d' ' -f2- | tr '\n' ' ')"; \
	done; test $$failed = 0

# the same runs in the team's simulator, whose command line (BENCH_SIM) is set with the tools
bench-sim: $(BENCH_FILES) $(BENCH_CASES)
	@test -n "$(BENCH_SIM)" || { echo "BENCH_SIM is not set"; false; }
	@mkdir -p $(BENCH_DIR)/sim
	@failed=0; for run in $(BENCH_RUNS); do \
	  $(BENCH_SIM) $(BENCH_FILES) +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/sim/$$run.log 2>&1 || failed=1; \
	  $(call bench_verdict,$(BENCH_DIR)/sim/$$run.log); \
	  printf '%-14s %s\n' $$run "$$verdict"; \
	done; test $$failed = 0

# test inputs are written by the reference model
bench-cases:
	python3 model/prutah_model.py --quiet

bench-cases-check:
	python3 model/prutah_model.py --quiet --check

.PHONY: bench bench-sim bench-cases bench-cases-check
