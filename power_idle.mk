# Power of each level and of the block over an idle stretch between packets beside the workload's (power-idle).
# The sign-off's power check alone runs on the study configurations signoff/*_idle*.toml, which differ from the
# level's configuration only in the power table: the workload run on the case of sim/power/idle_case.py and a
# window over its idle stretch. The workload figures are those of the level runs in $(BUILD)/signoff. It runs
# no flow stage.
POWER_IDLE ?= $(POWER)/idle
POWER_IDLE_CORES ?= 2
POWER_IDLE_RUNS := sync_chain_idle prutah_sync_idle sync_chain_idle_eco prutah_sync_idle_eco
POWER_IDLE_STATUSES := $(foreach run,$(POWER_IDLE_RUNS),$(POWER_IDLE)/$(run).status)
POWER_IDLE_STUDIES := signoff/sync_chain_idle.toml=signoff/sync_chain.toml \
  signoff/prutah_sync_idle.toml=signoff/prutah_sync.toml \
  signoff/sync_chain_idle_eco.toml=signoff/sync_chain_eco.toml \
  signoff/prutah_sync_idle_eco.toml=signoff/prutah_sync_eco.toml
POWER_IDLE_REVISIONS ?= \
  base=$(SYNC_CHAIN_SIGNOFF),$(PRUTAH_SYNC_SIGNOFF),$(POWER_IDLE)/sync_chain_idle,$(POWER_IDLE)/prutah_sync_idle \
  eco=$(SYNC_CHAIN_ECO_SIGNOFF),$(PRUTAH_SYNC_ECO_SIGNOFF),$(POWER_IDLE)/sync_chain_idle_eco,$(POWER_IDLE)/prutah_sync_idle_eco
POWER_IDLE_REPORT = python3 scripts/idle_power.py --instances $(words $(PARTITION_INSTANCES)) \
  $(addprefix --study ,$(POWER_IDLE_STUDIES))

# one power-only sign-off run a study, each in its own folder, with its exit status kept; make -j 2 runs two
# side by side
$(POWER_IDLE_STATUSES): $(POWER_IDLE)/%.status: power-idle-always
	@mkdir -p $(@D)
	signoff run -j $(POWER_IDLE_CORES) signoff/$*.toml --only power --out $(POWER_IDLE)/$*; echo $$? > $@

# The top counts each partition at the power of the best run that the sign-off finds on the partition's GDS,
# a whole run before a partial one, so the partition's study runs first as in make signoff.
$(POWER_IDLE)/prutah_sync_idle.status: $(POWER_IDLE)/sync_chain_idle.status
$(POWER_IDLE)/prutah_sync_idle_eco.status: $(POWER_IDLE)/sync_chain_idle_eco.status

power-idle: $(POWER_IDLE_STATUSES)
	@$(MAKE) --no-print-directory power-idle-report
	@for status in $(POWER_IDLE_STATUSES); do echo "$$status: $$(cat $$status)"; done
	@test "$$(cat $(POWER_IDLE_STATUSES) | sort -u)" = 0

# the report alone, on runs already made
power-idle-report:
	@mkdir -p $(POWER_IDLE)
	@python3 sim/power/idle_case.py --check > /dev/null || { echo "FAIL  sim/power/cases/ is not what sim/power/idle_case.py writes"; exit 1; }
	@$(POWER_IDLE_REPORT) $(addprefix --revision ,$(POWER_IDLE_REVISIONS)) > $(POWER_IDLE)/idle.rpt; status=$$?; \
	cat $(POWER_IDLE)/idle.rpt; exit $$status

# The report seen to fail on a rate that is not a number, a run without its clock group, an idle run
# without a power window, a study whose clock period differs from its level's, a window in which a peak is
# found and a missing activity file, and to pass on the runs of power-idle.
POWER_IDLE_SELFTEST := $(POWER_IDLE)/selftest

# a copy of a sign-off run's four files, links but for the one spoiled by a command: $(call idle_spoiled,case,run,file,command)
idle_spoiled = rm -rf $(POWER_IDLE_SELFTEST)/$(1) && mkdir -p $(POWER_IDLE_SELFTEST)/$(1)/power $(POWER_IDLE_SELFTEST)/$(1)/activity && \
  for file in report.json power/instances.tsv power/clocks.log activity/activity.tcl; do \
    ln -s $(realpath $(2))/$$file $(POWER_IDLE_SELFTEST)/$(1)/$$file; done && \
  rm $(POWER_IDLE_SELFTEST)/$(1)/$(3) && $(4) $(2)/$(3) > $(POWER_IDLE_SELFTEST)/$(1)/$(3)
idle_base = $(SYNC_CHAIN_SIGNOFF),$(PRUTAH_SYNC_SIGNOFF)

power-idle-selftest: HIERARCHY_SELFTEST = $(POWER_IDLE_SELFTEST)
power-idle-selftest:
	@rm -rf $(POWER_IDLE_SELFTEST) && mkdir -p $(POWER_IDLE_SELFTEST)
	@$(call idle_spoiled,text_rate,$(POWER_IDLE)/sync_chain_idle,activity/activity.tcl,sed '500s/{[0-9.e+-]* /{n\/a /')
	@$(call expect_failure,text_rate,$(POWER_IDLE_REPORT) --revision \
	  base=$(idle_base)$(comma)$(POWER_IDLE_SELFTEST)/text_rate$(comma)$(POWER_IDLE)/prutah_sync_idle,FAIL  .*line 500: not a pin.s activity)
	@$(call idle_spoiled,no_clock_group,$(POWER_IDLE)/prutah_sync_idle,power/clocks.log,sed '/^GROUP clock /d')
	@$(call expect_failure,no_clock_group,$(POWER_IDLE_REPORT) --revision \
	  base=$(idle_base)$(comma)$(POWER_IDLE)/sync_chain_idle$(comma)$(POWER_IDLE_SELFTEST)/no_clock_group,FAIL  .*no GROUP clock line)
	@$(call expect_failure,no_window,$(POWER_IDLE_REPORT) --revision \
	  base=$(idle_base)$(comma)$(SYNC_CHAIN_SIGNOFF)$(comma)$(POWER_IDLE)/prutah_sync_idle,FAIL  .*an idle run without a power window)
	@sed 's/^max = 1.0$$/max = 1.04/' signoff/sync_chain_idle_eco.toml > $(POWER_IDLE_SELFTEST)/study_period.toml
	@$(call expect_failure,study_period,python3 scripts/idle_power.py --instances $(words $(PARTITION_INSTANCES)) \
	  --study $(POWER_IDLE_SELFTEST)/study_period.toml=signoff/sync_chain_eco.toml \
	  --revision base=$(idle_base)$(comma)$(POWER_IDLE)/sync_chain_idle$(comma)$(POWER_IDLE)/prutah_sync_idle,FAIL  .*differs from signoff/sync_chain_eco.toml beyond)
	@$(call idle_spoiled,busy_window,$(POWER_IDLE)/sync_chain_idle,activity/activity.tcl,sed 's/^\(set "::so::activity(coarse_peak)"\) {0 0}$$/\1 {4.8e+06 0.0025}/')
	@$(call expect_failure,busy_window,$(POWER_IDLE_REPORT) --revision \
	  base=$(idle_base)$(comma)$(POWER_IDLE_SELFTEST)/busy_window$(comma)$(POWER_IDLE)/prutah_sync_idle,FAIL  .*coarse_peak moves in the idle window)
	@$(call idle_spoiled,no_activity,$(POWER_IDLE)/sync_chain_idle,activity/activity.tcl,cat) && rm $(POWER_IDLE_SELFTEST)/no_activity/activity/activity.tcl
	@$(call expect_failure,no_activity,$(POWER_IDLE_REPORT) --revision \
	  base=$(idle_base)$(comma)$(POWER_IDLE_SELFTEST)/no_activity$(comma)$(POWER_IDLE)/prutah_sync_idle,FAIL  .*activity.tcl missing)
	@$(call expect_success,both_revisions,$(POWER_IDLE_REPORT) $(addprefix --revision ,$(POWER_IDLE_REVISIONS)))
	@echo "selftest: the idle power report failed on each spoiled input and passed on both revisions"

.PHONY: power-idle power-idle-report power-idle-selftest power-idle-always
