# The 1.0 GHz timing ECO: one round a level on the base revision's routed database under the ECO's
# constraints, then the base revision's final stage and GDS, all in $(ECO_BUILD). The base revision's build
# stays as it is. Stages rerun when the contents of their inputs change, as in the flow.

# flow/handoff.mk collects the ECO revision from these folders and takes its constraints from ECO_SDC_DIR
ECO_BUILD ?= $(BUILD)/eco
ECO_CONSTRAINTS := $(ECO_BUILD)/constraints
ECO_SDC_DIR := $(ECO_CONSTRAINTS)
ECO_SDC_FILES := $(addprefix $(ECO_CONSTRAINTS)/,sync_chain.func.sdc sync_chain.shift.sdc prutah_sync.func.sdc prutah_sync.shift.sdc)
ECO_SYNC_CHAIN := $(ECO_BUILD)/sync_chain
ECO_SYNC_CHAIN_SDC := $(ECO_CONSTRAINTS)/sync_chain.func.sdc
ECO_PRUTAH_SYNC := $(ECO_BUILD)/prutah_sync
ECO_PRUTAH_SYNC_SDC := $(ECO_CONSTRAINTS)/prutah_sync.func.sdc
ECO_PARTITION_VIEWS := $(ECO_PRUTAH_SYNC)/views
ECO_PARTITION_LEF := $(ECO_PARTITION_VIEWS)/sync_chain.lef

# The hand-off's own make points SYNC_CHAIN and PRUTAH_SYNC at the ECO's folders, whose files it takes as they
# stand. The ECO's rules would meet the flow's there, so they are left out of that make.
ifneq ($(SYNC_CHAIN),$(ECO_SYNC_CHAIN))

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

# The GDS follows its inputs' contents and carries one fixed date, as the base revision's streams do.
$(ECO_SYNC_CHAIN)/gds.stamp: $(ECO_SYNC_CHAIN)/final.odb $(SYNC_CHAIN)/klayout.lyt FORCE
	$(call stamp,$(ECO_SYNC_CHAIN)/final.def $(SYNC_CHAIN)/klayout.lyt $(SYNC_CHAIN_CELL_GDS) $(FLOW_HOME)/util/def2stream.py scripts/gds_dates.py)

$(ECO_SYNC_CHAIN)/final.gds: $(ECO_SYNC_CHAIN)/gds.stamp
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=sync_chain -rd in_def=$(ECO_SYNC_CHAIN)/final.def \
	  -rd in_files="$(SYNC_CHAIN_CELL_GDS)" -rd seal_file= -rd layer_map= -rd tech_file=$(SYNC_CHAIN)/klayout.lyt \
	  -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py > $(ECO_SYNC_CHAIN)/gds.log 2>&1 || { grep -E 'ERROR' $(ECO_SYNC_CHAIN)/gds.log | head -20; rm -f $@; false; }
	@grep -E 'WARNING|ERROR' $(ECO_SYNC_CHAIN)/gds.log | sort | uniq -c | sort -rn | head -5
	python3 scripts/gds_dates.py $@

eco-sync_chain: $(ECO_SYNC_CHAIN)/final.odb $(ECO_SYNC_CHAIN)/final.gds

# the ECO's routed netlist against the RTL, in the same two proofs as the base revision's
equiv-eco-sync_chain: $(ECO_SYNC_CHAIN)/final.odb
	$(call equivalence,sync_chain,$(SYNC_CHAIN_RTL),$(ECO_SYNC_CHAIN)/final.v,$(SYNC_CHAIN),$(SYNC_CHAIN_MACRO_LIBS),scan_out,scan_en,clk,$(ECO_SYNC_CHAIN)/equiv_final)

# The partition's ECO views for the top, from its ECO final database, one session a view as for the base.
ECO_PARTITION_DRAWN_LEF := $(ECO_PARTITION_VIEWS)/sync_chain_drawn.lef
ECO_PARTITION_VIEW_FILES := $(ECO_PARTITION_DRAWN_LEF) $(foreach corner,slow fast typical,$(ECO_PARTITION_VIEWS)/sync_chain_$(corner).lib)
ECO_PRUTAH_SYNC_VIEW_LIBS := $(foreach corner,slow fast,$(ECO_PARTITION_VIEWS)/sync_chain_$(corner).lib)

$(ECO_PARTITION_VIEWS)/views.stamp: $(ECO_SYNC_CHAIN)/final.odb FORCE
	$(call stamp,$(ECO_SYNC_CHAIN)/final.odb $(ECO_SYNC_CHAIN)/final.spef $(ECO_SYNC_CHAIN_SDC) flow/prutah_sync/partition_views.tcl)

$(ECO_PARTITION_DRAWN_LEF): export VIEW := abstract
$(ECO_PARTITION_VIEWS)/sync_chain_slow.lib: export VIEW := slow
$(ECO_PARTITION_VIEWS)/sync_chain_fast.lib: export VIEW := fast
$(ECO_PARTITION_VIEWS)/sync_chain_typical.lib: export VIEW := typical
$(ECO_PARTITION_VIEW_FILES): export PARTITION_DIR := $(ECO_SYNC_CHAIN)
$(ECO_PARTITION_VIEW_FILES): export PARTITION_MACROS := $(SYNC_CHAIN_MACROS)
$(ECO_PARTITION_VIEW_FILES): $(ECO_PARTITION_VIEWS)/views.stamp
	$(call layout_stage,flow/prutah_sync/partition_views.tcl,$(ECO_PARTITION_VIEWS)/views_$(VIEW).log,$(ECO_PARTITION_VIEWS),,$(ECO_SYNC_CHAIN_SDC))

$(ECO_PARTITION_LEF): $(ECO_PARTITION_DRAWN_LEF) scripts/abstract_pin_shapes.py
	python3 scripts/abstract_pin_shapes.py $< $@ --def $(ECO_SYNC_CHAIN)/final.def \
	  --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --band 1.0

# top: the round on the partition's ECO views, then the final stage of the base revision on its result
# The top's wires stand as routed beside the base revision's partition abstract. Where the ECO abstract has new
# obstructions, the round blocks them and routes the top's nets beside them again.
ECO_ABSTRACT_CHANGES := $(ECO_PRUTAH_SYNC)/abstract_changes.tcl
$(ECO_ABSTRACT_CHANGES): $(PARTITION_LEF) $(ECO_PARTITION_LEF) $(PRUTAH_SYNC)/route.odb scripts/abstract_changes.py
	@mkdir -p $(@D)
	python3 scripts/abstract_changes.py --base-lef $(PARTITION_LEF) --eco-lef $(ECO_PARTITION_LEF) \
	  --top-def $(PRUTAH_SYNC)/route.def --instances $(PARTITION_INSTANCES) --tcl $@

# The round times the clk ports against the whole block's mean clock arrival as the base revision's flat
# timing measures it, over the partitions' registers and the top's.
BASE_FLAT_CLOCK := $(BUILD)/flat_timing/flat_clock.rpt

# The final stages write the netlists and parasitics that the flat timing reads, and make has no rule for
# them, so the flat timing is made in a make of its own once both final databases stand. Give them no rule
# from the databases: the flat timing and the hierarchy targets, which run side by side in separate makes,
# would then both enter the layout stamps at once.
$(BASE_FLAT_CLOCK): $(SYNC_CHAIN)/final.odb $(PRUTAH_SYNC)/final.odb FORCE
	$(MAKE) --no-print-directory $(BUILD)/flat_timing/SS/summary.txt $(BUILD)/flat_timing/FF/summary.txt
	python3 scripts/flat_clock.py --reports $(BUILD)/flat_timing --corners SS FF --instances $(PARTITION_INSTANCES) > $@

$(ECO_PRUTAH_SYNC)/round1.stamp: $(PRUTAH_SYNC)/route.odb $(ECO_PRUTAH_SYNC_SDC) $(ECO_PRUTAH_SYNC_VIEW_LIBS) $(ECO_ABSTRACT_CHANGES) \
  $(BASE_FLAT_CLOCK) FORCE
	$(call stamp,$(PRUTAH_SYNC)/route.odb $(ECO_PRUTAH_SYNC_SDC) $(ECO_PRUTAH_SYNC_VIEW_LIBS) $(ECO_ABSTRACT_CHANGES) $(BASE_FLAT_CLOCK) eco/prutah_sync/round1.tcl eco/round.tcl $(PRUTAH_SYNC_CLOSING),$(ECO_REPAIR_OPTIONS) $(ECO_HOLD_OPTIONS))

$(ECO_PRUTAH_SYNC)/route.odb: export ECO_START := $(PRUTAH_SYNC)/route.odb
$(ECO_PRUTAH_SYNC)/route.odb: export ECO_REPAIR_OPTIONS := $(ECO_REPAIR_OPTIONS)
$(ECO_PRUTAH_SYNC)/route.odb: export ECO_HOLD_OPTIONS := $(ECO_HOLD_OPTIONS)
$(ECO_PRUTAH_SYNC)/route.odb: export PARTITION_VIEWS := $(ECO_PARTITION_VIEWS)
$(ECO_PRUTAH_SYNC)/route.odb: export ECO_ABSTRACT_CHANGES := $(ECO_ABSTRACT_CHANGES)
$(ECO_PRUTAH_SYNC)/route.odb: export FLAT_CLOCK_REPORT := $(BASE_FLAT_CLOCK)
$(ECO_PRUTAH_SYNC)/route.odb: LAYOUT_HOOK := $(PRUTAH_SYNC_HOOK)
$(ECO_PRUTAH_SYNC)/route.odb: $(ECO_PRUTAH_SYNC)/round1.stamp
	$(call layout_stage,eco/prutah_sync/round1.tcl,$(ECO_PRUTAH_SYNC)/round1.log,$(ECO_PRUTAH_SYNC),$(PRUTAH_SYNC_LAYERS)/synth.v,$(ECO_PRUTAH_SYNC_SDC))
	@cat $(ECO_PRUTAH_SYNC)/reports/round1_figures.rpt

$(ECO_PRUTAH_SYNC)/final.stamp: $(ECO_PRUTAH_SYNC)/route.odb $(ECO_PRUTAH_SYNC_VIEW_LIBS) FORCE
	$(call stamp,$(ECO_PRUTAH_SYNC)/route.odb $(ECO_PRUTAH_SYNC_SDC) $(ECO_PRUTAH_SYNC_VIEW_LIBS) flow/prutah_sync/final.tcl $(PRUTAH_SYNC_CLOSING))

$(ECO_PRUTAH_SYNC)/final.odb: export PARTITION_VIEWS := $(ECO_PARTITION_VIEWS)
$(ECO_PRUTAH_SYNC)/final.odb: $(ECO_PRUTAH_SYNC)/final.stamp
	$(call layout_stage,flow/prutah_sync/final.tcl,$(ECO_PRUTAH_SYNC)/final.log,$(ECO_PRUTAH_SYNC),$(PRUTAH_SYNC_LAYERS)/synth.v,$(ECO_PRUTAH_SYNC_SDC))

# GDS of the top with the partition's ECO GDS merged, its abstract named in the technology file
ECO_PRUTAH_SYNC_LEFS = $(filter-out $(abspath $(PARTITION_LEF)),$(PRUTAH_SYNC_LEFS)) $(abspath $(ECO_PARTITION_LEF))

$(ECO_PRUTAH_SYNC)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt eco/eco.mk
	@mkdir -p $(@D)
	sed -e 's|<lef-files>.*</lef-files>|$(foreach lef,$(ECO_PRUTAH_SYNC_LEFS),<lef-files>$(lef)</lef-files>)|' \
	  -e 's|<produce-placement-blockages>true|<produce-placement-blockages>false|' $< > $@

$(ECO_PRUTAH_SYNC)/gds.stamp: $(ECO_PRUTAH_SYNC)/final.odb $(ECO_PRUTAH_SYNC)/klayout.lyt $(ECO_PARTITION_LEF) $(ECO_SYNC_CHAIN)/final.gds FORCE
	$(call stamp,$(ECO_PRUTAH_SYNC)/final.def $(ECO_PRUTAH_SYNC)/klayout.lyt $(ECO_PARTITION_LEF) $(SYNC_CHAIN_CELL_GDS) \
	  $(ECO_SYNC_CHAIN)/final.gds $(FLOW_HOME)/util/def2stream.py scripts/gds_dates.py)

$(ECO_PRUTAH_SYNC)/final.gds: $(ECO_PRUTAH_SYNC)/gds.stamp
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=prutah_sync -rd in_def=$(ECO_PRUTAH_SYNC)/final.def \
	  -rd in_files="$(SYNC_CHAIN_CELL_GDS) $(ECO_SYNC_CHAIN)/final.gds" -rd seal_file= -rd layer_map= \
	  -rd tech_file=$(ECO_PRUTAH_SYNC)/klayout.lyt -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py > $(ECO_PRUTAH_SYNC)/gds.log 2>&1 \
	  || { grep -E 'ERROR' $(ECO_PRUTAH_SYNC)/gds.log | head -20; rm -f $@; false; }
	@grep -E 'WARNING|ERROR' $(ECO_PRUTAH_SYNC)/gds.log | sort | uniq -c | sort -rn | head -5
	python3 scripts/gds_dates.py $@

eco-prutah_sync: $(ECO_PRUTAH_SYNC)/final.odb $(ECO_PRUTAH_SYNC)/final.gds $(ECO_PARTITION_VIEW_FILES) $(ECO_PARTITION_LEF)

equiv-eco-prutah_sync: $(ECO_PRUTAH_SYNC)/final.odb
	$(call boxed_equivalence,prutah_sync,$(PRUTAH_SYNC_RTL),$(ECO_PRUTAH_SYNC)/final.v,sync_chain,$(PRUTAH_SYNC_MACRO_LIBS),scan_out,scan_en,clk ring_clk,$(ECO_PRUTAH_SYNC)/equiv_final)

# cells that each level's round changed, against the limits
ECO_CHANGES = python3 scripts/eco_changes.py --changed-limit $(ECO_CHANGED_LIMIT) --moved-limit $(ECO_MOVED_LIMIT)

eco-changes-sync_chain: $(ECO_SYNC_CHAIN)/route.odb
	$(ECO_CHANGES) --level sync_chain --base $(SYNC_CHAIN)/route.def --round $(ECO_SYNC_CHAIN)/route.def \
	  --figures $(ECO_SYNC_CHAIN)/reports/changes.rpt

eco-changes-prutah_sync: $(ECO_PRUTAH_SYNC)/route.odb
	$(ECO_CHANGES) --level prutah_sync --base $(PRUTAH_SYNC)/route.def --round $(ECO_PRUTAH_SYNC)/route.def \
	  --figures $(ECO_PRUTAH_SYNC)/reports/changes.rpt

eco-changes:
	@$(MAKE) --no-print-directory -k eco-changes-sync_chain eco-changes-prutah_sync

# one line of runs/eco_rounds.csv from a level's round: make record-eco-sync_chain RUN=030
record-eco-%:
	python3 scripts/record_eco_round.py --run $(RUN) --level $* --round 1 --figures $(ECO_BUILD)/$*/reports/round1_figures.rpt \
	  --changes $(ECO_BUILD)/$*/reports/changes.rpt

# The count of changes, seen to fail on made-up rounds from the partition's base DEF: 2.5% of its RVT logic
# cells moved by a site (1.3% of its cells), 10% swapped to LVT (5.2%), one register moved, one cell given
# another function and a DEF cut short. It must pass on the base against itself and on a round that swaps 5%
# of the RVT logic cells and moves 0.8% (2.6% and 0.4% of the cells).
ECO_SELFTEST := $(ECO_BUILD)/selftest
ECO_BASE_DEF := $(SYNC_CHAIN)/route.def

# placed RVT cells of the base DEF that are neither registers nor clock cells, counted as they pass
ECO_RVT_LOGIC = /^COMPONENTS/{ on = 1 } /^END COMPONENTS/{ on = 0 } \
  on && / \+ PLACED \( / && /_ASAP7_75t_R / && !/ (SDF|DFF|ICG|CKINV)/ && !/clkbuf/{ count++ }
ECO_TO_LVT = sub(/_ASAP7_75t_R /, "_ASAP7_75t_L ")
ECO_ONE_SITE = $$(NF-4) += 54

eco-selftest: $(SYNC_CHAIN)/route.odb
	@rm -rf $(ECO_SELFTEST) && mkdir -p $(ECO_SELFTEST)
	awk '$(ECO_RVT_LOGIC) on && last != count && count % 40 == 0 { $(ECO_ONE_SITE) } { last = count } 1' $(ECO_BASE_DEF) > $(ECO_SELFTEST)/moved.def
	awk '$(ECO_RVT_LOGIC) on && last != count && count % 10 == 0 { $(ECO_TO_LVT) } { last = count } 1' $(ECO_BASE_DEF) > $(ECO_SELFTEST)/swapped.def
	awk '$(ECO_RVT_LOGIC) on && last != count && count % 20 == 0 { $(ECO_TO_LVT) } \
	  on && last != count && count % 130 == 0 { $(ECO_ONE_SITE) } { last = count } 1' $(ECO_BASE_DEF) > $(ECO_SELFTEST)/sound.def
	awk '!done && /^    - .* SDFHx1_ASAP7_75t_R .*\+ PLACED \( /{ $(ECO_ONE_SITE); done = 1 } 1' $(ECO_BASE_DEF) > $(ECO_SELFTEST)/register.def
	awk '!done && /^    - .* NAND2x1_ASAP7_75t_R .*\+ PLACED \( /{ sub(/ NAND2x1_ASAP7_75t_R /, " NOR2x1_ASAP7_75t_R "); done = 1 } 1' \
	  $(ECO_BASE_DEF) > $(ECO_SELFTEST)/function.def
	awk '!done && /^    - .* INVx4_ASAP7_75t_L .*\+ PLACED \( /{ sub(/ INVx4_ASAP7_75t_L /, " CKINVDCx8_ASAP7_75t_L "); done = 1 } 1' \
	  $(ECO_BASE_DEF) > $(ECO_SELFTEST)/inverter.def
	head -c 20000000 $(ECO_BASE_DEF) > $(ECO_SELFTEST)/short.def
	@for case in moved:1:'moved over its limit' swapped:1:'added, resized and swapped over its limit' \
	    register:1:'registers and clock cells changed over its limit' function:1:'other function, same name over its limit' \
	    short:2:'cannot read' base:0:'every change within its limit' sound:0:'every change within its limit' \
	    inverter:0:'every change within its limit'; do \
	  name=$${case%%:*}; rest=$${case#*:}; expected_status=$${rest%%:*}; expected=$${rest#*:}; \
	  if [ $$name = base ]; then def=$(ECO_BASE_DEF); else def=$(ECO_SELFTEST)/$$name.def; fi; \
	  $(ECO_CHANGES) --level selftest --base $(ECO_BASE_DEF) --round $$def > $(ECO_SELFTEST)/$$name.log 2>&1; status=$$?; \
	  echo "$$name: exit $$status, $$(grep -m 1 -E "^(FAIL|pass) " $(ECO_SELFTEST)/$$name.log)"; \
	  test $$status -eq $$expected_status || { echo "selftest: $$name exits $$status, not $$expected_status"; tail -n 12 $(ECO_SELFTEST)/$$name.log; exit 1; }; \
	  grep -q "$$expected" $(ECO_SELFTEST)/$$name.log || { echo "selftest: no '$$expected' in $$name.log"; exit 1; }; \
	done
	@echo "selftest: the count of changes failed on each spoiled round and passed on each sound one"

endif

.PHONY: eco-constraints eco-sync_chain equiv-eco-sync_chain eco-prutah_sync equiv-eco-prutah_sync eco-changes eco-changes-sync_chain eco-changes-prutah_sync eco-selftest
