# Both revisions from RTL to GDS, the sign-off command on each level of each, and the project's own checks;
# it runs outside CI. Each sign-off run is a target of its own, so that make -j 2 runs two side by side.
# make release passes --release to every run, which then also holds the release bars and leaves nothing open.
SIGNOFF_CORES ?= 4
SIGNOFF_OPTIONS ?=
SIGNOFF_RUNS := sync_chain prutah_sync sync_chain_eco prutah_sync_eco
SYNC_CHAIN_SIGNOFF ?= $(BUILD)/signoff/sync_chain
PRUTAH_SYNC_SIGNOFF ?= $(BUILD)/signoff/prutah_sync
SYNC_CHAIN_ECO_SIGNOFF ?= $(BUILD)/signoff/sync_chain_eco
PRUTAH_SYNC_ECO_SIGNOFF ?= $(BUILD)/signoff/prutah_sync_eco
SIGNOFF_STATUSES := $(foreach run,$(SIGNOFF_RUNS),$(BUILD)/signoff/$(run).status)

signoff-layouts: final-sync_chain final-prutah_sync eco-sync_chain eco-prutah_sync

# The scan chains and the reset values are those of the placed netlists, which the ECO keeps. The routed
# netlists of both levels and both revisions are proved against the RTL, and every level's pins against the
# tables.
signoff-own: scan-shift-sync_chain scan-shift-prutah_sync four-state-prutah_sync check-floorplan-sync_chain \
  eco-changes-sync_chain eco-changes-prutah_sync equiv-final-sync_chain equiv-final-prutah_sync \
  equiv-eco-sync_chain equiv-eco-prutah_sync pins-check

# One sign-off run a configuration, after every layout, with its exit status kept. The top's levels check
# needs the passing run of its partition on the same GDS, so each revision's partition runs first.
$(SIGNOFF_STATUSES): $(BUILD)/signoff/%.status: signoff-layouts
	@mkdir -p $(@D)
	signoff run -j $(SIGNOFF_CORES) $(SIGNOFF_OPTIONS) $(if $(filter $*,$(SIGNOFF_RECORD)),--record) signoff/$*.toml \
	  --out $(BUILD)/signoff/$*; echo $$? > $@

$(BUILD)/signoff/prutah_sync.status: $(BUILD)/signoff/sync_chain.status
$(BUILD)/signoff/prutah_sync_eco.status: $(BUILD)/signoff/sync_chain_eco.status

# The checks across the hierarchy come last, since the IR drop sum reads the sign-off runs, first on the base
# revision and then, in a make of its own, on the ECO's files. They run whatever the sign-off runs gave, and
# every status is judged at the end. The recursive makes stand on lines of their own, so that make -n does
# not start the sign-off command.
signoff: signoff-layouts signoff-own $(SIGNOFF_STATUSES)
	$(MAKE) --no-print-directory -k signoff-hierarchy; echo $$? > $(BUILD)/signoff/hierarchy.status
	$(MAKE) --no-print-directory -k signoff-hierarchy-eco; echo $$? > $(BUILD)/signoff/hierarchy_eco.status
	@for status in $(SIGNOFF_STATUSES) $(BUILD)/signoff/hierarchy.status $(BUILD)/signoff/hierarchy_eco.status; do \
	  echo "$$status: $$(cat $$status)"; done
	test "$$(cat $(SIGNOFF_STATUSES) $(BUILD)/signoff/hierarchy.status $(BUILD)/signoff/hierarchy_eco.status | sort -u)" = 0

# the ECO revision's files in place of the base revision's, with the SLVT cap of 25% at each level
signoff-hierarchy-eco:
	$(MAKE) --no-print-directory -k signoff-hierarchy SYNC_CHAIN=$(ECO_SYNC_CHAIN) PRUTAH_SYNC=$(ECO_PRUTAH_SYNC) \
	  PRUTAH_SYNC_SDC=$(ECO_PRUTAH_SYNC_SDC) PARTITION_VIEWS=$(ECO_PARTITION_VIEWS) FLAT_TIMING=$(ECO_BUILD)/flat_timing \
	  SYNC_CHAIN_SIGNOFF=$(SYNC_CHAIN_ECO_SIGNOFF) PRUTAH_SYNC_SIGNOFF=$(PRUTAH_SYNC_ECO_SIGNOFF) SLVT_LEVEL_LIMIT=0.25

# The release: both revisions signed off with the release bars, which compare each run's figures with
# runs/signoff.csv, and the hand-off views of both. A release cannot write that file: after a change that
# moves the figures, a make signoff with SIGNOFF_RECORD naming the configurations writes their rows first.
release:
	$(MAKE) --no-print-directory signoff SIGNOFF_OPTIONS=--release
	$(MAKE) --no-print-directory handoff-base
	$(MAKE) --no-print-directory handoff-eco

.PHONY: signoff signoff-layouts signoff-own signoff-hierarchy-eco release

# Checks of the whole block that the sign-off command does not make, on the final netlists, parasitics and
# DEFs of both levels and the two sign-off runs. Each runs alone on an existing build.
STA ?= sta
PARTITION_INSTANCES := u_chain0 u_chain1 u_chain2 u_chain3
FLAT_TIMING := $(BUILD)/flat_timing
FLAT_CORNERS := SS FF
FLAT_TIMING_INPUTS := $(SYNC_CHAIN)/final.v $(SYNC_CHAIN)/final.spef $(PRUTAH_SYNC)/final.v $(PRUTAH_SYNC)/final.spef \
  $(PRUTAH_SYNC_SDC) flow/timing/flat_timing.tcl flow/common/setup.tcl

# drivers of loaded nets that may stay without parasitics
UNANNOTATED_LIMIT ?= 0

# flat timing, one session a corner: setup at SS, hold at FF
$(FLAT_TIMING)/%/summary.txt: $(FLAT_TIMING_INPUTS)
	@rm -rf $(FLAT_TIMING)/$* && mkdir -p $(FLAT_TIMING)/$*
	FLAT_CORNER=$* REPORTS=$(FLAT_TIMING)/$* PARTITION_INSTANCES="$(PARTITION_INSTANCES)" \
	  PARTITION_NETLIST=$(SYNC_CHAIN)/final.v PARTITION_SPEF=$(SYNC_CHAIN)/final.spef TOP_NETLIST=$(PRUTAH_SYNC)/final.v \
	  TOP_SPEF=$(PRUTAH_SYNC)/final.spef SDC_FILE=$(PRUTAH_SYNC_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
	  /usr/bin/time -f "%e s, peak %M kB" -o $(FLAT_TIMING)/$*.time \
	  $(STA) -threads $(THREADS) -no_splash -exit flow/timing/flat_timing.tcl > $(FLAT_TIMING)/$*.log 2>&1 \
	  || { grep -E '^Error' $(FLAT_TIMING)/$*.log | tail -n 5; false; }

FLAT_SUMMARIES := $(foreach corner,$(FLAT_CORNERS),$(FLAT_TIMING)/$(corner)/summary.txt)

flat-timing: $(FLAT_SUMMARIES)
	@status=0; \
	python3 scripts/flat_timing.py --reports $(FLAT_TIMING) --unannotated-limit $(UNANNOTATED_LIMIT) \
	  --partition-report $(SYNC_CHAIN_SIGNOFF)/report.json --top-report $(PRUTAH_SYNC_SIGNOFF)/report.json \
	  > $(FLAT_TIMING)/flat_timing.rpt || status=1; \
	cat $(FLAT_TIMING)/flat_timing.rpt; \
	python3 scripts/flat_clock.py --reports $(FLAT_TIMING) --corners $(FLAT_CORNERS) --instances $(PARTITION_INSTANCES) \
	  > $(FLAT_TIMING)/flat_clock.rpt || status=1; \
	cat $(FLAT_TIMING)/flat_clock.rpt; \
	exit $$status

# Worst slack and path of each class of endpoint (flow/timing/endpoint_classes.tcl) and the low end of the
# endpoint slack histogram, for the partition alone, the top alone on the partitions' timing views and the
# whole block flat, setup at SS and hold at FF in the functional mode, one OpenSTA session a level and corner.
# The period is the constraints'. Another revision names its netlists, parasitics, views and constraints by
# these variables. Run it with -j 2 at most.
TIMING_CLASSES := $(BUILD)/timing_classes
CLASS_LEVELS := sync_chain prutah_sync flat
ENDPOINT_CLASSES ?= flow/timing/endpoint_classes.tcl
CLASSES_PARTITION_NETLIST ?= $(SYNC_CHAIN)/final.v
CLASSES_PARTITION_SPEF ?= $(SYNC_CHAIN)/final.spef
CLASSES_PARTITION_SDC ?= $(SYNC_CHAIN_SDC)
CLASSES_TOP_NETLIST ?= $(PRUTAH_SYNC)/final.v
CLASSES_TOP_SPEF ?= $(PRUTAH_SYNC)/final.spef
CLASSES_TOP_SDC ?= $(PRUTAH_SYNC_SDC)
CLASSES_VIEWS ?= $(PARTITION_VIEWS)
CLASSES_SCRIPTS := flow/timing/timing_classes.tcl flow/timing/timing_session.tcl flow/common/setup.tcl \
  flow/common/report.tcl $(ENDPOINT_CLASSES)

# $(call classes_session,level,corner,inputs,folder)
classes_session = LEVEL=$(1) CORNER=$(2) REPORTS=$(4)/$(1)_$(2) ENDPOINT_CLASSES=$(ENDPOINT_CLASSES) \
  PARTITION_INSTANCES="$(PARTITION_INSTANCES)" PLATFORM_DIR=$(PLATFORM_DIR) $(3) \
  /usr/bin/time -f "%e s, peak %M kB" -o $(4)/$(1)_$(2).time \
  $(STA) -threads $(THREADS) -no_splash -exit flow/timing/timing_classes.tcl > $(4)/$(1)_$(2).log 2>&1 \
  || { grep -E '^Error|terminated' $(4)/$(1)_$(2).log | tail -n 5; false; }

$(TIMING_CLASSES)/sync_chain_%/summary.txt: $(CLASSES_PARTITION_NETLIST) $(CLASSES_PARTITION_SPEF) $(CLASSES_PARTITION_SDC) \
  $(CLASSES_SCRIPTS)
	@rm -rf $(@D) && mkdir -p $(@D)
	$(call classes_session,sync_chain,$*,PARTITION_NETLIST=$(CLASSES_PARTITION_NETLIST) \
	  PARTITION_SPEF=$(CLASSES_PARTITION_SPEF) SDC_FILE=$(CLASSES_PARTITION_SDC),$(TIMING_CLASSES))

# the slow view for setup at SS, the fast one for hold
$(TIMING_CLASSES)/prutah_sync_%/summary.txt: $(CLASSES_TOP_NETLIST) $(CLASSES_TOP_SPEF) $(CLASSES_TOP_SDC) \
  $(CLASSES_VIEWS)/sync_chain_slow.lib $(CLASSES_VIEWS)/sync_chain_fast.lib $(CLASSES_SCRIPTS)
	@rm -rf $(@D) && mkdir -p $(@D)
	$(call classes_session,prutah_sync,$*,TOP_NETLIST=$(CLASSES_TOP_NETLIST) TOP_SPEF=$(CLASSES_TOP_SPEF) \
	  PARTITION_VIEW=$(CLASSES_VIEWS)/sync_chain_$(if $(filter SS,$*),slow,fast).lib SDC_FILE=$(CLASSES_TOP_SDC),$(TIMING_CLASSES))

$(TIMING_CLASSES)/flat_%/summary.txt: $(CLASSES_PARTITION_NETLIST) $(CLASSES_PARTITION_SPEF) $(CLASSES_TOP_NETLIST) \
  $(CLASSES_TOP_SPEF) $(CLASSES_TOP_SDC) $(CLASSES_SCRIPTS)
	@rm -rf $(@D) && mkdir -p $(@D)
	$(call classes_session,flat,$*,PARTITION_NETLIST=$(CLASSES_PARTITION_NETLIST) PARTITION_SPEF=$(CLASSES_PARTITION_SPEF) \
	  TOP_NETLIST=$(CLASSES_TOP_NETLIST) TOP_SPEF=$(CLASSES_TOP_SPEF) SDC_FILE=$(CLASSES_TOP_SDC),$(TIMING_CLASSES))

CLASS_SESSIONS := $(foreach level,$(CLASS_LEVELS),$(foreach corner,$(FLAT_CORNERS),$(level)_$(corner)))
CLASSES_SUMMARIES := $(foreach session,$(CLASS_SESSIONS),$(TIMING_CLASSES)/$(session)/summary.txt)
CLASSES_JUDGE = python3 scripts/timing_classes.py --levels $(CLASS_LEVELS) --corners $(FLAT_CORNERS) \
  --unannotated-limit $(UNANNOTATED_LIMIT) --reports

timing-classes: $(CLASSES_SUMMARIES)
	$(CLASSES_JUDGE) $(TIMING_CLASSES)

# The classes seen to fail: a session with a class whose pattern matches nothing, and the formatter on copies
# of the sessions' reports with a summary line it does not know, a session that stopped early, an endpoint
# list missing, an error in a session's log and a worst path that disagrees with its class's endpoints. The
# hierarchy checks' expect_failure writes its logs to the folder below.
CLASSES_SELFTEST := $(TIMING_CLASSES)/selftest

# $(call spoiled_classes,case,file,script)
spoiled_classes = rm -rf $(CLASSES_SELFTEST)/$(1) && mkdir -p $(CLASSES_SELFTEST)/$(1) && \
  cp -r $(foreach session,$(CLASS_SESSIONS),$(TIMING_CLASSES)/$(session) $(TIMING_CLASSES)/$(session).log) $(CLASSES_SELFTEST)/$(1) && \
  sed -i -e '$(3)' $(CLASSES_SELFTEST)/$(1)/$(2)

timing-classes-selftest: HIERARCHY_SELFTEST = $(CLASSES_SELFTEST)
timing-classes-selftest: $(CLASSES_SUMMARIES)
	@rm -rf $(CLASSES_SELFTEST) && mkdir -p $(CLASSES_SELFTEST)
	sed 's|u_fft/\*|u_fast_fourier/*|' $(ENDPOINT_CLASSES) > $(CLASSES_SELFTEST)/misnamed_classes.tcl
	@$(call expect_failure,misnamed_class,$(call classes_session,sync_chain,SS,PARTITION_NETLIST=$(CLASSES_PARTITION_NETLIST) \
	  PARTITION_SPEF=$(CLASSES_PARTITION_SPEF) SDC_FILE=$(CLASSES_PARTITION_SDC) \
	  ENDPOINT_CLASSES=$(CLASSES_SELFTEST)/misnamed_classes.tcl,$(CLASSES_SELFTEST)),class fft matches nothing at sync_chain)
	@$(call spoiled_classes,unknown_line,prutah_sync_SS/summary.txt,$$ a slack_histogram 12)
	@$(call expect_failure,unknown_line,$(CLASSES_JUDGE) $(CLASSES_SELFTEST)/unknown_line,FAIL  prutah_sync at SS.*not understood)
	@$(call spoiled_classes,stopped,flat_FF/summary.txt,/^complete /d)
	@$(call expect_failure,stopped,$(CLASSES_JUDGE) $(CLASSES_SELFTEST)/stopped,FAIL  flat at FF.*stops before the end)
	@$(call spoiled_classes,no_endpoints,sync_chain_FF/summary.txt,) && rm $(CLASSES_SELFTEST)/no_endpoints/sync_chain_FF/endpoints.tsv
	@$(call expect_failure,no_endpoints,$(CLASSES_JUDGE) $(CLASSES_SELFTEST)/no_endpoints,FAIL  sync_chain at FF.*endpoints.tsv missing)
	@$(call spoiled_classes,log_error,flat_SS.log,$$ a Error: read_spef failed)
	@$(call expect_failure,log_error,$(CLASSES_JUDGE) $(CLASSES_SELFTEST)/log_error,FAIL  flat at SS.*1 errors)
	@$(call spoiled_classes,worst_path,sync_chain_SS/classes.tsv,/^correlator\t/s/^\(\([^\t]*\t\)\{4\}\)[^\t]*/\1-999.00/)
	@$(call expect_failure,worst_path,$(CLASSES_JUDGE) $(CLASSES_SELFTEST)/worst_path,FAIL  sync_chain at SS: class correlator: worst path)
	@echo "selftest: the classes session and formatter failed on each spoiled input"

# The targets of both levels together. The partition abstract is named, not made, so that these run on an
# existing build. SLVT: 21% at each level in the base revision (PRUTAH-SYNC design review, row R15), 25% over
# the block, the partition counted once for each instance. The ECO revision keeps 25% at each level.
SLVT_LEVEL_LIMIT ?= 0.21
slvt-share: $(PRUTAH_SYNC)/final.def $(SYNC_CHAIN)/final.def
	python3 scripts/slvt_share.py --top-def $(PRUTAH_SYNC)/final.def --partition-def $(SYNC_CHAIN)/final.def \
	  --instances $(words $(PARTITION_INSTANCES)) --level-limit $(SLVT_LEVEL_LIMIT) --block-limit 0.25

# plain channels of at most 10 um between the partitions, the response store and the block edge
channel-widths: $(PRUTAH_SYNC)/final.def
	python3 scripts/channel_widths.py --def $(PRUTAH_SYNC)/final.def \
	  --lef $(PARTITION_LEF) $(foreach macro,$(PRUTAH_SYNC_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) --limit 10

# the 2% of each rail that both levels share, in which each level keeps the limit of its own configuration
ir-drop-sum:
	python3 scripts/ir_drop_sum.py --partition-run $(SYNC_CHAIN_SIGNOFF) --top-run $(PRUTAH_SYNC_SIGNOFF) \
	  --partition-limits signoff/sync_chain.limits.toml --top-limits signoff/prutah_sync.limits.toml \
	  --block-limit 2.0 --rails VDD VSS

partition-utilization: $(SYNC_CHAIN)/final.def
	python3 scripts/partition_utilization.py --settings flow/sync_chain/settings.tcl --def $(SYNC_CHAIN)/final.def \
	  --lef-dir $(PLATFORM_DIR)/lef

HIERARCHY_TARGETS := slvt-share channel-widths ir-drop-sum partition-utilization

hierarchy-targets:
	@$(MAKE) --no-print-directory -k $(HIERARCHY_TARGETS)

signoff-hierarchy: flat-timing hierarchy-targets

.PHONY: flat-timing timing-classes timing-classes-selftest hierarchy-targets signoff-hierarchy $(HIERARCHY_TARGETS)

# The checks across the hierarchy, seen to fail on spoiled copies of their inputs: a flat session on a top
# SPEF cut short; the judges on the sessions' reports with negative setup slack, an unconstrained endpoint, a
# loaded net without parasitics, a session that stopped early, a cell without a timing view, a partition
# instance without clock sinks and a sink without an arrival; the top's DEF with every third RVT cell made
# SLVT and with a response store SRAM 1 um further from its neighbour; a top IR drop report of 1.5% on VSS.
# The channel, IR and utilization checks are also seen to pass, on the partitions 48 nm further west, on
# the partition's IR reports standing in for the top's and on a utilization target of 58%.
HIERARCHY_SELFTEST := $(BUILD)/hierarchy_selftest
comma := ,

# $(call expect_failure,case,command,message); the same with expect_success, which needs no message
expect_failure = ( $(2) ) > $(HIERARCHY_SELFTEST)/$(1).log 2>&1 && { echo "selftest: $(1) passed, but should fail"; exit 1; }; \
  echo "$(1): $$(grep -m 1 -E '$(3)' $(HIERARCHY_SELFTEST)/$(1).log)"; \
  grep -q -E '$(3)' $(HIERARCHY_SELFTEST)/$(1).log || { echo "selftest: no '$(3)' in $(1).log"; exit 1; }
expect_success = ( $(2) ) > $(HIERARCHY_SELFTEST)/$(1).log 2>&1 || { echo "selftest: $(1) failed, but should pass"; tail -n 5 $(HIERARCHY_SELFTEST)/$(1).log; exit 1; }; \
  echo "$(1): passes as it should"

# a copy of the flat sessions' reports with one file spoiled by a sed script: $(call spoiled_reports,case,file,script)
spoiled_reports = rm -rf $(HIERARCHY_SELFTEST)/$(1) && cp -r $(FLAT_TIMING) $(HIERARCHY_SELFTEST)/$(1) && \
  sed -i -e '$(3)' $(HIERARCHY_SELFTEST)/$(1)/$(2)

FLAT_JUDGE = python3 scripts/flat_timing.py --unannotated-limit $(UNANNOTATED_LIMIT) --reports
FLAT_CLOCK = python3 scripts/flat_clock.py --corners $(FLAT_CORNERS) --instances $(PARTITION_INSTANCES) --reports
CHANNELS = python3 scripts/channel_widths.py --lef $(PARTITION_LEF) $(PLATFORM_DIR)/lef/fakeram7_128x64.lef --limit 10 --def
IR_SUM = python3 scripts/ir_drop_sum.py --partition-limits signoff/sync_chain.limits.toml --top-limits signoff/prutah_sync.limits.toml \
  --block-limit 2.0 --rails VDD VSS --partition-run $(SYNC_CHAIN_SIGNOFF) --top-run

hierarchy-selftest: $(FLAT_SUMMARIES)
	@rm -rf $(HIERARCHY_SELFTEST) && mkdir -p $(HIERARCHY_SELFTEST)
	head -c 2000000 $(PRUTAH_SYNC)/final.spef > $(HIERARCHY_SELFTEST)/short.spef
	@$(call expect_failure,short_spef,FLAT_CORNER=SS REPORTS=$(HIERARCHY_SELFTEST)/short_spef_reports \
	  PARTITION_INSTANCES="$(PARTITION_INSTANCES)" PARTITION_NETLIST=$(SYNC_CHAIN)/final.v PARTITION_SPEF=$(SYNC_CHAIN)/final.spef \
	  TOP_NETLIST=$(PRUTAH_SYNC)/final.v TOP_SPEF=$(HIERARCHY_SELFTEST)/short.spef SDC_FILE=$(PRUTAH_SYNC_SDC) \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(STA) -threads $(THREADS) -no_splash -exit flow/timing/flat_timing.tcl,^Error)
	@$(call spoiled_reports,negative_setup,SS/summary.txt,s/^wns_ps .*/wns_ps -3.00/)
	@$(call expect_failure,negative_setup,$(FLAT_JUDGE) $(HIERARCHY_SELFTEST)/negative_setup,FAIL  SS setup slack at least 0)
	@$(call spoiled_reports,unconstrained,FF/summary.txt,) && echo 'Warning: There is 1 unconstrained endpoint.' \
	  >> $(HIERARCHY_SELFTEST)/unconstrained/FF/check_setup.rpt
	@$(call expect_failure,unconstrained,$(FLAT_JUDGE) $(HIERARCHY_SELFTEST)/unconstrained,FAIL  FF endpoints constrained)
	@$(call spoiled_reports,unannotated,SS/summary.txt,s/^unannotated_loaded_drivers .*/unannotated_loaded_drivers 5/)
	@$(call expect_failure,unannotated,$(FLAT_JUDGE) $(HIERARCHY_SELFTEST)/unannotated,FAIL  SS nets with loads left without parasitics)
	@$(call spoiled_reports,stopped,FF/summary.txt,/^complete /d)
	@$(call expect_failure,stopped,$(FLAT_JUDGE) $(HIERARCHY_SELFTEST)/stopped,FAIL  FF session complete)
	@$(call spoiled_reports,no_view,SS.log,$$ a Warning 198: netlist.v line 1$(comma) module NAND9x1_ASAP7_75t_R not found.)
	@$(call expect_failure,no_view,$(FLAT_JUDGE) $(HIERARCHY_SELFTEST)/no_view,FAIL  SS cells without a timing view)
	@$(call spoiled_reports,no_sinks,SS/clock_arrivals.tsv,/^u_chain3\//d)
	@$(call expect_failure,no_sinks,$(FLAT_CLOCK) $(HIERARCHY_SELFTEST)/no_sinks,FAIL  SS clk reaches sinks of u_chain3)
	@$(call spoiled_reports,no_arrival,FF/clock_arrivals.tsv,2s/\t[^\t]*\t\([^\t]*\)$$/\t1e+30\t\1/)
	@$(call expect_failure,no_arrival,$(FLAT_CLOCK) $(HIERARCHY_SELFTEST)/no_arrival,FAIL  FF every sink has an arrival)
	awk '/^COMPONENTS/{ on = 1 } /^END COMPONENTS/{ on = 0 } on && /_ASAP7_75t_R / && ++count % 3 == 0 { sub(/_ASAP7_75t_R /, "_ASAP7_75t_SL ") } 1' \
	  $(PRUTAH_SYNC)/final.def > $(HIERARCHY_SELFTEST)/slvt.def
	@$(call expect_failure,slvt,python3 scripts/slvt_share.py --top-def $(HIERARCHY_SELFTEST)/slvt.def --partition-def $(SYNC_CHAIN)/final.def \
	  --instances $(words $(PARTITION_INSTANCES)) --level-limit 0.21 --block-limit 0.25,FAIL  SLVT share of the top)
	awk '/g_store\\\[2\\\]\.u_sram\.u_macro fakeram7_128x64 \+ FIXED/{ $$(NF-4) = $$(NF-4) + 1000 } 1' $(PRUTAH_SYNC)/final.def \
	  > $(HIERARCHY_SELFTEST)/wide_store.def
	@$(call expect_failure,wide_store,$(CHANNELS) $(HIERARCHY_SELFTEST)/wide_store.def,FAIL  channel between u_estimator.g_store.1.* 11.000 um)
	awk '/u_chain[23] sync_chain \+ FIXED/{ $$(NF-4) = $$(NF-4) - 48 } 1' $(PRUTAH_SYNC)/final.def > $(HIERARCHY_SELFTEST)/narrow_middle.def
	@$(call expect_success,narrow_middle,$(CHANNELS) $(HIERARCHY_SELFTEST)/narrow_middle.def)
	mkdir -p $(HIERARCHY_SELFTEST)/top_run/ir $(HIERARCHY_SELFTEST)/high_top_run/ir
	cp $(SYNC_CHAIN_SIGNOFF)/ir/VDD.log $(SYNC_CHAIN_SIGNOFF)/ir/VSS.log $(HIERARCHY_SELFTEST)/top_run/ir/
	cp $(HIERARCHY_SELFTEST)/top_run/ir/*.log $(HIERARCHY_SELFTEST)/high_top_run/ir/
	sed -i 's/^Percentage drop .*/Percentage drop  : 1.50 %/' $(HIERARCHY_SELFTEST)/high_top_run/ir/VSS.log
	@$(call expect_success,partition_ir_as_top,$(IR_SUM) $(HIERARCHY_SELFTEST)/top_run)
	@$(call expect_failure,high_top_ir,$(IR_SUM) $(HIERARCHY_SELFTEST)/high_top_run,FAIL  VSS drop of both levels at most 2%: 2.17%)
	sed 's/^set target_utilization .*/set target_utilization 0.58/' flow/sync_chain/settings.tcl > $(HIERARCHY_SELFTEST)/settings.tcl
	@$(call expect_success,utilization_58,python3 scripts/partition_utilization.py --settings $(HIERARCHY_SELFTEST)/settings.tcl \
	  --def $(SYNC_CHAIN)/final.def --lef-dir $(PLATFORM_DIR)/lef)
	@echo "selftest: the hierarchy checks failed on each spoiled input and passed on each sound one"

.PHONY: hierarchy-selftest
