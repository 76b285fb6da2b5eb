# Worst slack and path of each class of endpoint, and the slack of every endpoint, at one level and one corner
# in the functional mode: the partition alone (LEVEL sync_chain), the top alone with the partitions' timing
# views (prutah_sync) or the whole block flat as flat_timing.tcl reads it (flat). The classes stand in
# ENDPOINT_CLASSES. scripts/timing_classes.py formats what it writes to REPORTS.

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../common/setup.tcl
source $flow_dir/timing_session.tcl
source $flow_dir/../common/report.tcl
source $::env(ENDPOINT_CLASSES)

set level $::env(LEVEL)
set corner $::env(CORNER)
set reports $::env(REPORTS)
set instances $::env(PARTITION_INSTANCES)
file mkdir $reports
set start [clock seconds]
set summary [open $reports/summary.txt w]
puts $summary "level $level"
puts $summary "corner $corner"

# Liberty 1212 is the kit's timing groups from output ports, which the timer skips.
suppress_msg 1212
switch $level {
  sync_chain {
    read_kit_liberty {fakeram_256x128 fakeregfile_64x64} $corner
    read_verilog $::env(PARTITION_NETLIST)
    link_design sync_chain
    read_spef $::env(PARTITION_SPEF)
    set inputs [list netlist $::env(PARTITION_NETLIST) parasitics $::env(PARTITION_SPEF)]
  }
  prutah_sync {
    read_kit_liberty {fakeram7_128x64} $corner
    read_liberty $::env(PARTITION_VIEW)
    read_verilog $::env(TOP_NETLIST)
    link_design prutah_sync
    read_spef $::env(TOP_SPEF)
    set inputs [list netlist $::env(TOP_NETLIST) parasitics $::env(TOP_SPEF) view $::env(PARTITION_VIEW)]
  }
  flat {
    read_flat_block $corner $instances
    set inputs [list netlist $::env(PARTITION_NETLIST) netlist $::env(TOP_NETLIST) parasitics $::env(PARTITION_SPEF) \
      parasitics $::env(TOP_SPEF)]
  }
  default {
    error "timing classes: LEVEL is sync_chain, prutah_sync or flat, not $level"
  }
}
set unannotated_loaded [unannotated_loaded_drivers $reports/annotation.rpt]
if {$level eq "flat"} {
  read_flat_constraints $::env(SDC_FILE)
} else {
  read_functional_constraints $::env(SDC_FILE)
}
lappend inputs constraints $::env(SDC_FILE)
puts "timing classes: $level read after [expr {[clock seconds] - $start}] s"
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $reports/check_setup.rpt

lassign [corner_check $corner] side check
puts $summary "check $check"
foreach {key file} $inputs { puts $summary "$key $file" }
foreach clock [all_clocks] {
  puts $summary "clock [get_name $clock] [format %.2f [get_property $clock period]]"
}
puts $summary "unannotated_loaded_drivers [llength $unannotated_loaded]"
foreach name [lrange $unannotated_loaded 0 19] { puts $summary "unannotated_driver $name" }
puts $summary "wns_ps [format %.2f [worst_slack -$side]]"

# leaf instances, with each partition's under its instance in the flat block
if {$level eq "flat"} {
  set leaves [get_cells -filter "is_hierarchical == 0" *]
  foreach instance $instances { lappend leaves {*}[get_cells $instance/*] }
} else {
  set leaves [get_cells *]
}
set leaf_names [lmap cell $leaves { get_full_name $cell }]

# patterns of each class at this level; a pattern that matches nothing stops the session
set classes {}
set instance_class [dict create]
foreach {name levels kind patterns} $endpoint_classes {
  if {$level ni $levels} continue
  if {$level eq "flat" && "prutah_sync" ni $levels && $kind eq "cells"} {
    set patterns [concat {*}[lmap pattern $patterns { lmap instance $instances { string cat $instance / $pattern } }]]
  }
  set members {}
  switch $kind {
    macros {
      foreach pattern $patterns {
        lappend members {*}[lmap cell [get_cells -quiet -hierarchical -filter "ref_name =~ $pattern" *] { get_full_name $cell }]
      }
    }
    ports {
      set ports [get_ports -quiet -filter "direction == output" $patterns]
      set members [lmap port $ports { get_full_name $port }]
    }
    into - out_of {
      if {$level eq "sync_chain"} {
        set ports [expr {$kind eq "into" ? [all_inputs -no_clocks] : [all_outputs]}]
        set members [lmap port $ports { get_full_name $port }]
        dict set edge_paths $name [list [expr {$kind eq "into" ? "-from" : "-to"}] $ports]
      } else {
        set direction [expr {$kind eq "into" ? "input" : "output"}]
        set cells [get_cells -quiet $patterns]
        set members [lmap cell $cells { get_full_name $cell }]
        set pins {}
        set clock_pins 0
        foreach pin [get_pins -quiet -of_objects $cells -filter "direction == $direction"] {
          if {[get_name $pin] in $partition_clock_pins} {
            incr clock_pins
          } else {
            lappend pins $pin
          }
        }
        if {$kind eq "into" && $clock_pins != [llength $cells] * [llength $partition_clock_pins]} {
          error "timing classes: $clock_pins of the clock pins $partition_clock_pins found on [llength $cells] partitions"
        }
        dict set edge_paths $name [list -through $pins]
        puts $summary "edge_pins $name [llength $pins]"
      }
    }
    cells {
      foreach pattern $patterns {
        lappend members {*}[lsearch -all -inline -glob $leaf_names $pattern]
      }
    }
    default {
      error "timing classes: class $name has kind $kind, not macros, ports, into, out_of or cells"
    }
  }
  if {![llength $members]} {
    error "timing classes: class $name matches nothing at $level ($kind $patterns)"
  }
  if {$kind in {macros cells} || ($kind eq "into" && $level eq "prutah_sync")} {
    foreach member $members {
      if {![dict exists $instance_class $member]} { dict set instance_class $member $name }
    }
  }
  if {$kind eq "ports"} {
    foreach member $members { dict set port_class $member $name }
  }
  lappend classes $name $kind [llength $members]
  dict set class_kind $name $kind
}
lappend classes other rest 0
dict set class_kind other rest

# the slack of every endpoint and its class
set endpoints [open $reports/endpoints.tsv w]
puts $endpoints "class\tslack_ps\tendpoint"
set counts [dict create]
set worst [dict create]
set checked 0
set unchecked 0
foreach pin [sta::endpoints] {
  set name [get_full_name $pin]
  set slash [string last / $name]
  set owner [expr {$slash < 0 ? $name : [string range $name 0 $slash-1]}]
  set class other
  if {$slash < 0 && [info exists port_class] && [dict exists $port_class $owner]} {
    set class [dict get $port_class $owner]
  } elseif {$slash >= 0 && [dict exists $instance_class $owner]} {
    set class [dict get $instance_class $owner]
  }
  # unread outputs of the partitions' views end paths too, with no check
  if {[dict get $class_kind $class] eq "into" && [get_property $pin direction] ne "input"} {
    set class other
  }
  dict incr counts $class
  set slack [get_property $pin slack_$side]
  if {abs($slack) > 1e20} {
    incr unchecked
    puts $endpoints "$class\tunchecked\t$name"
    continue
  }
  incr checked
  puts $endpoints [format "%s\t%.2f\t%s" $class $slack $name]
  if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
    dict set worst $class [list $slack $pin]
  }
}
close $endpoints
puts $summary "endpoints $checked"
puts $summary "unchecked_endpoints $unchecked"
puts "timing classes: endpoint slacks after [expr {[clock seconds] - $start}] s"

# the worst path of each class, in a few figures and in full
set table [open $reports/classes.tsv w]
puts $table [join {class kind matched endpoints slack_ps startpoint endpoint launch_clock capture_clock start_ps arrival_ps \
  required_ps depth cell_step_pin cell_step_ps wire_step_pin wire_step_ps} "\t"]
set full [open $reports/paths.rpt w]
close $full
foreach {name kind matched} $classes {
  if {$kind in {into out_of}} {
    set selection [dict get $edge_paths $name]
  } elseif {[dict exists $worst $name]} {
    set selection [list -to [lindex [dict get $worst $name] 1]]
  } else {
    set selection {}
  }
  set paths {}
  if {[llength $selection] && [llength [lindex $selection 1]]} {
    set paths [find_timing_paths -sort_by_slack -path_delay $side {*}$selection -group_path_count 1 -endpoint_path_count 1]
  }
  set count [expr {[dict exists $counts $name] ? [dict get $counts $name] : 0}]
  if {$kind eq "rest"} { set matched $count }
  if {![llength $paths]} {
    puts $table [join [list $name $kind $matched $count none] "\t"]
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set points [get_property $path points]
  set cell_step {none none}
  set wire_step {none none}
  set previous {}
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      set step [expr {$arrival - $previous}]
      set steps [expr {[get_property $pin direction] eq "output" ? "cell_step" : "wire_step"}]
      if {[lindex [set $steps] 1] eq "none" || $step > [lindex [set $steps] 1]} {
        set $steps [list [get_full_name $pin] [format %.2f $step]]
      }
    }
    set previous $arrival
  }
  set launch [get_property [lindex $points 0] arrival]
  set arrival [get_property [lindex $points end] arrival]
  set required [expr {$check eq "setup" ? $arrival + $slack : $arrival - $slack}]
  set clocks [lmap property {startpoint_clock endpoint_clock} {
    set clock [get_property $path $property]
    expr {$clock eq "" || $clock eq "NULL" ? "none" : [get_name $clock]}
  }]
  puts $table [join [list $name $kind $matched $count [format %.2f $slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]] {*}$clocks [format %.2f $launch] [format %.2f $arrival] \
    [format %.2f $required] [path_depth $path] {*}$cell_step {*}$wire_step] "\t"]
  set full [open $reports/paths.rpt a]
  puts $full "class $name"
  close $full
  report_checks -path_delay $side {*}$selection -format full_clock_expanded -fields {slew cap fanout} -digits 2 \
    >> $reports/paths.rpt
}
close $table

puts "timing classes: paths after [expr {[clock seconds] - $start}] s"
puts $summary "complete yes"
close $summary
