set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/../common/setup.tcl
source $flow_dir/../common/checks.tcl

set results $::env(RESULTS_DIR)
set partition $::env(PARTITION_DIR)
set view $::env(VIEW)
set_thread_count $thread_count

# Views of the routed partition for the top, each in a session of its own, since with several corners loaded
# the fast view takes the slow clock-to-output. The abstract needs no timing.
set corners {abstract SS slow SS fast FF typical TT}
if {![dict exists $corners $view]} { error "view $view is none of [dict keys $corners]" }
read_kit_liberty $::env(PARTITION_MACROS) [dict get $corners $view]
read_db $partition/final.odb

# The view is timed without the constraints' driving cells: the top drives the pins with its own cells, and a
# driving cell here would count into every arc. The clock is propagated through the routed tree, so the arcs
# and checks at the pins hold the partition's insertion delay.
set constraints [open $::env(SDC_FILE)]
set lines [lsearch -all -inline -not -regexp [split [read $constraints] "\n"] {^\s*set_driving_cell}]
close $constraints
set view_constraints [open $results/partition_$view.sdc w]
puts $view_constraints [join $lines "\n"]
close $view_constraints
if {$view ne "abstract"} {
  read_spef $partition/final.spef
  with_output_to_variable text { report_worst_slack -max }
}
set ::clock_tree_built 1
read_sdc_strictly $results/partition_$view.sdc
set_propagated_clock [all_clocks]
set_kit_rules

# The abstract closes each layer 1 um inside the outline and keeps the partition's own shapes, as drawn,
# in the band along its edges. Closed up to the edge (-bloat_occupied_layers), the obstruction covered the
# M5 pins as well, and the top's detailed route left 9,331 violations at the spine edges. With the shapes
# grown to merge (the default bloat), the pins of the middle group, at the M5 pitch, merged into one
# obstruction, and 33 spacing violations stayed on them.
if {$view eq "abstract"} {
  write_abstract_lef -bloat_factor 0 -edge_detail 1.0 $results/${partition_master}_drawn.lef
} else {
  report_clock_latency -digits 1
  write_timing_model -library_name ${partition_master}_$view -cell_name $partition_master $results/${partition_master}_$view.lib
}
