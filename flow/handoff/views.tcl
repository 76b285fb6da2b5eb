set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../$::env(LEVEL)/settings.tcl
source $flow_dir/../common/setup.tcl
source $flow_dir/../common/checks.tcl

set source $::env(SOURCE_DIR)
set results $::env(RESULTS_DIR)
set view $::env(VIEW)
set_thread_count $thread_count

# Hand-off views of a routed level, each in a session of its own, since with several corners loaded the fast
# view takes the slow clock-to-output. Each mode's constraints are written at the slow corner, where the port
# delays take the register nearest the mean clock arrival as their reference pin. The top reads each
# partition by its timing view at the same corner.
set corners {abstract {SS slow} slow {SS slow} typical {TT typical} fast {FF fast} func {SS slow} shift {SS slow}}
if {![dict exists $corners $view]} { error "view $view is none of [dict keys $corners]" }
lassign [dict get $corners $view] kit_corner corner_name
read_kit_liberty $macros $kit_corner
if {[info exists partition_master]} {
  read_liberty $::env(PARTITION_VIEWS)/${partition_master}_$corner_name.lib
}
read_db $source/final.odb
if {$view ne "abstract"} {
  read_spef $source/final.spef
  with_output_to_variable text { report_worst_slack -max }
}

# The timing views are written without the constraints' driving cells: the level above drives the pins
# with its own cells, and a driving cell here would count into every arc. The clock is propagated through
# the routed tree, so the arcs and checks at the pins hold the level's insertion delay.
set constraints [open $::env(SDC_FILE)]
set lines [split [read $constraints] "\n"]
close $constraints
if {$view ni {func shift}} {
  set lines [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}]
}
set view_constraints [open $results/${design}_$view.input.sdc w]
puts $view_constraints [join $lines "\n"]
close $view_constraints
set ::clock_tree_built 1
read_sdc_strictly $results/${design}_$view.input.sdc
set_propagated_clock [all_clocks]
set_kit_rules

# The abstract closes each layer 1 um inside the outline and keeps the level's own shapes, as drawn, in
# the band along its edges, as the partition's abstract for the top does.
if {$view eq "abstract"} {
  write_abstract_lef -bloat_factor 0 -edge_detail 1.0 $results/${design}_drawn.lef
} elseif {$view in {func shift}} {
  write_sdc $results/$design.$view.sdc
} else {
  report_clock_latency -digits 1
  write_timing_model -library_name ${design}_$view -cell_name $design $results/${design}_$view.lib
}

# At the top, the mean clock arrival at its registers and, through the partitions' views, at theirs, as the
# final stage reports it at SS and FF; the final stage does not time TT.
if {[info exists partition_master] && $view in {slow typical fast}} {
  source $flow_dir/../prutah_sync/closing.tcl
  set partition_views [list [[lindex [sta::scenes] 0] name] ${partition_master}_$corner_name.lib]
  set channel [open $results/${design}_$view.arrivals.rpt w]
  report_hierarchy_arrivals $channel $::env(PARTITION_VIEWS)
  close $channel
}
