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

# taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# placement
set placement_density 0.6
set port_buffer BUFx2_ASAP7_75t_R

# The fence of chains 2 and 3's input registers at the west end of the spine: two bands of this height along
# the spine's edges, where the pins of in3 and in2 lie, of this width from the die's edge.
set port_register_band 6.5
set port_register_width 10.0

# Broadcast to the partitions: the nets of the estimator and the control into these pins, which cross the
# spine. Release 1.1 routed them partly on M2 beside their neighbours, and the crosstalk bound took up to 193 ps
# from them at the top (run record 037).
set broadcast_pins {coarse_load coarse_step* derot_* cef_start* cfg_* resp_ack}
set broadcast_layers M4-M7

# Spares, about 1% of the cells: two-input gates, inverters and buffers of two drives, AOI and OAI, AO22 as
# the multiplexer, since the kit has no multiplexer cell, XOR and scan flops, in islands of this width on
# a grid of these pitches in x and y over the rows, each tied low through its own tie cell
set spare_contents {
  NAND2x1_ASAP7_75t_R 1 NOR2x1_ASAP7_75t_R 1 AND2x2_ASAP7_75t_R 1 OR2x2_ASAP7_75t_R 2
  INVx1_ASAP7_75t_R 1 INVx3_ASAP7_75t_R 1 BUFx2_ASAP7_75t_R 1 BUFx4_ASAP7_75t_R 1
  AOI21x1_ASAP7_75t_R 1 OAI21x1_ASAP7_75t_R 1 AO22x1_ASAP7_75t_R 2 XOR2x1_ASAP7_75t_R 1
  SDFHx1_ASAP7_75t_R 2
}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_width 4.32
set spare_pitch {80.0 90.0}

# Larger islands beside the ring's answer registers of bits 8 to 11, the sequencer's peak inputs and its
# end-of-field inputs of chains 0 and 1 and of chains 2 and 3, where a change of the register map or of
# the packet sequencer lands (specification, section Spare cells)
# (a ? stands for each bracket of a bit index, which the database escapes)
set spare_change_groups {
  {u_ring.response_data??8??$* u_ring.response_data??9??$* u_ring.response_data??1[01]??$*}
  {u_estimator.peak_in*}
  {u_estimator.eof_in??[01]??$*}
  {u_estimator.eof_in??[23]??$*}
}
set spare_change_contents {
  NAND2x1_ASAP7_75t_R 1 NOR2x1_ASAP7_75t_R 2 AND2x2_ASAP7_75t_R 4 OR2x2_ASAP7_75t_R 2
  INVx1_ASAP7_75t_R 5 AO21x1_ASAP7_75t_R 4 AO22x1_ASAP7_75t_R 4 OAI22x1_ASAP7_75t_R 2
  SDFHx1_ASAP7_75t_R 5
}
set spare_change_width 6.48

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
