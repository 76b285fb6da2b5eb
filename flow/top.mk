# Top-level flow: synthesis with the partitions as black boxes, floorplan and placement of prutah_sync.
# The partitions are timed by the slow view and placed by the abstract that the partition flow writes to
# PARTITION_VIEWS. Stages rerun when the contents of their inputs change, as in the partition flow.

# The top's stages build the base layers in PRUTAH_SYNC_LAYERS, which are also the base revision's top that
# the checks across the hierarchy, the 1.0 GHz ECO and the hand-off take. The makes of the ECO revision point
# PRUTAH_SYNC at their own folder, and the detection mask's change in metal (eco/mask.mk) at its own.
PRUTAH_SYNC_LAYERS := $(BUILD)/prutah_sync
PRUTAH_SYNC ?= $(PRUTAH_SYNC_LAYERS)
PRUTAH_SYNC_MACROS := fakeram7_128x64
PRUTAH_SYNC_SDC := constraints/prutah_sync.func.sdc
PRUTAH_SYNC_RTL = $(shell python3 scripts/rtl_files.py prutah_sync $(RTL_DIRS) --blackbox sync_chain)
PRUTAH_SYNC_LATE_FLOW := $(addprefix flow/prutah_sync/,partition_views.tcl closing.tcl cts.tcl grt.tcl route.tcl final.tcl)
PRUTAH_SYNC_FLOW := $(filter-out $(PRUTAH_SYNC_LATE_FLOW),$(wildcard flow/prutah_sync/*.tcl flow/common/*.tcl)) flow/prutah_sync/pins.csv $(PRUTAH_SYNC_HOOK)
PRUTAH_SYNC_IMAGE ?= doc/images/prutah_sync_placed.png
PARTITION_VIEWS ?= $(PRUTAH_SYNC_LAYERS)/views
PARTITION_LEF := $(PARTITION_VIEWS)/sync_chain.lef
PARTITION_LIB := $(PARTITION_VIEWS)/sync_chain_slow.lib
PRUTAH_SYNC_MACRO_LIBS = $(foreach macro,$(PRUTAH_SYNC_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# The top is synthesized against a committed timing model of the partition, the slow view of release 1.2's
# routed partition, so that its netlist changes only with its own RTL and constraints, not with each new
# layout of the partition (the netlists of releases 1.1 and 1.2 differed so). The layout stages time the
# partition by the views of its latest layout.
PARTITION_SYNTH_LIB := flow/prutah_sync/sync_chain_timing.lib.gz
PRUTAH_SYNC_LIBS = $(PRUTAH_SYNC_MACRO_LIBS) $(PARTITION_SYNTH_LIB)

# Views of the routed partition: the abstract and the timing views at three corners, each from a session of
# its own, with the clock propagated through the partition's routed tree and its extracted wires.
PARTITION_DRAWN_LEF := $(PARTITION_VIEWS)/sync_chain_drawn.lef
PARTITION_VIEW_FILES := $(PARTITION_DRAWN_LEF) $(foreach corner,slow fast typical,$(PARTITION_VIEWS)/sync_chain_$(corner).lib)

$(PARTITION_VIEWS)/views.stamp: FORCE

# The views follow the routed partition, which a parallel make must finish first. The makes that point
# SYNC_CHAIN at the ECO's folder (the hand-off's and the ECO's checks across the hierarchy) take its files
# as they stand, so the rule stays out of them.
ifeq ($(SYNC_CHAIN),$(BUILD)/sync_chain)
$(PARTITION_VIEWS)/views.stamp: $(SYNC_CHAIN)/final.odb
endif
	$(call stamp,$(SYNC_CHAIN)/final.odb $(SYNC_CHAIN)/final.spef $(SYNC_CHAIN_SDC) flow/prutah_sync/partition_views.tcl)

$(PARTITION_DRAWN_LEF): export VIEW := abstract
$(PARTITION_VIEWS)/sync_chain_slow.lib: export VIEW := slow
$(PARTITION_VIEWS)/sync_chain_fast.lib: export VIEW := fast
$(PARTITION_VIEWS)/sync_chain_typical.lib: export VIEW := typical
$(PARTITION_VIEW_FILES): export PARTITION_DIR := $(SYNC_CHAIN)
$(PARTITION_VIEW_FILES): export PARTITION_MACROS := $(SYNC_CHAIN_MACROS)
$(PARTITION_VIEW_FILES): $(PARTITION_VIEWS)/views.stamp
	$(call layout_stage,flow/prutah_sync/partition_views.tcl,$(PARTITION_VIEWS)/views_$(VIEW).log,$(PARTITION_VIEWS),,$(SYNC_CHAIN_SDC))

# The abstract's edge band holds the wire into each pin as an obstruction on the pin itself, which the
# routing check at the top takes as another net's metal at the end of every wire that lands there (702
# end-of-line faults in run 027). That metal goes into the pin's port. The abstract has no cut layers, so
# the top's vias landed beside the partition's own in the band (45 via spacing faults in run 029): the
# partition's vias there are added as cut obstructions.
$(PARTITION_LEF): $(PARTITION_DRAWN_LEF) scripts/abstract_pin_shapes.py
	python3 scripts/abstract_pin_shapes.py $< $@ --def $(SYNC_CHAIN)/final.def \
	  --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --band 1.0

partition-views-prutah_sync: $(PARTITION_VIEW_FILES) $(PARTITION_LEF)

$(PRUTAH_SYNC_LAYERS)/synth.stamp: FORCE
	$(call stamp,$(PRUTAH_SYNC_RTL) $(PRUTAH_SYNC_SDC) $(PARTITION_SYNTH_LIB) tools/synth.tcl,sync_chain $(PRUTAH_SYNC_MACROS))

$(PRUTAH_SYNC_LAYERS)/synth.v: $(PRUTAH_SYNC_LAYERS)/synth.stamp
	$(call synthesize,prutah_sync,$(PRUTAH_SYNC_RTL),$(PRUTAH_SYNC_SDC),$(PRUTAH_SYNC_LAYERS),sync_chain,,$(PRUTAH_SYNC_LIBS))

$(PRUTAH_SYNC_LAYERS)/floorplan.stamp: $(PRUTAH_SYNC_LAYERS)/synth.v $(PARTITION_LEF) $(PARTITION_LIB) FORCE
	$(call stamp,$(PRUTAH_SYNC_LAYERS)/synth.v $(PRUTAH_SYNC_SDC) $(PARTITION_LEF) $(PARTITION_LIB) $(PRUTAH_SYNC_FLOW))

$(PRUTAH_SYNC_LAYERS)/floorplan.odb: export PARTITION_LEF := $(PARTITION_LEF)
$(PRUTAH_SYNC_LAYERS)/floorplan.odb: export PARTITION_LIB := $(PARTITION_LIB)
$(PRUTAH_SYNC_LAYERS)/floorplan.odb: $(PRUTAH_SYNC_LAYERS)/floorplan.stamp
	$(call layout_stage,flow/prutah_sync/floorplan.tcl,$(PRUTAH_SYNC_LAYERS)/floorplan.log,$(PRUTAH_SYNC_LAYERS),$(PRUTAH_SYNC_LAYERS)/synth.v,$(PRUTAH_SYNC_SDC))

# The placement is timed through the partition's slow view, so a new view places the top again even where the
# floorplan comes out the same.
$(PRUTAH_SYNC_LAYERS)/place.stamp: $(PRUTAH_SYNC_LAYERS)/floorplan.odb $(PARTITION_LEF) $(PARTITION_LIB) FORCE
	$(call stamp,$(PRUTAH_SYNC_LAYERS)/floorplan.odb $(PRUTAH_SYNC_SDC) $(PARTITION_LEF) $(PARTITION_LIB) $(PRUTAH_SYNC_FLOW))

$(PRUTAH_SYNC_LAYERS)/place.odb: export PARTITION_LEF := $(PARTITION_LEF)
$(PRUTAH_SYNC_LAYERS)/place.odb: export PARTITION_LIB := $(PARTITION_LIB)
$(PRUTAH_SYNC_LAYERS)/place.odb: $(PRUTAH_SYNC_LAYERS)/place.stamp
	$(call layout_stage,flow/prutah_sync/place.tcl,$(PRUTAH_SYNC_LAYERS)/place.log,$(PRUTAH_SYNC_LAYERS),$(PRUTAH_SYNC_LAYERS)/synth.v,$(PRUTAH_SYNC_SDC))

$(PRUTAH_SYNC_LAYERS)/place.v $(PRUTAH_SYNC_LAYERS)/place.def $(PRUTAH_SYNC_LAYERS)/place.log: $(PRUTAH_SYNC_LAYERS)/place.odb ;

# stages after placement share their settings and procedures in the top's closing.tcl, which sources the
# partition's
PRUTAH_SYNC_CLOSING := $(PRUTAH_SYNC_FLOW) flow/prutah_sync/closing.tcl flow/sync_chain/closing.tcl eco/round.tcl
PRUTAH_SYNC_VIEW_LIBS := $(foreach corner,slow fast,$(PARTITION_VIEWS)/sync_chain_$(corner).lib)

$(PRUTAH_SYNC_LAYERS)/cts.stamp: $(PRUTAH_SYNC_LAYERS)/place.odb $(PRUTAH_SYNC_VIEW_LIBS) FORCE
	$(call stamp,$(PRUTAH_SYNC_LAYERS)/place.odb $(PRUTAH_SYNC_SDC) $(PRUTAH_SYNC_VIEW_LIBS) flow/prutah_sync/cts.tcl $(PRUTAH_SYNC_CLOSING) $(PRUTAH_SYNC_HOOK),$(CTS_OPTIONS) $(HOLD_OPTIONS))

$(PRUTAH_SYNC_LAYERS)/grt.stamp: $(PRUTAH_SYNC_LAYERS)/cts.odb $(PRUTAH_SYNC_VIEW_LIBS) FORCE
	$(call stamp,$(PRUTAH_SYNC_LAYERS)/cts.odb $(PRUTAH_SYNC_SDC) $(PRUTAH_SYNC_VIEW_LIBS) flow/prutah_sync/grt.tcl $(PRUTAH_SYNC_CLOSING),$(HOLD_OPTIONS))

$(PRUTAH_SYNC_LAYERS)/route.stamp: $(PRUTAH_SYNC_LAYERS)/grt.odb $(PRUTAH_SYNC_VIEW_LIBS) FORCE
	$(call stamp,$(PRUTAH_SYNC_LAYERS)/grt.odb $(PRUTAH_SYNC_SDC) $(PRUTAH_SYNC_VIEW_LIBS) flow/prutah_sync/route.tcl $(PRUTAH_SYNC_CLOSING),$(HOLD_OPTIONS) $(ECO_REPAIR_OPTIONS))

$(PRUTAH_SYNC_LAYERS)/final.stamp: $(PRUTAH_SYNC_LAYERS)/route.odb $(PRUTAH_SYNC_VIEW_LIBS) FORCE
	$(call stamp,$(PRUTAH_SYNC_LAYERS)/route.odb $(PRUTAH_SYNC_SDC) $(PRUTAH_SYNC_VIEW_LIBS) flow/prutah_sync/final.tcl $(PRUTAH_SYNC_CLOSING))

$(PRUTAH_SYNC_LAYERS)/cts.odb: $(PRUTAH_SYNC_LAYERS)/cts.stamp
$(PRUTAH_SYNC_LAYERS)/grt.odb: $(PRUTAH_SYNC_LAYERS)/grt.stamp
$(PRUTAH_SYNC_LAYERS)/route.odb: $(PRUTAH_SYNC_LAYERS)/route.stamp
$(PRUTAH_SYNC_LAYERS)/final.odb: $(PRUTAH_SYNC_LAYERS)/final.stamp
$(foreach stage,cts grt route final,$(PRUTAH_SYNC_LAYERS)/$(stage).odb): export PARTITION_VIEWS := $(PARTITION_VIEWS)
$(foreach stage,place cts grt route final,$(PRUTAH_SYNC_LAYERS)/$(stage).odb): LAYOUT_HOOK := $(PRUTAH_SYNC_HOOK)
$(foreach stage,cts grt route final,$(PRUTAH_SYNC_LAYERS)/$(stage).odb):
	$(call layout_stage,flow/prutah_sync/$(basename $(@F)).tcl,$(PRUTAH_SYNC_LAYERS)/$(basename $(@F)).log,$(PRUTAH_SYNC_LAYERS),$(PRUTAH_SYNC_LAYERS)/synth.v,$(PRUTAH_SYNC_SDC))

# GDS: the final DEF streamed by KLayout with the cell layouts and the routed partition's GDS merged in, as
# the partition flow streams its own. The platform ships no layout for fakeram7_128x64, nor for the
# partition's macros, so these stay empty cells (GDS_ALLOW_EMPTY) and sign-off takes them by their LEF pins.
# The partition's GDS holds its own copies of the cells that both levels use, which merge with the kit's.
PRUTAH_SYNC_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(PRUTAH_SYNC_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) $(abspath $(PARTITION_LEF))

$(PRUTAH_SYNC_LAYERS)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt flow/top.mk
	@mkdir -p $(@D)
	sed -e 's|<lef-files>.*</lef-files>|$(foreach lef,$(PRUTAH_SYNC_LEFS),<lef-files>$(lef)</lef-files>)|' \
	  -e 's|<produce-placement-blockages>true|<produce-placement-blockages>false|' $< > $@

$(PRUTAH_SYNC_LAYERS)/gds.stamp: $(PRUTAH_SYNC_LAYERS)/final.odb $(PRUTAH_SYNC_LAYERS)/klayout.lyt $(SYNC_CHAIN)/final.gds FORCE
	$(call stamp,$(PRUTAH_SYNC_LAYERS)/final.def $(PRUTAH_SYNC_LAYERS)/klayout.lyt $(PARTITION_LEF) $(SYNC_CHAIN_CELL_GDS) $(SYNC_CHAIN)/final.gds \
	  $(FLOW_HOME)/util/def2stream.py scripts/gds_dates.py)

$(PRUTAH_SYNC_LAYERS)/final.gds: $(PRUTAH_SYNC_LAYERS)/gds.stamp
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=prutah_sync -rd in_def=$(PRUTAH_SYNC_LAYERS)/final.def \
	  -rd in_files="$(SYNC_CHAIN_CELL_GDS) $(SYNC_CHAIN)/final.gds" -rd seal_file= -rd layer_map= \
	  -rd tech_file=$(PRUTAH_SYNC_LAYERS)/klayout.lyt -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py > $(PRUTAH_SYNC_LAYERS)/gds.log 2>&1 \
	  || { grep -E 'ERROR' $(PRUTAH_SYNC_LAYERS)/gds.log | head -20; rm -f $@; false; }
	@grep -E 'WARNING|ERROR' $(PRUTAH_SYNC_LAYERS)/gds.log | sort | uniq -c | sort -rn | head -5
	python3 scripts/gds_dates.py $@

# Picture of the whole block from the merged GDS, the partitions' layout included, drawn by KLayout with the
# platform's layer file. The SRAMs are empty cells in the GDS, so their LEF outlines are drawn over them.
PRUTAH_SYNC_ROUTED_IMAGE ?= doc/images/prutah_sync_routed.png
PICTURE_MACRO_LEFS = $(foreach macro,$(PRUTAH_SYNC_MACROS) $(SYNC_CHAIN_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
$(PRUTAH_SYNC_LAYERS)/final.png: $(PRUTAH_SYNC_LAYERS)/final.gds scripts/layout_picture.py
	klayout -zz -r scripts/layout_picture.py -rd gds=$< -rd lyp=$(PLATFORM_DIR)/KLayout/asap7.lyp \
	  -rd lefs="$(PICTURE_MACRO_LEFS)" -rd out=$(PRUTAH_SYNC_LAYERS)/final_full.png -rd width=900 > $@.log 2>&1 \
	  || { tail -20 $@.log; false; }
	@grep '^layout_picture' $@.log
	$(IMAGE_CONVERT) $(PRUTAH_SYNC_LAYERS)/final_full.png -strip -colors 16 PNG8:$@
	@rm -f $@.log $(PRUTAH_SYNC_LAYERS)/final_full.png

$(PRUTAH_SYNC_ROUTED_IMAGE): $(PRUTAH_SYNC_LAYERS)/final.png
	@mkdir -p $(@D)
	cp $< $@

# The viewer leaves out cells under about a pixel, so the picture is drawn large and then scaled down.
$(PRUTAH_SYNC_LAYERS)/place.png: $(PRUTAH_SYNC_LAYERS)/place.odb
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(PRUTAH_SYNC_LAYERS)/place.def IMAGE_FILE=$(PRUTAH_SYNC_LAYERS)/place_large.png \
	PARTITION_LEF=$(PARTITION_LEF) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(VIEWER) -threads $(THREADS) -no_init -exit flow/prutah_sync/image.tcl > $@.log 2>&1 || { tail -20 $@.log; false; }
	$(IMAGE_CONVERT) $(PRUTAH_SYNC_LAYERS)/place_large.png -strip -resize 900x -colors 16 PNG8:$@
	@rm -f $@.log $(PRUTAH_SYNC_LAYERS)/place_large.png

$(PRUTAH_SYNC_IMAGE): $(PRUTAH_SYNC_LAYERS)/place.png
	@mkdir -p $(@D)
	cp $< $@

synth-prutah_sync: $(PRUTAH_SYNC_LAYERS)/synth.v
floorplan-prutah_sync: $(PRUTAH_SYNC_LAYERS)/floorplan.odb
place-prutah_sync: $(PRUTAH_SYNC_LAYERS)/place.odb $(PRUTAH_SYNC_IMAGE)
cts-prutah_sync: $(PRUTAH_SYNC_LAYERS)/cts.odb
grt-prutah_sync: $(PRUTAH_SYNC_LAYERS)/grt.odb
route-prutah_sync: $(PRUTAH_SYNC_LAYERS)/route.odb
final-prutah_sync: $(PRUTAH_SYNC_LAYERS)/final.odb $(PRUTAH_SYNC_LAYERS)/final.gds $(PRUTAH_SYNC_ROUTED_IMAGE) $(PARTITION_VIEW_FILES) $(PARTITION_LEF)
image-prutah_sync: $(PRUTAH_SYNC_ROUTED_IMAGE)

# the routed netlist against the RTL, the partitions compared at their pins, scan held off and the scan
# outputs removed
equiv-final-prutah_sync: $(PRUTAH_SYNC_LAYERS)/final.odb
	$(call boxed_equivalence,prutah_sync,$(PRUTAH_SYNC_RTL),$(PRUTAH_SYNC_LAYERS)/final.v,sync_chain,$(PRUTAH_SYNC_MACRO_LIBS),scan_out,scan_en,clk ring_clk,$(PRUTAH_SYNC_LAYERS)/equiv_final)

.PHONY: synth-prutah_sync floorplan-prutah_sync place-prutah_sync cts-prutah_sync grt-prutah_sync route-prutah_sync \
  final-prutah_sync image-prutah_sync partition-views-prutah_sync equiv-final-prutah_sync

# The flow's checks at the top, seen to fail on spoiled copies of the placed DEF and of the constraints: an
# east output without delay, a misspelt ring port, a cell off its site, overlapping SRAMs, an SRAM off the M4
# tracks, a partition beyond the east edge, the VDD straps on M5 removed and the instances' VDD pins left open.
# The unspoiled pair must pass first.
PRUTAH_SYNC_SELFTEST := $(PRUTAH_SYNC_LAYERS)/flow_selftest
flow-checks-selftest-prutah_sync: $(PRUTAH_SYNC_LAYERS)/place.odb
	@mkdir -p $(PRUTAH_SYNC_SELFTEST)
	cp $(PRUTAH_SYNC_LAYERS)/place.def $(PRUTAH_SYNC_SELFTEST)/place.def
	cp $(PRUTAH_SYNC_SDC) $(PRUTAH_SYNC_SELFTEST)/func.sdc
	sed '/set_output_delay.*-max 500 \$$east_out/d' $(PRUTAH_SYNC_SDC) > $(PRUTAH_SYNC_SELFTEST)/no_output_delay.sdc
	sed 's/{ring_rst_n ring_in_\*}/{ring_rst_nn ring_in_*}/' $(PRUTAH_SYNC_SDC) > $(PRUTAH_SYNC_SELFTEST)/misspelt.sdc
	awk '!done && / \+ PLACED \( [0-9]+ [0-9]+ \) /{ $$(NF-4) = $$(NF-4) + 1; done = 1 } 1' $(PRUTAH_SYNC_LAYERS)/place.def > $(PRUTAH_SYNC_SELFTEST)/off_site.def
	awk '/g_store\\\[1\\\]\.u_sram\.u_macro fakeram7_128x64 \+ FIXED/{ $$(NF-4) = $$(NF-4) - 10000 } 1' $(PRUTAH_SYNC_LAYERS)/place.def > $(PRUTAH_SYNC_SELFTEST)/overlap.def
	awk '/g_store\\\[0\\\]\.u_sram\.u_macro fakeram7_128x64 \+ FIXED/{ $$(NF-3) = $$(NF-3) - 10 } 1' $(PRUTAH_SYNC_LAYERS)/place.def > $(PRUTAH_SYNC_SELFTEST)/off_track.def
	awk '/u_chain2 sync_chain \+ FIXED/{ $$(NF-4) = $$(NF-4) + 10000 } 1' $(PRUTAH_SYNC_LAYERS)/place.def > $(PRUTAH_SYNC_SELFTEST)/outside.def
	awk '/^    - VDD /{ net = 1; first = 1 } /^    - VSS /{ net = 0 } net && / M5 [0-9]+ \+ SHAPE STRIPE/{ next } \
	  net && first && /^      (\+ ROUTED|NEW) /{ sub(/^      NEW /, "      + ROUTED "); first = 0 } 1' \
	  $(PRUTAH_SYNC_LAYERS)/place.def > $(PRUTAH_SYNC_SELFTEST)/no_straps.def
	sed 's/^    - VDD ( PIN VDD ) ( \* VDD )/    - VDD ( PIN VDD )/' $(PRUTAH_SYNC_LAYERS)/place.def > $(PRUTAH_SYNC_SELFTEST)/open_supply.def
	@for case in place.def:func.sdc:'^check: no unconstrained' \
	    place.def:no_output_delay.sdc:'constraints leave gaps' place.def:misspelt.sdc:"port 'ring_rst_nn' not found" \
	    off_site.def:func.sdc:'DPL-' overlap.def:func.sdc:'store.*overlaps' \
	    off_track.def:func.sdc:'signal pins off the tracks' outside.def:func.sdc:'u_chain2 reaches outside the core' \
	    no_straps.def:func.sdc:'PSM-' \
	    open_supply.def:func.sdc:'supply pins are not on VDD'; do \
	  def=$${case%%:*}; rest=$${case#*:}; sdc=$${rest%%:*}; expected=$${rest#*:}; log=$(PRUTAH_SYNC_SELFTEST)/$${def%.def}.$${sdc%.sdc}.log; \
	  CHECK_DEF=$(PRUTAH_SYNC_SELFTEST)/$$def SDC_FILE=$(PRUTAH_SYNC_SELFTEST)/$$sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	  PARTITION_LEF=$(PARTITION_LEF) PARTITION_LIB=$(PARTITION_LIB) \
	    $(PNR) -threads $(THREADS) -no_init -exit -log $$log flow/prutah_sync/check.tcl > /dev/null 2>&1; status=$$?; \
	  if [ $$def:$$sdc = place.def:func.sdc ]; then \
	    test $$status -eq 0 || { echo "selftest: the unspoiled DEF and constraints fail"; tail -n 5 $$log; exit 1; }; \
	  else \
	    test $$status -ne 0 || { echo "selftest: $$def with $$sdc passed, but should fail"; exit 1; }; \
	  fi; \
	  echo "$$def with $$sdc: exit $$status, $$(grep -m 1 -E "$$expected" $$log | cut -c 1-160)"; \
	  grep -q -E "$$expected" $$log || { echo "selftest: no '$$expected' in $$log"; exit 1; }; \
	done
	@echo "selftest: the flow checks failed on each spoiled input"

.PHONY: flow-checks-selftest-prutah_sync
