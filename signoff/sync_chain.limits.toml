kind = "block"
kit = "asap7"

# planned 30,000 cells
cells = 30000

# main clock, 962 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.04
uncertainty_ns = [0.008, 0.0312]

# scan shift, 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# 2% per rail shared with the top level, whose drop adds
[limits]
ir_drop_pct = 1.2

[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeregfile_64x64 = 1.5

# M1 to M6
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# outline of the frozen netlist at 54% utilization after routing, within 1%
[[goal]]
figure = "die_area_um2"
max = 21500
