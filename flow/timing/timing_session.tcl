# What the OpenSTA sessions of the whole block share: flat_timing.tcl and timing_classes.tcl.

set block_macros {fakeram7_128x64 fakeram_256x128 fakeregfile_64x64}

# the top's and the partition's final netlists, the top's SPEF and the partition's SPEF once for each instance
proc read_flat_block {corner instances} {
  global block_macros
  read_kit_liberty $block_macros $corner
  read_verilog $::env(PARTITION_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  link_design prutah_sync
  read_spef $::env(TOP_SPEF)
  foreach instance $instances {
    read_spef -path $instance $::env(PARTITION_SPEF)
  }
}

# Drivers of nets with no other pin (unread outputs of full adders and SRAMs) need no parasitics. The
# rest are returned.
proc unannotated_loaded_drivers {file} {
  report_parasitic_annotation -report_unannotated > $file
  set unannotated_loaded {}
  set channel [open $file]
  foreach line [lrange [split [read $channel] "\n"] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    if {[string first / $name] < 0} {
      set pin [get_ports -quiet $name]
      set net [get_nets -quiet $name]
    } else {
      set pin [get_pins -quiet $name]
      set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : {}}]
    }
    if {![llength $pin] || ($net ni {{} NULL} && [llength [get_pins -quiet -of_objects $net]] > 1)} {
      lappend unannotated_loaded $name
    }
  }
  close $channel
  return $unannotated_loaded
}

# Constraints, with the tree built, so that the port delays count from the mean clock arrival at the
# registers.
proc read_functional_constraints {sdc} {
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

# Flat, the mean clock arrival takes the partitions' registers too, where the top alone sees only its own.
# The top's constraints name only the response store's SRAMs. The partition's SRAMs and register file
# have typical views too, and take the doubled derate that the partition's own constraints give them.
proc read_flat_constraints {sdc} {
  read_functional_constraints $sdc
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
}

# setup at the slow corner, hold at the others
proc corner_check {corner} {
  if {$corner eq "SS"} {
    return {max setup}
  }
  return {min hold}
}

proc slack_of {paths} {
  if {![llength $paths]} { return "none" }
  return [format %.2f [get_property [lindex $paths 0] slack]]
}

proc write_paths {file paths} {
  set channel [open $file w]
  puts $channel [format "%-10s %-70s %s" slack_ps startpoint endpoint]
  foreach path $paths {
    puts $channel [format "%-10.2f %-70s %s" [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
  close $channel
}
