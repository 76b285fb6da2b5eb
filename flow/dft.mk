# Checks of the scan chains and of the unknown values after reset, on the placed netlists that the flow left
# and on the RTL. Their commands are in tools/tools.mk, their method in tb/README.rst (section Scan and reset
# checks).

DFT_BUILD ?= $(BUILD)/dft
DFT_NETLISTS := $(DFT_BUILD)/netlists

# The platform ships models of the RVT cells only, so the simulated copy of a netlist names every LVT and SLVT
# cell by its RVT twin, which has the same function.
define rvt_copy
	@mkdir -p $(@D)
	sed -E 's/^(\s*[A-Za-z0-9]+)_ASAP7_75t_(L|SL)\b/\1_ASAP7_75t_R/' $< > $@
endef

$(DFT_NETLISTS)/sync_chain.v: $(SYNC_CHAIN)/place.v
	$(rvt_copy)

$(DFT_NETLISTS)/prutah_sync.v: $(PRUTAH_SYNC_LAYERS)/place.v
	$(rvt_copy)

# scan shift: every chain of the level, its length against the flow's log
SYNC_CHAIN_SCAN_MODELS = $(foreach macro,$(SYNC_CHAIN_MACROS),macros/$(macro).v)
PRUTAH_SYNC_SCAN_MODELS = $(foreach macro,$(PRUTAH_SYNC_MACROS),macros/$(macro).v) $(SYNC_CHAIN_SCAN_MODELS)
SYNC_CHAIN_SCAN = --top sync_chain --netlist $(DFT_NETLISTS)/sync_chain.v --log $(SYNC_CHAIN)/place.log
PRUTAH_SYNC_SCAN = --top prutah_sync --netlist $(DFT_NETLISTS)/prutah_sync.v --log $(PRUTAH_SYNC_LAYERS)/place.log \
  --partition-netlist $(DFT_NETLISTS)/sync_chain.v --partition-log $(SYNC_CHAIN)/place.log

scan-shift-sync_chain: $(DFT_NETLISTS)/sync_chain.v $(SYNC_CHAIN)/place.log
	@$(call scan_shift,$(DFT_BUILD)/scan_shift_sync_chain,$(SYNC_CHAIN_SCAN),$(SYNC_CHAIN_SCAN_MODELS))

scan-shift-prutah_sync: $(DFT_NETLISTS)/prutah_sync.v $(DFT_NETLISTS)/sync_chain.v $(PRUTAH_SYNC_LAYERS)/place.log $(SYNC_CHAIN)/place.log
	@$(call scan_shift,$(DFT_BUILD)/scan_shift_prutah_sync,$(PRUTAH_SYNC_SCAN),$(PRUTAH_SYNC_SCAN_MODELS))

# The scan check, seen to fail on spoiled copies: the partition with a scan input tied to scan_en in the middle
# of the netlist (an open chain), with scan_out[1] and scan_out[2] swapped (two chains of equal length, so only
# the patterns tell them apart), and with a log that gives chain 1 one flip-flop more; the top with the D input
# of the port register scan_in_held[5] tied to scan_en, and with the ring node's request register on clk
# inside chain 19.
SCAN_SELFTEST := $(DFT_BUILD)/scan_selftest
scan-shift-selftest: $(DFT_NETLISTS)/prutah_sync.v $(DFT_NETLISTS)/sync_chain.v $(PRUTAH_SYNC_LAYERS)/place.log $(SYNC_CHAIN)/place.log
	@rm -rf $(SCAN_SELFTEST) && mkdir -p $(SCAN_SELFTEST)
	awk '/\.SI\(/ && ++count == 5000 { sub(/\.SI\([^)]*\)/, ".SI(scan_en)") } 1' $(DFT_NETLISTS)/sync_chain.v > $(SCAN_SELFTEST)/open_chain.v
	sed -e 's/\.Y(scan_out\[1\])/.Y(SWAPPED)/' -e 's/\.Y(scan_out\[2\])/.Y(scan_out[1])/' -e 's/\.Y(SWAPPED)/.Y(scan_out[2])/' \
	  $(DFT_NETLISTS)/sync_chain.v > $(SCAN_SELFTEST)/swapped.v
	sed 's/^scan: 4 chains of \([0-9]*\), \([0-9]*\),/scan: 4 chains of \1, 2974,/' $(SYNC_CHAIN)/place.log > $(SCAN_SELFTEST)/longer_place.log
	awk '/scan_in_held\[5\]\$$_DFF_P_/ { found = 1 } found && /\.D\(/ { sub(/\.D\([^)]*\)/, ".D(scan_en)"); found = 0 } 1' \
	  $(DFT_NETLISTS)/prutah_sync.v > $(SCAN_SELFTEST)/port_register.v
	sed 's/\(u_ring\.request\$$_DFFE_PP_  (\.CLK(\)ring_clk)/\1clk)/' $(DFT_NETLISTS)/prutah_sync.v > $(SCAN_SELFTEST)/mixed_clock.v
	@cmp -s $(SCAN_SELFTEST)/mixed_clock.v $(DFT_NETLISTS)/prutah_sync.v && { echo "selftest: no request register on ring_clk"; exit 1; } || true
	@for case in open_chain:'scan shift: FAIL' swapped:"chain  1: .*carries chain 2's pattern" \
	    longer:'chain  1: length 2,973 \(flow 2,974' port_register:'chain  5: .*FAIL' \
	    mixed_clock:'chain 19: length 345 \(flow 346'; do \
	  name=$${case%%:*}; expected=$${case#*:}; \
	  case $$name in \
	    open_chain|swapped) arguments="--top sync_chain --netlist $(SCAN_SELFTEST)/$$name.v --log $(SYNC_CHAIN)/place.log"; \
	      models="$(SYNC_CHAIN_SCAN_MODELS)";; \
	    longer) arguments="--top sync_chain --netlist $(DFT_NETLISTS)/sync_chain.v --log $(SCAN_SELFTEST)/longer_place.log"; \
	      models="$(SYNC_CHAIN_SCAN_MODELS)";; \
	    port_register|mixed_clock) arguments="--top prutah_sync --netlist $(SCAN_SELFTEST)/$$name.v --log $(PRUTAH_SYNC_LAYERS)/place.log \
	      --partition-netlist $(DFT_NETLISTS)/sync_chain.v --partition-log $(SYNC_CHAIN)/place.log"; \
	      models="$(PRUTAH_SYNC_SCAN_MODELS)";; \
	  esac; \
	  if ( $(call scan_shift,$(SCAN_SELFTEST)/$$name,$$arguments,$$models) ) > $(SCAN_SELFTEST)/$$name.log 2>&1; then \
	    echo "selftest: $$name passed, but should fail"; exit 1; fi; \
	  echo "$$name: $$(grep -m 1 -E "$$expected" $(SCAN_SELFTEST)/$$name.log)"; \
	  grep -q -E "$$expected" $(SCAN_SELFTEST)/$$name.log || { echo "selftest: no '$$expected' in $$name.log"; exit 1; }; \
	done
	@echo "selftest: the scan check failed on each spoiled input"

# Four states from X: the block's RTL, the RTL with the partition's placed netlist in its four places, and
# both placed netlists. The partition's ports are judged through the hierarchy in every run.
FOUR_STATE_TOP_RTL = $(filter-out rtl/sync_chain.sv,$(shell python3 scripts/rtl_files.py prutah_sync $(RTL_DIRS) --blackbox sync_chain))
FOUR_STATE_MACROS = $(addprefix -v ,$(wildcard macros/*.v))
FOUR_STATE_BENCH = tb/four_state_tb.sv

four-state-prutah_sync: $(FOUR_STATE_BENCH) $(DFT_NETLISTS)/prutah_sync.v $(DFT_NETLISTS)/sync_chain.v
	@failed=0; \
	$(call four_state,$(DFT_BUILD)/four_state/rtl.log,$(BENCH_RTL) $(FOUR_STATE_BENCH)) || failed=1; \
	$(call four_state,$(DFT_BUILD)/four_state/placed.log,$(SIM_NETLIST) $(FOUR_STATE_MACROS) \
	  $(DFT_NETLISTS)/sync_chain.v $(DFT_NETLISTS)/prutah_sync.v $(FOUR_STATE_BENCH)) || failed=1; \
	test $$failed = 0

four-state-sync_chain: $(FOUR_STATE_BENCH) $(DFT_NETLISTS)/sync_chain.v
	@$(call four_state,$(DFT_BUILD)/four_state/partition_placed.log,$(SIM_NETLIST) $(FOUR_STATE_MACROS) \
	  $(FOUR_STATE_TOP_RTL) $(DFT_NETLISTS)/sync_chain.v $(FOUR_STATE_BENCH))

# The four-state check, seen to fail on spoiled copies of the RTL: est_valid and the ring's message valid bits
# without their resets.
FOUR_STATE_SELFTEST := $(DFT_BUILD)/four_state_selftest
four-state-selftest: $(FOUR_STATE_BENCH)
	@rm -rf $(FOUR_STATE_SELFTEST) && mkdir -p $(FOUR_STATE_SELFTEST)/estimator $(FOUR_STATE_SELFTEST)/ring
	sed 's/^\( *\)est_valid <= 1.b0;/\1;/' rtl/joint_estimator.sv > $(FOUR_STATE_SELFTEST)/estimator/joint_estimator.sv
	sed 's/^\( *\)message_valid <= .0;/\1;/' rtl/register_ring.sv > $(FOUR_STATE_SELFTEST)/ring/register_ring.sv
	@for case in estimator/joint_estimator.sv:'est_valid unknown' ring/register_ring.sv:'ring_out_valid unknown'; do \
	  file=$${case%%:*}; expected=$${case#*:}; name=$${file%%/*}; \
	  cmp -s $(FOUR_STATE_SELFTEST)/$$file rtl/$$(basename $$file) && { echo "selftest: $$file was not spoiled"; exit 1; }; \
	  files="$(filter-out rtl/joint_estimator.sv rtl/register_ring.sv,$(BENCH_RTL)) $(FOUR_STATE_SELFTEST)/$$file \
	    $$(for other in joint_estimator register_ring; do test $$other.sv = $$(basename $$file) || echo rtl/$$other.sv; done)"; \
	  if ( $(call four_state,$(FOUR_STATE_SELFTEST)/$$name.log,$$files $(FOUR_STATE_BENCH)) ) > $(FOUR_STATE_SELFTEST)/$$name.out 2>&1; then \
	    echo "selftest: $$name passed, but should fail"; exit 1; fi; \
	  echo "$$name: $$(grep -m 1 -E "$$expected" $(FOUR_STATE_SELFTEST)/$$name.log)"; \
	  grep -q -E "$$expected" $(FOUR_STATE_SELFTEST)/$$name.log || { echo "selftest: no '$$expected' in $$name.log"; exit 1; }; \
	done
	@echo "selftest: the four-state check failed on each spoiled input"

.PHONY: scan-shift-sync_chain scan-shift-prutah_sync scan-shift-selftest four-state-prutah_sync four-state-sync_chain four-state-selftest
