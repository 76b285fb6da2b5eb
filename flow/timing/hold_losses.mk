# Hold lost by each class of endpoint from the global-route repair to the extracted routes and to the sign-off's
# extraction, on an existing build with both levels' sign-off runs, at the top on the base layers, whose stages
# the margins serve. The margins in closing.tcl are set from
# this report (run record 035).
HOLD_LOSSES := $(BUILD)/hold_losses
HOLD_LOSS_WINDOW ?= 10
SYNC_CHAIN_SIGNOFF_SPEF ?= $(BUILD)/signoff/sync_chain/parasitics/FF.spef
PRUTAH_SYNC_SIGNOFF_SPEF ?= $(BUILD)/signoff/prutah_sync/parasitics/FF.spef

# margins of each level as its closing.tcl sets them, as CLASS=PS arguments; HOLD_LOSS_MARGINS replaces them
# for a build made with other margins, such as "--margin edge=20 --margin macro_inputs=20 --margin registers=20"
# for release 1.0
hold_margin_arguments = $(shell sed -n 's/^set hold_margins {\(.*\)}/\1/p' $(1) | awk '{ for (i = 1; i < NF; i += 2) printf "--margin %s=%s ", $$i, $$(i + 1) }')

# $(call hold_table,level,database,parasitics,table,SDC)
define hold_table
	$(call layout_stage,flow/timing/hold_endpoints.tcl,$(HOLD_LOSSES)/$(1)/$(4).log,$(HOLD_LOSSES)/$(1),,$(5),\
	  LEVEL=$(1) DATABASE=$(2) PARASITICS=$(3) ENDPOINTS=$(HOLD_LOSSES)/$(1)/$(4).tsv PARTITION_VIEWS=$(PARTITION_VIEWS))
	@test -s $(HOLD_LOSSES)/$(1)/$(4).tsv || { echo "hold losses: no table $(4) of $(1)"; false; }
endef

hold-losses: $(SYNC_CHAIN)/grt.odb $(SYNC_CHAIN)/final.odb $(PRUTAH_SYNC_LAYERS)/grt.odb $(PRUTAH_SYNC_LAYERS)/final.odb
	$(call hold_table,sync_chain,$(SYNC_CHAIN)/grt.odb,global_route,repair,$(SYNC_CHAIN_SDC))
	$(call hold_table,sync_chain,$(SYNC_CHAIN)/final.odb,$(SYNC_CHAIN)/final.spef,extracted,$(SYNC_CHAIN_SDC))
	$(call hold_table,sync_chain,$(SYNC_CHAIN)/final.odb,$(SYNC_CHAIN_SIGNOFF_SPEF),signoff,$(SYNC_CHAIN_SDC))
	$(call hold_table,prutah_sync,$(PRUTAH_SYNC_LAYERS)/grt.odb,global_route,repair,$(PRUTAH_SYNC_SDC))
	$(call hold_table,prutah_sync,$(PRUTAH_SYNC_LAYERS)/final.odb,$(PRUTAH_SYNC_LAYERS)/final.spef,extracted,$(PRUTAH_SYNC_SDC))
	$(call hold_table,prutah_sync,$(PRUTAH_SYNC_LAYERS)/final.odb,$(PRUTAH_SYNC_SIGNOFF_SPEF),signoff,$(PRUTAH_SYNC_SDC))
	@for level in sync_chain prutah_sync; do \
	  if [ $$level = sync_chain ]; then margins="$(or $(HOLD_LOSS_MARGINS),$(call hold_margin_arguments,flow/sync_chain/closing.tcl))"; \
	  else margins="$(or $(HOLD_LOSS_MARGINS),$(call hold_margin_arguments,flow/prutah_sync/closing.tcl))"; fi; \
	  echo "== $$level"; \
	  python3 scripts/hold_losses.py --repair $(HOLD_LOSSES)/$$level/repair.tsv \
	    --later extracted=$(HOLD_LOSSES)/$$level/extracted.tsv --later signoff=$(HOLD_LOSSES)/$$level/signoff.tsv \
	    $$margins --default-margin 0 --window $(HOLD_LOSS_WINDOW) || exit 1; \
	done | tee $(HOLD_LOSSES)/hold_losses.rpt

.PHONY: hold-losses
