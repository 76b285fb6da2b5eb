set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/../common/setup.tcl
source $flow_dir/../common/scan.tcl
source $flow_dir/../common/report.tcl
source $flow_dir/../common/checks.tcl
source $flow_dir/scan.tcl
source $flow_dir/../common/spares.tcl

set results $::env(RESULTS_DIR)
set_thread_count $thread_count

read_kit_liberty $macros
read_liberty $::env(PARTITION_LIB)
read_db $results/floorplan.odb

# settings of the place-and-route tool's own, where the make fragment names a file of them
if {[info exists ::env(LAYOUT_HOOK)] && $::env(LAYOUT_HOOK) ne ""} {
  source $::env(LAYOUT_HOOK)
}
read_sdc_strictly $::env(SDC_FILE)
set_kit_rules
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# The port buffers of the samples beside the partitions join their registers in the channels, and those
# of the south ports join the registers of the partition chains at the foot of the middle channel.
proc hold_port_buffers {name patterns} {
    set group [[ord::get_db_block] findGroup $name]
    foreach port [get_ports $patterns] {
        set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects $port]]]
        foreach iterm [$net getITerms] {
            if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                $group addInst [$iterm getInst]
            }
        }
    }
}

# The broadcast nets into the partitions run on the upper layers at double spacing, and so do the nets of the
# buffers that the repair puts on them, which take the rule over. A tree of root buffers, repeaters and a
# buffer between each pair of partition pins, kept as built, was tried in its place (run record 037).
proc rule_broadcast_nets {} {
  global broadcast_pins broadcast_layers
  set block [ord::get_db_block]
  create_ndr -name broadcast -spacing *2
  set names {}
  foreach name {u_chain0 u_chain1 u_chain2 u_chain3} {
    foreach iterm [[$block findInst $name] getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} continue
      if {![llength [lmap pattern $broadcast_pins { expr {[string match $pattern $pin] ? 1 : [continue]} }]]} continue
      set net_name [[$iterm getNet] getName]
      if {$net_name ni $names} { lappend names $net_name }
    }
  }
  foreach name $names {
    assign_ndr -ndr broadcast -net $name
  }
  set_net_routing -layers $broadcast_layers [get_nets $names]
  puts "broadcast: [llength $names] nets into the partitions on $broadcast_layers at double spacing"
}

# first placement, the spare islands of the grid, held in place until detailed placement, then the scan
# chains by location
global_placement -skip_io -density $placement_density
set spares [add_spare_islands [spare_grid_sites {*}$spare_pitch] $spare_contents $spare_width clk $scan_enable $spare_tie]
stitch_top_chains

# timing-driven placement with the chains in
global_placement -timing_driven -routability_driven -density $placement_density

# The larger islands go beside the registers that they serve where timing-driven placement has put them,
# since these moved by up to 48 um from the first placement. Their flops join the nearest chain.
foreach group $spare_change_groups {
  set island [spare_island_count]
  incr spares [add_spare_islands [list [register_group_site $group]] $spare_change_contents $spare_change_width clk $scan_enable $spare_tie]
  link_spare_flops [lmap inst [spare_cells] { expr {[string match spare${island}_SDF* [$inst getName]] ? $inst : [continue]} }] clk
}
puts "spares: $spares cells"
puts "scan: chains [join [concat $clk_chains $ring_chain] {, }] of [join [chain_lengths [concat $clk_chains $ring_chain] $scan_in] {, }] flops"

# the sample registers held beside their partition pins may move again
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}

# port buffers and electrical repair
# The scan enable is constant under the functional mode's case analysis, so it is freed for these
# steps, which then give it a port buffer and, by the cells' load limits, a buffer tree.
estimate_parasitics -placement
unset_case_analysis [get_ports $scan_enable]
buffer_ports -inputs -outputs -buffer_cell $port_buffer
hold_port_buffers west_channel {in0_* in1_*}
hold_port_buffers west_spine {in2_* in3_*}
hold_port_buffers east_channel {out2_* out3_*}
hold_port_buffers south_ports {rst_n ring_* scan_*}
rule_broadcast_nets
repair_design
set_case_analysis 0 [get_ports $scan_enable]

# legal placement
detailed_placement
optimize_mirroring

# legality of the placement; repair and port buffers take their supplies from the global connections
check_macros
check_placement -verbose
global_connect
check_supplies {VDD VSS}
check_constraints_complete

write_db $results/place.odb
write_def $results/place.def
write_verilog $results/place.v

# slow corner, with derates and uncertainty from the SDC
estimate_parasitics -placement
report_stage $results/reports/place_summary.rpt
report_spares $results/reports/place_spares.rpt
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 \
    > $results/reports/place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/reports/place_electrical.rpt

# cells and SLVT share as the limits count them, without taps and macros
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq $tap_cell} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
}
set report [open $results/reports/place_cells.rpt w]
puts $report "cells $cells"
puts $report [format "slvt_pct %.2f" [expr {100.0 * $slvt / $cells}]]
close $report
