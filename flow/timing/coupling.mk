# Coupling sensitivity of the final parasitics: at the partition alone, the top alone on the partitions' timing
# views and the whole block flat, the nets whose delay (driver arc plus wire to the worst sink) grows most from
# coupling factor 1 to the crosstalk bound's setup factor at SS, with their driver, fanout, routed length and
# layers, coupling share, slew and the worst path through them, grouped by cause, and the nets of the worst
# paths under the bound. OpenSTA sessions (flow/timing/coupling_nets.tcl) time candidate nets: those with the
# most extracted coupling and those of the worst paths under the bound. The bound's SPEFs are crosstalk.mk's
# scaled copies in $(CROSSTALK_PARASITICS). scripts/coupling_nets.py makes the tables of the SPEFs' capacitances
# and of the DEFs' routed wires, ranks the nets and reports. Another revision names its files by SYNC_CHAIN,
# PRUTAH_SYNC, PARTITION_VIEWS and the SDC variables, and COUPLING_COMPARE names the folder of another revision's
# run, whose worst bound paths the report compares. It reads the layouts and writes only in $(COUPLING) and
# $(CROSSTALK_PARASITICS). It is the project's analysis, not a sign-off check. Run it with -j 2 at most.
COUPLING ?= $(BUILD)/coupling
COUPLING_LEVELS := sync_chain prutah_sync flat
COUPLING_NAME ?= base
COUPLING_COMPARE ?=
COUPLING_COMPARE_NAME ?= other
# nets with the most coupling capacitance taken from each SPEF, and in the flat block from each partition
COUPLING_CANDIDATES ?= 3000
# worst paths whose nets are timed, at the bound (which the session at factor 1 times too) and at factor 1
COUPLING_NOMINAL_PATHS ?= 50
COUPLING_BOUND_PATHS ?= 50
# nets that grow most whose worst path is found, and those that the report lists
COUPLING_THROUGH ?= 60
COUPLING_COUNT ?= 20
COUPLING_CLASSES ?= $(or $(ENDPOINT_CLASSES),flow/timing/endpoint_classes.tcl)
COUPLING_SCRIPTS := flow/timing/coupling_nets.tcl flow/timing/timing_session.tcl flow/common/setup.tcl $(COUPLING_CLASSES)
COUPLING_TABLES := $(COUPLING)/tables

# The tables and candidates keep their date where a rerun of the script gives the same content, so that a
# change to the report alone reruns no session: $(call coupling_keep,command)
coupling_keep = @mkdir -p $(@D) && $(1) $@.new && { cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@; }

$(COUPLING_TABLES)/sync_chain_spef.tsv: $(SYNC_CHAIN)/final.spef scripts/coupling_nets.py
	$(call coupling_keep,python3 scripts/coupling_nets.py spef $<)

$(COUPLING_TABLES)/prutah_sync_spef.tsv: $(PRUTAH_SYNC)/final.spef scripts/coupling_nets.py
	$(call coupling_keep,python3 scripts/coupling_nets.py spef --instances $(PARTITION_INSTANCES) -- $<)

$(COUPLING_TABLES)/sync_chain_layout.tsv: $(SYNC_CHAIN)/final.def scripts/coupling_nets.py
	$(call coupling_keep,python3 scripts/coupling_nets.py layout $<)

$(COUPLING_TABLES)/prutah_sync_layout.tsv: $(PRUTAH_SYNC)/final.def scripts/coupling_nets.py
	$(call coupling_keep,python3 scripts/coupling_nets.py layout $<)

$(COUPLING_TABLES)/%_candidates.txt: $(COUPLING_TABLES)/sync_chain_spef.tsv $(COUPLING_TABLES)/prutah_sync_spef.tsv
	$(call coupling_keep,python3 scripts/coupling_nets.py candidates --level $* --partition-table $(COUPLING_TABLES)/sync_chain_spef.tsv \
	  --top-table $(COUPLING_TABLES)/prutah_sync_spef.tsv --instances $(PARTITION_INSTANCES) --count $(COUPLING_CANDIDATES))

# Three sessions a level: the bound first (candidates and its worst paths), then factor 1 on the bound's
# drivers, so that every net is timed at both, then the bound again for the paths through the drivers that
# grow most, which scripts/coupling_nets.py ranks. $(call coupling_factor,kind)
coupling_factor = $(if $(filter nominal,$(1)),1,$(CROSSTALK_SETUP_FACTOR))

# the final SPEF at factor 1, else crosstalk.mk's scaled copy: $(call coupling_spef,level,kind,spef)
coupling_spef = $(if $(filter nominal,$(2)),$(3),$(CROSSTALK_PARASITICS)/$(1)_x$(CROSSTALK_SETUP_FACTOR).spef)

# what a session of each kind times: $(call coupling_work,level,kind)
coupling_work = $(if $(filter through,$(2)),THROUGH=$(COUPLING)/$(1)_SS_through.txt,CANDIDATES=$(COUPLING_TABLES)/$(1)_candidates.txt \
  $(if $(filter nominal,$(2)),DRIVERS=$(COUPLING)/$(1)_SS_bound/nets.tsv ENDPOINTS=$(COUPLING)/$(1)_SS_bound/paths.tsv \
  WORST_PATHS=$(COUPLING_NOMINAL_PATHS),\
  WORST_PATHS=$(COUPLING_BOUND_PATHS)))

# $(call coupling_session,level,kind,inputs)
coupling_session = LEVEL=$(1) CORNER=SS COUPLING_FACTOR=$(call coupling_factor,$(2)) REPORTS=$(COUPLING)/$(1)_SS_$(2) \
  $(call coupling_work,$(1),$(2)) ENDPOINT_CLASSES=$(COUPLING_CLASSES) \
  PARTITION_INSTANCES="$(PARTITION_INSTANCES)" PLATFORM_DIR=$(PLATFORM_DIR) $(3) \
  /usr/bin/time -f "%e s, peak %M kB" -o $(COUPLING)/$(1)_SS_$(2).time \
  $(STA) -threads $(THREADS) -no_splash -exit flow/timing/coupling_nets.tcl > $(COUPLING)/$(1)_SS_$(2).log 2>&1 \
  || { grep -E '^Error|terminated' $(COUPLING)/$(1)_SS_$(2).log | tail -n 5; false; }

$(COUPLING)/sync_chain_SS_%/summary.txt: $(SYNC_CHAIN)/final.v $(SYNC_CHAIN)/final.spef $(SYNC_CHAIN_SDC) $(COUPLING_SCRIPTS)
	@rm -rf $(@D) && mkdir -p $(@D)
	$(call coupling_session,sync_chain,$*,PARTITION_NETLIST=$(SYNC_CHAIN)/final.v \
	  PARTITION_SPEF=$(call coupling_spef,sync_chain,$*,$(SYNC_CHAIN)/final.spef) SDC_FILE=$(SYNC_CHAIN_SDC))

# The slow view, as the crosstalk bound reads it. The view is read, not made: its rule would check the
# partition's stages first.
$(COUPLING)/prutah_sync_SS_%/summary.txt: $(PRUTAH_SYNC)/final.v $(PRUTAH_SYNC)/final.spef $(PRUTAH_SYNC_SDC) $(COUPLING_SCRIPTS)
	@rm -rf $(@D) && mkdir -p $(@D)
	$(call coupling_session,prutah_sync,$*,TOP_NETLIST=$(PRUTAH_SYNC)/final.v \
	  TOP_SPEF=$(call coupling_spef,prutah_sync,$*,$(PRUTAH_SYNC)/final.spef) \
	  PARTITION_VIEW=$(PARTITION_VIEWS)/sync_chain_slow.lib SDC_FILE=$(PRUTAH_SYNC_SDC))

$(COUPLING)/flat_SS_%/summary.txt: $(SYNC_CHAIN)/final.v $(SYNC_CHAIN)/final.spef $(PRUTAH_SYNC)/final.v $(PRUTAH_SYNC)/final.spef \
  $(PRUTAH_SYNC_SDC) $(COUPLING_SCRIPTS)
	@rm -rf $(@D) && mkdir -p $(@D)
	$(call coupling_session,flat,$*,PARTITION_NETLIST=$(SYNC_CHAIN)/final.v \
	  PARTITION_SPEF=$(call coupling_spef,sync_chain,$*,$(SYNC_CHAIN)/final.spef) TOP_NETLIST=$(PRUTAH_SYNC)/final.v \
	  TOP_SPEF=$(call coupling_spef,prutah_sync,$*,$(PRUTAH_SYNC)/final.spef) SDC_FILE=$(PRUTAH_SYNC_SDC))

# the drivers that grow most, ranked on the sessions at both factors
$(COUPLING)/%_SS_through.txt: $(COUPLING)/%_SS_nominal/summary.txt $(COUPLING)/%_SS_bound/summary.txt scripts/coupling_nets.py
	$(call coupling_keep,python3 scripts/coupling_nets.py through --level $* --nominal $(COUPLING)/$*_SS_nominal \
	  --bound $(COUPLING)/$*_SS_bound --setup-factor $(CROSSTALK_SETUP_FACTOR) --count $(COUPLING_THROUGH) \
	  --unannotated-limit $(UNANNOTATED_LIMIT))

$(COUPLING)/sync_chain_SS_bound/summary.txt $(COUPLING)/sync_chain_SS_nominal/summary.txt: $(COUPLING_TABLES)/sync_chain_candidates.txt
$(COUPLING)/sync_chain_SS_nominal/summary.txt: $(COUPLING)/sync_chain_SS_bound/summary.txt
$(COUPLING)/sync_chain_SS_through/summary.txt: $(COUPLING)/sync_chain_SS_through.txt
$(COUPLING)/prutah_sync_SS_bound/summary.txt $(COUPLING)/prutah_sync_SS_nominal/summary.txt: $(COUPLING_TABLES)/prutah_sync_candidates.txt
$(COUPLING)/prutah_sync_SS_nominal/summary.txt: $(COUPLING)/prutah_sync_SS_bound/summary.txt
$(COUPLING)/prutah_sync_SS_through/summary.txt: $(COUPLING)/prutah_sync_SS_through.txt
$(COUPLING)/flat_SS_bound/summary.txt $(COUPLING)/flat_SS_nominal/summary.txt: $(COUPLING_TABLES)/flat_candidates.txt
$(COUPLING)/flat_SS_nominal/summary.txt: $(COUPLING)/flat_SS_bound/summary.txt
$(COUPLING)/flat_SS_through/summary.txt: $(COUPLING)/flat_SS_through.txt
$(COUPLING)/sync_chain_SS_bound/summary.txt $(COUPLING)/sync_chain_SS_through/summary.txt \
  $(COUPLING)/flat_SS_bound/summary.txt $(COUPLING)/flat_SS_through/summary.txt: \
  $(CROSSTALK_PARASITICS)/sync_chain_x$(CROSSTALK_SETUP_FACTOR).spef
$(COUPLING)/prutah_sync_SS_bound/summary.txt $(COUPLING)/prutah_sync_SS_through/summary.txt \
  $(COUPLING)/flat_SS_bound/summary.txt $(COUPLING)/flat_SS_through/summary.txt: \
  $(CROSSTALK_PARASITICS)/prutah_sync_x$(CROSSTALK_SETUP_FACTOR).spef

# flat sessions first, since they take longest
COUPLING_SUMMARIES := $(foreach level,$(filter flat,$(COUPLING_LEVELS)) $(filter-out flat,$(COUPLING_LEVELS)),\
  $(foreach kind,bound nominal through,$(COUPLING)/$(level)_SS_$(kind)/summary.txt))
COUPLING_INPUTS := $(COUPLING_SUMMARIES) $(foreach level,sync_chain prutah_sync,\
  $(COUPLING_TABLES)/$(level)_spef.tsv $(COUPLING_TABLES)/$(level)_layout.tsv)
COUPLING_REPORT = python3 scripts/coupling_nets.py report $(COUPLING) --name $(COUPLING_NAME) --levels $(COUPLING_LEVELS) \
  --instances $(PARTITION_INSTANCES) --setup-factor $(CROSSTALK_SETUP_FACTOR) --count $(COUPLING_COUNT) \
  --unannotated-limit $(UNANNOTATED_LIMIT) $(if $(COUPLING_COMPARE),--compare $(COUPLING_COMPARE) --compare-name $(COUPLING_COMPARE_NAME))

coupling-nets: $(COUPLING_INPUTS)
	@status=0; $(COUPLING_REPORT) > $(COUPLING)/coupling_nets.rpt || status=1; \
	cat $(COUPLING)/coupling_nets.rpt; exit $$status

# the ECO revision's files in place of the base revision's, its worst bound paths compared with those of the
# base revision's run
coupling-nets-eco:
	$(MAKE) --no-print-directory coupling-nets SYNC_CHAIN=$(ECO_SYNC_CHAIN) PRUTAH_SYNC=$(ECO_PRUTAH_SYNC) \
	  SYNC_CHAIN_SDC=$(ECO_SYNC_CHAIN_SDC) PRUTAH_SYNC_SDC=$(ECO_PRUTAH_SYNC_SDC) PARTITION_VIEWS=$(ECO_PARTITION_VIEWS) \
	  CROSSTALK=$(ECO_BUILD)/crosstalk COUPLING=$(ECO_BUILD)/coupling COUPLING_NAME=eco \
	  COUPLING_COMPARE=$(COUPLING) COUPLING_COMPARE_NAME=base

# The report seen to fail on a session table cut short and on a missing table of worst paths, and to pass on
# the run it copies.
COUPLING_SELFTEST := $(COUPLING)/selftest
coupling_copy = rm -rf $(COUPLING_SELFTEST)/$(1) && mkdir -p $(COUPLING_SELFTEST)/$(1) && \
  cp -r $(filter-out $(COUPLING_SELFTEST),$(wildcard $(COUPLING)/*)) $(COUPLING_SELFTEST)/$(1)/

coupling-nets-selftest: HIERARCHY_SELFTEST = $(COUPLING_SELFTEST)
coupling-nets-selftest: $(COUPLING_INPUTS)
	@mkdir -p $(COUPLING_SELFTEST)
	@$(call coupling_copy,cut_short) && head -n 1000 $(COUPLING)/prutah_sync_SS_bound/nets.tsv \
	  | head -c -20 > $(COUPLING_SELFTEST)/cut_short/prutah_sync_SS_bound/nets.tsv
	@$(call expect_failure,cut_short,$(subst report $(COUPLING),report $(COUPLING_SELFTEST)/cut_short,$(COUPLING_REPORT)),fields, not)
	@$(call coupling_copy,no_through) && rm $(COUPLING_SELFTEST)/no_through/flat_SS_through/through.tsv
	@$(call expect_failure,no_through,$(subst report $(COUPLING),report $(COUPLING_SELFTEST)/no_through,$(COUPLING_REPORT)),missing)
	@$(call expect_success,as_run,$(COUPLING_REPORT))
	@echo "selftest: the coupling report failed on each spoiled run and passed on the run itself"

.PHONY: coupling-nets coupling-nets-eco coupling-nets-selftest
