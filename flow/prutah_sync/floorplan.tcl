set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/../common/setup.tcl
source $flow_dir/../common/scan.tcl
source $flow_dir/../common/pins.tcl
source $flow_dir/../common/report.tcl
source $flow_dir/../common/checks.tcl
source $flow_dir/scan.tcl

set results $::env(RESULTS_DIR)
set_thread_count $thread_count

read_kit_lef $macros
read_lef $::env(PARTITION_LEF)
read_kit_liberty $macros
read_liberty $::env(PARTITION_LIB)
read_verilog $::env(NETLIST)
link_design $design
read_sdc_strictly $::env(SDC_FILE)
set_kit_rules
check_constraints_complete

set db [ord::get_db]
set block [ord::get_db_block]
proc microns {dbu} { return [ord::dbu_to_microns $dbu] }
proc snap_up {value step} { return [expr {ceil($value / $step - 1e-9) * $step}] }
proc snap_down {value step} { return [expr {floor($value / $step + 1e-9) * $step}] }

# outline
# The block is two partitions wide with the west, middle and east channels between and beside them.
# The partitions stand on the M5 track grid, which sets the west channel to whole pitches of 48 nm at
# least as wide as planned, and the middle channel to whole pitches no wider than planned, since a
# plain channel may be 10 um wide at most. The spine takes the height that makes the block 1.5 times
# as wide as tall, in whole rows.
set partition [$db findMaster $partition_master]
set partition_width [microns [$partition getWidth]]
set partition_height [microns [$partition getHeight]]
set west_x [snap_up $west_channel 0.048]
set east_x [snap_down [expr {$west_x + $partition_width + $middle_channel}] 0.048]
set die_width [expr {$east_x + $partition_width + $east_channel}]
set spine_rows [expr {round(($die_width / $aspect_ratio - 2 * $partition_height) / $row_height)}]
set spine [expr {$spine_rows * $row_height}]
set die_height [expr {2 * $partition_height + $spine}]
set outline [list 0 0 $die_width $die_height]
initialize_floorplan -site asap7sc7p5t -die_area $outline -core_area $outline
source $platform/openRoad/make_tracks.tcl

# partitions
# Each partition's south edge carries its estimator interface, clock, reset and scan pins. The upper
# two stand at R0 and the lower two are mirrored (MX), so that all four face the spine.
set upper_y [snap_down [expr {$die_height - $partition_height}] $partition_snap]
place_macro -macro_name u_chain0 -location [list $west_x $upper_y] -orientation R0
place_macro -macro_name u_chain2 -location [list $east_x $upper_y] -orientation R0
place_macro -macro_name u_chain1 -location [list $west_x 0] -orientation MX
place_macro -macro_name u_chain3 -location [list $east_x 0] -orientation MX
foreach name {u_chain0 u_chain1 u_chain2 u_chain3} {
    set box [[$block findInst $name] getBBox]
    if {[$box xMax] > [ord::microns_to_dbu $die_width] || [$box yMax] > [ord::microns_to_dbu $die_height]} {
        error "$name lies outside the die after snapping to its pin tracks"
    }
}

# spine and middle channel as placed
set spine_low [microns [[[$block findInst u_chain1] getBBox] yMax]]
set spine_high [microns [[[$block findInst u_chain0] getBBox] yMin]]
set middle_low [microns [[[$block findInst u_chain1] getBBox] xMax]]
set middle_high [microns [[[$block findInst u_chain3] getBBox] xMin]]

# response store
# The four SRAMs stand in a row at the centre of the spine, where the response buses meet. All pins
# of an SRAM are on one edge, which faces west for chains 0 and 1 and east for chains 2 and 3, each
# with a pin channel. Their lower edge lies on the 48 nm grid, which keeps the M4 pins on track.
set memories {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $memory_master} {
        lappend memories [list [$inst getName] $inst]
    }
}
set memories [lmap entry [lsort -dictionary -index 0 $memories] { lindex $entry 1 }]
if {[llength $memories] != 4} {
    error "expected four $memory_master, found [llength $memories]"
}
set memory [$db findMaster $memory_master]
set memory_width [microns [$memory getWidth]]
set memory_height [microns [$memory getHeight]]
set memory_row [expr {4 * $memory_width + 4 * $memory_pin_channel + $memory_centre_gap}]
set memory_x [expr {$die_width / 2 - $memory_row / 2}]
set memory_y [snap_down [expr {$partition_height + ($spine - $memory_height) / 2}] 0.048]
set offsets [list $memory_pin_channel \
    [expr {$memory_width + 2 * $memory_pin_channel}] \
    [expr {2 * $memory_width + 2 * $memory_pin_channel + $memory_centre_gap}] \
    [expr {3 * $memory_width + 3 * $memory_pin_channel + $memory_centre_gap}]]
foreach inst $memories offset $offsets orient {R0 R0 MY MY} {
    place_macro -macro_name [$inst getName] -location [list [expr {$memory_x + $offset}] $memory_y] -orientation $orient
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# rows and taps
# The SRAM pin channels keep no rows, so that the M4 pins stay free. Their hold buffers stand in the
# rows above and below.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
set channels {}
foreach inst $memories orient {R0 R0 MY MY} {
    set box [$inst getBBox]
    set channel [ord::microns_to_dbu $memory_pin_channel]
    set halo [ord::microns_to_dbu $macro_halo]
    if {$orient eq "R0"} {
        lappend channels [list [expr {[$box xMin] - $channel}] [expr {[$box yMin] - $halo}] [$box xMin] [expr {[$box yMax] + $halo}]]
    } else {
        lappend channels [list [$box xMax] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $channel}] [expr {[$box yMax] + $halo}]]
    }
}
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach channel $channels {
        lassign $channel x0 y0 x1 y1
        if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            odb::dbRow_destroy $row
            break
        }
    }
}
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# The kit wants a tap within 30 um along each well, and the tap inserter can leave a short row beside
# a macro without one. Each such row gets a tap at its west end.
set tap_master [$db findMaster $tap_cell]
set tapped {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tap_master} {
        dict lappend tapped [lindex [$inst getLocation] 1] [lindex [$inst getLocation] 0]
    }
}
set added_taps 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set xs [expr {[dict exists $tapped [$box yMin]] ? [dict get $tapped [$box yMin]] : {}}]
    if {[llength [lmap x $xs { expr {$x >= [$box xMin] && $x < [$box xMax] ? $x : [continue]} }]]} continue
    set tap [odb::dbInst_create $block $tap_master TAP_[$row getName]]
    $tap setOrient [$row getOrient]
    $tap setLocation [$box xMin] [$box yMin]
    $tap setPlacementStatus LOCKED
    incr added_taps
}

# power grid
source $flow_dir/pdn.tcl

# pins, from the table of release 1.2's pins, so that they hold whatever the netlist
# Samples enter on the west edge beside their partitions, those of chains 2 and 3 at the spine, and
# leave on the east edge in the same way, beside the estimates and status. Clock, resets, ring and
# scan come in at the foot of the middle channel.
place_pins_from_table $flow_dir/pins.csv

# scan flops in place of the plain ones, but for the registers of the partition chains; the new flops
# take their supplies from the global connections
lassign [swap_top_scan_flops $scan_enable $plain_flops] swapped kept
if {$kept != $plain_flop_count} {
    error "expected $plain_flop_count plain flops of the partition chains, found $kept"
}
global_connect

# flops reached from a net through at most two gates, towards its drivers (back) or its loads (forward)
proc flops_beside {net direction} {
    set found {}
    set nets [list $net]
    for {set level 0} {$level < 3} {incr level} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {$direction eq "back" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock]} continue
                if {[regexp {^SDF} [$master getName]]} {
                    lappend found $inst
                    continue
                }
                foreach other [$inst getITerms] {
                    if {$direction eq "back" ? [$other isInputSignal] : [$other isOutputSignal]} {
                        lappend next [$other getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return [lsort -unique $found]
}

# sample pipeline
# The placer sees no cost in a wire over a partition, where no buffer can stand, and would put
# registers of chains 2 and 3 into the west channel, beside chain 0, if nothing kept them out. So the
# west channel is fenced for the two registers before chains 0 and 1, the gates between them and their
# port buffers, and the east channel for those after chains 2 and 3. In the middle channel, whose foot
# takes the buffers of the south ports, the register next to each partition's sample pins on that side
# starts beside its pin and is held there through global placement. The others stand in the spine, with
# the rest of the logic.

# the two registers between a partition's sample pins and the block's ports, each as {register next
# to the partition, register next to the ports, partition pin}
proc pipeline_registers {chain pins ports direction} {
    set block [ord::get_db_block]
    set inward [expr {$direction eq "in" ? "back" : "forward"}]
    set outward [expr {$direction eq "in" ? "forward" : "back"}]
    set far_pin [expr {$direction eq "in" ? "D" : "QN"}]
    set port_side {}
    foreach bterm [$block getBTerms] {
        if {[string match $ports [$bterm getName]]} {
            lappend port_side {*}[flops_beside [$bterm getNet] $outward]
        }
    }
    set found {}
    foreach iterm [[$block findInst u_chain$chain] getITerms] {
        if {![string match $pins [[$iterm getMTerm] getName]]} continue
        foreach near [flops_beside [$iterm getNet] $inward] {
            foreach far [flops_beside [[$near findITerm $far_pin] getNet] $inward] {
                if {$far in $port_side} {
                    lappend found [list $near $far $iterm]
                }
            }
        }
    }
    return $found
}

# a fence over a channel's length beside the partitions, for the given cells alone
proc hold_in_channel {name x0 x1 insts} {
    global spine_low spine_high
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [ord::microns_to_dbu $x0] [$die yMin] [ord::microns_to_dbu $x1] [ord::microns_to_dbu $spine_low]
    odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $spine_high] [ord::microns_to_dbu $x1] [$die yMax]
    set group [odb::dbGroup_create $region $name]
    set insts [lsort -unique $insts]
    foreach inst $insts {
        $group addInst $inst
    }
    return [llength $insts]
}

# the row under a point, the nearest in height among those that reach its x
proc row_near {x y} {
    set found NULL
    set distance {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {$x < [$box xMin] || $x >= [$box xMax]} continue
        set away [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$distance eq "" || $away < $distance} {
            set found $row
            set distance $away
        }
    }
    if {$found eq "NULL"} { error "no row reaches x [ord::dbu_to_microns $x]" }
    return $found
}

# each register at the given x and at the height of its partition pin, on the row and site there, so that
# its supply pins meet the rails, held for global placement
proc place_beside_pins {triples x} {
    set x [ord::microns_to_dbu $x]
    foreach triple $triples {
        lassign $triple near far iterm
        lassign [$iterm getAvgXY] found pin_x pin_y
        set row [row_near $x $pin_y]
        set origin [lindex [$row getOrigin] 0]
        set site [$row getSpacing]
        $near setOrient [$row getOrient]
        $near setLocation [expr {$origin + ($x - $origin) / $site * $site}] [[$row getBBox] yMin]
        $near setPlacementStatus FIRM
    }
    return [llength $triples]
}

# the gates that drive a net and nothing else, walked back through gates of one input, up to three levels
# Detailed placement moves every cell outside a fence out of it, so the inverters between fenced registers
# join their fence, or they land up to 90 um away in the spine.
proc sole_drivers {net} {
    set found {}
    for {set level 0} {$level < 3 && $net ne "NULL"} {incr level} {
        set driver NULL
        set loads [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            if {[$iterm isInputSignal]} { incr loads }
        }
        if {$driver eq "NULL" || $loads != 1} break
        set master [$driver getMaster]
        if {[$master isBlock] || [$master isSequential]} break
        lappend found $driver
        set inputs [lmap iterm [$driver getITerms] { expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]} }]
        if {[llength $inputs] != 1} break
        set net [lindex $inputs 0]
    }
    return $found
}

# both registers of each triple and the gates that feed them, the partition pin and the ports alone
proc channel_cells {triples ports} {
    set cells {}
    foreach triple $triples {
        lassign $triple near far iterm
        lappend cells $near $far
        foreach net [list [[$near findITerm D] getNet] [[$far findITerm D] getNet] [$iterm getNet]] {
            lappend cells {*}[sole_drivers $net]
        }
    }
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $ports [$bterm getName]] && [$bterm getIoType] eq "OUTPUT"} {
            lappend cells {*}[sole_drivers [$bterm getNet]]
        }
    }
    return $cells
}

set west_cells {}
set east_cells {}
set beside 0
foreach chain {0 1} {
    lappend west_cells {*}[channel_cells [pipeline_registers $chain in_* in${chain}_* in] in${chain}_*]
    incr beside [place_beside_pins [pipeline_registers $chain out_* out${chain}_* out] [expr {$middle_low + 1.5}]]
}
foreach chain {2 3} {
    incr beside [place_beside_pins [pipeline_registers $chain in_* in${chain}_* in] [expr {$middle_high - 3.0}]]
    lappend east_cells {*}[channel_cells [pipeline_registers $chain out_* out${chain}_* out] out${chain}_*]
}

# The input registers of chains 2 and 3, the first after the west ports, stand at the west end of the spine
# beside their pins, in two bands of a fence, with the gates before them and, in placement, their port
# buffers. The long wire to the partitions' pins in the middle channel then lies between two registers,
# where the whole period is free, and not behind the ports' budget.
proc port_registers {triples} {
    set cells {}
    foreach triple $triples {
        lassign $triple near far iterm
        lappend cells $far {*}[sole_drivers [[$far findITerm D] getNet]]
    }
    return $cells
}

proc hold_at_spine_end {name x0 x1 band insts} {
    global spine_low spine_high
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $spine_low] \
        [ord::microns_to_dbu $x1] [ord::microns_to_dbu [expr {$spine_low + $band}]]
    odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu [expr {$spine_high - $band}]] \
        [ord::microns_to_dbu $x1] [ord::microns_to_dbu $spine_high]
    set group [odb::dbGroup_create $region $name]
    set insts [lsort -unique $insts]
    foreach inst $insts {
        $group addInst $inst
    }
    return [llength $insts]
}

set west_spine_cells {}
foreach chain {2 3} {
    lappend west_spine_cells {*}[port_registers [pipeline_registers $chain in_* in${chain}_* in]]
}
set west_spine_held [hold_at_spine_end west_spine 0 $port_register_width $port_register_band $west_spine_cells]

# partition chains
# The registers of the partition chains stand at the foot of the middle channel, beside the scan ports,
# in a fence of their own, which the port buffers of the south edge join in placement.
set plain_insts [lmap inst [$block getInsts] { expr {[matches_any [$inst getName] $plain_flops] ? $inst : [continue]} }]
set region [odb::dbRegion_create $block south_ports]
odb::dbBox_create $region [ord::microns_to_dbu $middle_low] 0 [ord::microns_to_dbu $middle_high] \
    [ord::microns_to_dbu $plain_flop_height]
set group [odb::dbGroup_create $region south_ports]
foreach inst $plain_insts {
    $group addInst $inst
}

set west_edge_x [microns [[[$block findInst u_chain0] getBBox] xMin]]
set east_edge_x [microns [[[$block findInst u_chain2] getBBox] xMax]]
set west_held [hold_in_channel west_channel 0 $west_edge_x $west_cells]
set east_held [hold_in_channel east_channel $east_edge_x $die_width $east_cells]

# legality of the plan
check_macros
check_supplies {VDD VSS} floorplan

write_db $results/floorplan.odb
write_def $results/floorplan.def

# report
file mkdir $results/reports
set report [open $results/reports/floorplan.rpt w]
puts $report [format "die %.3f x %.3f um, aspect ratio %.4f" $die_width $die_height [expr {$die_width / $die_height}]]
puts $report [format "partition %.3f x %.3f um, spine %.3f um (%d rows)" $partition_width $partition_height $spine $spine_rows]
foreach name {u_chain0 u_chain1 u_chain2 u_chain3} {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    puts $report [format "%s %s at %.3f %.3f" $name [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]]]
}
puts $report [format "channels west %.3f, middle %.3f, east %.3f um" \
    [microns [[[$block findInst u_chain0] getBBox] xMin]] [expr {$middle_high - $middle_low}] \
    [expr {$die_width - [microns [[[$block findInst u_chain2] getBBox] xMax]]}]]
puts $report [format "spine between the partitions %.3f um" [expr {$spine_high - $spine_low}]]
puts $report "taps added in short rows $added_taps"
puts $report "sample registers and their gates fenced in the west channel $west_held, east channel $east_held, at the west end of the spine $west_spine_held, registers held beside their pins in the middle channel $beside"
puts $report "flops swapped for scan flops $swapped, partition chain registers kept plain $kept, fenced at the scan ports [llength $plain_insts]"
close $report
report_stage $results/reports/floorplan_summary.rpt
