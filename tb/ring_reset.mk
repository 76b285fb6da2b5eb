# The ring's handshake around short main resets, tb/ring_reset_tb.sv: one Verilator build and the same runs in
# the team's simulator, whose command line (RING_RESET_SIM) is set with the tools, each from the project root.
# RING_RESET_RTL_DIR chooses the RTL. Each run is listed with its clk period in ns.

RING_RESET_DIR ?= /var/cache/prutah/bench/ring_reset
RING_RESET_TOP = ring_reset_tb
RING_RESET_RUNS = case_a:1.04 case_b:1.0 sweep_962:1.04 sweep_1ghz:1.0 status_962:1.04 status_1ghz:1.0 \
  pair_962:1.04 pair_1ghz:1.0
RING_RESET_RTL_DIR ?= rtl
RING_RESET_FILES = $(RING_RESET_RTL_DIR)/prutah_pkg.sv \
  $(filter-out $(RING_RESET_RTL_DIR)/prutah_pkg.sv,$(wildcard $(RING_RESET_RTL_DIR)/*.sv)) \
  $(wildcard macros/*.v) $(wildcard sim/cells/*.v) tb/ring_reset_tb.sv

# the stamp holds the files' hashes, so that another RTL folder rebuilds the bench
$(RING_RESET_DIR)/files.stamp: FORCE
	$(call stamp,$(RING_RESET_FILES),$(RING_RESET_RTL_DIR))

$(RING_RESET_DIR)/$(RING_RESET_TOP): $(RING_RESET_DIR)/files.stamp
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module $(RING_RESET_TOP) \
	  --Mdir $(RING_RESET_DIR)/obj -o $(RING_RESET_TOP) $(RING_RESET_FILES) > $(RING_RESET_DIR)/build.log 2>&1 \
	  || { grep -E '%Error' $(RING_RESET_DIR)/build.log | head -20; false; }
	cp $(RING_RESET_DIR)/obj/$(RING_RESET_TOP) $@

# every run in Verilator, then in the simulator; a run passes as in tb/bench.mk
bench-ring-reset: $(RING_RESET_DIR)/$(RING_RESET_TOP)
	@mkdir -p $(RING_RESET_DIR)/sim
	@echo "RTL: $(RING_RESET_RTL_DIR)"
	@failed=0; for entry in $(RING_RESET_RUNS); do \
	  run=$${entry%%:*}; period=$${entry##*:}; \
	  start=$$(date +%s.%N); \
	  $(RING_RESET_DIR)/$(RING_RESET_TOP) +test=$$run +period_ns=$$period > $(RING_RESET_DIR)/$$run.log 2>&1; \
	  end=$$(date +%s.%N); \
	  $(call bench_verdict,$(RING_RESET_DIR)/$$run.log); \
	  printf 'verilator  %-12s %-10s %6.2f s  %s\n' $$run "$$verdict" $$(awk "BEGIN { print $$end - $$start }") \
	    "$$(grep '^[0-9]* trials' $(RING_RESET_DIR)/$$run.log)"; \
	done; \
	for entry in $(RING_RESET_RUNS); do \
	  run=$${entry%%:*}; period=$${entry##*:}; \
	  start=$$(date +%s.%N); \
	  $(RING_RESET_SIM) $(RING_RESET_FILES) +test=$$run +period_ns=$$period > $(RING_RESET_DIR)/sim/$$run.log 2>&1 \
	    || failed=1; \
	  end=$$(date +%s.%N); \
	  $(call bench_verdict,$(RING_RESET_DIR)/sim/$$run.log); \
	  printf 'simulator  %-12s %-10s %6.2f s  %s\n' $$run "$$verdict" $$(awk "BEGIN { print $$end - $$start }") \
	    "$$(grep '^[0-9]* trials' $(RING_RESET_DIR)/sim/$$run.log)"; \
	done; test $$failed = 0

.PHONY: bench-ring-reset
