# The sequencer's bench, tb/sequencer_tb.sv: one Verilator build and the same runs in the team's simulator,
# whose command line (SEQUENCER_SIM) is set with the tools, each from the project root. The run with MASK needs
# the RTL with eco/detection_mask.patch, as make mask-rtl leaves it in $(BUILD)/mask/rtl, and has a target of
# its own. The cases are written by model/sequencer_cases.py.

SEQUENCER_DIR ?= /var/cache/prutah/bench/sequencer
SEQUENCER_TOP = sequencer_tb
SEQUENCER_RUNS = chain_zero_silent hold_after_stronger disable_while_waiting hold_threshold lead_and_lag
SEQUENCER_MASK_RUNS = mask_while_waiting
SEQUENCER_PERIOD_NS = 1.04
SEQUENCER_RTL_DIR ?= rtl
SEQUENCER_MASK_RTL_DIR ?= $(BUILD)/mask/rtl
SEQUENCER_CASES = $(wildcard tests/cases/sequencer_*.hex) tests/cases/valid_962.hex

# the RTL's files, the package first, listed as the recipe runs, since the patched copy may not exist before
sequencer_files = $$(ls $(1)/prutah_pkg.sv; ls $(1)/*.sv | grep -v '/prutah_pkg.sv$$') \
  $(wildcard macros/*.v) $(wildcard sim/cells/*.v) tb/sequencer_tb.sv
# the patched copy that make mask-rtl leaves is made first; any other folder must exist
sequencer_rtl_done = $(if $(filter $(BUILD)/mask/rtl,$(1)),$(1)/rtl.done)

# $(call sequencer_build,RTL folder,build folder)
define sequencer_build
	@mkdir -p $(2)
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module $(SEQUENCER_TOP) \
	  --Mdir $(2)/obj -o $(SEQUENCER_TOP) $(call sequencer_files,$(1)) > $(2)/build.log 2>&1 \
	  || { grep -E '%Error' $(2)/build.log | head -20; false; }
	cp $(2)/obj/$(SEQUENCER_TOP) $(2)/$(SEQUENCER_TOP)
endef

# every run in Verilator, then in the simulator; a run passes as in tb/bench.mk
# $(call sequencer_runs,RTL folder,build folder,runs)
define sequencer_runs
	@mkdir -p $(2)/sim
	@failed=0; for run in $(3); do \
	  start=$$(date +%s.%N); \
	  $(2)/$(SEQUENCER_TOP) +test=$$run +period_ns=$(SEQUENCER_PERIOD_NS) > $(2)/$$run.log 2>&1; \
	  end=$$(date +%s.%N); \
	  $(call bench_verdict,$(2)/$$run.log); \
	  printf 'verilator  %-22s %-10s %6.2f s  %s\n' $$run "$$verdict" $$(awk "BEGIN { print $$end - $$start }") \
	    "$$(grep '^FIGURE' $(2)/$$run.log | cut -d' ' -f2- | tr '\n' ' ')"; \
	done; \
	for run in $(3); do \
	  start=$$(date +%s.%N); \
	  $(SEQUENCER_SIM) $(call sequencer_files,$(1)) +test=$$run +period_ns=$(SEQUENCER_PERIOD_NS) \
	    > $(2)/sim/$$run.log 2>&1 || failed=1; \
	  end=$$(date +%s.%N); \
	  $(call bench_verdict,$(2)/sim/$$run.log); \
	  printf 'simulator  %-22s %-10s %6.2f s\n' $$run "$$verdict" $$(awk "BEGIN { print $$end - $$start }"); \
	done; test $$failed = 0
endef

# Each build keeps a stamp of its sources, folder included, so that another RTL folder rebuilds it.
$(SEQUENCER_DIR)/rtl.stamp: $(call sequencer_rtl_done,$(SEQUENCER_RTL_DIR)) FORCE
	$(call stamp,$(wildcard $(SEQUENCER_RTL_DIR)/*.sv macros/*.v sim/cells/*.v) tb/sequencer_tb.sv)

$(SEQUENCER_DIR)/$(SEQUENCER_TOP): $(SEQUENCER_DIR)/rtl.stamp
	$(call sequencer_build,$(SEQUENCER_RTL_DIR),$(SEQUENCER_DIR))

$(SEQUENCER_DIR)/mask/rtl.stamp: $(call sequencer_rtl_done,$(SEQUENCER_MASK_RTL_DIR)) FORCE
	$(call stamp,$(wildcard $(SEQUENCER_MASK_RTL_DIR)/*.sv macros/*.v sim/cells/*.v) tb/sequencer_tb.sv)

$(SEQUENCER_DIR)/mask/$(SEQUENCER_TOP): $(SEQUENCER_DIR)/mask/rtl.stamp
	$(call sequencer_build,$(SEQUENCER_MASK_RTL_DIR),$(SEQUENCER_DIR)/mask)

bench-sequencer: $(SEQUENCER_DIR)/$(SEQUENCER_TOP) $(SEQUENCER_CASES)
	$(call sequencer_runs,$(SEQUENCER_RTL_DIR),$(SEQUENCER_DIR),$(SEQUENCER_RUNS))

bench-sequencer-mask: $(SEQUENCER_DIR)/mask/$(SEQUENCER_TOP) $(SEQUENCER_CASES)
	$(call sequencer_runs,$(SEQUENCER_MASK_RTL_DIR),$(SEQUENCER_DIR)/mask,$(SEQUENCER_MASK_RUNS))

# the cases, written by their generator
sequencer-cases:
	python3 model/sequencer_cases.py --quiet

sequencer-cases-check:
	python3 model/sequencer_cases.py --quiet --check

.PHONY: bench-sequencer bench-sequencer-mask sequencer-cases sequencer-cases-check
