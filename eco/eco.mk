# The 1.0 GHz timing ECO: one round a level on the base revision's routed database under the ECO's
# constraints, then the base revision's final stage and GDS, all in $(ECO). The base revision's build stays
# as it is. Stages rerun when the contents of their inputs change, as in the flow.

ECO ?= $(BUILD)/eco
ECO_CONSTRAINTS := $(ECO)/constraints
ECO_SDC_FILES := $(addprefix $(ECO_CONSTRAINTS)/,sync_chain.func.sdc sync_chain.shift.sdc prutah_sync.func.sdc prutah_sync.shift.sdc)
ECO_SYNC_CHAIN := $(ECO)/sync_chain
ECO_SYNC_CHAIN_SDC := $(ECO_CONSTRAINTS)/sync_chain.func.sdc
ECO_PRUTAH_SYNC := $(ECO)/prutah_sync
ECO_PRUTAH_SYNC_SDC := $(ECO_CONSTRAINTS)/prutah_sync.func.sdc
ECO_PARTITION_VIEWS := $(ECO_PRUTAH_SYNC)/views
ECO_PARTITION_LEF := $(ECO_PARTITION_VIEWS)/sync_chain.lef

# limits of a round at each level, shares of the base revision's placed cells
ECO_CHANGED_LIMIT := 0.04
ECO_MOVED_LIMIT := 0.01

# constraints: copies of the base ones with eco/constraints.patch applied, which must fit exactly
$(ECO_CONSTRAINTS)/constraints.stamp: FORCE
	$(call stamp,$(wildcard constraints/*.sdc) eco/constraints.patch)

$(ECO_SDC_FILES) &: $(ECO_CONSTRAINTS)/constraints.stamp
	cp $(wildcard constraints/*.sdc) $(ECO_CONSTRAINTS)/
	patch --batch --forward --fuzz=0 --no-backup-if-mismatch -p2 -d $(ECO_CONSTRAINTS) < eco/constraints.patch

eco-constraints: $(ECO_SDC_FILES)

# partition: the round, then the final stage of the base revision on its result
$(ECO_SYNC_CHAIN)/round1.stamp: $(SYNC_CHAIN)/route.odb $(ECO_SYNC_CHAIN_SDC) FORCE
	$(call stamp,$(SYNC_CHAIN)/route.odb $(ECO_SYNC_CHAIN_SDC) eco/sync_chain/round1.tcl eco/round.tcl $(SYNC_CHAIN_CLOSING),$(ECO_REPAIR_OPTIONS) $(ECO_HOLD_OPTIONS))

$(ECO_SYNC_CHAIN)/route.odb: export ECO_START := $(SYNC_CHAIN)/route.odb
$(ECO_SYNC_CHAIN)/route.odb: export ECO_REPAIR_OPTIONS := $(ECO_REPAIR_OPTIONS)
$(ECO_SYNC_CHAIN)/route.odb: export ECO_HOLD_OPTIONS := $(ECO_HOLD_OPTIONS)
$(ECO_SYNC_CHAIN)/route.odb: $(ECO_SYNC_CHAIN)/round1.stamp
	$(call layout_stage,eco/sync_chain/round1.tcl,$(ECO_SYNC_CHAIN)/round1.log,$(ECO_SYNC_CHAIN),$(SYNC_CHAIN)/synth.v,$(ECO_SYNC_CHAIN_SDC))
	@cat $(ECO_SYNC_CHAIN)/reports/round1_figures.rpt

$(ECO_SYNC_CHAIN)/final.stamp: $(ECO_SYNC_CHAIN)/route.odb FORCE
	$(call stamp,$(ECO_SYNC_CHAIN)/route.odb $(ECO_SYNC_CHAIN_SDC) flow/sync_chain/final.tcl $(SYNC_CHAIN_CLOSING))

$(ECO_SYNC_CHAIN)/final.odb: $(ECO_SYNC_CHAIN)/final.stamp
	$(call layout_stage,flow/sync_chain/final.tcl,$(ECO_SYNC_CHAIN)/final.log,$(ECO_SYNC_CHAIN),$(SYNC_CHAIN)/synth.v,$(ECO_SYNC_CHAIN_SDC))

# The GDS follows the final DEF's contents, not its date, so that the top merges the stream that the
# partition's own checks judged.
$(ECO_SYNC_CHAIN)/gds.stamp: $(ECO_SYNC_CHAIN)/final.odb $(SYNC_CHAIN)/klayout.lyt FORCE
	$(call stamp,$(ECO_SYNC_CHAIN)/final.def $(SYNC_CHAIN)/klayout.lyt $(SYNC_CHAIN_CELL_GDS))

$(ECO_SYNC_CHAIN)/final.gds: $(ECO_SYNC_CHAIN)/gds.stamp
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=sync_chain -rd in_def=$(ECO_SYNC_CHAIN)/final.def \
	  -rd in_files="$(SYNC_CHAIN_CELL_GDS)" -rd seal_file= -rd layer_map= -rd tech_file=$(SYNC_CHAIN)/klayout.lyt \
	  -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py > $(ECO_SYNC_CHAIN)/gds.log 2>&1 || { grep -E 'ERROR' $(ECO_SYNC_CHAIN)/gds.log | head -20; rm -f $@; false; }
	@grep -E 'WARNING|ERROR' $(ECO_SYNC_CHAIN)/gds.log | sort | uniq -c | sort -rn | head -5

eco-sync_chain: $(ECO_SYNC_CHAIN)/final.odb $(ECO_SYNC_CHAIN)/final.gds

.PHONY: eco-constraints eco-sync_chain
