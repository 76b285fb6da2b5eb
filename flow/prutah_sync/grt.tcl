set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/../common/setup.tcl
source $flow_dir/../common/report.tcl
source $flow_dir/../common/checks.tcl
source $flow_dir/closing.tcl

set results $::env(RESULTS_DIR)
set views $::env(PARTITION_VIEWS)
set_thread_count $thread_count

read_top_liberty_corners $macros $views
read_db $results/cts.odb
source_layout_hook
build_timing_graph
set ::clock_tree_built 1
read_sdc_strictly $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_kit_rules
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
set_routing_adjustments

# the first route may overflow a little, since the repair below moves cells and the last route is judged
global_route -congestion_report_file $results/reports/grt_congestion_first.rpt -verbose -allow_congestion

# repair on the routes' parasitics, the touched nets routed again as it goes, then the whole design routed
# again, as the next stage does
estimate_parasitics -global_routing
global_route -start_incremental
repair_design_with_scan_enable
# The global routes of the clock nets read the top's registers about 40 ps later against the partitions'
# than both the tree stage and extraction do, so the ports keep the tree stage's figures here.
set channel [open $results/reports/cts_port_offsets.rpt]
tighten_clk_port_budgets [read -nonewline $channel]
close $channel
repair_timing -setup -setup_margin $setup_margin
strengthen_broadcast_drivers
repair_hold_by_class
restore_clk_port_budgets
detailed_placement
global_route -end_incremental

# The incremental route can leave a gcell over capacity where repair packed its buffers (one M6 gcell
# in the estimator in run 040); a route of the whole design then spreads the nets.
if {[catch {global_route_without_overflow $results/reports/grt_congestion.rpt} message]} {
  puts "global route: $message; the whole design routed again"
  global_route_without_overflow $results/reports/grt_congestion.rpt
}

check_placement -verbose
global_connect
check_supplies {VDD VSS}

write_db $results/grt.odb
write_def $results/grt.def

estimate_parasitics -global_routing
report_clock_tree $results/reports/grt_clock.rpt
set channel [open $results/reports/grt_hierarchy.rpt w]
report_hierarchy_arrivals $channel $views
close $channel
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
  > $results/reports/grt_paths.rpt
report_stage $results/reports/grt_summary.rpt
set summary [open $results/reports/grt_summary.rpt a]
corner_figures $summary
close $summary
