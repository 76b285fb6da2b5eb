# every run takes the same number of threads, so that runs repeat exactly
THREADS ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

SYNTH = gatesyn
PNR = laypnr
VIEWER = openroad
IMAGE_CONVERT = convert
SIM = poppy
EQUIV = eqcheck

# synthesis of one level; the summary gets the slack of the layout estimate (note FLOW-040):
# $(call synthesize,TOP,RTL files,SDC,output folder,black boxes,kept modules,macro Liberty,stages folder)
define synthesize
	@mkdir -p $(4)
	SYNTH_TOP=$(1) SYNTH_FILES="$(2)" SYNTH_SDC=$(3) SYNTH_OUT=$(4) SYNTH_BLACKBOXES="$(5)" \
	SYNTH_KEEP="$(6)" SYNTH_MACRO_LIBS="$(7)" SYNTH_STAGES=$(8) SYNTH_THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(SYNTH) tools/synth.tcl > $(4)/synth.log 2>&1 || { grep -E '^Error|ERROR' $(4)/synth.log | tail -20; false; }
	@grep -E 'FLOW-040|PROOF-001' $(4)/synth.log
	@sed -n -e 's/.*FLOW-040.* is met with \([0-9]*\) ps.*/wns_ps \1/p' \
	  -e 's/.*FLOW-040.* is missed by \([0-9]*\) ps.*/wns_ps -\1/p' $(4)/synth.log >> $(4)/synth_summary.rpt
endef

# The tree builder's own bounds, which OpenROAD's command lacks: skew held to 30 ps, so that the tree spends
# none of it on data paths, and the slew at the register clock pins aimed at 80 ps at the slow corner, which
# came to 48 ps at the typical one, where sign-off's limit is 60 ps (run 035).
CTS_OPTIONS = -max_skew 30 -max_slew 80

# The hold repair's own options in the base flow: pad only the ends that miss their class's margin, and keep
# nothing further in hand, since the margins come from measured losses.
HOLD_OPTIONS = -hold_missed_only

# settings of the place-and-route tool's own that a level's stages source after reading the database
PRUTAH_SYNC_HOOK := tools/hooks/prutah_sync.tcl

# The repair's own options in the ECO rounds (eco/eco.mk), which OpenROAD's command lacks: setup repair moves
# no cell and rebuilds no logic, and hold repair pads only the ends that miss the margin, not the 576 that it
# would otherwise keep in hand for coupling and variation (453 buffers in the first try of run 030).
ECO_REPAIR_OPTIONS = -skip_remap -skip_cell_moves
ECO_HOLD_OPTIONS = -hold_missed_only

# one layout stage, an OpenROAD script run by the place-and-route tool, with more variables of the
# environment in the optional sixth argument:
# $(call layout_stage,script,log,results folder,netlist,SDC[,NAME=VALUE ...])
define layout_stage
	@mkdir -p $(3)/reports
	$(6) RESULTS_DIR=$(3) NETLIST=$(4) SDC_FILE=$(5) PLATFORM_DIR=$(PLATFORM_DIR) CTS_OPTIONS="$(CTS_OPTIONS)" HOLD_OPTIONS="$(HOLD_OPTIONS)" \
	ECO_REPAIR_OPTIONS="$(ECO_REPAIR_OPTIONS)" LAYOUT_HOOK=$(LAYOUT_HOOK) \
	$(PNR) -threads $(THREADS) -no_init -exit -log $(2) $(1) > /dev/null 2>&1 \
	  || { grep -E '^Error|ERROR' $(2) | tail -20; false; }
endef

# picture of a DEF, drawn at 0.24 um a pixel so that single cells show, then cut to 16 colours:
# $(call layout_image,DEF,PNG,macros)
define layout_image
	@mkdir -p $(dir $(2))
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(1) IMAGE_FILE=$(2).full.png IMAGE_MACROS="$(3)" PLATFORM_DIR=$(PLATFORM_DIR) \
	$(VIEWER) -threads $(THREADS) -no_init -exit flow/common/image.tcl > $(2).log 2>&1 || { tail -20 $(2).log; false; }
	$(IMAGE_CONVERT) $(2).full.png -strip -colors 16 PNG8:$(2)
	@rm -f $(2).log $(2).full.png
endef

# the slow corner's cell libraries of the three threshold voltages, as synthesis reads them
CELL_LIB_FAMILIES = AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz \
  SIMPLE_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib
SLOW_CELL_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach family,$(CELL_LIB_FAMILIES),$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(subst %,$(vt),$(family))))

# Equivalence of a placed netlist with its RTL, inputs held at 0 and outputs taken off both sides, in two proofs.
# Register by register, the reference is the design as synthesis read it, with the netlist's flip-flops; the
# control rule is off there, since it takes every stitched scan input for a pulse that the RTL lacks. Then the
# RTL's own reference, registers free and the rule on. The checker refuses paths through links and inputs
# beside its job, so it runs in the folder's real path with the inputs one folder below. Only exit 0 passes.
# $(call equivalence,TOP,RTL files,netlist,synthesis folder,macro Liberty,outputs removed,inputs held at 0,clocks,folder)
define equivalence
	@rm -rf $(9) && mkdir -p $(9)/in
	$(SYNTH) ref --top $(1) $(addprefix --lib ,$(SLOW_CELL_LIBS) $(5)) $(addprefix --remove-port ,$(6)) \
	  --findings $(9)/in/ref_findings.txt -o $(9)/in/ref.v $(2) > $(9)/ref.log 2>&1 \
	  || { tail -20 $(9)/ref.log; false; }
	python3 scripts/netlist_without_ports.py $(3) $(9)/in/netlist.v --top $(1) $(addprefix --port ,$(6)) --without-unused-spares
	python3 scripts/netlist_without_ports.py $(4)/synth_words.v $(9)/in/words.v --top $(1) $(addprefix --port ,$(6))
	cp -r $(4)/stages $(9)/in/stages
	@libraries=$$(printf "'%s', " $(SLOW_CELL_LIBS) $(5) | sed 's/, $$//'); \
	clocks=$$(printf "'%s', " $(8) | sed 's/, $$//'); \
	constants=$$(printf "%s: 0, " $(7) | sed 's/, $$//'); \
	for job in registers rtl; do \
	  sed -e "s|TOP|$(1)|g" -e "s|LIBERTY|$$libraries|" -e "s|CONSTANTS|$$constants|" -e "s|CLOCKS|$$clocks|" \
	    -e "s|THREADS|$(THREADS)|" tools/equiv_$$job.yaml > $(9)/$$job.yaml; \
	done
	@cd $$(realpath $(9)) && for job in registers rtl; do \
	  start=$$(date +%s); $(EQUIV) --config $$job.yaml > $$job.out 2>&1; status=$$?; \
	  echo "$$job: exit $$status after $$(( $$(date +%s) - start )) s" | tee -a equiv.rpt; \
	  grep -h 'Verdict' $$job.log $$job.out 2>/dev/null | head -n 1 | sed 's/^.*Verdict/Verdict/' | tee -a equiv.rpt; \
	  test $$status -eq 0 || { tail -n 5 $$job.out; exit 1; }; \
	done
endef

# Equivalence of a level whose partitions are black boxes, compared at their pins: the RTL's own reference
# alone, registers free. The control rule is off, since the level has more than one clock, so glitches on
# clocks and resets go unchecked here. Fill and tap cells are ignored.
# $(call boxed_equivalence,TOP,RTL files,netlist,boxes,macro Liberty,outputs removed,inputs held at 0,clocks,folder)
define boxed_equivalence
	@rm -rf $(9) && mkdir -p $(9)/in
	$(SYNTH) ref --top $(1) $(addprefix --lib ,$(SLOW_CELL_LIBS) $(5)) $(addprefix --blackbox ,$(4)) \
	  $(addprefix --remove-port ,$(6)) --findings $(9)/in/ref_findings.txt -o $(9)/in/ref.v $(2) > $(9)/ref.log 2>&1 \
	  || { tail -20 $(9)/ref.log; false; }
	python3 scripts/netlist_without_ports.py $(3) $(9)/in/netlist.v --top $(1) $(addprefix --port ,$(6)) --without-unused-spares
	@libraries=$$(printf "'%s', " $(SLOW_CELL_LIBS) $(5) | sed 's/, $$//'); \
	clocks=$$(printf "'%s', " $(8) | sed 's/, $$//'); \
	constants=$$(printf "%s: 0, " $(7) | sed 's/, $$//'); \
	sed -e "s|TOP|$(1)|g" -e "s|LIBERTY|$$libraries|" -e "s|CONSTANTS|$$constants|" -e "s|CLOCKS|$$clocks|" \
	  -e "s|THREADS|$(THREADS)|" tools/equiv_boxed.yaml > $(9)/boxed.yaml
	@cd $$(realpath $(9)) && start=$$(date +%s); $(EQUIV) --config boxed.yaml > boxed.out 2>&1; status=$$?; \
	echo "boxed: exit $$status after $$(( $$(date +%s) - start )) s" | tee -a equiv.rpt; \
	grep -h 'Verdict' boxed.log boxed.out 2>/dev/null | head -n 1 | sed 's/^.*Verdict/Verdict/' | tee -a equiv.rpt; \
	test $$status -eq 0 || { tail -n 5 boxed.out; exit 1; }
endef

# the top-level bench in the simulator, four states; tb/bench.mk appends the files and plusargs of each run
BENCH_SIM = $(SIM) sim --top prutah_sync_tb --timescale 1ns/1ps --seed 1 --threads $(THREADS)
bench-poppy: bench-sim

# the detection mask's bench in the simulator, four states; tb/mask.mk appends the files and plusargs of each run
MASK_BENCH_SIM = $(SIM) sim --top detection_mask_tb --timescale 1ns/1ps --seed 1 --threads $(THREADS)

# the benches of the faults at the ports, in the simulator, four states; their makes append files and plusargs
RING_RESET_SIM = $(SIM) sim --top ring_reset_tb --timescale 1ns/1ps --seed 1 --threads $(THREADS)
CHAIN_LAG_SIM = $(SIM) sim --top chain_lag_tb --timescale 1ns/1ps --seed 1 --threads $(THREADS)
SEQUENCER_SIM = $(SIM) sim --top sequencer_tb --timescale 1ns/1ps --seed 1 --threads $(THREADS)

# one unit bench in the simulator, four states, at each width of UNIT_SIM_WIDTHS if that is given, with the
# bench's own plusargs in UNIT_SIM_ARGUMENTS: make unit-sim-NAME [UNIT_SIM_WIDTHS='5 8'] [UNIT_SEED=N]
UNIT_BUILD ?= build/unit
UNIT_SEED ?= 1
unit-sim-%:
	@mkdir -p $(UNIT_BUILD)/sim
	@failed=0; for width in $(or $(UNIT_SIM_WIDTHS),default); do \
	  if [ $$width = default ]; then name=$*; parameters=; else name=$*_w$$width; parameters="-G WIDTH=$$width"; fi; \
	  $(SIM) sim --timescale 1ns/1ps --threads $(THREADS) -f tb/unit/$*.f --top $*_tb --seed $(UNIT_SEED) $$parameters $(UNIT_SIM_ARGUMENTS) \
	    > $(UNIT_BUILD)/sim/$$name.log 2>&1; status=$$?; \
	  result=$$(grep '^BENCH ' $(UNIT_BUILD)/sim/$$name.log | tail -n 1); \
	  echo "$$name: exit $$status, $${result:-no BENCH line}"; \
	  { test $$status -eq 0 && test "$$result" = "BENCH PASS"; } || failed=1; \
	done; test $$failed = 0

.PHONY: bench-poppy

# versions, for tools/README.rst
tool-versions:
	@for tool in $(SYNTH) $(PNR) $(VIEWER) $(SIM) $(EQUIV); do printf '%s: ' $$tool; $$tool --version 2>&1 | head -1; done
.PHONY: tool-versions

# The platform's cell models, RVT only: netlists reach them through a copy with every cell renamed to its RVT
# twin (flow/dft.mk). The simulator reads them as libraries, with no timing.
SIM_CELL_MODELS = $(addprefix -v $(PLATFORM_DIR)/verilog/stdcell/,asap7sc7p5t_AO_RVT_TT_201020.v \
  asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v \
  asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
SIM_NETLIST = -nospecify $(SIM_CELL_MODELS)

# Scan shift of a placed netlist in the simulator, four states from X. One shell command, whose status is the
# check's, so that a self-test can expect it to fail: $(call scan_shift,folder,bench arguments,macro models)
SCAN_SHIFT_SIM = $(SIM) sim --top scan_shift_tb --timescale 1ns/1ps --seed 1 --threads $(THREADS) $(SIM_NETLIST)
scan_shift = rm -rf $(1) && mkdir -p $(1) \
  && python3 scripts/scan_shift.py bench --out $(1) $(2) \
  && { $(SCAN_SHIFT_SIM) $(addprefix -v ,$(3)) -f $(1)/files.f > $(1)/sim.log 2>&1 \
       || { grep -v '^SCAN' $(1)/sim.log | tail -n 20; false; }; } \
  && python3 scripts/scan_shift.py check --expected $(1)/expected.json --log $(1)/sim.log > $(1)/scan_shift.rpt; \
  status=$$?; test -f $(1)/scan_shift.rpt && cat $(1)/scan_shift.rpt; test $$status -eq 0

# The four-state bench tb/four_state_tb.sv from X, with no initial values. It passes on exit 0 with the bench's
# last verdict FOUR-STATE PASS. One shell command, as above: $(call four_state,log,files and options)
FOUR_STATE_SIM = $(SIM) sim --top four_state_tb --timescale 1ns/1ps --seed 1 --threads $(THREADS)
four_state = mkdir -p $(dir $(1)) && { $(FOUR_STATE_SIM) $(2) > $(1) 2>&1; status=$$?; \
  grep -E '^(case|first known|  ring_out|  traffic|FAIL)' $(1) | head -n 20; verdict=$$(grep -E '^FOUR-STATE (PASS|FAIL)' $(1) | tail -n 1); \
  echo "$(notdir $(1)): simulator exit $$status, $${verdict:-no verdict}"; \
  test $$status -eq 0 && test "$${verdict%%:*}" = "FOUR-STATE PASS"; }
