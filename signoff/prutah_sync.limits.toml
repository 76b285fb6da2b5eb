kind = "block"
kit = "asap7"

# planned 16,000 cells of its own
cells = 16000

# main clock, 962 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.04
uncertainty_ns = [0.008, 0.0312]

# register ring, 50 MHz, asynchronous
[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.6]

# scan shift, 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# south edge, ring
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

# west edge, samples in
[[timing.port]]
name = ["in*"]
modes = ["func"]
input_ns = [0.0, 0.4]

# east edge, samples, estimates and status out
[[timing.port]]
name = ["out*", "est_*", "status_*"]
modes = ["func"]
output_ns = [0.0, 0.5]
load_ff = 10.0

# reset and scan in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.5]

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

# drivers and other loads
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# 2% per rail shared with the partitions, whose drop adds
[limits]
ir_drop_pct = 0.8

[power]
macro_mw.fakeram7_128x64 = 1.5

# M1 to M7
[routing]
top_layer = "M7"
top_supply_layer = "M7"

# 1.5:1 along the flow
[[goal]]
figure = "aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.49
max = 1.51

# two samples per clock per chain
[[goal]]
figure = "bench_samples_per_cycle"
min = 2.0

# latency on every chain
[[goal]]
figure = "bench_min_latency_cycles"
min = 1536
[[goal]]
figure = "bench_max_latency_cycles"
max = 1536

# end of the field to the coarse step loaded
[[goal]]
figure = "bench_max_coarse_loop_cycles"
max = 30

# four partitions at 54%, channels of 5, 10 and 5 um, 1.5:1, within 1%
[[goal]]
figure = "die_area_um2"
max = 103500
