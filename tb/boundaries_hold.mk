# The top-level bench's run boundaries on the case boundaries_hold, as designs/prutah_sync.json gives it to
# the sign-off, in Verilator and then in the simulator. The locked tb/bench.mk runs it on the case boundaries.
HOLD_RUN_PLUSARGS = +test=boundaries +case=boundaries_hold +period_ns=$(BENCH_PERIOD_NS)

bench-boundaries-hold: $(BENCH_DIR)/$(BENCH_TOP) $(BENCH_CASES)
	@test -n "$(BENCH_SIM)" || { echo "BENCH_SIM is not set"; false; }
	@mkdir -p $(BENCH_DIR)/sim
	@failed=0; \
	$(BENCH_DIR)/$(BENCH_TOP) $(HOLD_RUN_PLUSARGS) > $(BENCH_DIR)/boundaries_hold.log 2>&1; \
	$(call bench_verdict,$(BENCH_DIR)/boundaries_hold.log); \
	printf '%-16s %-10s %s\n' boundaries_hold Verilator "$$verdict"; \
	$(BENCH_SIM) $(BENCH_FILES) $(HOLD_RUN_PLUSARGS) > $(BENCH_DIR)/sim/boundaries_hold.log 2>&1 || failed=1; \
	$(call bench_verdict,$(BENCH_DIR)/sim/boundaries_hold.log); \
	printf '%-16s %-10s %s\n' boundaries_hold simulator "$$verdict"; \
	test $$failed = 0

.PHONY: bench-boundaries-hold
