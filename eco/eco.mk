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

.PHONY: eco-constraints
