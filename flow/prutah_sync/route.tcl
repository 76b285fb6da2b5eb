set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/../common/setup.tcl
source $flow_dir/../common/report.tcl
source $flow_dir/../common/checks.tcl
source $flow_dir/closing.tcl
source $flow_dir/../../eco/round.tcl

set results $::env(RESULTS_DIR)
set views $::env(PARTITION_VIEWS)
set_thread_count $thread_count

read_top_liberty_corners $macros $views
read_db $results/grt.odb
build_timing_graph
set ::clock_tree_built 1
read_sdc_strictly $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_kit_rules
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
set_routing_adjustments

# The guides again from the placement of the global-route stage, which is unchanged. That stage ends
# without overflow, but routing its placement again here can leave a gcell at capacity (one M6 gcell at
# the spine edge of u_chain2 in run 040). The detailed router then clears it, and the stage still fails on
# any violation that it leaves.
set guide_overflow 0
if {[catch {global_route_without_overflow $results/reports/route_congestion.rpt} message]} {
  if {![regexp {overflow (\d+),} $message -> guide_overflow] || $guide_overflow > 2} { error $message }
  puts "route: guides with an overflow of $guide_overflow, left to the detailed router"
  global_route -congestion_report_file $results/reports/route_congestion.rpt -allow_congestion
}

detailed_route -output_drc $results/reports/route_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1

# The router stops once its count no longer falls. In the first top route after the payload hold was
# added it left 54 violations beside the pins of SRAM 2, and a further call goes on from its wires.
set route_calls 1
while {[detailed_route_num_drvs] > 0 && $route_calls < 3} {
  puts "route: [detailed_route_num_drvs] violations left, routing again from these wires"
  detailed_route -output_drc $results/reports/route_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1
  incr route_calls
}
if {[detailed_route_num_drvs] > 0} {
  error "route: [detailed_route_num_drvs] violations left after $route_calls calls of the router"
}

# ASAP7's technology LEF has no antenna rules, so this finds nothing there; it stays for a kit that has them
set antenna_violations [check_antennas -report_file $results/reports/route_antenna.rpt]
if {$antenna_violations > 0} {
  error "antennas: $antenna_violations nets break the antenna rules after routing"
}

# the clk ports against the whole block's mean clock arrival, from the routed wires, while the bound is met
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/route_bound.spef
read_spef -corner slow $results/route_bound.spef
read_spef -corner fast $results/route_bound.spef
tighten_clk_port_budgets [hierarchy_offsets $views]
meet_crosstalk_bound $results/route_bound.spef $results/reports/route_drc.rpt {clk ring_clk}
restore_clk_port_budgets

write_db $results/route.odb
write_def $results/route.def

# timing on the extracted wires before fill; the router's violation count is in the log
extract_for_timing $results/route.spef
report_stage $results/reports/route_summary.rpt
set summary [open $results/reports/route_summary.rpt a]
puts $summary "antenna_violations $antenna_violations"
puts $summary "guide_overflow $guide_overflow"
corner_figures $summary
close $summary
