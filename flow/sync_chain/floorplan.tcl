set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/../common/setup.tcl
source $flow_dir/../common/scan.tcl
source $flow_dir/../common/pins.tcl
source $flow_dir/../common/report.tcl
source $flow_dir/../common/checks.tcl

set results $::env(RESULTS_DIR)
set_thread_count $thread_count

read_kit_lef $macros
read_kit_liberty $macros
read_verilog $::env(NETLIST)
link_design $design
read_sdc_strictly $::env(SDC_FILE)
set_kit_rules
check_constraints_complete

set block [ord::get_db_block]
set dbu [[ord::get_db] getDbuPerMicron]
proc to_dbu {microns} { return [expr {round($microns * $::dbu)}] }
proc to_microns {dbu} { return [expr {$dbu / double($::dbu)}] }
set row_dbu [to_dbu $row_height]
set site_dbu [to_dbu $site_width]

# macros, found by master
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
set srams [macros_of $sram_master]
set regfiles [macros_of $regfile_master]
if {[llength $srams] != 3 || [llength $regfiles] != 1} {
  error "expected three $sram_master and one $regfile_master, found [llength $srams] and [llength $regfiles]"
}
set sram_master_db [[lindex $srams 0] getMaster]
set sram_width [$sram_master_db getWidth]
set sram_height [$sram_master_db getHeight]
set regfile_master_db [[lindex $regfiles 0] getMaster]
set regfile_width [$regfile_master_db getWidth]
set regfile_height [$regfile_master_db getHeight]
set channel [to_dbu $pin_channel]
set halo [to_dbu $macro_halo]

# The SRAM pins sit on the M4 tracks only if the SRAMs' lower edge is a multiple of the M4 pitch (48 nm).
# Flush with the north edge, that needs a core height that is a multiple of it too: rows in eights.
set m4_pitch [[[ord::get_db_tech] findLayer M4] getPitch]
proc pins_on_track {rows} {
  global row_dbu sram_height m4_pitch
  return [expr {($rows * $row_dbu - $sram_height) % $m4_pitch == 0}]
}

# keep-out boxes in dbu, snapped outwards to rows and sites: the SRAM bank with its pin channels and lower halo,
# the register file with its pin channel on the west and halos on the east and north
proc snap_down {value step} { return [expr {($value / $step) * $step}] }
proc snap_up {value step} { return [expr {(($value + $step - 1) / $step) * $step}] }
proc keep_out_boxes {core_width} {
  global core_height sram_width sram_height regfile_width regfile_height channel halo row_dbu site_dbu
  set bank_width [expr {3 * ($sram_width + $channel)}]
  set bank [list [snap_down [expr {$core_width - $bank_width}] $site_dbu] \
                 [snap_down [expr {$core_height - $sram_height - $halo}] $row_dbu] \
                 $core_width $core_height]
  set regfile_x [snap_down [expr {($core_width - $regfile_width) / 2}] $site_dbu]
  set regfile [list [snap_down [expr {$regfile_x - $channel}] $site_dbu] 0 \
                    [snap_up [expr {$regfile_x + $regfile_width + $halo}] $site_dbu] \
                    [snap_up [expr {$regfile_height + $halo}] $row_dbu]]
  return [list $bank $regfile $regfile_x]
}
proc box_area {box} {
  lassign $box x0 y0 x1 y1
  return [expr {double(max(0, $x1 - $x0)) * max(0, $y1 - $y0)}]
}
proc box_overlap {first second} {
  lassign $first ax0 ay0 ax1 ay1
  lassign $second bx0 by0 bx1 by1
  return [list [expr {max($ax0, $bx0)}] [expr {max($ay0, $by0)}] [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}]]
}

# standard-cell area that placement will see: netlist, scan twins, taps and repair buffers
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} { set cell_area [expr {$cell_area + [master_area $master]}] }
}
lassign [scan_swap_growth] flop_count scan_growth
set cell_area [expr {$cell_area / double($dbu) / $dbu}]
set tap_area [expr {[master_area [[ord::get_db] findMaster $tap_cell]] / $dbu / $dbu}]

# placeable area and the area that placement will fill, at the height of core_height
proc placeable_area {core_width} {
  global core_height dbu
  lassign [keep_out_boxes $core_width] bank regfile
  set kept_out [expr {[box_area $bank] + [box_area $regfile] - [box_area [box_overlap $bank $regfile]]}]
  return [expr {(double($core_width) * $core_height - $kept_out) / $dbu / $dbu}]
}
proc planned_area {core_width} {
  global cell_area scan_growth placement_growth closing_growth tap_area tap_distance core_height row_dbu dbu
  set taps [expr {$core_height / $row_dbu * (ceil($core_width / double($dbu) / $tap_distance) + 3)}]
  return [expr {(($cell_area + $scan_growth) * (1 + $placement_growth) + $taps * $tap_area) * (1 + $closing_growth)}]
}
proc fits {core_width} {
  global target_utilization
  lassign [keep_out_boxes $core_width] bank regfile
  if {[lindex $regfile 2] > [lindex $bank 0]} { return 0 }
  return [expr {[planned_area $core_width] <= $target_utilization * [placeable_area $core_width]}]
}

# the narrowest width in whole sites that gives the target utilization at the height of core_height
proc fitted_sites {} {
  global sram_width site_dbu
  set sites [expr {int(ceil(2 * $sram_width / double($site_dbu)))}]
  while {![fits [expr {$sites * $site_dbu}]]} {
    incr sites
  }
  return $sites
}

# spine height that the block rule 2 w + channels = aspect (2 h + s) gives for this outline
proc block_spine {sites rows} {
  global site_width row_height block_channels block_aspect_ratio
  return [expr {(2 * $sites * $site_width + $block_channels) / $block_aspect_ratio - 2 * $rows * $row_height}]
}

# outline: for each height that keeps the SRAM pins on track, the width that gives the target utilization;
# the height whose block spine comes nearest the planned spine is taken. The spine shrinks as the height grows.
set lowest_rows [expr {($sram_height + $halo) / $row_dbu + 2}]
set candidates {}
for {set rows $lowest_rows} {$rows < 4 * $lowest_rows} {incr rows} {
  if {![pins_on_track $rows]} continue
  set core_height [expr {$rows * $row_dbu}]
  set sites [fitted_sites]
  set spine [block_spine $sites $rows]
  lappend candidates [list [expr {abs($spine - $spine_target)}] $rows $sites $spine]
  if {$spine < $spine_target} break
}
lassign [lindex [lsort -real -index 0 $candidates] 0] -> fitted_rows fitted_sites fitted_spine
if {$core_rows eq "auto"} { set core_rows $fitted_rows }
if {![pins_on_track $core_rows]} {
  error "core of $core_rows rows puts the SRAM pins off the M4 tracks; use a multiple of 8 rows"
}
set core_height [expr {$core_rows * $row_dbu}]
if {$core_sites eq "auto"} { set core_sites [fitted_sites] }
set core_width [expr {$core_sites * $site_dbu}]
lassign [keep_out_boxes $core_width] bank_box regfile_box regfile_x

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [to_microns $core_width] [to_microns $core_height]] \
  -core_area [list 0 0 [to_microns $core_width] [to_microns $core_height]]
source $platform/openRoad/make_tracks.tcl

# SRAMs upright side by side at the east end, flush with the north and east edges, each with its pin channel on the west
set x [expr {$core_width - $sram_width}]
foreach sram [lreverse $srams] {
  $sram setOrient $sram_orientation
  $sram setLocation $x [expr {$core_height - $sram_height}]
  $sram setPlacementStatus FIRM
  set x [expr {$x - $channel - $sram_width}]
}

# register file at the middle of the south edge
set regfile [lindex $regfiles 0]
$regfile setOrient $regfile_orientation
$regfile setLocation $regfile_x 0
$regfile setPlacementStatus FIRM

# rows only where cells may stand
proc cut_rows {boxes} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set y0 [$row_box yMin]
    set y1 [$row_box yMax]
    set spans [list [list [$row_box xMin] [$row_box xMax]]]
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      if {$by1 <= $y0 || $by0 >= $y1} continue
      set kept {}
      foreach span $spans {
        lassign $span sx0 sx1
        if {$bx1 <= $sx0 || $bx0 >= $sx1} { lappend kept $span; continue }
        if {$bx0 > $sx0} { lappend kept [list $sx0 $bx0] }
        if {$bx1 < $sx1} { lappend kept [list $bx1 $sx1] }
      }
      set spans $kept
    }
    if {[llength $spans] == 1 && $spans eq [list [list [$row_box xMin] [$row_box xMax]]]} continue
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    odb::dbRow_destroy $row
    set part 0
    foreach span $spans {
      lassign $span sx0 sx1
      set sites [expr {($sx1 - $sx0) / $spacing}]
      if {$sites < 1} continue
      odb::dbRow_create $block ${name}_$part $site $sx0 $y0 $orient HORIZONTAL $sites $spacing
      incr part
    }
  }
}
cut_rows [list $bank_box $regfile_box]

# placement blockages in the pin channels
set sram_y [expr {$core_height - $sram_height}]
foreach sram $srams {
  set box [$sram getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $channel}] $sram_y [$box xMin] $core_height
}
odb::dbBlockage_create $block [lindex $regfile_box 0] 0 $regfile_x [lindex $regfile_box 3]

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 0 -halo_width_y 0

# power grid: M1 and M2 rails, vertical M5 straps, horizontal M6 straps as the partition's power pins,
# and M5 straps over the macros that reach their M4 supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

define_pdn_grid -name macros -macro -cells $macros -halo {0 0 0 0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
pdngen -dont_add_pins

# the M6 straps, whole, are the partition's power pins, so that the level above can drop vias anywhere on them
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M6"} continue
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin [$wire getTechLayer] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
      $bpin setPlacementStatus FIRM
    }
  }
}

# pins, from the table of release 1.2's pins: samples on the west and east edges, and on the south edge
# clock, reset and scan together at the middle with the estimator interface either side of them
place_pins_from_table $flow_dir/pins.csv

# scan flops in place of the plain ones; the new flops take their supplies from the global connections
swap_scan_flops $scan_enable
global_connect

# legality of the plan
check_macros
check_supplies {VDD VSS} floorplan

write_db $results/floorplan.odb
write_def $results/floorplan.def

# report
set report [open $results/reports/floorplan.rpt w]
puts $report "flops $flop_count, scan adds [format %.1f $scan_growth] um2"
puts $report "netlist cells [format %.1f $cell_area] um2, planned after placement [format %.1f [planned_area $core_width]] um2"
foreach candidate [lsort -integer -index 1 $candidates] {
  lassign $candidate -> rows sites spine
  puts $report [format "candidate %d rows x %d sites, %.3f x %.3f um, block spine %.2f um" $rows $sites \
    [expr {$rows * $row_height}] [expr {$sites * $site_width}] $spine]
}
puts $report "fitted $fitted_rows rows x $fitted_sites sites, chosen $core_rows rows x $core_sites sites"
puts $report [format "block spine %.2f um, planned %.2f um" [block_spine $core_sites $core_rows] $spine_target]
puts $report "core [format %.3f [to_microns $core_width]] x [format %.3f [to_microns $core_height]] um ($core_sites sites x $core_rows rows)"
puts $report "placeable [format %.1f [placeable_area $core_width]] um2, row area [format %.1f [row_area]] um2"
puts $report "planned utilization after routing [format %.1f [expr {100 * [planned_area $core_width] / [placeable_area $core_width]}]]%"
close $report
report_stage $results/reports/floorplan_summary.rpt
