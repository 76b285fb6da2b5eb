set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/../common/setup.tcl
source $flow_dir/../common/report.tcl
source $flow_dir/../common/checks.tcl
source $flow_dir/closing.tcl

set results $::env(RESULTS_DIR)
set views $::env(PARTITION_VIEWS)
set_thread_count $thread_count

# setup at SS, hold at SS and FF, each partition by its view at that corner
read_top_liberty_corners $macros $views
read_db $results/place.odb
source_layout_hook
build_timing_graph
read_sdc_strictly $::env(SDC_FILE)
set_kit_rules
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]

# The SRAMs leave the clock net for the tree and join its register leaves after, and the partitions'
# clock pins leave it for the trunk.
set macro_clock_pins [detach_macro_clock_pins $macros]
set clock_net [$block findNet clk]
set partition_pins {}
foreach name $partition_instances {
  set iterm [[$block findInst $name] findITerm clk]
  $iterm disconnect
  dict set partition_pins $name $iterm
}

# trunk up the middle channel to the centre of the spine
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set trunk_x [ord::dbu_to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set spine_low [[[$block findInst u_chain1] getBBox] yMax]
set spine_high [[[$block findInst u_chain0] getBBox] yMin]
set spine_centre_y [ord::dbu_to_microns [expr {($spine_low + $spine_high) / 2}]]
set partition_branch_x {}
dict for {side pair} {west {u_chain0 u_chain1} east {u_chain2 u_chain3}} {
  set x 0
  foreach name $pair { incr x [lindex [pin_centre [dict get $partition_pins $name]] 0] }
  dict set partition_branch_x $side [ord::dbu_to_microns [expr {$x / 2}]]
}
puts "clock: trunk at x $trunk_x um to the spine centre at y $spine_centre_y um, branches at $partition_branch_x"

set net $clock_net
set loads {}
set index 0
foreach y [concat $trunk_stops $spine_centre_y] {
  set name [expr {$y == $spine_centre_y ? "clkbuf_centre" : "clkbuf_trunk_$index"}]
  set buffer [place_clock_buffer $name $trunk_buffer $trunk_x $y]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} { $iterm disconnect; lappend loads $iterm }
  }
  [$buffer findITerm A] connect $net
  set net [clock_net [expr {$y == $spine_centre_y ? "clknet_centre" : "clknet_trunk_$index"}]]
  [$buffer findITerm Y] connect $net
  foreach iterm $loads { $iterm connect $net }
  set loads {}
  incr index
}
set centre_net $net

# branches at the centre: the top's own registers, and a buffer midway between each pair of partition
# clock pins, at the same distance west and east
set top_root [place_clock_buffer clkbuf_top $trunk_buffer $trunk_x $spine_centre_y]
set top_net [clock_net clknet_top]
foreach iterm [$centre_net getITerms] {
  if {[$iterm getIoType] eq "INPUT"} { $iterm disconnect; $iterm connect $top_net }
}
[$top_root findITerm A] connect $centre_net
[$top_root findITerm Y] connect $top_net
set branches {west {u_chain0 u_chain1} east {u_chain2 u_chain3}}
dict for {side names} $branches {
  set buffer [place_clock_buffer clkbuf_partitions_$side $trunk_buffer [dict get $partition_branch_x $side] $spine_centre_y]
  set net [clock_net clknet_partitions_$side]
  [$buffer findITerm A] connect $centre_net
  [$buffer findITerm Y] connect $net
  foreach name $names { [dict get $partition_pins $name] connect $net }
}
global_connect

# the top's register tree below its branch and the ring clock's tree, with the bounds on skew and slew from
# the environment (CTS_OPTIONS, set beside the tool's name)
clock_tree_synthesis -clk_nets [list clknet_top ring_clk] -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size {*}$::env(CTS_OPTIONS)
pull_leaf_buffers_into_fences [[$top_root findITerm Y] getNet]
pull_leaf_buffers_into_fences [[$block findBTerm ring_clk] getNet]
detailed_placement
attach_macro_clock_pins $macro_clock_pins
set_propagated_clock [all_clocks]

# Balance: the top's registers are clocked with the partitions' registers, which their views place an
# insertion delay behind each clock pin. Buffers delay the earlier of the two branches, at the centre
# before the top's branch or beside each partition branch buffer. In run 043 one buffer at the centre
# before both partition branches drove their 190 um of wire and stepped 119 ps, so the balance left it out.
set ::clock_tree_built 1
estimate_parasitics -placement
proc slow_gap {} {
  global views balance_lead
  lassign [dict get [hierarchy_arrivals $views] slow] top_mean - - partition_mean
  return [expr {$partition_mean - $top_mean - $balance_lead}]
}
proc balance_loads {gap} {
  return [expr {$gap > 0 ? {top clkbuf_top} : {west clkbuf_partitions_west east clkbuf_partitions_east}}]
}
proc delay_earlier_branch {gap} {
  global delay_buffer trunk_x spine_centre_y partition_branch_x
  incr ::delay_count
  dict for {side load} [balance_loads $gap] {
    set x [expr {$side eq "top" ? $trunk_x : [dict get $partition_branch_x $side]}]
    insert_buffer -buffer_cell $delay_buffer -load_pins [get_pins $load/A] -location [list $x $spine_centre_y] \
      -buffer_name clkbuf_balance_${side}_$::delay_count -net_name clknet_balance_${side}_$::delay_count
  }
}
proc remove_last_balance_buffer {gap} {
  set block [ord::get_db_block]
  dict for {side load} [balance_loads $gap] {
    set buffer [net_driver [[[$block findInst $load] findITerm A] getNet]]
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] eq $buffer} continue
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
  incr ::delay_count -1
}
set ::delay_count 0
set gap [slow_gap]
puts [format "clock: partitions less top %.1f ps at SS before balancing, aiming at %.1f" [expr {$gap + $balance_lead}] $balance_lead]
delay_earlier_branch $gap
estimate_parasitics -placement
set left [slow_gap]
set step [expr {abs($gap - $left)}]

# The first buffer measures the step. One that leaves the gap wider than it found it is taken out again, and
# more are added only while the gap keeps its sign.
if {abs($left) > abs($gap)} {
  remove_last_balance_buffer $gap
} elseif {$left * $gap > 0} {
  set more [expr {min(40, int(round(abs($left) / max($step, 1.0))))}]
  for {set i 0} {$i < $more} {incr i} { delay_earlier_branch $gap }
}
estimate_parasitics -placement
puts [format "clock: %d balance buffers of about %.1f ps each, partitions less top %.1f ps at SS" $::delay_count $step [expr {[slow_gap] + $balance_lead}]]

# The trunk, its balance buffers and the branches to the partitions are kept as built. On the global routes
# of run 027 the design repair buffered the centre net, once towards the east branch and twice towards the
# west, and the western partitions were then clocked 85 ps after the eastern ones.
set drawn_nets [get_nets {clk clknet_trunk_* clknet_centre clknet_balance_* clknet_partitions_*}]
foreach net $drawn_nets {
  [$block findNet [get_full_name $net]] setSigType CLOCK
}
set_dont_touch $drawn_nets
puts "clock: [llength $drawn_nets] trunk and branch nets kept as built"

# port budgets now count from the mean arrival of the tree at the registers
read_sdc_strictly $::env(SDC_FILE)
set_propagated_clock [all_clocks]
check_constraints_complete

# repair with the tree: design rules, setup at SS, then hold at both corners with a margin
estimate_parasitics -placement
repair_design_with_scan_enable
set port_offsets [hierarchy_offsets $views]
tighten_clk_port_budgets $port_offsets
repair_timing -setup -setup_margin $setup_margin
repair_hold_by_class
restore_clk_port_budgets
detailed_placement

# legality; new buffers take their supplies from the global connections
check_macros
check_placement -verbose
global_connect
check_supplies {VDD VSS}

# non-default rules of the clock nets
rule_clock_nets $clock_leaf_spacing

set channel [open $results/reports/cts_port_offsets.rpt w]
puts $channel $port_offsets
close $channel

write_db $results/cts.odb
write_def $results/cts.def
write_verilog $results/cts.v

estimate_parasitics -placement
report_clock_tree $results/reports/cts_clock.rpt
set channel [open $results/reports/cts_hierarchy.rpt w]
report_hierarchy_arrivals $channel $views
foreach corner [dict keys $timing_corners] {
  with_output_to_variable text { report_clock_skew -scenes $corner -include_internal_latency -digits 1 }
  puts $channel "== $corner, partitions' insertion delay included\n$text"
  with_output_to_variable text { report_clock_latency -scenes $corner -include_internal_latency -digits 1 }
  puts $channel $text
}
close $channel
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
  > $results/reports/cts_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
  > $results/reports/cts_hold_paths.rpt
report_stage $results/reports/cts_summary.rpt
set summary [open $results/reports/cts_summary.rpt a]
corner_figures $summary
puts $summary "balance_buffers $::delay_count"
close $summary
