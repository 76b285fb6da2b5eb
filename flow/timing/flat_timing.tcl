# Flat timing of the whole block in one OpenSTA session at one corner: the top's and the partition's final
# netlists, the top's SPEF and the partition's SPEF once for each instance, and the top's functional
# constraints with propagated clocks. scripts/flat_timing.py judges what it writes to REPORTS.

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../common/setup.tcl
source $flow_dir/timing_session.tcl

set corner $::env(FLAT_CORNER)
set reports $::env(REPORTS)
set instances $::env(PARTITION_INSTANCES)
file mkdir $reports
set start [clock seconds]

# Liberty 1212 is the kit's timing groups from output ports, which the timer skips.
suppress_msg 1212
read_flat_block $corner $instances
puts "flat timing: netlists and parasitics read after [expr {[clock seconds] - $start}] s"
set unannotated_loaded [unannotated_loaded_drivers $reports/annotation.rpt]
read_flat_constraints $::env(SDC_FILE)

puts "flat timing: parasitics and constraints read after [expr {[clock seconds] - $start}] s"
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $reports/check_setup.rpt

lassign [corner_check $corner] side check

# figures in ps, with the worst paths that end at the top's own registers and ports
set summary [open $reports/summary.txt w]
puts $summary "corner $corner"
puts $summary "check $check"
puts $summary "unannotated_loaded_drivers [llength $unannotated_loaded]"
foreach name [lrange $unannotated_loaded 0 19] { puts $summary "unannotated_driver $name" }
puts $summary "wns_ps [format %.2f [worst_slack -$side]]"
puts $summary "tns_ps [format %.2f [total_negative_slack -$side]]"
puts $summary "endpoints [llength [all_registers -data_pins]]"
set top_cells [get_cells -filter "is_hierarchical == 0" *]
set paths [find_timing_paths -sort_by_slack -path_delay $side -to $top_cells -group_path_count 10 -endpoint_path_count 1]
puts $summary "wns_top_ps [slack_of $paths]"
write_paths $reports/${check}_top.rpt $paths
foreach instance $instances {
  puts $summary "wns_${instance}_ps [slack_of [find_timing_paths -sort_by_slack -path_delay $side -to [get_cells $instance/*]]]"
}

puts "flat timing: slack after [expr {[clock seconds] - $start}] s"

# worst paths of the whole block, then those that cross a partition's edge, into it and out of it, and the
# worst crossing in full
report_checks -sort_by_slack -path_delay $side -group_path_count 20 -endpoint_path_count 1 -format summary > $reports/$check.rpt
report_checks -sort_by_slack -path_delay $side -format full_clock_expanded -fields {slew cap fanout} -digits 2 \
  >> $reports/$check.rpt
set boundary [get_pins -of_objects [get_cells $instances]]
set inputs [get_pins -of_objects [get_cells $instances] -filter "direction == input"]
set outputs [get_pins -of_objects [get_cells $instances] -filter "direction == output"]
puts $summary "boundary_pins [llength $boundary]"
foreach {direction pins} [list into $inputs out_of $outputs] {
  set paths [find_timing_paths -sort_by_slack -path_delay $side -through $pins -group_path_count 10 -endpoint_path_count 1]
  puts $summary "wns_${direction}_partitions_ps [slack_of $paths]"
  write_paths $reports/${check}_${direction}_partitions.rpt $paths
}
report_checks -sort_by_slack -path_delay $side -through $boundary -format full_clock_expanded -fields {slew cap fanout} \
  -digits 2 > $reports/${check}_crossing.rpt

puts "flat timing: paths after [expr {[clock seconds] - $start}] s"

# clock arrival at every register and macro clock pin, late and early, on its rising edge
set arrivals [open $reports/clock_arrivals.tsv w]
puts $arrivals "pin\tclock\tlate_ps\tearly_ps"
set macro_clock_pins {}
foreach macro $block_macros {
  set cells [get_cells -quiet -hierarchical -filter "ref_name == $macro" *]
  if {[llength $cells]} { lappend macro_clock_pins {*}[get_pins -of_objects $cells -filter "is_clock == 1"] }
}
foreach clock [all_clocks] {
  set sinks {}
  foreach pin [concat [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] $macro_clock_pins] {
    if {[lsearch -exact [lmap sink_clock [get_property $pin clocks] { get_name $sink_clock }] [get_name $clock]] >= 0} {
      dict set sinks [get_full_name $pin] $pin
    }
  }
  dict for {name pin} $sinks {
    puts $arrivals [join [list $name [get_name $clock] \
      [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]] "\t"]
  }
}
close $arrivals

# arrival at each partition's clock pin, as at the cell inputs that its net reaches first inside
set pins [open $reports/partition_clock_pins.tsv w]
puts $pins "instance\tpin\tlate_ps\tearly_ps"
foreach instance $instances {
  foreach pin [get_pins -of_objects [get_nets $instance/clk] -filter "direction == input"] {
    puts $pins [join [list $instance [get_full_name $pin] [get_property $pin arrival_max_rise] \
      [get_property $pin arrival_min_rise]] "\t"]
  }
}
close $pins

puts "flat timing: clock arrivals after [expr {[clock seconds] - $start}] s"
puts $summary "complete yes"
close $summary
