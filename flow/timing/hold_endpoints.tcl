# Hold slack of every endpoint of one level at FF, in one of three ways: on the global routes as the repair
# of the global-route stage sees them (PARASITICS global_route), or on the extracted wires of a SPEF with its
# coupling capacitance scaled by COUPLING (1 as extracted, 0 for the crosstalk bound of hold). Each endpoint
# gets the class that its hold margin is set for. scripts/hold_losses.py compares the tables.

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../common/setup.tcl
source $flow_dir/../sync_chain/closing.tcl

set level $::env(LEVEL)
set parasitics $::env(PARASITICS)
set coupling [expr {[info exists ::env(COUPLING)] ? $::env(COUPLING) : 1.0}]
set table_file $::env(ENDPOINTS)
file mkdir [file dirname $table_file]

# Liberty 1212 is the kit's timing groups from output ports, which the timer skips.
suppress_msg 1212
switch $level {
  sync_chain {
    set macros {fakeram_256x128 fakeregfile_64x64}
    read_kit_liberty $macros FF
  }
  prutah_sync {
    set macros {fakeram7_128x64}
    read_kit_liberty $macros FF
    read_liberty $::env(PARTITION_VIEWS)/sync_chain_fast.lib
  }
  default {
    error "hold endpoints: LEVEL is sync_chain or prutah_sync, not $level"
  }
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_kit_rules

if {$parasitics eq "global_route"} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -global_routing
} else {
  read_spef -coupling_reduction_factor $coupling $parasitics
}

# the classes of the flow's hold repair
set classes [hold_classes]

set table [open $table_file w]
puts $table "class\tslack_ps\tendpoint"
set counts [dict create]
foreach pin [sta::endpoints] {
  set name [get_full_name $pin]
  set slack [get_property $pin slack_min]
  if {abs($slack) > 1e20} continue
  set class [expr {[dict exists $classes $name] ? [dict get $classes $name] : "registers"}]
  dict incr counts $class
  puts $table [format "%s\t%.2f\t%s" $class $slack $name]
}
close $table
puts "hold endpoints: $level, $parasitics, coupling $coupling: $counts, worst [format %.2f [worst_slack -min]] ps"
