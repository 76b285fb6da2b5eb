# landing checks: function on both levels, mutants at the top, the partition's flow through placement
# with its equivalence, floorplan and scan shift checks, and the early sign-off of both levels
CI_SIGNOFF = signoff run -j $(THREADS)

# mutants run alone, so they take most of the machine
MUTANT_CORES ?= 12

# the top's base layers run the frozen RTL, and its base revision the RTL with the detection mask
ci-function: mask-rtl
	$(CI_SIGNOFF) signoff/sync_chain.toml --only lock,design,bench --out $(BUILD)/signoff/ci_sync_chain_function
	$(CI_SIGNOFF) signoff/prutah_sync_layers.toml --only lock,design,bench --out $(BUILD)/signoff/ci_prutah_sync_layers_function
	$(CI_SIGNOFF) signoff/prutah_sync.toml --only lock,design,bench --out $(BUILD)/signoff/ci_prutah_sync_function

ci-mutants: mask-rtl
	signoff run -j $(MUTANT_CORES) signoff/prutah_sync.toml --only mutants --out $(BUILD)/signoff/ci_prutah_sync_mutants

# The top's base layers are judged on their synthesized netlist, timed by the placed partition's views from
# ci-sync_chain, since CI does not route the partition. Synthesis reads the partition's budget model.
CI_PARTITION_VIEWS = $(BUILD)/sync_chain

ci-prutah_sync: views-sync_chain
	$(MAKE) synth-prutah_sync
	$(CI_SIGNOFF) signoff/prutah_sync_layers.toml -D partition_views=$(CI_PARTITION_VIEWS) --early $(BUILD)/prutah_sync/synth.v \
	  --out $(BUILD)/signoff/early_prutah_sync

ci: ci-function ci-sync_chain scan-shift-sync_chain ci-prutah_sync ci-mutants
	@echo "ci: every landing check passed"

.PHONY: ci ci-function ci-mutants ci-prutah_sync
