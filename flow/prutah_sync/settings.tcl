# Floorplan and flow settings of the top level.

set design prutah_sync
set macros {fakeram7_128x64}
set partition_master sync_chain
set thread_count 4

# Outline: channels beside the partitions, the spine takes the height that gives 1.5:1. The west and east
# channels are 7.5 um wide, so that the spine keeps its planned 36 um beside the partitions refitted in run
# 035: with 5 um it came to 32.7 um, and the global route overflowed at 227 gcell edges in it.
set aspect_ratio 1.5
set west_channel 7.5
set middle_channel 10.0
set east_channel 7.5
set row_height 0.27

# place_macro puts a block's pins on the tracks, so partitions move by up to one pitch of their pin layers
set partition_snap 0.064

# response store in the spine, each SRAM with its pin channel
set memory_master fakeram7_128x64
set memory_pin_channel 6.0
set memory_centre_gap 10.0
set macro_halo 1.0

# layers
set min_routing_layer M2
set max_routing_layer M7
set pin_layer_horizontal M4
set pin_layer_vertical M5

# taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# placement
set placement_density 0.6
set port_buffer BUFx2_ASAP7_75t_R

# Broadcast to the partitions: the nets of the estimator and the control into these pins, which cross the
# spine. Release 1.1 routed them partly on M2 beside their neighbours, and the crosstalk bound took up to 193 ps
# from them at the top (run record 037).
set broadcast_pins {coarse_load coarse_step* derot_* cef_start* cfg_* resp_ack}
set broadcast_layers M4-M7

# scan: chains 16 to 18 on clk, chain 19 on ring_clk
set scan_enable scan_en
set scan_in scan_in
set scan_out scan_out
set clk_chains {16 17 18}
set ring_chain 19
set scan_column 20.0

# registers of the partition chains at the south ports, plain flops in a fence at the foot of the middle channel
set plain_flops {scan_in_held* scan_out_held*}
set plain_flop_count 32
set plain_flop_height 10.8
