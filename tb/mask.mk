# The detection mask's bench, tb/detection_mask_tb.sv: one Verilator build and the same runs in the team's
# simulator, whose command line (MASK_BENCH_SIM) is set with the tools, each from the project root. The RTL is
# the frozen RTL with eco/detection_mask.patch applied, as make mask-rtl leaves it in $(BUILD)/mask/rtl.

MASK_BENCH_DIR ?= /var/cache/prutah/bench/mask
MASK_BENCH_TOP = detection_mask_tb
MASK_BENCH_RUNS = masked_chain packet_masks mask_reset ignored
MASK_BENCH_PERIOD_NS = 1.04
MASK_BENCH_RTL_DIR ?= $(BUILD)/mask/rtl
MASK_BENCH_RTL_DONE = $(if $(filter rtl,$(MASK_BENCH_RTL_DIR)),,$(MASK_BENCH_RTL_DIR)/rtl.done)

# the RTL's files, the package first, listed as the recipe runs, since the patched copy may not exist before
MASK_BENCH_FILES = $$(ls $(MASK_BENCH_RTL_DIR)/prutah_pkg.sv; ls $(MASK_BENCH_RTL_DIR)/*.sv | grep -v '/prutah_pkg.sv$$') \
  $(wildcard macros/*.v) $(wildcard sim/cells/*.v) tb/detection_mask_tb.sv
MASK_BENCH_CASES = $(foreach case,lone_chains mask_traffic mask_hold traffic,$(wildcard tests/cases/$(case)_*.hex)) \
  tests/cases/valid_962.hex

$(MASK_BENCH_DIR)/$(MASK_BENCH_TOP): $(MASK_BENCH_RTL_DONE) $(wildcard $(MASK_BENCH_RTL_DIR)/*.sv) tb/detection_mask_tb.sv
	@mkdir -p $(MASK_BENCH_DIR)
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module $(MASK_BENCH_TOP) \
	  --Mdir $(MASK_BENCH_DIR)/obj -o $(MASK_BENCH_TOP) $(MASK_BENCH_FILES) > $(MASK_BENCH_DIR)/build.log 2>&1 \
	  || { grep -E '%Error' $(MASK_BENCH_DIR)/build.log | head -20; false; }
	cp $(MASK_BENCH_DIR)/obj/$(MASK_BENCH_TOP) $@

# every run in Verilator, then in the simulator; a run passes as in tb/bench.mk
bench-mask: $(MASK_BENCH_DIR)/$(MASK_BENCH_TOP) $(MASK_BENCH_CASES)
	@mkdir -p $(MASK_BENCH_DIR)/sim
	@failed=0; for run in $(MASK_BENCH_RUNS); do \
	  start=$$(date +%s.%N); \
	  $(MASK_BENCH_DIR)/$(MASK_BENCH_TOP) +test=$$run +period_ns=$(MASK_BENCH_PERIOD_NS) \
	    > $(MASK_BENCH_DIR)/$$run.log 2>&1; \
	  end=$$(date +%s.%N); \
	  $(call bench_verdict,$(MASK_BENCH_DIR)/$$run.log); \
	  printf 'verilator  %-14s %-10s %6.2f s  %s\n' $$run "$$verdict" $$(awk "BEGIN { print $$end - $$start }") \
	    "$$(grep '^FIGURE' $(MASK_BENCH_DIR)/$$run.log | cut -d' ' -f2- | tr '\n' ' ')"; \
	done; \
	for run in $(MASK_BENCH_RUNS); do \
	  start=$$(date +%s.%N); \
	  $(MASK_BENCH_SIM) $(MASK_BENCH_FILES) +test=$$run +period_ns=$(MASK_BENCH_PERIOD_NS) \
	    > $(MASK_BENCH_DIR)/sim/$$run.log 2>&1 || failed=1; \
	  end=$$(date +%s.%N); \
	  $(call bench_verdict,$(MASK_BENCH_DIR)/sim/$$run.log); \
	  printf 'simulator  %-14s %-10s %6.2f s\n' $$run "$$verdict" $$(awk "BEGIN { print $$end - $$start }"); \
	done; test $$failed = 0

# The same runs on gate-level netlists in Verilator, with no delays. MASK_NETLISTS names the partition's
# netlist and then the top's, by default the routed partition and the metal-only top. The cells are modelled
# from the slow corner's Liberty of every threshold voltage, as Yosys reads their functions, and the clock gate
# from its model in sim/cells, since Yosys reads no state table. The kit's own Verilog models would not serve:
# Verilator updates the output of their sequential primitives at once, so that one flip-flop can take the value
# that another loaded on the same edge. Fill and tap cells, which have no pins, are left out of the copies.
# Each run starts from every start of MASK_NETLIST_STARTS, a seed for random values or "ones" for all ones.
MASK_NETLISTS ?= $(SYNC_CHAIN)/final.v $(PRUTAH_SYNC)/final.v
MASK_NETLIST_RUNS ?= $(MASK_BENCH_RUNS)
MASK_NETLIST_STARTS ?= 1
MASK_NETLIST_DIR ?= $(MASK_BENCH_DIR)/netlist
MASK_NETLIST_LIBS = $(SLOW_CELL_LIBS)

$(MASK_NETLIST_DIR)/netlists.stamp: FORCE
	$(call stamp,$(MASK_NETLISTS) $(MASK_NETLIST_LIBS) $(wildcard sim/cells/*.v macros/*.v) tb/detection_mask_tb.sv)

$(MASK_NETLIST_DIR)/$(MASK_BENCH_TOP): $(MASK_NETLIST_DIR)/netlists.stamp
	rm -rf $(MASK_NETLIST_DIR)/obj $(MASK_NETLIST_DIR)/*.v $(MASK_NETLIST_DIR)/*.log
	@yosys -q -l $(MASK_NETLIST_DIR)/cells.log \
	  -p "$(foreach lib,$(MASK_NETLIST_LIBS),read_liberty -ignore_miss_func $(lib);) \
	  write_verilog -noattr $(MASK_NETLIST_DIR)/cells.v"
	@index=0; for netlist in $(MASK_NETLISTS); do \
	  index=$$((index + 1)); \
	  sed -E '/^\s*(FILLER|FILLERxp5|TAPCELL|DECAP[A-Za-z0-9]*)_ASAP7_75t_(R|L|SL) \S+ \(\);$$/d' \
	    $$netlist > $(MASK_NETLIST_DIR)/netlist$$index.v; \
	  echo "netlist$$index.v: $$netlist"; \
	done
	@begin=$$(date +%s); \
	verilator --binary --timing -j $(THREADS) --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style \
	  --output-split-cfuncs 1000 --output-groups $(THREADS) -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  --top-module $(MASK_BENCH_TOP) --Mdir $(MASK_NETLIST_DIR)/obj -o $(MASK_BENCH_TOP) \
	  $(MASK_NETLIST_DIR)/cells.v $(wildcard sim/cells/*.v) $(wildcard macros/*.v) \
	  $$(ls $(MASK_NETLIST_DIR)/netlist*.v | sort -V) tb/detection_mask_tb.sv > $(MASK_NETLIST_DIR)/build.log 2>&1 \
	  || { grep -E '%Error' $(MASK_NETLIST_DIR)/build.log | head -20; false; }; \
	echo "build: $$(( $$(date +%s) - begin )) s"
	cp $(MASK_NETLIST_DIR)/obj/$(MASK_BENCH_TOP) $@

bench-mask-netlist: $(MASK_NETLIST_DIR)/$(MASK_BENCH_TOP) $(MASK_BENCH_CASES)
	@failed=0; for start in $(MASK_NETLIST_STARTS); do for run in $(MASK_NETLIST_RUNS); do \
	  values="+verilator+rand+reset+2 +verilator+seed+$$start"; \
	  if [ $$start = ones ]; then values=+verilator+rand+reset+1; fi; \
	  log=$(MASK_NETLIST_DIR)/$${run}_$$start.log; \
	  begin=$$(date +%s.%N); \
	  $(MASK_NETLIST_DIR)/$(MASK_BENCH_TOP) $$values +test=$$run +period_ns=$(MASK_BENCH_PERIOD_NS) > $$log 2>&1; \
	  end=$$(date +%s.%N); \
	  $(call bench_verdict,$$log); \
	  printf 'netlist  %-5s %-14s %-10s %6.0f s  %s\n' $$start $$run "$$verdict" \
	    $$(awk "BEGIN { print $$end - $$begin }") \
	    "$$(grep '^FIGURE' $$log | cut -d' ' -f2- | tr '\n' ' ')"; \
	done; done; test $$failed = 0

.PHONY: bench-mask bench-mask-netlist
