include = "signoff/prutah_sync.limits.toml"
design = "designs/prutah_sync.json"

# the views of the partition's ECO revision, from its ECO final database
[vars]
partition_views = "build/eco/prutah_sync/views"

[files]
synth = "build/prutah_sync/synth.v"
def = "build/eco/prutah_sync/final.def"
gds = "build/eco/prutah_sync/final.gds"

[[mode]]
name = "func"
sdc = ["build/eco/constraints/prutah_sync.func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco/constraints/prutah_sync.shift.sdc"]

# the workload runs at the ECO's clock, whose activity the power and IR drop checks take
[power]
workload = "test=workload +period_ns=1.0"

# main clock at 1.0 GHz
[[goal]]
figure = "period_ns"
max = 1.0

# The round's start is the base revision's routed layout. Placement is not kept, since the round's
# legalization moves the cells that it sizes.
[frozen]
start = "build/prutah_sync/route.def"
keep = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name = "sync_chain"
lef = "$partition_views/sync_chain.lef"
gds = "build/eco/sync_chain/final.gds"
lib = { slow = "$partition_views/sync_chain_slow.lib", fast = "$partition_views/sync_chain_fast.lib", typical = "$partition_views/sync_chain_typical.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

# the benches of the faults found at the ports, beside the locked bench
[[extra_bench]]
top = "ring_reset_tb"
files = ["tb/ring_reset_tb.sv"]
plusargs = ["+test=case_a +period_ns=1.04", "+test=case_b +period_ns=1.0", "+test=sweep_962 +period_ns=1.04",
  "+test=sweep_1ghz +period_ns=1.0", "+test=status_962 +period_ns=1.04", "+test=status_1ghz +period_ns=1.0",
  "+test=pair_962 +period_ns=1.04", "+test=pair_1ghz +period_ns=1.0"]

[[extra_bench]]
top = "chain_lag_tb"
files = ["tb/chain_lag_tb.sv"]
plusargs = ["+test=lead_entry", "+test=lag_dip", "+test=random_lags +seed=1", "+test=first_gap_change", "+test=coarse_spread",
  "+test=two_cycle_skew", "+test=zero_lost_pair"]

[[extra_bench]]
top = "sequencer_tb"
files = ["tb/sequencer_tb.sv"]
plusargs = ["+test=chain_zero_silent", "+test=hold_after_stronger", "+test=disable_while_waiting",
  "+test=hold_threshold", "+test=lead_and_lag"]

# ring handshake: request and the node's answer into clk, acknowledge, readiness and reset report into ring_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request", "u_ring.report_seen"]
reason = "four-phase request of the ring node, and the node's answer to the main side's reset report, two flip-flops on clk each"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.acknowledge", "u_ring.ready", "u_ring.reset_report"]
reason = "acknowledge, readiness and reset report of the main side, two flip-flops on ring_clk each"

# the request's fields stay still from before the request rises until after the acknowledge falls
[[crossing]]
scheme = "qualified"
from = ["u_ring.held_write", "u_ring.held_address", "u_ring.held_data"]
reason = "held request fields, taken on clk behind the synchronized request"

# the answer stays still from before the acknowledge rises until the next request
[[crossing]]
scheme = "qualified"
from = ["u_ring.response_data", "u_ring.response_retry"]
reason = "held answer, taken on ring_clk behind the synchronized acknowledge"

# saturations that no input reaches (PRUTAH-SYNC specification, sections Channel estimation and Response scaling)
[[coverage.exclude]]
module = "fft128"
text = ["out_i <= real_fits ? real_scaled[DATA-1:0]", "out_q <= imaginary_fits ? imaginary_scaled[DATA-1:0]"]
reason = "A twiddle product takes the output of butterfly stage 2m + 2, a partial transform of 2^(2m + 2) analysis samples, so its magnitude is at most 2^(2m + 2) x 16 sqrt(2) = sqrt(2) 2^(ANALYSIS_WIDTH + 2m + 1) for samples of -16 to 15 at width 5, about 0.71 of the 2^(ANALYSIS_WIDTH + 2m + 2) that its DATA bits hold. The guard bit leaves room for any turn, and the twiddles of the table are at most 1.0054 in magnitude, so each part stays below 0.72 of the limit and neither clamp acts for any input. Only power-up contents of the delay registers, which the word count drops, could reach them."

[[coverage.exclude]]
module = "ce_combiner"
text = ["if (total[RESPONSE_WIDTH] != total[RESPONSE_WIDTH-1]) begin"]
reason = "A bin of 128 analysis samples is at most 128 x 16 sqrt(2) = sqrt(2) 2^(ANALYSIS_WIDTH + 6) in magnitude, half the sqrt(2) 2^(ANALYSIS_WIDTH + 7) of its ANALYSIS_WIDTH + 8 bits that the specification's bound of 2^15 takes, because the FFT's guard bit is never used. Every partial sum adds at most four terms from zero, and with the reference table as built the largest sum of |R(k)| over the four blocks of a response bounds each part to 16,386, or below 17,000 with the gain of the three twiddle stages (at most 1.6%) and the roundings, so no input reaches the 16-bit limit of 32,767. Only power-up contents of the register file and the term registers, which no write takes, could reach it."

# main side of the ring handshake at the specified clocks (PRUTAH-SYNC specification, section Clocks, modes and resets)
[[coverage.exclude]]
module = "register_ring"
text = ["default: begin"]
reason = "main_state leaves reset as MAIN_IDLE and every transition names one of the five states, so no input leads to the other three codes of its three bits"

[[coverage.exclude]]
module = "register_ring"
text = ["if (store_keep && request_sync) begin", "end else if (!request_sync) begin", "if (main_state == MAIN_STORE && !request_sync) begin"]
reason = "A withdrawn store read needs the request line to fall during MAIN_STORE. The estimator answers a store request four clk cycles after it is issued, so MAIN_STORE ends at most eleven clk cycles (11.4 ns) after the ring_clk edge that raised the request, and the line can fall only at a later ring_clk edge, 20 ns on. At the specified clocks the line is therefore high throughout MAIN_STORE, store_keep stays set and ready never falls there."
