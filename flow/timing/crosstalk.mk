# Crosstalk bound on the final parasitics: the partition alone, the top alone on the partitions' timing views and
# the whole block flat, setup at SS with every coupling capacitance doubled and hold at FF with it removed, each
# against a session at factor 1, one OpenSTA session a level, corner and factor (flow/timing/crosstalk_bound.tcl).
# scripts/crosstalk_bound.py reports the slack of both and the worst nets, and fails where a slack under the
# bound is below 0. It is the project's analysis, not a sign-off check. Run it with -j 2 at most.
CROSSTALK ?= $(BUILD)/crosstalk
CROSSTALK_LEVELS := sync_chain prutah_sync flat
CROSSTALK_SETUP_FACTOR ?= 2
CROSSTALK_HOLD_FACTOR ?= 0
CROSSTALK_SCRIPTS := flow/timing/crosstalk_bound.tcl flow/timing/timing_session.tcl flow/common/setup.tcl
CROSSTALK_PARASITICS := $(CROSSTALK)/parasitics

# The timer's -coupling_reduction_factor removes the coupling at 0 but left it unscaled at 0.5, 1.5, 2 and 3,
# so the bound sessions read copies of the final SPEFs with the coupling capacitances scaled.
$(CROSSTALK_PARASITICS)/sync_chain_x%.spef: $(SYNC_CHAIN)/final.spef scripts/scale_coupling.py
	@mkdir -p $(@D)
	python3 scripts/scale_coupling.py --factor $* $< $@

$(CROSSTALK_PARASITICS)/prutah_sync_x%.spef: $(PRUTAH_SYNC)/final.spef scripts/scale_coupling.py
	@mkdir -p $(@D)
	python3 scripts/scale_coupling.py --factor $* $< $@

# $(call crosstalk_factor,corner,kind)
crosstalk_factor = $(if $(filter nominal,$(2)),1,$(if $(filter SS,$(1)),$(CROSSTALK_SETUP_FACTOR),$(CROSSTALK_HOLD_FACTOR)))

# the final SPEF at factor 1, else its scaled copy: $(call crosstalk_spef,level,corner_kind,spef)
crosstalk_spef = $(if $(filter %_nominal,$(2)),$(3),$(CROSSTALK_PARASITICS)/$(1)_x$(call crosstalk_factor,$(word 1,$(subst _, ,$(2))),bound).spef)

# $(call crosstalk_session,level,corner_kind,inputs,folder)
crosstalk_session = LEVEL=$(1) CORNER=$(word 1,$(subst _, ,$(2))) \
  COUPLING_FACTOR=$(call crosstalk_factor,$(word 1,$(subst _, ,$(2))),$(word 2,$(subst _, ,$(2)))) \
  REPORTS=$(4)/$(1)_$(2) PARTITION_INSTANCES="$(PARTITION_INSTANCES)" PLATFORM_DIR=$(PLATFORM_DIR) $(3) \
  /usr/bin/time -f "%e s, peak %M kB" -o $(4)/$(1)_$(2).time \
  $(STA) -threads $(THREADS) -no_splash -exit flow/timing/crosstalk_bound.tcl > $(4)/$(1)_$(2).log 2>&1 \
  || { grep -E '^Error|terminated' $(4)/$(1)_$(2).log | tail -n 5; false; }

$(CROSSTALK)/sync_chain_%/summary.txt: $(SYNC_CHAIN)/final.v $(SYNC_CHAIN)/final.spef $(SYNC_CHAIN_SDC) $(CROSSTALK_SCRIPTS)
	@rm -rf $(@D) && mkdir -p $(@D)
	$(call crosstalk_session,sync_chain,$*,PARTITION_NETLIST=$(SYNC_CHAIN)/final.v \
	  PARTITION_SPEF=$(call crosstalk_spef,sync_chain,$*,$(SYNC_CHAIN)/final.spef) SDC_FILE=$(SYNC_CHAIN_SDC),$(CROSSTALK))

# The slow view for setup at SS, the fast one for hold. The views are read, not made: their rule would check
# the partition's stages first.
$(CROSSTALK)/prutah_sync_%/summary.txt: $(PRUTAH_SYNC)/final.v $(PRUTAH_SYNC)/final.spef $(PRUTAH_SYNC_SDC) $(CROSSTALK_SCRIPTS)
	@rm -rf $(@D) && mkdir -p $(@D)
	$(call crosstalk_session,prutah_sync,$*,TOP_NETLIST=$(PRUTAH_SYNC)/final.v \
	  TOP_SPEF=$(call crosstalk_spef,prutah_sync,$*,$(PRUTAH_SYNC)/final.spef) \
	  PARTITION_VIEW=$(PARTITION_VIEWS)/sync_chain_$(if $(filter SS_%,$*),slow,fast).lib SDC_FILE=$(PRUTAH_SYNC_SDC),$(CROSSTALK))

$(CROSSTALK)/flat_%/summary.txt: $(SYNC_CHAIN)/final.v $(SYNC_CHAIN)/final.spef $(PRUTAH_SYNC)/final.v $(PRUTAH_SYNC)/final.spef \
  $(PRUTAH_SYNC_SDC) $(CROSSTALK_SCRIPTS)
	@rm -rf $(@D) && mkdir -p $(@D)
	$(call crosstalk_session,flat,$*,PARTITION_NETLIST=$(SYNC_CHAIN)/final.v \
	  PARTITION_SPEF=$(call crosstalk_spef,sync_chain,$*,$(SYNC_CHAIN)/final.spef) TOP_NETLIST=$(PRUTAH_SYNC)/final.v \
	  TOP_SPEF=$(call crosstalk_spef,prutah_sync,$*,$(PRUTAH_SYNC)/final.spef) SDC_FILE=$(PRUTAH_SYNC_SDC),$(CROSSTALK))

$(CROSSTALK)/sync_chain_SS_bound/summary.txt $(CROSSTALK)/flat_SS_bound/summary.txt: \
  $(CROSSTALK_PARASITICS)/sync_chain_x$(CROSSTALK_SETUP_FACTOR).spef
$(CROSSTALK)/sync_chain_FF_bound/summary.txt $(CROSSTALK)/flat_FF_bound/summary.txt: \
  $(CROSSTALK_PARASITICS)/sync_chain_x$(CROSSTALK_HOLD_FACTOR).spef
$(CROSSTALK)/prutah_sync_SS_bound/summary.txt $(CROSSTALK)/flat_SS_bound/summary.txt: \
  $(CROSSTALK_PARASITICS)/prutah_sync_x$(CROSSTALK_SETUP_FACTOR).spef
$(CROSSTALK)/prutah_sync_FF_bound/summary.txt $(CROSSTALK)/flat_FF_bound/summary.txt: \
  $(CROSSTALK_PARASITICS)/prutah_sync_x$(CROSSTALK_HOLD_FACTOR).spef

# flat sessions first, since they take longest
CROSSTALK_SESSIONS := $(foreach level,flat $(filter-out flat,$(CROSSTALK_LEVELS)),\
  $(foreach corner,SS FF,$(foreach kind,nominal bound,$(level)_$(corner)_$(kind))))
CROSSTALK_SUMMARIES := $(foreach session,$(CROSSTALK_SESSIONS),$(CROSSTALK)/$(session)/summary.txt)
CROSSTALK_JUDGE = python3 scripts/crosstalk_bound.py --levels $(CROSSTALK_LEVELS) --setup-factor $(CROSSTALK_SETUP_FACTOR) \
  --hold-factor $(CROSSTALK_HOLD_FACTOR) --partition-spef $(SYNC_CHAIN)/final.spef --top-spef $(PRUTAH_SYNC)/final.spef \
  --unannotated-limit $(UNANNOTATED_LIMIT) --reports

crosstalk-bound: $(CROSSTALK_SUMMARIES)
	@status=0; $(CROSSTALK_JUDGE) $(CROSSTALK) > $(CROSSTALK)/crosstalk_bound.rpt || status=1; \
	cat $(CROSSTALK)/crosstalk_bound.rpt; exit $$status

# the ECO revision's files in place of the base revision's, at its own clock
crosstalk-bound-eco:
	$(MAKE) --no-print-directory crosstalk-bound SYNC_CHAIN=$(ECO_SYNC_CHAIN) PRUTAH_SYNC=$(ECO_PRUTAH_SYNC) \
	  SYNC_CHAIN_SDC=$(ECO_SYNC_CHAIN_SDC) PRUTAH_SYNC_SDC=$(ECO_PRUTAH_SYNC_SDC) PARTITION_VIEWS=$(ECO_PARTITION_VIEWS) \
	  CROSSTALK=$(ECO_BUILD)/crosstalk

# The bound seen to fail: a session on a partition SPEF cut short, and the judge on copies of the sessions'
# reports with a summary line it does not know, an error in a session's log, a session missing, a session
# that stopped early, a slack under the bound below 0 and a top setup session at factor 2 that read the SPEF
# unscaled. The judge is also seen to pass, on the partition alone.
CROSSTALK_SELFTEST := $(CROSSTALK)/selftest

# $(call spoiled_crosstalk,case,file,script)
spoiled_crosstalk = rm -rf $(CROSSTALK_SELFTEST)/$(1) && mkdir -p $(CROSSTALK_SELFTEST)/$(1) && \
  cp -r $(foreach session,$(CROSSTALK_SESSIONS),$(CROSSTALK)/$(session) $(CROSSTALK)/$(session).log) $(CROSSTALK_SELFTEST)/$(1) && \
  sed -i -e '$(3)' $(CROSSTALK_SELFTEST)/$(1)/$(2)

crosstalk-bound-selftest: HIERARCHY_SELFTEST = $(CROSSTALK_SELFTEST)
crosstalk-bound-selftest: $(CROSSTALK_SUMMARIES)
	@rm -rf $(CROSSTALK_SELFTEST) && mkdir -p $(CROSSTALK_SELFTEST)
	head -c 4000000 $(SYNC_CHAIN)/final.spef > $(CROSSTALK_SELFTEST)/short.spef
	@$(call expect_failure,short_spef,$(call crosstalk_session,sync_chain,FF_bound,PARTITION_NETLIST=$(SYNC_CHAIN)/final.v \
	  PARTITION_SPEF=$(CROSSTALK_SELFTEST)/short.spef SDC_FILE=$(SYNC_CHAIN_SDC),$(CROSSTALK_SELFTEST)),^Error)
	@$(call spoiled_crosstalk,unknown_line,prutah_sync_FF_bound/summary.txt,$$ a coupling_bound 3)
	@$(call expect_failure,unknown_line,$(CROSSTALK_JUDGE) $(CROSSTALK_SELFTEST)/unknown_line,FAIL  prutah_sync hold at FF.*not understood)
	@$(call spoiled_crosstalk,log_error,flat_SS_bound.log,$$ a Error: read_spef failed)
	@$(call expect_failure,log_error,$(CROSSTALK_JUDGE) $(CROSSTALK_SELFTEST)/log_error,FAIL  flat setup at SS.*1 errors)
	@$(call spoiled_crosstalk,missing,sync_chain_SS_nominal/summary.txt,) && \
	  rm -r $(CROSSTALK_SELFTEST)/missing/sync_chain_SS_nominal $(CROSSTALK_SELFTEST)/missing/sync_chain_SS_nominal.log
	@$(call expect_failure,missing,$(CROSSTALK_JUDGE) $(CROSSTALK_SELFTEST)/missing,FAIL  sync_chain setup at SS$(comma) factor 1: .*missing)
	@$(call spoiled_crosstalk,stopped,sync_chain_FF_bound/summary.txt,/^complete /d)
	@$(call expect_failure,stopped,$(CROSSTALK_JUDGE) $(CROSSTALK_SELFTEST)/stopped,FAIL  sync_chain hold at FF.*stops before the end)
	@$(call spoiled_crosstalk,negative,flat_FF_bound/summary.txt,s/^wns_ps .*/wns_ps -3.00/)
	@$(call expect_failure,negative,$(CROSSTALK_JUDGE) $(CROSSTALK_SELFTEST)/negative,FAIL  slack under the bound at least 0: flat hold at FF.*-3.00 ps)
	@$(call spoiled_crosstalk,unscaled,prutah_sync_SS_bound/summary.txt,) && rm -r $(CROSSTALK_SELFTEST)/unscaled/prutah_sync_SS_bound
	$(call crosstalk_session,prutah_sync,SS_bound,TOP_NETLIST=$(PRUTAH_SYNC)/final.v TOP_SPEF=$(PRUTAH_SYNC)/final.spef \
	  PARTITION_VIEW=$(PARTITION_VIEWS)/sync_chain_slow.lib SDC_FILE=$(PRUTAH_SYNC_SDC),$(CROSSTALK_SELFTEST)/unscaled)
	@$(call expect_failure,unscaled,$(CROSSTALK_JUDGE) $(CROSSTALK_SELFTEST)/unscaled,FAIL  prutah_sync setup at SS$(comma) factor 2: timer.s wire capacitance)
	@$(call expect_success,partition_only,$(CROSSTALK_JUDGE) $(CROSSTALK) --levels sync_chain)
	@echo "selftest: the crosstalk session and judge failed on each spoiled input and passed on the partition alone"

.PHONY: crosstalk-bound crosstalk-bound-eco crosstalk-bound-selftest
