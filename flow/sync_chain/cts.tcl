set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/../common/setup.tcl
source $flow_dir/../common/report.tcl
source $flow_dir/../common/checks.tcl
source $flow_dir/closing.tcl

set results $::env(RESULTS_DIR)
set_thread_count $thread_count

# setup at SS, hold at SS and FF
read_kit_liberty_corners $macros
read_db $results/place.odb
read_sdc_strictly $::env(SDC_FILE)
set_kit_rules
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer

# The platform's clock wire estimate (51 ohm/um) is that of a thin low layer; the tree runs on M5 (19 ohm/um).
set_wire_rc -clock -layer $clock_wire_layer

# The tree builder would put the SRAMs and the register file on a macro tree of their own, clocked well before
# the registers around them. Their clock pins leave the clock nets for the tree and join its register leaves after.
set macro_clock_pins [detach_macro_clock_pins $macros]

# the tree from the clk pin, gated branches balanced against the free ones; the bounds on skew and slew come
# from the environment (CTS_OPTIONS, set beside the tool's name)
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_size $clock_cluster_size \
  {*}$::env(CTS_OPTIONS)

attach_macro_clock_pins $macro_clock_pins
set_propagated_clock [all_clocks]

# port budgets now count from the mean arrival of the tree at the registers
set ::clock_tree_built 1
read_sdc_strictly $::env(SDC_FILE)
set_propagated_clock [all_clocks]
check_constraints_complete

# repair with the tree: design rules, setup at SS, then hold at both corners with a margin, since sign-off
# times hold on the routed wires at each corner alone
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold_by_class
detailed_placement

# legality; new buffers take their supplies from the global connections
check_macros
check_placement -verbose
global_connect
check_supplies {VDD VSS}

# non-default rules of the clock nets
rule_clock_nets $clock_leaf_spacing

write_db $results/cts.odb
write_def $results/cts.def
write_verilog $results/cts.v

estimate_parasitics -placement
report_clock_tree $results/reports/cts_clock.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
  > $results/reports/cts_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
  > $results/reports/cts_hold_paths.rpt
report_stage $results/reports/cts_summary.rpt
set summary [open $results/reports/cts_summary.rpt a]
corner_figures $summary
close $summary
