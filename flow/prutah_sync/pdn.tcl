# Power grid of the top. Vertical M7 straps over the whole block are its power pins and meet every
# M6 strap of the partitions. Rails with vertical M5 straps serve the spine and the channels. Horizontal
# M6 straps run along the spine, and across the channels on the lines of the partitions' own M6 straps,
# whose edge pins stand off those lines. With M6 on the spine alone, the channels were fed down their M5
# straps from the spine, and the registers at the foot of the middle channel saw 26.8% of static drop.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells
set spine_straps [expr {int(($spine_high - $spine_low - 1.0) / 5.4)}]
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 \
    -offset [expr {$spine_low + 1.0}] -number_of_straps $spine_straps

# channel straps on the lines of each row of partitions, which the macro grid's halo keeps off the
# partitions. Each VDD strap of a partition has its VSS strap above it, in the mirrored row as well, so each
# row's straps start at its lowest VDD line and end at its highest.
proc partition_vdd_lines {name} {
  set inst [[ord::get_db_block] findInst $name]
  set master [$inst getMaster]
  set bottom [[$inst getBBox] yMin]
  set lines {}
  foreach mpin [[$master findMTerm VDD] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne "M6"} continue
      if {[$inst getOrient] eq "MX"} {
        lappend lines [expr {$bottom + [$master getHeight] - [$box yMax]}]
      } else {
        lappend lines [expr {$bottom + [$box yMin]}]
      }
    }
  }
  return [lsort -integer -unique $lines]
}
foreach name {u_chain1 u_chain0} {
  set lines [partition_vdd_lines $name]
  add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 \
    -offset [ord::dbu_to_microns [lindex $lines 0]] -number_of_straps [llength $lines] -starts_with POWER
}

add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.0 -extend_to_boundary
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# The kit's rule wants 45 nm between V6 cuts, and pdngen's default array leaves 34 nm.
set v6_cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $v6_cut_pitch

# partitions, at their M6 power pins
define_pdn_grid -name partitions -macro -cells $partition_master -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $v6_cut_pitch

# response store, at its M4 pins under the M5 straps
define_pdn_grid -name memories -macro -cells $memory_master -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
