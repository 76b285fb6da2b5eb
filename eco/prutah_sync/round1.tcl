set eco_dir [file dirname [file dirname [file normalize [info script]]]]
set flow_dir [file join [file dirname $eco_dir] flow prutah_sync]
source $flow_dir/settings.tcl
source $flow_dir/../common/setup.tcl
source $flow_dir/../common/report.tcl
source $flow_dir/../common/checks.tcl
source $flow_dir/closing.tcl
source $eco_dir/round.tcl

set results $::env(RESULTS_DIR)
set views $::env(PARTITION_VIEWS)
set_thread_count $thread_count

# the base revision's routed top under the ECO's constraints, the partitions timed by the views of their
# ECO revision
read_top_liberty_corners $macros $views
read_db $::env(ECO_START)
source_layout_hook
build_timing_graph
set ::clock_tree_built 1
read_sdc_strictly $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_kit_rules
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
set_routing_adjustments

# timing before the round
extract_for_timing $results/round1_start.spef
set figures [open $results/reports/round1_figures.rpt w]
round_figures $figures before
round_bound_figures $figures before $results/round1_start.spef
report_round_paths $results/reports/round1_before_paths.rpt

# Margins in ps, as for the partition's round. The sign-off's extraction read hold up to 7.4 ps worse than
# the flow's at one endpoint of release 1.0's top (run record 035).
set eco_setup_margin 5.0
set eco_hold_margin 8.0

# {slow fast} as the flat timing's clock report gives them
proc flat_offsets {file} {
  set channel [open $file]
  set corner ""
  set offsets {}
  foreach line [split [read $channel] "\n"] {
    regexp {^(SS|FF) clk:} $line -> corner
    if {[regexp {mean of the partitions less mean of the top ([-0-9.]+) ps} $line -> offset] && $corner ne ""} {
      dict set offsets $corner $offset
    }
  }
  close $channel
  if {![dict exists $offsets SS] || ![dict exists $offsets FF]} { error "ports: no clock offsets of SS and FF in $file" }
  return [list [dict get $offsets SS] [dict get $offsets FF]]
}

# The clk ports against the whole block's mean clock arrival for the repairs of the round, from the base
# revision's flat timing, since the partitions' views place their registers' mean 9 to 15 ps later than
# flat timing finds it (run record 041).
tighten_clk_port_budgets [flat_offsets $::env(FLAT_CLOCK_REPORT)]

set kept [concat [keep_clock_tree_and_registers clk] [keep_clock_tree_and_registers ring_clk]]
set placement [placement_record]
set nets [net_record]

# new obstructions of the partitions' ECO abstract, blocked at the top, and the top's nets beside them
source $::env(ECO_ABSTRACT_CHANGES)
set abstract_blockages {}
foreach shape $abstract_changes {
  lassign $shape layer x1 y1 x2 y2
  lappend abstract_blockages [odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer $layer] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]]
}
puts "route: [llength $abstract_blockages] new obstructions of the partitions' ECO abstract, [llength $abstract_nets] top nets beside them"

# Setup at SS by sizes and threshold voltages, then buffers and pin swaps for what is left, and hold at both
# corners. The repair's own options (ECO_REPAIR_OPTIONS and ECO_HOLD_OPTIONS, set beside the tool's name)
# keep it from moving cells and rebuilding logic, and have hold repair pad only the ends that miss the margin.
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin -skip_buffering -skip_gate_cloning -skip_pin_swap \
  -skip_buffer_removal -skip_last_gasp {*}$::env(ECO_REPAIR_OPTIONS)
if {[worst_slack -max -scene slow] < $eco_setup_margin} {
  repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal -skip_last_gasp {*}$::env(ECO_REPAIR_OPTIONS)
}

# setup under the crosstalk bound, the coupling of the extracted wires doubled at SS, by sizes and threshold
# voltages first and then buffers, as above
read_spef -corner slow -coupling_reduction_factor 2 $results/round1_start.spef
if {[worst_slack -max -scene slow] < $crosstalk_setup_margin} {
  repair_timing -setup -setup_margin $crosstalk_setup_margin -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_buffer_removal \
    -skip_last_gasp {*}$::env(ECO_REPAIR_OPTIONS)
}
if {[worst_slack -max -scene slow] < $crosstalk_setup_margin} {
  repair_timing -setup -setup_margin $crosstalk_setup_margin -skip_buffer_removal -skip_last_gasp {*}$::env(ECO_REPAIR_OPTIONS)
}
read_spef -corner slow $results/round1_start.spef

# hold under the crosstalk bound first, the coupling of the extracted wires removed at FF, then with the margin
# on the wires as extracted
read_spef -corner fast -coupling_reduction_factor 0 $results/round1_start.spef
repair_timing -hold -hold_margin $crosstalk_hold_margin {*}$::env(ECO_HOLD_OPTIONS)
read_spef -corner fast $results/round1_start.spef
repair_timing -hold -hold_margin $eco_hold_margin {*}$::env(ECO_HOLD_OPTIONS)

legalize_changed $placement
set changed [lsort -unique [concat [changed_nets $placement $nets] $abstract_nets]]
puts "route: [destroy_wires $changed] wires destroyed of [llength $changed] nets whose pins changed or moved"
global_route -end_incremental
set route_calls [route_changed $results/reports/route_drc.rpt $min_routing_layer $max_routing_layer]

# ASAP7's technology LEF has no antenna rules, so this finds nothing there; it stays for a kit that has them
set antenna_violations [check_antennas -report_file $results/reports/route_antenna.rpt]
if {$antenna_violations > 0} {
  error "antennas: $antenna_violations nets break the antenna rules after routing"
}

release $kept
check_placement -verbose
global_connect
check_supplies {VDD VSS}

# the routed round under the crosstalk bound again, since its new wires couple anew
# Its setup repair takes only the steps that change a few cells at a time. On run 043's top the full repair
# met the last 2.3 ps of the bound's TNS by sizing 1,844 cells and adding 1,165 buffers, 9.5% of the cells
# where the round may change 4%.
set ::env(ECO_REPAIR_OPTIONS) [concat $::env(ECO_REPAIR_OPTIONS) -few_cells]
meet_crosstalk_bound $results/route_bound.spef $results/reports/route_drc.rpt {clk ring_clk}
restore_clk_port_budgets
check_placement -verbose
global_connect
check_supplies {VDD VSS}

foreach blockage $abstract_blockages { odb::dbObstruction_destroy $blockage }

write_db $results/route.odb
write_def $results/route.def

# timing after the round, on extracted wires
extract_for_timing $results/route.spef
round_figures $figures after
round_bound_figures $figures after $results/route.spef
puts $figures "nets_rerouted [llength $changed]"
puts $figures "route_calls $route_calls"
close $figures
report_round_paths $results/reports/round1_after_paths.rpt
set channel [open $results/reports/round1_hierarchy.rpt w]
report_hierarchy_arrivals $channel $views
close $channel
report_stage $results/reports/route_summary.rpt
set summary [open $results/reports/route_summary.rpt a]
puts $summary "antenna_violations $antenna_violations"
corner_figures $summary
close $summary
