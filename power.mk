# Power of the whole block on an existing build: the sign-off runs' workload figures by group for each level and
# the block (power-breakdown). It runs no flow stage and not the sign-off command.
POWER := $(BUILD)/power

# releases side by side, each NAME=PARTITION_RUN,TOP_RUN of the sign-off command's folders
POWER_RELEASES ?= base=$(SYNC_CHAIN_SIGNOFF),$(PRUTAH_SYNC_SIGNOFF)
POWER_BREAKDOWN = python3 scripts/power_breakdown.py --instances $(words $(PARTITION_INSTANCES))

power-breakdown:
	@mkdir -p $(POWER)
	@$(POWER_BREAKDOWN) $(addprefix --release ,$(POWER_RELEASES)) > $(POWER)/breakdown.rpt; status=$$?; \
	cat $(POWER)/breakdown.rpt; exit $$status

# The breakdown seen to fail on a run with a word for a figure, a row short of a field, a cell's power raised
# so that the cells no longer add up to the report, a report without its register figure and a run without
# its instance table, and to pass on both revisions side by side.
POWER_SELFTEST := $(POWER)/selftest

# a copy of a sign-off run's two files, links but for the one spoiled by a command: $(call spoiled_run,case,run,file,command)
spoiled_run = rm -rf $(POWER_SELFTEST)/$(1) && mkdir -p $(POWER_SELFTEST)/$(1)/power && \
  ln -s $(realpath $(2))/report.json $(POWER_SELFTEST)/$(1)/report.json && \
  ln -s $(realpath $(2))/power/instances.tsv $(POWER_SELFTEST)/$(1)/power/instances.tsv && \
  rm $(POWER_SELFTEST)/$(1)/$(3) && $(4) $(2)/$(3) > $(POWER_SELFTEST)/$(1)/$(3)

power-selftest: HIERARCHY_SELFTEST = $(POWER_SELFTEST)
power-selftest:
	@rm -rf $(POWER_SELFTEST) && mkdir -p $(POWER_SELFTEST)
	@$(call spoiled_run,text_figure,$(SYNC_CHAIN_SIGNOFF),power/instances.tsv,awk -F'\t' -v OFS='\t' 'NR == 100 { $$6 = "n/a" } 1')
	@$(call expect_failure,text_figure,$(POWER_BREAKDOWN) --release spoiled=$(POWER_SELFTEST)/text_figure$(comma)$(PRUTAH_SYNC_SIGNOFF),FAIL  release spoiled: .*line 100: a figure is not a number)
	@$(call spoiled_run,short_row,$(PRUTAH_SYNC_SIGNOFF),power/instances.tsv,awk -F'\t' -v OFS='\t' 'NR == 5000 { NF = 5 } 1')
	@$(call expect_failure,short_row,$(POWER_BREAKDOWN) --release spoiled=$(SYNC_CHAIN_SIGNOFF)$(comma)$(POWER_SELFTEST)/short_row,FAIL  release spoiled: .*line 5000: 5 fields)
	@$(call spoiled_run,raised_cell,$(SYNC_CHAIN_SIGNOFF),power/instances.tsv,awk -F'\t' -v OFS='\t' '$$1 ~ /^u_fft/ && $$6 > 0 && !done { $$3 += 0.001; $$6 += 0.001; done = 1 } 1')
	@$(call expect_failure,raised_cell,$(POWER_BREAKDOWN) --release spoiled=$(POWER_SELFTEST)/raised_cell$(comma)$(PRUTAH_SYNC_SIGNOFF),FAIL  release spoiled: .*the cells add up to [0-9.]+ mW)
	@$(call spoiled_run,missing_key,$(PRUTAH_SYNC_SIGNOFF),report.json,sed '/^  "sequential_power_mw": /d')
	@$(call expect_failure,missing_key,$(POWER_BREAKDOWN) --release spoiled=$(SYNC_CHAIN_SIGNOFF)$(comma)$(POWER_SELFTEST)/missing_key,FAIL  release spoiled: .*figure sequential_power_mw is missing)
	@$(call spoiled_run,missing_table,$(SYNC_CHAIN_SIGNOFF),power/instances.tsv,cat) && rm $(POWER_SELFTEST)/missing_table/power/instances.tsv
	@$(call expect_failure,missing_table,$(POWER_BREAKDOWN) --release spoiled=$(POWER_SELFTEST)/missing_table$(comma)$(PRUTAH_SYNC_SIGNOFF),FAIL  release spoiled: .*instances.tsv missing)
	@$(call expect_success,two_revisions,$(POWER_BREAKDOWN) --release base=$(SYNC_CHAIN_SIGNOFF)$(comma)$(PRUTAH_SYNC_SIGNOFF) \
	  --release eco=$(SYNC_CHAIN_ECO_SIGNOFF)$(comma)$(PRUTAH_SYNC_ECO_SIGNOFF))
	@echo "selftest: the breakdown failed on each spoiled input and passed on both revisions"

.PHONY: power-breakdown power-selftest

include power_idle.mk
