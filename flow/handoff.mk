# Hand-off views for chip integration, one folder a revision with a subfolder a level: GDS, abstract, timing
# views at SS, TT and FF, final netlist, SPEF, the constraints of each mode and the pins by edge, with a
# manifest of sources and checksums. The partition's abstract and timing views are those that the top flow
# writes from the routed partition (flow/top.mk). The top's are written here from its final database, with the
# partition's timing views loaded. Nothing is routed or streamed again here: the GDS, netlist and SPEF are
# taken as the run left them, and a missing or stale one stops the target.
HANDOFF ?= $(BUILD)/handoff
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow typical fast

# Inputs of the ECO revision: its databases (final.odb, final.def, final.v, final.spef, final.gds) under a
# folder a level, and the constraints of each mode, named LEVEL.MODE.sdc, in the folder where the ECO's own
# make include writes them. The partition views, which the top's views read, are written by the top flow's
# rules from the ECO partition into a folder of the hand-off's own, unless ECO_PARTITION_VIEWS names the
# views that the ECO's top was timed with.
ECO_BUILD ?= $(BUILD)/eco
ECO_SYNC_CHAIN ?= $(ECO_BUILD)/sync_chain
ECO_PRUTAH_SYNC ?= $(ECO_BUILD)/prutah_sync
ECO_SDC_DIR ?= $(ECO_BUILD)
ECO_PARTITION_VIEWS ?= $(HANDOFF)/work/eco/partition_views

handoff-base: handoff-base-sync_chain handoff-base-prutah_sync
handoff-eco: handoff-eco-sync_chain handoff-eco-prutah_sync

# the top's views read the partition's, so each revision's partition comes first
handoff-base-prutah_sync: handoff-base-sync_chain
handoff-eco-prutah_sync: handoff-eco-sync_chain

# Each revision runs the same rules in a make of its own, which points the level folders, the partition
# views and the constraints at that revision's.
handoff-base-%:
	@$(MAKE) --no-print-directory handoff-level-$* HANDOFF_REVISION=base

handoff-eco-%:
	@$(MAKE) --no-print-directory handoff-level-$* HANDOFF_REVISION=eco SYNC_CHAIN=$(ECO_SYNC_CHAIN) \
	  PRUTAH_SYNC=$(ECO_PRUTAH_SYNC) PARTITION_VIEWS=$(ECO_PARTITION_VIEWS) HANDOFF_SDC_DIR=$(ECO_SDC_DIR) \
	  SYNC_CHAIN_SDC=$(ECO_SDC_DIR)/sync_chain.func.sdc PRUTAH_SYNC_SDC=$(ECO_SDC_DIR)/prutah_sync.func.sdc

HANDOFF_REVISION ?= base
HANDOFF_SDC_DIR ?= constraints
HANDOFF_OUT = $(HANDOFF)/$(HANDOFF_REVISION)
HANDOFF_WORK = $(HANDOFF)/work/$(HANDOFF_REVISION)
SYNC_CHAIN_HANDOFF_WORK = $(HANDOFF_WORK)/sync_chain
PRUTAH_SYNC_HANDOFF_WORK = $(HANDOFF_WORK)/prutah_sync
SYNC_CHAIN_MODE_SDCS = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_SDC_DIR)/sync_chain.$(mode).sdc)
PRUTAH_SYNC_MODE_SDCS = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_SDC_DIR)/prutah_sync.$(mode).sdc)

# constraints of each mode as the timer holds them on the final netlist, every port delay with its reference pin
SYNC_CHAIN_HANDOFF_SDCS = $(foreach mode,$(HANDOFF_MODES),$(SYNC_CHAIN_HANDOFF_WORK)/sync_chain.$(mode).sdc)
PRUTAH_SYNC_HANDOFF_SDCS = $(foreach mode,$(HANDOFF_MODES),$(PRUTAH_SYNC_HANDOFF_WORK)/prutah_sync.$(mode).sdc)
PRUTAH_SYNC_HANDOFF_VIEWS = $(PRUTAH_SYNC_HANDOFF_WORK)/prutah_sync_drawn.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(PRUTAH_SYNC_HANDOFF_WORK)/prutah_sync_$(corner).lib) $(PRUTAH_SYNC_HANDOFF_SDCS)
PARTITION_HANDOFF_LIBS = $(foreach corner,$(HANDOFF_CORNERS),$(PARTITION_VIEWS)/sync_chain_$(corner).lib)

$(SYNC_CHAIN_HANDOFF_WORK)/views.stamp: FORCE
	$(call stamp,$(SYNC_CHAIN)/final.odb $(SYNC_CHAIN)/final.spef $(SYNC_CHAIN_MODE_SDCS) flow/handoff/views.tcl flow/sync_chain/settings.tcl)

$(PRUTAH_SYNC_HANDOFF_WORK)/views.stamp: $(PARTITION_HANDOFF_LIBS) FORCE
	$(call stamp,$(PRUTAH_SYNC)/final.odb $(PRUTAH_SYNC)/final.spef $(PRUTAH_SYNC_MODE_SDCS) $(PARTITION_HANDOFF_LIBS) \
	  flow/handoff/views.tcl flow/prutah_sync/settings.tcl flow/prutah_sync/closing.tcl flow/sync_chain/closing.tcl)

$(SYNC_CHAIN_HANDOFF_SDCS): export LEVEL := sync_chain
$(SYNC_CHAIN_HANDOFF_SDCS): export SOURCE_DIR := $(SYNC_CHAIN)
$(SYNC_CHAIN_HANDOFF_SDCS): $(SYNC_CHAIN_HANDOFF_WORK)/views.stamp
$(PRUTAH_SYNC_HANDOFF_VIEWS): export LEVEL := prutah_sync
$(PRUTAH_SYNC_HANDOFF_VIEWS): export SOURCE_DIR := $(PRUTAH_SYNC)
$(PRUTAH_SYNC_HANDOFF_VIEWS): export PARTITION_VIEWS := $(PARTITION_VIEWS)
$(PRUTAH_SYNC_HANDOFF_VIEWS): $(PRUTAH_SYNC_HANDOFF_WORK)/views.stamp

# the abstract and the timing views take the functional constraints, less their driving cells
$(PRUTAH_SYNC_HANDOFF_WORK)/prutah_sync_drawn.lef: export VIEW := abstract
$(PRUTAH_SYNC_HANDOFF_WORK)/prutah_sync_slow.lib: export VIEW := slow
$(PRUTAH_SYNC_HANDOFF_WORK)/prutah_sync_typical.lib: export VIEW := typical
$(PRUTAH_SYNC_HANDOFF_WORK)/prutah_sync_fast.lib: export VIEW := fast
$(filter-out %.sdc,$(PRUTAH_SYNC_HANDOFF_VIEWS)): HANDOFF_VIEW_SDC = $(HANDOFF_SDC_DIR)/prutah_sync.func.sdc
$(foreach mode,$(HANDOFF_MODES),$(eval \
  $(SYNC_CHAIN_HANDOFF_WORK)/sync_chain.$(mode).sdc $(PRUTAH_SYNC_HANDOFF_WORK)/prutah_sync.$(mode).sdc: export VIEW := $(mode)))
$(SYNC_CHAIN_HANDOFF_SDCS) $(PRUTAH_SYNC_HANDOFF_SDCS): HANDOFF_VIEW_SDC = $(HANDOFF_SDC_DIR)/$(LEVEL).$(VIEW).sdc

$(SYNC_CHAIN_HANDOFF_SDCS) $(PRUTAH_SYNC_HANDOFF_VIEWS):
	$(call layout_stage,flow/handoff/views.tcl,$(@D)/$(LEVEL)_$(VIEW).log,$(@D),,$(HANDOFF_VIEW_SDC))

# each pin's wire goes into its port and the vias of the edge band stand as cut obstructions, as in the
# partition's abstract for the top
$(PRUTAH_SYNC_HANDOFF_WORK)/prutah_sync.lef: $(PRUTAH_SYNC_HANDOFF_WORK)/prutah_sync_drawn.lef scripts/abstract_pin_shapes.py
	python3 scripts/abstract_pin_shapes.py $< $@ --def $(PRUTAH_SYNC)/final.def \
	  --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --band 1.0

# A GDS is current when every input that its stamp holds still has the checksum recorded there, the DEF that
# it was streamed from and a merged partition GDS among them: else stream it again with make final-LEVEL.
# $(call handoff_fresh,GDS)
handoff_fresh = test -s $(1) || { echo "handoff: $(1) is missing or empty"; exit 1; }; \
  test -s $(dir $(1))gds.stamp || { echo "handoff: $(dir $(1))gds.stamp is missing or empty"; exit 1; }; \
  tail -n +2 $(dir $(1))gds.stamp | sha256sum --check --quiet || { echo "handoff: $(1) is stale against its stamp"; exit 1; }

# copies under their hand-off names, each input checked first, and the manifest of name, checksum and
# source: $(call handoff_collect,folder,source:name ...)
define handoff_collect
	@rm -rf $(1).new && mkdir -p $(1).new
	@for pair in $(2); do source=$${pair%%:*}; name=$${pair#*:}; \
	  test -s $$source || { echo "handoff: $$source is missing or empty"; rm -rf $(1).new; exit 1; }; \
	  cp $$source $(1).new/$$name; \
	  printf '%s\t%s\t%s\n' $$name $$(sha256sum < $$source | cut -d ' ' -f 1) $$source >> $(1).new/manifest.tsv; \
	done
	@rm -rf $(1) && mv $(1).new $(1)
	@echo "handoff: $(1), $$(wc -l < $(1)/manifest.tsv) files"
endef

# the pins by edge, from the final DEF
define handoff_pins
	@mkdir -p $(2)
	python3 scripts/pins_by_edge.py $(1) > $(2)/pins.txt || { cat $(2)/pins.txt; false; }
endef

handoff-level-sync_chain: $(PARTITION_VIEW_FILES) $(PARTITION_LEF) $(SYNC_CHAIN_HANDOFF_SDCS)
	@$(call handoff_fresh,$(SYNC_CHAIN)/final.gds)
	$(call handoff_pins,$(SYNC_CHAIN)/final.def,$(SYNC_CHAIN_HANDOFF_WORK))
	$(call handoff_collect,$(HANDOFF_OUT)/sync_chain,$(SYNC_CHAIN)/final.gds:sync_chain.gds \
	  $(PARTITION_LEF):sync_chain.lef $(foreach lib,$(PARTITION_HANDOFF_LIBS),$(lib):$(notdir $(lib))) \
	  $(SYNC_CHAIN)/final.v:sync_chain.v $(SYNC_CHAIN)/final.spef:sync_chain.spef \
	  $(foreach sdc,$(SYNC_CHAIN_HANDOFF_SDCS),$(sdc):$(notdir $(sdc))) $(SYNC_CHAIN_HANDOFF_WORK)/pins.txt:sync_chain_pins.txt)

handoff-level-prutah_sync: $(PRUTAH_SYNC_HANDOFF_VIEWS) $(PRUTAH_SYNC_HANDOFF_WORK)/prutah_sync.lef
	@$(call handoff_fresh,$(PRUTAH_SYNC)/final.gds)
	$(call handoff_pins,$(PRUTAH_SYNC)/final.def,$(PRUTAH_SYNC_HANDOFF_WORK))
	$(call handoff_collect,$(HANDOFF_OUT)/prutah_sync,$(PRUTAH_SYNC)/final.gds:prutah_sync.gds \
	  $(PRUTAH_SYNC_HANDOFF_WORK)/prutah_sync.lef:prutah_sync.lef \
	  $(foreach corner,$(HANDOFF_CORNERS),$(PRUTAH_SYNC_HANDOFF_WORK)/prutah_sync_$(corner).lib:prutah_sync_$(corner).lib) \
	  $(PRUTAH_SYNC)/final.v:prutah_sync.v $(PRUTAH_SYNC)/final.spef:prutah_sync.spef \
	  $(foreach sdc,$(PRUTAH_SYNC_HANDOFF_SDCS),$(sdc):$(notdir $(sdc))) $(PRUTAH_SYNC_HANDOFF_WORK)/pins.txt:prutah_sync_pins.txt)

.PHONY: handoff-base handoff-eco handoff-level-sync_chain handoff-level-prutah_sync
