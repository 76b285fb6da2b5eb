include = "signoff/sync_chain.limits.toml"
design = "designs/sync_chain.json"

[files]
synth = "build/sync_chain/synth.v"
def = "build/sync_chain/final.def"
gds = "build/sync_chain/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sync_chain.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sync_chain.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

# the top level's response store, which the partition's bench simulates around it
[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.v"]

# the arming index is even by the interface, so its lowest bit carries nothing
[[allow]]
what = "unread_input"
names = ["derot_index[0]"]
reason = "the output derotator's arming index is always even, and the interface keeps the port 16 bits wide"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

# samples, across a channel (PRUTAH-SYNC specification, section Partition port budgets)
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.15]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 0.15]

# estimator interface, reset and scan, over the spine
[[timing.port]]
name = ["rst_n", "scan_in*", "coarse_load", "coarse_step*", "cef_start*", "resp_ack", "derot_*", "cfg_*"]
modes = ["func"]
input_ns = [0.0, 0.35]

[[timing.port]]
name = ["scan_out*", "coarse_peak", "coarse_eof", "coarse_index*", "coarse_product_*", "cef_phase*", "resp_*", "chain_status_*"]
modes = ["func"]
output_ns = [0.0, 0.35]

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

# drivers and loads
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# saturations that no input reaches (PRUTAH-SYNC specification, sections Channel estimation and Response scaling)
[[coverage.exclude]]
module = "fft128"
text = ["out_i <= real_fits ? real_scaled[DATA-1:0]", "out_q <= imaginary_fits ? imaginary_scaled[DATA-1:0]"]
reason = "A twiddle product takes the output of butterfly stage 2m + 2, a partial transform of 2^(2m + 2) analysis samples, so its magnitude is at most 2^(2m + 2) x 16 sqrt(2) = sqrt(2) 2^(ANALYSIS_WIDTH + 2m + 1) for samples of -16 to 15 at width 5, about 0.71 of the 2^(ANALYSIS_WIDTH + 2m + 2) that its DATA bits hold. The guard bit leaves room for any turn, and the twiddles of the table are at most 1.0054 in magnitude, so each part stays below 0.72 of the limit and neither clamp acts for any input. Only power-up contents of the delay registers, which the word count drops, could reach them."

[[coverage.exclude]]
module = "ce_combiner"
text = ["if (total[RESPONSE_WIDTH] != total[RESPONSE_WIDTH-1]) begin"]
reason = "A bin of 128 analysis samples is at most 128 x 16 sqrt(2) = sqrt(2) 2^(ANALYSIS_WIDTH + 6) in magnitude, half the sqrt(2) 2^(ANALYSIS_WIDTH + 7) of its ANALYSIS_WIDTH + 8 bits that the specification's bound of 2^15 takes, because the FFT's guard bit is never used. Every partial sum adds at most four terms from zero, and with the reference table as built the largest sum of |R(k)| over the four blocks of a response bounds each part to 16,386, or below 17,000 with the gain of the three twiddle stages (at most 1.6%) and the roundings, so no input reaches the 16-bit limit of 32,767. Only power-up contents of the register file and the term registers, which no write takes, could reach it."
