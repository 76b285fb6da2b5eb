set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/../common/setup.tcl
source $flow_dir/../common/scan.tcl
source $flow_dir/../common/report.tcl
source $flow_dir/../common/pins.tcl
source $flow_dir/../common/checks.tcl
source $flow_dir/../common/spares.tcl

set results $::env(RESULTS_DIR)
set_thread_count $thread_count

read_kit_liberty $macros
read_db $results/floorplan.odb
read_sdc_strictly $::env(SDC_FILE)
set_kit_rules
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

global_placement -timing_driven -density $place_density

# spare islands, held in place until detailed placement
set spares [add_spare_islands [spare_grid_sites {*}$spare_pitch] $spare_contents $spare_width clk $scan_enable $spare_tie]
puts "spares: $spares cells"

# scan chains by location, then a buffer at every port that switches, the scan ports included
stitch_scan_chains $scan_chains $scan_in $scan_out
buffer_ports -inputs -outputs -buffer_cell $port_buffer
global_placement -timing_driven -density $place_density -incremental

# design rules; the scan enable is constant under the functional mode's case analysis, so it is freed
# for this step, which then builds its buffer tree under the fan-out limit
estimate_parasitics -placement
unset_case_analysis [get_ports $scan_enable]
set_max_fanout $scan_enable_fanout [current_design]
repair_design
set_case_analysis 0 [get_ports $scan_enable]
repair_tie_fanout -separation 2

pull_port_buffers
release_spares
detailed_placement

# legality of the placement; repair and port buffers take their supplies from the global connections
check_macros
check_placement -verbose
global_connect
check_supplies {VDD VSS}
check_constraints_complete

write_db $results/place.odb
write_def $results/place.def
write_verilog $results/place.v

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
  > $results/reports/place_paths.rpt
report_stage $results/reports/place_summary.rpt
report_spares $results/reports/place_spares.rpt

# routability of the placement: a global route whose overflow the log reports, not saved
global_route -allow_congestion -verbose
