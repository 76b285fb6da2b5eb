# scripts/check_floorplan.py reads these lines too, so each setting stays on one line

set design sync_chain
set macros {fakeram_256x128 fakeregfile_64x64}
set thread_count 4
set placement_seed 1

# outline: whole rows of 0.27 um and whole sites of 0.054 um, die and core alike, a multiple of 8 rows so
# that the SRAM pins meet the M4 tracks. Until RTL freeze auto derived both from the netlist of each run: the
# width that gives the target utilization at each height, and the height whose block spine comes nearest
# the planned one. They are fixed at the outline that run 035 fitted to the frozen netlist with the growth
# below; the floorplan report still gives the fitted outline.
set row_height 0.27
set site_width 0.054
set core_rows 416
set core_sites 3387

# block rule of the level above, 2 w + channels = aspect (2 h + spine), with channels of 7.5, 10 and 7.5 um,
# and the spine that holds the response store and the top's logic
set block_aspect_ratio 1.5
set block_channels 25.0
set spine_target 36.0
set spine_tolerance 5.0

# utilization of the routed partition: cells and taps over the placeable area
set target_utilization 0.54
set utilization_tolerance 0.02

# growth from the placed netlist to the routed one (clock tree, hold buffers and repair), 2.7% in run 035,
# which the outline leaves room for
set closing_growth 0.027

# share of SLVT cells
set slvt_limit 0.21

# growth from the scan netlist to the placed one (repair and port buffers, less the buffers of synthesis
# that placement drops), measured on the first run of the whole RTL
set placement_growth 0.02

# macros
set sram_master fakeram_256x128
set sram_orientation R0
set regfile_master fakeregfile_64x64
set regfile_orientation R0
set pin_channel 5.4
set macro_halo 2.16

# layers
set min_routing_layer M2
set max_routing_layer M6

# taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# pins: edge and, on the south edge, the group at the middle in order and the band that the estimator
# interface takes either side of it
set west_pins {in_valid in_i[*] in_q[*]}
set east_pins {out_valid out_i[*] out_q[*]}
set south_pins {scan_in[0] scan_out[0] scan_in[1] scan_out[1] rst_n clk scan_en scan_in[2] scan_out[2] scan_in[3] scan_out[3]}
set south_group 6.0
set interface_pins {coarse_* cef_* resp_* derot_* cfg_* chain_status_*}
set interface_west_pins {cfg_* coarse_* cef_*}
set interface_east_pins {resp_* derot_* chain_status_*}
set interface_band 72.0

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
set spare_pitch {26.0 22.0}

# scan
set scan_chains 4
set scan_enable scan_en
set scan_in scan_in
set scan_out scan_out
set scan_buffer BUFx4_ASAP7_75t_R
set scan_enable_fanout 24

# a buffer at every port that switches, as strong as the driver that the constraints assume outside
set port_buffer BUFx4_ASAP7_75t_R

# placement
set place_density 0.64
