# Functional mode of prutah_sync, in ps and fF.

set clk_period 1040
set ring_period 20000

# clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# uncertainty, 3% of each period for setup
set_clock_uncertainty -setup [expr {0.03 * $clk_period}] [get_clocks clk]
set_clock_uncertainty -setup [expr {0.03 * $ring_period}] [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# Scan shift is off in this mode, so the scan multiplexers select functional data.
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The response-store SRAMs have a typical view only, so they carry twice the derate. The partitions
# have a view for each corner and take the design's derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_128x64]

# drivers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# loads
set_load 5 [all_outputs]
set_load 10 [get_ports {out* est_* status_*}]

# ports count from the mean clock arrival at the registers once the tree is built
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# west edge, samples in
set input_budget 400
set samples_in [get_ports in*]
set_input_delay {*}$clk_outside -max $input_budget $samples_in
set_input_delay {*}$clk_outside -min 0 $samples_in

# east edge, samples, estimates and status out
set output_budget 500
set east_out [get_ports {out* est_* status_*}]
set_output_delay {*}$clk_outside -max $output_budget $east_out
set_output_delay {*}$clk_outside -min 0 $east_out

# south edge, reset and scan
# Scan chain 19 is the top's ring_clk chain, the others are clk chains.
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
    lappend clk_scan_in "scan_in\[$chain\]"
    lappend clk_scan_out "scan_out\[$chain\]"
}
set clk_control_in [get_ports [list rst_n scan_en {*}$clk_scan_in]]
set clk_control_out [get_ports $clk_scan_out]
set_input_delay {*}$clk_outside -max $input_budget $clk_control_in
set_input_delay {*}$clk_outside -min 0 $clk_control_in
set_output_delay {*}$clk_outside -max $output_budget $clk_control_out
set_output_delay {*}$clk_outside -min 0 $clk_control_out
set_input_delay {*}$ring_outside -max 400 [get_ports {scan_in[19]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$ring_outside -max 500 [get_ports {scan_out[19]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[19]}]

# south edge, ring, 45% of its period
set ring_in [get_ports {ring_rst_n ring_in_*}]
set ring_out [get_ports ring_out_*]
set_input_delay {*}$ring_outside -max [expr {0.45 * $ring_period}] $ring_in
set_input_delay {*}$ring_outside -min 0 $ring_in
set_output_delay {*}$ring_outside -max [expr {0.45 * $ring_period}] $ring_out
set_output_delay {*}$ring_outside -min 0 $ring_out

# ring handshake
# Every path between the two clocks belongs to the register ring's four-phase handshake. Request,
# acknowledge and ready pass two-flop synchronizers, and the data is held until the handshake
# returns. The bound keeps each crossing within one clk period, so held data is stable before the
# synchronized request can capture it. Hold does not apply between unrelated clocks.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] $clk_period
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] $clk_period
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
