# Per-net figures of one level at one corner on SPEFs whose coupling capacitances stand scaled by COUPLING_FACTOR,
# read as crosstalk_bound.tcl reads them: the partition alone (LEVEL sync_chain), the top alone with the
# partitions' timing views (prutah_sync) or the whole block flat (flat). The nets are the candidates that
# CANDIDATES names, one a line (the nets with the most extracted coupling), the drivers of the nets.tsv that
# DRIVERS names (another session's), and the nets of the WORST_PATHS worst paths, each net taken by its driver:
# a leaf output pin or an input port. For each driver it writes the cell, the fanout, the worst cell arc into
# the driver pin, the wire delay and slew at the worst sink (the sink with the longest wire delay), the
# driver's slew and slack and whether the net carries a clock. ENDPOINTS names another session's paths.tsv,
# whose endpoints' slack it writes too.
#
# With THROUGH, a file of drivers one a line, the session finds instead the worst path through each driver, with
# its endpoint's class (ENDPOINT_CLASSES), 0.3 s a driver in the flat block. coupling.mk runs the session at the
# bound first, then the one at factor 1 on its drivers, and last the paths through the drivers that grow most
# under the bound. scripts/coupling_nets.py joins what this writes to REPORTS.

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../common/setup.tcl
source $flow_dir/timing_session.tcl
source $::env(ENDPOINT_CLASSES)

set level $::env(LEVEL)
set corner $::env(CORNER)
set factor $::env(COUPLING_FACTOR)
set reports $::env(REPORTS)
set instances $::env(PARTITION_INSTANCES)
set through_file [expr {[info exists ::env(THROUGH)] ? $::env(THROUGH) : ""}]
set worst_count [expr {$through_file eq "" ? $::env(WORST_PATHS) : 0}]
set other_drivers [expr {[info exists ::env(DRIVERS)] ? $::env(DRIVERS) : ""}]
file mkdir $reports
set start [clock milliseconds]
proc elapsed {} { return [format %.1f [expr {([clock milliseconds] - $::start) / 1000.0}]] }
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
    read_flat_block $corner $instances
    set inputs [list netlist $::env(PARTITION_NETLIST) netlist $::env(TOP_NETLIST) parasitics "partition $::env(PARTITION_SPEF)" \
      parasitics "top $::env(TOP_SPEF)" instances $instances]
  }
  default {
    error "coupling nets: LEVEL is sync_chain, prutah_sync or flat, not $level"
  }
}
set unannotated_loaded [unannotated_loaded_drivers $reports/annotation.rpt]
if {$level eq "flat"} {
  read_flat_constraints $::env(SDC_FILE)
} else {
  read_functional_constraints $::env(SDC_FILE)
}
lappend inputs constraints $::env(SDC_FILE)
lassign [corner_check $corner] side check
if {$check ne "setup"} {
  error "coupling nets: the growth is taken for setup, at the slow corner, not at $corner"
}
puts $summary "check $check"
foreach {key value} $inputs { puts $summary "$key $value" }
foreach clock [all_clocks] {
  puts $summary "clock [get_name $clock] [format %.2f [get_property $clock period]]"
}
puts $summary "unannotated_loaded_drivers [llength $unannotated_loaded]"
foreach name [lrange $unannotated_loaded 0 19] { puts $summary "unannotated_driver $name" }
puts $summary "wns_ps [format %.2f [worst_slack -$side]]"
puts "coupling nets: $level timed at factor $factor after [elapsed] s"

# --- procedures ---------------------------------------------------------------------------------------------

proc edge_delay {edge} {
  set worst 0.0
  foreach property {delay_max_rise delay_max_fall} {
    set value [get_property $edge $property]
    if {$value ne "" && abs($value) < 1e20 && $value > $worst} { set worst $value }
  }
  return $worst
}

proc finite {value} {
  if {$value eq "" || abs($value) > 1e20} { return none }
  return [format %.2f $value]
}

# the partition instance of a pin's cell, or none: the instance itself at the top, the first name of the
# path in the flat block
proc pin_partition {name} {
  foreach instance $::instances {
    if {[string match $instance/* $name]} { return $instance }
  }
  return ""
}

# the class of an endpoint, as timing_classes.tcl gives it: the first class of this level whose members hold
# the endpoint's cell (macros by cell name, cells by instance name, a partition's below each instance in the
# flat block), an output port, or an input pin of a partition at the top; else other
proc endpoint_class {pin} {
  global endpoint_classes level instances
  set name [get_full_name $pin]
  set slash [string last / $name]
  if {$slash < 0} {
    set is_output [expr {[get_property $pin direction] eq "output"}]
    foreach {class levels kind patterns} $endpoint_classes {
      if {$level in $levels && $kind eq "ports" && $is_output} {
        foreach pattern $patterns { if {[string match $pattern $name]} { return $class } }
      }
    }
    return other
  }
  set owner [string range $name 0 $slash-1]
  set cell [get_cells -quiet $owner]
  set ref [expr {[llength $cell] == 1 ? [get_property $cell ref_name] : ""}]
  foreach {class levels kind patterns} $endpoint_classes {
    if {$level ni $levels} continue
    if {$level eq "flat" && "prutah_sync" ni $levels && $kind eq "cells"} {
      set patterns [concat {*}[lmap pattern $patterns { lmap instance $instances { string cat $instance / $pattern } }]]
    }
    switch $kind {
      macros { set subject $ref }
      cells { set subject $owner }
      into {
        if {$level ne "prutah_sync" || [get_property $pin direction] ne "input"} continue
        set subject $owner
      }
      default continue
    }
    foreach pattern $patterns {
      if {$subject ne "" && [string match $pattern $subject]} { return $class }
    }
  }
  return other
}

# --- paths through given drivers ---------------------------------------------------------------------------

# the pin or port of a driver's name
proc find_driver {name} {
  set object [expr {[string first / $name] < 0 ? [get_ports -quiet $name] : [get_pins -quiet $name]}]
  if {[llength $object] != 1} {
    error "coupling nets: driver $name not found"
  }
  return $object
}

if {$through_file ne ""} {
  set channel [open $through_file]
  set names [lsearch -all -inline -not -exact [lmap line [split [read $channel] "\n"] { string trim $line }] {}]
  close $channel
  if {![llength $names]} {
    error "coupling nets: $through_file names no driver"
  }
  set table [open $reports/through.tsv w]
  puts $table [join {driver endpoint slack_ps endpoint_class} "\t"]
  set found 0
  foreach name $names {
    set driver [find_driver $name]
    set key [expr {[string first / $name] < 0 ? "-from" : "-through"}]
    set paths [find_timing_paths -path_delay $side $key $driver -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
      puts $table [join [list $name none none none] "\t"]
      continue
    }
    incr found
    set path [lindex $paths 0]
    set endpoint [get_property $path endpoint]
    puts $table [join [list $name [get_full_name $endpoint] [format %.2f [get_property $path slack]] \
      [endpoint_class $endpoint]] "\t"]
  }
  close $table
  puts $summary "through_drivers [llength $names]"
  puts $summary "through_paths $found"
  puts "coupling nets: paths through $found of [llength $names] drivers after [elapsed] s"
  puts $summary "complete yes"
  close $summary
  exit
}

# --- drivers -----------------------------------------------------------------------------------------------

# driver name -> pin or port object
set drivers [dict create]
set order {}
proc add_driver {name object} {
  if {![dict exists $::drivers $name]} {
    dict set ::drivers $name $object
    lappend ::order $name
  }
}

# The driver of a net: a leaf output pin on it, else the input port of its name, else the pin whose wire
# reaches a leaf load of the net (the driver inside a partition of a top net on a partition's output pin, or
# the top's driver of a partition's port net, in the flat block).
proc net_driver {net} {
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin is_hierarchical]} continue
    if {[get_property $pin direction] in {output bidirect}} { return $pin }
    lappend loads $pin
  }
  set name [get_full_name $net]
  if {[string first / $name] < 0} {
    set port [get_ports -quiet $name]
    if {[llength $port] && [get_property $port direction] in {input bidirect}} { return $port }
  }
  foreach load $loads {
    foreach edge [get_timing_edges -to $load] {
      set from [get_property $edge from_pin]
      if {$from ne "" && $from ne "NULL"} { return $from }
    }
  }
  return {}
}

set candidate_names {}
set channel [open $::env(CANDIDATES)]
foreach line [split [read $channel] "\n"] {
  set name [string trim $line]
  if {$name ne ""} { lappend candidate_names $name }
}
close $channel
if {![llength $candidate_names]} {
  error "coupling nets: $::env(CANDIDATES) names no net"
}
set missing {}
foreach name $candidate_names {
  set net [get_nets -quiet $name]
  set driver [expr {[llength $net] == 1 ? [net_driver $net] : {}}]
  if {$driver eq ""} {
    lappend missing $name
    continue
  }
  add_driver [get_full_name $driver] $driver
}
puts $summary "candidates [llength $candidate_names]"
puts $summary "candidates_found [expr {[llength $candidate_names] - [llength $missing]}]"
puts $summary "candidates_missing [llength $missing]"
foreach name [lrange $missing 0 19] { puts $summary "missing_net $name" }
puts "coupling nets: [llength $order] drivers of [llength $candidate_names] candidates after [elapsed] s"

# the drivers of another session's nets.tsv
set before [llength $order]
if {$other_drivers ne ""} {
  set channel [open $other_drivers]
  set header [split [gets $channel] "\t"]
  set driver_column [lsearch -exact $header driver]
  if {$driver_column < 0} {
    error "coupling nets: $other_drivers has no driver column"
  }
  while {[gets $channel line] >= 0} {
    set name [lindex [split $line "\t"] $driver_column]
    if {![dict exists $drivers $name]} { add_driver $name [find_driver $name] }
  }
  close $channel
}
puts $summary "drivers_added [expr {[llength $order] - $before}]"

# The worst paths, one an endpoint, and the drivers on their data path and both clock paths. A pin that
# drives a net on the path is an output pin or the startpoint's input port.
proc path_drivers {pins} {
  set found {}
  foreach pin $pins {
    set name [get_full_name $pin]
    if {[get_property $pin direction] in {output bidirect} || ([string first / $name] < 0 && [get_property $pin direction] eq "input")} {
      if {![get_property $pin is_hierarchical]} { lappend found $pin }
    }
  }
  return $found
}
set paths [lrange [find_timing_paths -sort_by_slack -path_delay $side -group_path_count $worst_count -endpoint_path_count 1] \
  0 [expr {$worst_count - 1}]]
set path_table [open $reports/paths.tsv w]
puts $path_table [join {rank slack_ps startpoint endpoint endpoint_class} "\t"]
set path_nets [open $reports/path_nets.tsv w]
puts $path_nets [join {rank role net driver} "\t"]
set before [llength $order]
set rank 0
foreach path $paths {
  incr rank
  set endpoint [get_property $path endpoint]
  puts $path_table [join [list $rank [format %.2f [get_property $path slack]] [get_full_name [get_property $path startpoint]] \
    [get_full_name $endpoint] [endpoint_class $endpoint]] "\t"]
  set data_pins [lmap point [get_property $path points] { get_property $point pin }]
  set launch_pins [[$path path] pins]
  set target [$path target_clk_path]
  set capture_pins [expr {$target eq "NULL" ? {} : [$target pins]}]
  set roles {}
  foreach pin [path_drivers $data_pins] { lappend roles data $pin }
  foreach pin [path_drivers $launch_pins] {
    if {$pin ni $data_pins} { lappend roles launch_clock $pin }
  }
  foreach pin [path_drivers $capture_pins] { lappend roles capture_clock $pin }
  set seen {}
  foreach {role pin} $roles {
    set name [get_full_name $pin]
    if {"$role $name" in $seen} continue
    lappend seen "$role $name"
    set net [expr {[string first / $name] < 0 ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
    set net_name [expr {[llength $net] == 1 ? [get_full_name $net] : "none"}]
    puts $path_nets [join [list $rank $role $net_name $name] "\t"]
    add_driver $name $pin
  }
}
close $path_table
close $path_nets
puts $summary "worst_paths [llength $paths]"
puts $summary "path_nets_added [expr {[llength $order] - $before}]"
puts "coupling nets: [llength $paths] worst paths, [llength $order] drivers after [elapsed] s"

# --- figures of each driver --------------------------------------------------------------------------------

# the ports on which the clocks are defined
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_sources [get_full_name $source] }
}

set table [open $reports/nets.tsv w]
puts $table [join {net driver driver_kind cell fanout worst_sink arc_ps wire_ps driver_slew_ps sink_slew_ps clock partitions \
  slack_ps} "\t"]
set rows [dict create]
foreach name $order {
  set driver [dict get $drivers $name]
  set is_port [expr {[string first / $name] < 0}]
  if {$is_port} {
    set kind port
    set cell port
    set net [get_nets -quiet $name]
  } else {
    set instance [get_cells -of_objects $driver]
    set cell [get_property $instance ref_name]
    set kind [expr {[pin_partition $name] ne "" && $level eq "prutah_sync" ? "view" : "cell"}]
    set net [get_nets -quiet -of_objects $driver]
  }
  set net_name [expr {[llength $net] == 1 ? [get_full_name $net] : "none"}]
  set arc 0.0
  if {!$is_port} {
    foreach edge [get_timing_edges -to $driver] {
      set delay [edge_delay $edge]
      if {$delay > $arc} { set arc $delay }
    }
  }
  set wire -1.0
  set sink none
  set sink_pin {}
  set loads 0
  set partitions {}
  foreach edge [get_timing_edges -from $driver] {
    set to [get_property $edge to_pin]
    incr loads
    set to_name [get_full_name $to]
    set partition [pin_partition $to_name]
    if {$partition ne "" && $partition ni $partitions} { lappend partitions $partition }
    set delay [edge_delay $edge]
    if {$delay > $wire} {
      set wire $delay
      set sink $to_name
      set sink_pin $to
    }
  }
  if {$wire < 0} { set wire 0.0 }
  # a driver inside a partition reaches that partition only
  if {[pin_partition $name] ne ""} {
    set partitions [lsearch -all -inline -not -exact $partitions [pin_partition $name]]
  }
  set driver_slew [finite [get_property $driver slew_max]]
  set sink_slew [expr {$sink_pin eq "" ? $driver_slew : [finite [get_property $sink_pin slew_max]]}]
  if {$is_port} {
    set is_clock [expr {$name in $clock_sources}]
  } else {
    set is_clock [expr {[llength [get_property $driver clocks]] ? 1 : 0}]
  }
  set slack [finite [get_property $driver slack_max]]
  dict set rows $name [list $net_name $name $kind $cell $loads $sink [format %.3f $arc] [format %.3f $wire] $driver_slew \
    $sink_slew $is_clock [llength $partitions] $slack]
}
puts "coupling nets: figures of [dict size $rows] drivers after [elapsed] s"

dict for {name row} $rows {
  puts $table [join $row "\t"]
}
close $table
puts $summary "drivers [dict size $rows]"

# the slack here of the endpoints of another session's worst paths (ENDPOINTS, a paths.tsv)
if {[info exists ::env(ENDPOINTS)]} {
  set channel [open $::env(ENDPOINTS)]
  set header [split [gets $channel] "\t"]
  set column [lsearch -exact $header endpoint]
  if {$column < 0} {
    error "coupling nets: $::env(ENDPOINTS) has no endpoint column"
  }
  set table [open $reports/endpoints.tsv w]
  puts $table [join {endpoint slack_ps} "\t"]
  set count 0
  while {[gets $channel line] >= 0} {
    set name [lindex [split $line "\t"] $column]
    set pin [expr {[string first / $name] < 0 ? [get_ports -quiet $name] : [get_pins -quiet $name]}]
    if {[llength $pin] != 1} {
      error "coupling nets: endpoint $name of $::env(ENDPOINTS) not found"
    }
    puts $table [join [list $name [finite [get_property $pin slack_max]]] "\t"]
    incr count
  }
  close $channel
  close $table
  puts $summary "endpoints $count"
}
puts "coupling nets: done after [elapsed] s"
puts $summary "complete yes"
close $summary
