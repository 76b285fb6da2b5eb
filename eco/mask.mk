# The detection mask, a functional change in metal only on the spare cells of the base layers, held back
# from this release. The RTL of the change is eco/detection_mask.patch, applied to a copy of rtl/ by make
# mask-rtl, which its bench (tb/mask.mk) runs on. The metal-only stage maps the change onto the spares of the
# base layers' routed top and routes the nets that it changes, and the top's final stage then adds the same
# fill and writes the views. Its rules stand only in a make with PRUTAH_SYNC=$(BUILD)/mask/prutah_sync, and
# every file is built in $(MASK_BUILD), so that the base layers' build stays as it is.

MASK_BUILD ?= $(BUILD)/mask
MASK_RTL_DIR := $(MASK_BUILD)/rtl
MASK_PRUTAH_SYNC := $(MASK_BUILD)/prutah_sync
MASK_SYNTH := $(MASK_BUILD)/synth
MASK_PRUTAH_SYNC_RTL = $(shell python3 scripts/rtl_files.py prutah_sync $(MASK_RTL_DIR) --blackbox sync_chain)

# changed RTL: a copy of rtl/ with the patch applied, which must fit exactly
$(MASK_RTL_DIR)/rtl.stamp: FORCE
	$(call stamp,$(wildcard rtl/*.sv) eco/detection_mask.patch)

$(MASK_RTL_DIR)/rtl.done: $(MASK_RTL_DIR)/rtl.stamp
	rm -f $(MASK_RTL_DIR)/*.sv
	cp rtl/*.sv $(MASK_RTL_DIR)/
	patch --batch --forward --fuzz=0 --no-backup-if-mismatch -p2 -d $(MASK_RTL_DIR) < eco/detection_mask.patch
	touch $@

mask-rtl: $(MASK_RTL_DIR)/rtl.done

ifeq ($(PRUTAH_SYNC),$(MASK_PRUTAH_SYNC))

# The changed RTL synthesized again as the base layers' top was, against the same timing model, in a folder
# of its own. The sign-off's equivalence check holds the metal-only netlist to it.
$(MASK_SYNTH)/synth.stamp: $(MASK_RTL_DIR)/rtl.done FORCE
	$(call stamp,$(MASK_PRUTAH_SYNC_RTL) $(PRUTAH_SYNC_SDC) $(PARTITION_SYNTH_LIB) tools/synth.tcl,sync_chain $(PRUTAH_SYNC_MACROS))

$(MASK_SYNTH)/synth.v: $(MASK_SYNTH)/synth.stamp
	$(call synthesize,prutah_sync,$(MASK_PRUTAH_SYNC_RTL),$(PRUTAH_SYNC_SDC),$(MASK_SYNTH),sync_chain,,$(PRUTAH_SYNC_LIBS))

# the metal-only stage on the base layers' routed database
$(MASK_PRUTAH_SYNC)/route.stamp: $(PRUTAH_SYNC_LAYERS)/route.odb $(PARTITION_VIEW_FILES) FORCE
	$(call stamp,$(PRUTAH_SYNC_LAYERS)/route.odb $(PRUTAH_SYNC_SDC) $(PARTITION_VIEW_FILES) eco/prutah_sync/mask.tcl eco/spares.tcl eco/round.tcl $(PRUTAH_SYNC_CLOSING))

$(MASK_PRUTAH_SYNC)/route.odb: export ECO_START := $(PRUTAH_SYNC_LAYERS)/route.odb
$(MASK_PRUTAH_SYNC)/route.odb: export PARTITION_VIEWS := $(PARTITION_VIEWS)
$(MASK_PRUTAH_SYNC)/route.odb: LAYOUT_HOOK := $(PRUTAH_SYNC_HOOK)
$(MASK_PRUTAH_SYNC)/route.odb: $(MASK_PRUTAH_SYNC)/route.stamp
	$(call layout_stage,eco/prutah_sync/mask.tcl,$(MASK_PRUTAH_SYNC)/mask.log,$(MASK_PRUTAH_SYNC),$(PRUTAH_SYNC_LAYERS)/synth.v,$(PRUTAH_SYNC_SDC))
	@cat $(MASK_PRUTAH_SYNC)/reports/mask_figures.rpt

$(MASK_PRUTAH_SYNC)/final.stamp: $(MASK_PRUTAH_SYNC)/route.odb FORCE
	$(call stamp,$(MASK_PRUTAH_SYNC)/route.odb $(PRUTAH_SYNC_SDC) $(PARTITION_VIEW_FILES) flow/prutah_sync/final.tcl $(PRUTAH_SYNC_CLOSING))

$(MASK_PRUTAH_SYNC)/final.odb: export PARTITION_VIEWS := $(PARTITION_VIEWS)
$(MASK_PRUTAH_SYNC)/final.odb: $(MASK_PRUTAH_SYNC)/final.stamp
	$(call layout_stage,flow/prutah_sync/final.tcl,$(MASK_PRUTAH_SYNC)/final.log,$(MASK_PRUTAH_SYNC),$(PRUTAH_SYNC_LAYERS)/synth.v,$(PRUTAH_SYNC_SDC))

# GDS with the partition's GDS merged, as for the base layers
$(MASK_PRUTAH_SYNC)/gds.stamp: $(MASK_PRUTAH_SYNC)/final.odb $(PRUTAH_SYNC_LAYERS)/klayout.lyt $(PARTITION_LEF) $(SYNC_CHAIN)/final.gds FORCE
	$(call stamp,$(MASK_PRUTAH_SYNC)/final.def $(PRUTAH_SYNC_LAYERS)/klayout.lyt $(PARTITION_LEF) $(SYNC_CHAIN_CELL_GDS) \
	  $(SYNC_CHAIN)/final.gds $(FLOW_HOME)/util/def2stream.py scripts/gds_dates.py)

$(MASK_PRUTAH_SYNC)/final.gds: $(MASK_PRUTAH_SYNC)/gds.stamp
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=prutah_sync -rd in_def=$(MASK_PRUTAH_SYNC)/final.def \
	  -rd in_files="$(SYNC_CHAIN_CELL_GDS) $(SYNC_CHAIN)/final.gds" -rd seal_file= -rd layer_map= \
	  -rd tech_file=$(PRUTAH_SYNC_LAYERS)/klayout.lyt -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py > $(MASK_PRUTAH_SYNC)/gds.log 2>&1 \
	  || { grep -E 'ERROR' $(MASK_PRUTAH_SYNC)/gds.log | head -20; rm -f $@; false; }
	@grep -E 'WARNING|ERROR' $(MASK_PRUTAH_SYNC)/gds.log | sort | uniq -c | sort -rn | head -5
	python3 scripts/gds_dates.py $@

mask-prutah_sync: $(MASK_PRUTAH_SYNC)/final.odb $(MASK_PRUTAH_SYNC)/final.gds $(MASK_SYNTH)/synth.v

# the metal-only netlist against the changed RTL, in the same two proofs as the base layers', with the
# partitions as black boxes
equiv-mask-prutah_sync: $(MASK_PRUTAH_SYNC)/final.odb
	$(call boxed_equivalence,prutah_sync,$(MASK_PRUTAH_SYNC_RTL),$(MASK_PRUTAH_SYNC)/final.v,sync_chain,$(PRUTAH_SYNC_MACRO_LIBS),scan_out,scan_en,clk ring_clk,$(MASK_PRUTAH_SYNC)/equiv_final)

# the metal-only layout held to the base layers: cells and fill unchanged, with the nets rerouted and the
# wire added by layer
MASK_CHANGE = python3 scripts/metal_change.py

mask-changes: $(MASK_PRUTAH_SYNC)/final.odb $(PRUTAH_SYNC_LAYERS)/final.odb
	@status=0; $(MASK_CHANGE) $(PRUTAH_SYNC_LAYERS)/final.def $(MASK_PRUTAH_SYNC)/final.def \
	  > $(MASK_PRUTAH_SYNC)/reports/metal_change.rpt || status=1; cat $(MASK_PRUTAH_SYNC)/reports/metal_change.rpt; exit $$status

# the same seen to fail on copies of the metal-only DEF with one spare moved by a site, one cell given another
# drive and one fill cell left out, and to pass on the DEF as it stands
MASK_SELFTEST := $(MASK_BUILD)/selftest

mask-changes-selftest: HIERARCHY_SELFTEST = $(MASK_SELFTEST)
mask-changes-selftest: $(MASK_PRUTAH_SYNC)/final.odb $(PRUTAH_SYNC_LAYERS)/final.odb
	@rm -rf $(MASK_SELFTEST) && mkdir -p $(MASK_SELFTEST)
	awk '!done && /^    - spare[0-9]+_OR2x2_[0-9]+ .*\+ PLACED \( /{ for (i = 1; i <= NF; i++) if ($$i == "PLACED") $$(i + 2) += 54; \
	  done = 1 } 1' $(MASK_PRUTAH_SYNC)/final.def > $(MASK_SELFTEST)/moved.def
	awk '!done && /^    - .* BUFx2_ASAP7_75t_R .*\+ PLACED \( /{ sub(/BUFx2_/, "BUFx3_"); done = 1 } 1' \
	  $(MASK_PRUTAH_SYNC)/final.def > $(MASK_SELFTEST)/resized.def
	awk '!done && /^    - FILLER_/{ done = 1; next } 1' $(MASK_PRUTAH_SYNC)/final.def > $(MASK_SELFTEST)/fill.def
	@$(call expect_failure,moved,$(MASK_CHANGE) $(PRUTAH_SYNC_LAYERS)/final.def $(MASK_SELFTEST)/moved.def,^cells_moved 1$$)
	@$(call expect_failure,resized,$(MASK_CHANGE) $(PRUTAH_SYNC_LAYERS)/final.def $(MASK_SELFTEST)/resized.def,^cells_resized 1$$)
	@$(call expect_failure,fill,$(MASK_CHANGE) $(PRUTAH_SYNC_LAYERS)/final.def $(MASK_SELFTEST)/fill.def,^cells_removed 1$$)
	@$(call expect_success,sound,$(MASK_CHANGE) $(PRUTAH_SYNC_LAYERS)/final.def $(MASK_PRUTAH_SYNC)/final.def)
	@echo "selftest: the metal-only check failed on each spoiled layout and passed on the sound one"

endif

.PHONY: mask-rtl mask-prutah_sync equiv-mask-prutah_sync mask-changes mask-changes-selftest
