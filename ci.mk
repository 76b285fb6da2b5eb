# landing checks: function on both levels with the benches of the faults at the ports, mutants at the top,
# the partition's flow through placement with its equivalence, floorplan and scan shift checks, and the
# early sign-off of both levels
CI_SIGNOFF = signoff run -j $(THREADS)

# mutants run alone, so they take most of the machine
MUTANT_CORES ?= 12

ci-function:
	$(CI_SIGNOFF) signoff/sync_chain.toml --only lock,design,bench --out $(BUILD)/signoff/ci_sync_chain_function
	$(CI_SIGNOFF) signoff/prutah_sync.toml --only lock,design,bench --out $(BUILD)/signoff/ci_prutah_sync_function

# the benches of the faults at the ports, in Verilator and the simulator, which the sign-off runs only for
# coverage and mutants, and the unit benches of the register ring and the joint estimator
ci-benches: bench-ring-reset bench-chain-lag bench-chain-lag-spread bench-sequencer unit-ring unit-estimator

ci-mutants:
	signoff run -j $(MUTANT_CORES) signoff/prutah_sync.toml --only mutants --out $(BUILD)/signoff/ci_prutah_sync_mutants

# The top is judged on its synthesized netlist, timed by the placed partition's views from ci-sync_chain,
# since CI does not route the partition. Synthesis reads the committed timing model of the partition.
CI_PARTITION_VIEWS = $(BUILD)/sync_chain

ci-prutah_sync: views-sync_chain
	$(MAKE) synth-prutah_sync
	$(CI_SIGNOFF) signoff/prutah_sync.toml -D partition_views=$(CI_PARTITION_VIEWS) --early $(BUILD)/prutah_sync/synth.v \
	  --out $(BUILD)/signoff/early_prutah_sync

ci: ci-function ci-benches ci-sync_chain scan-shift-sync_chain ci-prutah_sync ci-mutants
	@echo "ci: every landing check passed"

.PHONY: ci ci-function ci-benches ci-mutants ci-prutah_sync
