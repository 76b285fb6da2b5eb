# Slack of one level at one corner on SPEFs whose coupling capacitances stand scaled by COUPLING_FACTOR: the
# partition alone (LEVEL sync_chain), the top alone with the partitions' timing views (prutah_sync) or the whole
# block flat (flat), read as timing_classes.tcl reads them. The reader folds each coupling capacitance to ground
# on the net whose section lists it. Its -coupling_reduction_factor removes the coupling at 0 but left it
# unscaled at 0.5, 1.5, 2 and 3, so the bound sessions read copies of the SPEFs that scripts/scale_coupling.py
# scaled, and the factor is only recorded. scripts/crosstalk_bound.py judges what this writes to REPORTS.

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../common/setup.tcl
source $flow_dir/timing_session.tcl

set level $::env(LEVEL)
set corner $::env(CORNER)
set factor $::env(COUPLING_FACTOR)
set reports $::env(REPORTS)
set instances $::env(PARTITION_INSTANCES)
set worst_count 10
file mkdir $reports
set start [clock seconds]
set summary [open $reports/summary.txt w]
puts $summary "level $level"
puts $summary "corner $corner"
puts $summary "coupling_factor $factor"

# Liberty 1212 is the kit's timing groups from output ports, which the timer skips.
suppress_msg 1212
switch $level {
  sync_chain {
    read_kit_liberty {fakeram_256x128 fakeregfile_64x64} $corner
    read_verilog $::env(PARTITION_NETLIST)
    link_design sync_chain
    read_spef $::env(PARTITION_SPEF)
    set inputs [list netlist $::env(PARTITION_NETLIST) parasitics "partition $::env(PARTITION_SPEF)"]
  }
  prutah_sync {
    read_kit_liberty {fakeram7_128x64} $corner
    read_liberty $::env(PARTITION_VIEW)
    read_verilog $::env(TOP_NETLIST)
    link_design prutah_sync
    read_spef $::env(TOP_SPEF)
    set inputs [list netlist $::env(TOP_NETLIST) parasitics "top $::env(TOP_SPEF)" view $::env(PARTITION_VIEW)]
  }
  flat {
    read_kit_liberty $block_macros $corner
    read_verilog $::env(PARTITION_NETLIST)
    read_verilog $::env(TOP_NETLIST)
    link_design prutah_sync
    read_spef $::env(TOP_SPEF)
    foreach instance $instances {
      read_spef -path $instance $::env(PARTITION_SPEF)
    }
    set inputs [list netlist $::env(PARTITION_NETLIST) netlist $::env(TOP_NETLIST) parasitics "partition $::env(PARTITION_SPEF)" \
      parasitics "top $::env(TOP_SPEF)" instances $instances]
  }
  default {
    error "crosstalk bound: LEVEL is sync_chain, prutah_sync or flat, not $level"
  }
}
set unannotated_loaded [unannotated_loaded_drivers $reports/annotation.rpt]
if {$level eq "flat"} {
  read_flat_constraints $::env(SDC_FILE)
} else {
  read_functional_constraints $::env(SDC_FILE)
}
lappend inputs constraints $::env(SDC_FILE)
puts "crosstalk bound: $level read at factor $factor after [expr {[clock seconds] - $start}] s"
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $reports/check_setup.rpt

lassign [corner_check $corner] side check
puts $summary "check $check"
foreach {key value} $inputs { puts $summary "$key $value" }
foreach clock [all_clocks] {
  puts $summary "clock [get_name $clock] [format %.2f [get_property $clock period]]"
}
puts $summary "unannotated_loaded_drivers [llength $unannotated_loaded]"
foreach name [lrange $unannotated_loaded 0 19] { puts $summary "unannotated_driver $name" }
puts $summary "wns_ps [format %.2f [worst_slack -$side]]"

# the slack of every endpoint
set endpoints [open $reports/endpoints.tsv w]
puts $endpoints "slack_ps\tendpoint"
set checked 0
set unchecked 0
foreach pin [sta::endpoints] {
  set slack [get_property $pin slack_$side]
  if {abs($slack) > 1e20} {
    incr unchecked
    puts $endpoints "unchecked\t[get_full_name $pin]"
    continue
  }
  incr checked
  puts $endpoints [format "%.2f\t%s" $slack [get_full_name $pin]]
}
close $endpoints
puts $summary "endpoints $checked"
puts $summary "unchecked_endpoints $unchecked"
puts "crosstalk bound: endpoint slacks after [expr {[clock seconds] - $start}] s"

# The worst paths, one an endpoint, with the nets of their data path and of both clock paths. The launch
# path runs back from the endpoint through the launching register into the clock tree.
set paths [lrange [find_timing_paths -sort_by_slack -path_delay $side -group_path_count $worst_count -endpoint_path_count 1] \
  0 [expr {$worst_count - 1}]]
set table [open $reports/paths.tsv w]
puts $table [join {rank slack_ps startpoint endpoint launch_clock capture_clock} "\t"]
set path_nets [open $reports/path_nets.tsv w]
puts $path_nets [join {rank role net} "\t"]
set reported [dict create]
close [open $reports/nets.rpt w]
set rank 0
foreach path $paths {
  incr rank
  set clocks [lmap property {startpoint_clock endpoint_clock} {
    set clock [get_property $path $property]
    expr {$clock eq "" || $clock eq "NULL" ? "none" : [get_name $clock]}
  }]
  puts $table [join [list $rank [format %.2f [get_property $path slack]] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]] {*}$clocks] "\t"]
  set data_pins [lmap point [get_property $path points] { get_property $point pin }]
  set launch_pins [[$path path] pins]
  set target [$path target_clk_path]
  set capture_pins [expr {$target eq "NULL" ? {} : [$target pins]}]
  set roles {}
  foreach pin $data_pins { lappend roles data $pin }
  foreach pin $launch_pins {
    if {$pin ni $data_pins} { lappend roles launch_clock $pin }
  }
  foreach pin $capture_pins { lappend roles capture_clock $pin }
  set seen {}
  foreach {role pin} $roles {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} continue
    set name [get_full_name $net]
    if {"$role $name" in $seen} continue
    lappend seen "$role $name"
    puts $path_nets [join [list $rank $role $name] "\t"]
    if {![dict exists $reported $name]} {
      dict set reported $name 1
      report_net -digits 5 $name >> $reports/nets.rpt
    }
  }
}
close $table
close $path_nets
puts $summary "worst_paths [llength $paths]"
puts $summary "path_nets [dict size $reported]"
report_checks -sort_by_slack -path_delay $side -format full_clock_expanded -fields {slew cap fanout net} -digits 2 \
  > $reports/worst_path.rpt

puts "crosstalk bound: paths after [expr {[clock seconds] - $start}] s"
puts $summary "complete yes"
close $summary
