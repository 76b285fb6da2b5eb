BUILD ?= build
RTL_DIRS ?= rtl
SYNC_CHAIN := $(BUILD)/sync_chain
SYNC_CHAIN_UNITS := golay_correlator coarse_derotator fft128 ce_combiner delay_line output_derotator
SYNC_CHAIN_MACROS := fakeram_256x128 fakeregfile_64x64
SYNC_CHAIN_MACRO_LIBS = $(foreach macro,$(SYNC_CHAIN_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
SYNC_CHAIN_SDC := constraints/sync_chain.func.sdc
SYNC_CHAIN_RTL = $(shell python3 scripts/rtl_files.py sync_chain $(RTL_DIRS))
SYNC_CHAIN_FLOW := flow/sync_chain/settings.tcl flow/sync_chain/pins.csv $(wildcard flow/common/*.tcl)
SYNC_CHAIN_IMAGE ?= doc/images/sync_chain_placed.png

# A stage's stamp holds the checksums of its inputs and is rewritten only when they differ, so a stage
# reruns when the contents of its inputs change, not their dates. Each stage keeps a database and a DEF.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1); } > $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@
endef

$(SYNC_CHAIN)/synth.stamp: FORCE
	$(call stamp,$(SYNC_CHAIN_RTL) $(SYNC_CHAIN_SDC) tools/synth.tcl,$(SYNC_CHAIN_UNITS) $(SYNC_CHAIN_MACROS))

$(SYNC_CHAIN)/synth.v: $(SYNC_CHAIN)/synth.stamp
	$(call synthesize,sync_chain,$(SYNC_CHAIN_RTL),$(SYNC_CHAIN_SDC),$(SYNC_CHAIN),,$(SYNC_CHAIN_UNITS),$(SYNC_CHAIN_MACRO_LIBS),$(SYNC_CHAIN)/stages)

$(SYNC_CHAIN)/floorplan.stamp: $(SYNC_CHAIN)/synth.v FORCE
	$(call stamp,$(SYNC_CHAIN)/synth.v $(SYNC_CHAIN_SDC) flow/sync_chain/floorplan.tcl $(SYNC_CHAIN_FLOW))

$(SYNC_CHAIN)/floorplan.odb: $(SYNC_CHAIN)/floorplan.stamp
	$(call layout_stage,flow/sync_chain/floorplan.tcl,$(SYNC_CHAIN)/floorplan.log,$(SYNC_CHAIN),$(SYNC_CHAIN)/synth.v,$(SYNC_CHAIN_SDC))

$(SYNC_CHAIN)/place.stamp: $(SYNC_CHAIN)/floorplan.odb FORCE
	$(call stamp,$(SYNC_CHAIN)/floorplan.odb $(SYNC_CHAIN_SDC) flow/sync_chain/place.tcl $(SYNC_CHAIN_FLOW))

$(SYNC_CHAIN)/place.odb: $(SYNC_CHAIN)/place.stamp
	$(call layout_stage,flow/sync_chain/place.tcl,$(SYNC_CHAIN)/place.log,$(SYNC_CHAIN),$(SYNC_CHAIN)/synth.v,$(SYNC_CHAIN_SDC))

# the placed netlist and log, which the scan checks read, come with the database
$(SYNC_CHAIN)/place.v $(SYNC_CHAIN)/place.def $(SYNC_CHAIN)/place.log: $(SYNC_CHAIN)/place.odb ;

# stages after placement share their settings and procedures in closing.tcl
SYNC_CHAIN_CLOSING := $(SYNC_CHAIN_FLOW) flow/sync_chain/closing.tcl eco/round.tcl

$(SYNC_CHAIN)/cts.stamp: $(SYNC_CHAIN)/place.odb FORCE
	$(call stamp,$(SYNC_CHAIN)/place.odb $(SYNC_CHAIN_SDC) flow/sync_chain/cts.tcl $(SYNC_CHAIN_CLOSING),$(CTS_OPTIONS) $(HOLD_OPTIONS))

$(SYNC_CHAIN)/cts.odb: $(SYNC_CHAIN)/cts.stamp
	$(call layout_stage,flow/sync_chain/cts.tcl,$(SYNC_CHAIN)/cts.log,$(SYNC_CHAIN),$(SYNC_CHAIN)/synth.v,$(SYNC_CHAIN_SDC))

$(SYNC_CHAIN)/grt.stamp: $(SYNC_CHAIN)/cts.odb FORCE
	$(call stamp,$(SYNC_CHAIN)/cts.odb $(SYNC_CHAIN_SDC) flow/sync_chain/grt.tcl $(SYNC_CHAIN_CLOSING),$(HOLD_OPTIONS))

$(SYNC_CHAIN)/grt.odb: $(SYNC_CHAIN)/grt.stamp
	$(call layout_stage,flow/sync_chain/grt.tcl,$(SYNC_CHAIN)/grt.log,$(SYNC_CHAIN),$(SYNC_CHAIN)/synth.v,$(SYNC_CHAIN_SDC))

$(SYNC_CHAIN)/route.stamp: $(SYNC_CHAIN)/grt.odb FORCE
	$(call stamp,$(SYNC_CHAIN)/grt.odb $(SYNC_CHAIN_SDC) flow/sync_chain/route.tcl $(SYNC_CHAIN_CLOSING),$(HOLD_OPTIONS) $(ECO_REPAIR_OPTIONS))

$(SYNC_CHAIN)/route.odb: $(SYNC_CHAIN)/route.stamp
	$(call layout_stage,flow/sync_chain/route.tcl,$(SYNC_CHAIN)/route.log,$(SYNC_CHAIN),$(SYNC_CHAIN)/synth.v,$(SYNC_CHAIN_SDC))

$(SYNC_CHAIN)/final.stamp: $(SYNC_CHAIN)/route.odb FORCE
	$(call stamp,$(SYNC_CHAIN)/route.odb $(SYNC_CHAIN_SDC) flow/sync_chain/final.tcl $(SYNC_CHAIN_CLOSING))

$(SYNC_CHAIN)/final.odb: $(SYNC_CHAIN)/final.stamp
	$(call layout_stage,flow/sync_chain/final.tcl,$(SYNC_CHAIN)/final.log,$(SYNC_CHAIN),$(SYNC_CHAIN)/synth.v,$(SYNC_CHAIN_SDC))

# GDS: the final DEF streamed by KLayout with the kit's cell layouts merged in. The platform's technology file
# names its LEF relative to the DEF's folder, so a run-time copy names the technology, cell and macro LEFs in
# full, else the vias are lost with a warning only, and draws no placement blockages, which would land on a
# layer of their own. The platform ships no layout for either macro, so both
# stand as empty cells (GDS_ALLOW_EMPTY) and sign-off takes them as black boxes by their LEF pins.
SYNC_CHAIN_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(SYNC_CHAIN_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
SYNC_CHAIN_CELL_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(SYNC_CHAIN)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt flow/flow.mk
	@mkdir -p $(@D)
	sed -e 's|<lef-files>.*</lef-files>|$(foreach lef,$(SYNC_CHAIN_LEFS),<lef-files>$(lef)</lef-files>)|' \
	  -e 's|<produce-placement-blockages>true|<produce-placement-blockages>false|' $< > $@

# The stream follows the contents of its inputs, like the stages, and its dates are set to one value, so
# that the level above merges the very file that the partition's sign-off judged.
$(SYNC_CHAIN)/gds.stamp: $(SYNC_CHAIN)/final.odb $(SYNC_CHAIN)/klayout.lyt FORCE
	$(call stamp,$(SYNC_CHAIN)/final.def $(SYNC_CHAIN)/klayout.lyt $(SYNC_CHAIN_CELL_GDS) $(FLOW_HOME)/util/def2stream.py scripts/gds_dates.py)

$(SYNC_CHAIN)/final.gds: $(SYNC_CHAIN)/gds.stamp
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=sync_chain -rd in_def=$(SYNC_CHAIN)/final.def \
	  -rd in_files="$(SYNC_CHAIN_CELL_GDS)" -rd seal_file= -rd layer_map= -rd tech_file=$(SYNC_CHAIN)/klayout.lyt \
	  -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py > $(SYNC_CHAIN)/gds.log 2>&1 || { grep -E 'ERROR' $(SYNC_CHAIN)/gds.log | head -20; rm -f $@; false; }
	@grep -E 'WARNING|ERROR' $(SYNC_CHAIN)/gds.log | sort | uniq -c | sort -rn | head -5
	python3 scripts/gds_dates.py $@

# abstract and timing views at three corners for the level above (flow/top.mk reads them from $(SYNC_CHAIN)),
# each from a session of its own
SYNC_CHAIN_VIEWS := $(SYNC_CHAIN)/sync_chain.lef $(foreach corner,slow fast typical,$(SYNC_CHAIN)/sync_chain_$(corner).lib)

$(SYNC_CHAIN)/views.stamp: $(SYNC_CHAIN)/place.odb FORCE
	$(call stamp,$(SYNC_CHAIN)/place.odb $(SYNC_CHAIN_SDC) flow/sync_chain/views.tcl $(SYNC_CHAIN_FLOW))

$(SYNC_CHAIN)/sync_chain.lef: export VIEW := abstract
$(SYNC_CHAIN)/sync_chain_slow.lib: export VIEW := slow
$(SYNC_CHAIN)/sync_chain_fast.lib: export VIEW := fast
$(SYNC_CHAIN)/sync_chain_typical.lib: export VIEW := typical
$(SYNC_CHAIN_VIEWS): $(SYNC_CHAIN)/views.stamp
	$(call layout_stage,flow/sync_chain/views.tcl,$(SYNC_CHAIN)/views_$(VIEW).log,$(SYNC_CHAIN),$(SYNC_CHAIN)/synth.v,$(SYNC_CHAIN_SDC))

$(SYNC_CHAIN)/place.png: $(SYNC_CHAIN)/place.odb
	$(call layout_image,$(SYNC_CHAIN)/place.def,$@,$(SYNC_CHAIN_MACROS))

$(SYNC_CHAIN)/final.png: $(SYNC_CHAIN)/final.odb
	$(call layout_image,$(SYNC_CHAIN)/final.def,$@,$(SYNC_CHAIN_MACROS))

SYNC_CHAIN_ROUTED_IMAGE ?= doc/images/sync_chain_routed.png
$(SYNC_CHAIN_ROUTED_IMAGE): $(SYNC_CHAIN)/final.png
	@mkdir -p $(@D)
	cp $< $@

$(SYNC_CHAIN_IMAGE): $(SYNC_CHAIN)/place.png
	@mkdir -p $(@D)
	cp $< $@

# register-to-register delay over the top's wire lengths, on which the port budgets rest
$(BUILD)/wire_trial/reports/wire_trial.rpt: flow/common/wire_trial.tcl flow/common/setup.tcl flow/common/report.tcl
	$(call layout_stage,flow/common/wire_trial.tcl,$(BUILD)/wire_trial/wire_trial.log,$(BUILD)/wire_trial,,)
	cat $@
wire-trial: $(BUILD)/wire_trial/reports/wire_trial.rpt

# the placed netlist, the last of the flow, against the RTL with scan held off and the scan outputs removed
equiv-sync_chain: $(SYNC_CHAIN)/place.odb
	$(call equivalence,sync_chain,$(SYNC_CHAIN_RTL),$(SYNC_CHAIN)/place.v,$(SYNC_CHAIN),$(SYNC_CHAIN_MACRO_LIBS),scan_out,scan_en,clk,$(SYNC_CHAIN)/equiv)

# the routed netlist, with its clock tree, hold buffers, fill and taps, in the same two proofs
equiv-final-sync_chain: $(SYNC_CHAIN)/final.odb
	$(call equivalence,sync_chain,$(SYNC_CHAIN_RTL),$(SYNC_CHAIN)/final.v,$(SYNC_CHAIN),$(SYNC_CHAIN_MACRO_LIBS),scan_out,scan_en,clk,$(SYNC_CHAIN)/equiv_final)

synth-sync_chain: $(SYNC_CHAIN)/synth.v
floorplan-sync_chain: $(SYNC_CHAIN)/floorplan.odb
place-sync_chain: $(SYNC_CHAIN)/place.odb $(SYNC_CHAIN_IMAGE)
views-sync_chain: $(SYNC_CHAIN_VIEWS)
cts-sync_chain: $(SYNC_CHAIN)/cts.odb
grt-sync_chain: $(SYNC_CHAIN)/grt.odb
route-sync_chain: $(SYNC_CHAIN)/route.odb
final-sync_chain: $(SYNC_CHAIN)/final.odb $(SYNC_CHAIN)/final.gds $(SYNC_CHAIN_ROUTED_IMAGE)
check-floorplan-sync_chain: $(SYNC_CHAIN)/place.odb
	python3 scripts/check_floorplan.py --settings flow/sync_chain/settings.tcl --def $(SYNC_CHAIN)/place.def \
	  --lef-dir $(PLATFORM_DIR)/lef

# what CI runs for the partition: synthesis, floorplan and placement with the flow's checks, the floorplan
# check, the equivalence of the placed netlist and the early sign-off of its constraints and taps
ci-sync_chain: check-floorplan-sync_chain equiv-sync_chain
	signoff run -j $(THREADS) signoff/sync_chain.toml --early $(SYNC_CHAIN)/place.def --out $(BUILD)/signoff/early_sync_chain

# one line of runs/runs.csv: make record-sync_chain RUN=005 STAGE=place NOTE='...'
record-sync_chain:
	python3 scripts/record_run.py --run $(RUN) --level partition --stage $(STAGE) --folder $(SYNC_CHAIN) --note '$(NOTE)'

.PHONY: FORCE wire-trial record-sync_chain ci-sync_chain cts-sync_chain grt-sync_chain route-sync_chain final-sync_chain equiv-sync_chain equiv-final-sync_chain synth-sync_chain floorplan-sync_chain place-sync_chain views-sync_chain check-floorplan-sync_chain
FORCE:

# the floorplan check, seen to fail on spoiled copies of the placed DEF and of the settings: a turned SRAM, a
# sample pin on the south edge, an open scan chain, another utilization, the clock pin moved out of the middle
# group, an interface pin on the wrong side of it, another spine and an SRAM 10 nm below the M4 pitch
SELFTEST := $(SYNC_CHAIN)/check_selftest
check-floorplan-selftest-sync_chain: $(SYNC_CHAIN)/place.odb
	@mkdir -p $(SELFTEST)
	sed 's/\(u_macro fakeram_256x128 + FIXED ( [0-9]* [0-9]* )\) N/\1 FS/' $(SYNC_CHAIN)/place.def > $(SELFTEST)/turned.def
	sed '/^    - in_i\[0\] /,/;/s/PLACED ( [0-9]* [0-9]* )/PLACED ( 20016 16 )/' $(SYNC_CHAIN)/place.def > $(SELFTEST)/moved_pin.def
	sed '0,/ SI )/s/( [^()]* SI )//' $(SYNC_CHAIN)/place.def > $(SELFTEST)/open_chain.def
	sed '/^    - clk /,/;/s/\(FIXED\|PLACED\) ( [0-9]* /\1 ( 120000 /' $(SYNC_CHAIN)/place.def > $(SELFTEST)/moved_clock.def
	sed '/^    - resp_ack /,/;/s/\(FIXED\|PLACED\) ( [0-9]* /\1 ( 70000 /' $(SYNC_CHAIN)/place.def > $(SELFTEST)/wrong_side.def
	awk '/u_sram0.u_macro fakeram_256x128 \+ FIXED/{ $$(NF-3) = $$(NF-3) - 10 } 1' $(SYNC_CHAIN)/place.def > $(SELFTEST)/off_pitch.def
	sed 's/^set target_utilization .*/set target_utilization 0.60/' flow/sync_chain/settings.tcl > $(SELFTEST)/settings.tcl
	sed 's/^set spine_target .*/set spine_target 60.0/' flow/sync_chain/settings.tcl > $(SELFTEST)/spine.tcl
	@for case in turned.def:flow/sync_chain/settings.tcl:'upright' moved_pin.def:flow/sync_chain/settings.tcl:'west edge' \
	    open_chain.def:flow/sync_chain/settings.tcl:'scan chain' place.def:$(SELFTEST)/settings.tcl:'utilization' \
	    moved_clock.def:flow/sync_chain/settings.tcl:'clock, reset and scan pins within' \
	    wrong_side.def:flow/sync_chain/settings.tcl:'either side' place.def:$(SELFTEST)/spine.tcl:'block spine' \
	    off_pitch.def:flow/sync_chain/settings.tcl:'M4 pitch'; do \
	  def=$${case%%:*}; rest=$${case#*:}; settings=$${rest%%:*}; expected=$${rest#*:}; \
	  if [ $$def = place.def ]; then path=$(SYNC_CHAIN)/place.def; else path=$(SELFTEST)/$$def; fi; \
	  if python3 scripts/check_floorplan.py --settings $$settings --def $$path --lef-dir $(PLATFORM_DIR)/lef > $(SELFTEST)/$$def.$$(basename $$settings).log; then \
	    echo "selftest: $$def with $$settings passed, but should fail"; exit 1; fi; \
	  grep "^FAIL.*$$expected" $(SELFTEST)/$$def.$$(basename $$settings).log || { echo "selftest: no failure on '$$expected'"; exit 1; }; \
	done
	@echo "selftest: the check failed on each spoiled input"

.PHONY: check-floorplan-selftest-sync_chain

# The flow's own checks, seen to fail on spoiled copies of the placed DEF and of the constraints: a spine output
# without delay, a misspelt port, a cell off its site, overlapping SRAMs, an SRAM off the M4 tracks, an SRAM
# beyond the east edge, the VDD straps on M5 removed and the instances' VDD pins left open. The unspoiled pair
# must pass first.
FLOW_SELFTEST := $(SYNC_CHAIN)/flow_selftest
flow-checks-selftest-sync_chain: $(SYNC_CHAIN)/place.odb
	@mkdir -p $(FLOW_SELFTEST)
	cp $(SYNC_CHAIN)/place.def $(FLOW_SELFTEST)/place.def
	cp $(SYNC_CHAIN_SDC) $(FLOW_SELFTEST)/func.sdc
	sed '/set_output_delay.*spine_outputs/d' $(SYNC_CHAIN_SDC) > $(FLOW_SELFTEST)/no_output_delay.sdc
	sed 's/coarse_load coarse_step/coarse_loads coarse_step/' $(SYNC_CHAIN_SDC) > $(FLOW_SELFTEST)/misspelt.sdc
	awk '!done && / \+ PLACED \( [0-9]+ [0-9]+ \) /{ $$(NF-4) = $$(NF-4) + 1; done = 1 } 1' $(SYNC_CHAIN)/place.def > $(FLOW_SELFTEST)/off_site.def
	sed 's/\(u_sram1.u_macro fakeram_256x128 + FIXED ( \)[0-9]*/\1170000/' $(SYNC_CHAIN)/place.def > $(FLOW_SELFTEST)/overlap.def
	awk '/u_sram0.u_macro fakeram_256x128 \+ FIXED/{ $$(NF-3) = $$(NF-3) - 10 } 1' $(SYNC_CHAIN)/place.def > $(FLOW_SELFTEST)/off_track.def
	awk '/u_sram2.u_macro fakeram_256x128 \+ FIXED/{ $$(NF-4) = $$(NF-4) + 1000 } 1' $(SYNC_CHAIN)/place.def > $(FLOW_SELFTEST)/outside.def
	awk '/^    - VDD /{ net = 1; first = 1 } /^    - VSS /{ net = 0 } net && / M5 [0-9]+ \+ SHAPE STRIPE/{ next } \
	  net && first && /^      (\+ ROUTED|NEW) /{ sub(/^      NEW /, "      + ROUTED "); first = 0 } 1' \
	  $(SYNC_CHAIN)/place.def > $(FLOW_SELFTEST)/no_straps.def
	sed 's/^    - VDD ( PIN VDD ) ( \* VDD )/    - VDD ( PIN VDD )/' $(SYNC_CHAIN)/place.def > $(FLOW_SELFTEST)/open_supply.def
	@for case in place.def:func.sdc:'^check: no unconstrained' \
	    place.def:no_output_delay.sdc:'constraints leave gaps' place.def:misspelt.sdc:"port 'coarse_loads' not found" \
	    off_site.def:func.sdc:'DPL-' overlap.def:func.sdc:'sram[12].u_macro overlaps' \
	    off_track.def:func.sdc:'signal pins off the tracks' outside.def:func.sdc:'u_sram2.u_macro reaches outside the core' \
	    no_straps.def:func.sdc:'PSM-' \
	    open_supply.def:func.sdc:'supply pins are not on VDD'; do \
	  def=$${case%%:*}; rest=$${case#*:}; sdc=$${rest%%:*}; expected=$${rest#*:}; log=$(FLOW_SELFTEST)/$${def%.def}.$${sdc%.sdc}.log; \
	  CHECK_DEF=$(FLOW_SELFTEST)/$$def SDC_FILE=$(FLOW_SELFTEST)/$$sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(PNR) -threads $(THREADS) -no_init -exit -log $$log flow/sync_chain/check.tcl > /dev/null 2>&1; status=$$?; \
	  if [ $$def:$$sdc = place.def:func.sdc ]; then \
	    test $$status -eq 0 || { echo "selftest: the unspoiled DEF and constraints fail"; tail -n 5 $$log; exit 1; }; \
	  else \
	    test $$status -ne 0 || { echo "selftest: $$def with $$sdc passed, but should fail"; exit 1; }; \
	  fi; \
	  echo "$$def with $$sdc: exit $$status, $$(grep -m 1 -E "$$expected" $$log | cut -c 1-160)"; \
	  grep -q -E "$$expected" $$log || { echo "selftest: no '$$expected' in $$log"; exit 1; }; \
	done
	@echo "selftest: the flow checks failed on each spoiled input"

.PHONY: flow-checks-selftest-sync_chain
