# Spare cells for changes in metal only, in islands on a grid over the level's registers. Each island ties
# its gates' inputs low through a tie cell of its own and leaves their outputs open. Its spare flops take
# the level's clock and scan enable and join the scan chains when they are stitched, so that a change that
# uses one moves neither the clock tree nor a chain. Gates, tie cells and tie nets are kept from repair.

proc register_centres {} {
  set centres {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^SDF} [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $centres
}

proc nearest {point points} {
  lassign $point x y
  set best ""
  set best_distance inf
  foreach candidate $points {
    lassign $candidate cx cy
    set distance [expr {hypot($cx - $x, $cy - $y)}]
    if {$distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# Grid points at the pitches over the die, each moved to the nearest point of a row, so that islands in a
# channel or a spine stay in it; a point that lands within half a pitch of an island already taken falls away.
proc spare_grid_sites {pitch_x pitch_y} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db] getDbuPerMicron]
  set die [$block getDieArea]
  set columns [expr {max(1, round([$die dx] / ($pitch_x * $dbu)))}]
  set rows [expr {max(1, round([$die dy] / ($pitch_y * $dbu)))}]
  set spacing [expr {min($pitch_x, $pitch_y) * $dbu / 2}]
  set segments {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend segments [list [$box xMin] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set sites {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {round([$die xMin] + ($column + 0.5) * [$die dx] / $columns)}]
      set y [expr {round([$die yMin] + ($row + 0.5) * [$die dy] / $rows)}]
      set best ""
      set best_distance inf
      foreach segment $segments {
        lassign $segment x0 x1 row_y
        set snapped [expr {min(max($x, $x0), $x1)}]
        set distance [expr {hypot($snapped - $x, $row_y - $y)}]
        if {$distance < $best_distance} {
          set best [list $snapped $row_y]
          set best_distance $distance
        }
      }
      if {[lindex [nearest $best $sites] 1] < $spacing} continue
      lappend sites $best
    }
  }
  return $sites
}

# the centre of the registers whose names match any of the patterns, for an island beside the logic of a
# change
proc register_group_site {patterns} {
  set xs {}
  set ys {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![llength [lmap pattern $patterns { expr {[string match $pattern $name] ? 1 : [continue]} }]]} continue
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {![llength $xs]} { error "spares: no register matches $patterns" }
  set x [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}$xs]] / [llength $xs])}]
  set y [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}$ys]] / [llength $ys])}]
  return [lindex [nearest [list $x $y] [register_centres]] 0]
}

# One island at a site: cells side by side in rows of the given width from the site's row, held FIRM
# through global placement. Contents are {master count ...}.
proc add_spare_island {index site contents width clock_net enable_net tie_master} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set row [lindex [$block getRows] 0]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  set core [$block getCoreArea]
  set span [expr {round($width * [$db getDbuPerMicron])}]
  lassign $site x0 y0
  set x0 [expr {min(max($x0 - $span / 2, [$core xMin]), [$core xMax] - $span)}]
  set x0 [expr {[$core xMin] + ($x0 - [$core xMin]) / $site_width * $site_width}]
  set y0 [expr {[$core yMin] + ($y0 - [$core yMin]) / $row_height * $row_height}]
  set x $x0
  set y $y0

  set tie [odb::dbInst_create $block [$db findMaster $tie_master] spare${index}_tie]
  set tie_net [odb::dbNet_create $block spare${index}_tie_low]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} { $iterm connect $tie_net }
  }
  set cells [list $tie]
  dict for {master_name count} $contents {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "spares: no master $master_name" }
    regsub {_ASAP7_75t_.*$} $master_name {} type
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [odb::dbInst_create $block $master spare${index}_${type}_$copy]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        switch [[$iterm getMTerm] getName] {
          CLK { $iterm connect $clock_net }
          SE { $iterm connect $enable_net }
          SI {}
          default { $iterm connect $tie_net }
        }
      }
      lappend cells $inst
    }
  }
  foreach inst $cells {
    set cell_width [[$inst getMaster] getWidth]
    if {$x + $cell_width > $x0 + $span} {
      set x $x0
      set y [expr {$y + $row_height}]
    }
    $inst setLocation $x $y
    $inst setOrient [expr {(($y - [$core yMin]) / $row_height) % 2 ? "MX" : "R0"}]
    $inst setPlacementStatus FIRM
    if {![regexp {^SDF} [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
    set x [expr {$x + $cell_width}]
  }
  $tie_net setDoNotTouch 1

  # an island inside a fence joins the fence's group, or legalization would push it out
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} continue
    foreach box [$region getBoundaries] {
      if {[lindex $site 0] < [$box xMin] || [lindex $site 0] > [$box xMax] || [lindex $site 1] < [$box yMin] || [lindex $site 1] > [$box yMax]} continue
      foreach inst $cells { $group addInst $inst }
      break
    }
  }
  return [llength $cells]
}

proc add_spare_islands {sites contents width clock_port enable_port tie_master} {
  set clock_net [[[ord::get_db_block] findBTerm $clock_port] getNet]
  set enable_net [[[ord::get_db_block] findBTerm $enable_port] getNet]
  set index [spare_island_count]
  set count 0
  foreach site $sites {
    incr count [add_spare_island $index $site $contents $width $clock_net $enable_net $tie_master]
    incr index
  }
  return $count
}

proc spare_island_count {} {
  return [llength [lsort -unique [lmap inst [spare_cells] { regsub {_.*$} [$inst getName] {} }]]]
}

proc spare_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^spare[0-9]+_} [$inst getName]]} { lappend cells $inst }
  }
  return $cells
}

# spares placed like other cells from detailed placement on
proc release_spares {} {
  foreach inst [spare_cells] {
    if {[$inst getPlacementStatus] eq "FIRM"} { $inst setPlacementStatus PLACED }
  }
}

# spares by master, their share of the cells and area without taps, and the farthest register from an island
proc report_spares {path} {
  set block [ord::get_db_block]
  set cells 0
  set area 0.0
  set spare_area 0.0
  set by_master {}
  set islands {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]] || ![string match CORE* [$master getType]]} continue
    incr cells
    set area [expr {$area + [master_area $master]}]
    if {![regexp {^(spare[0-9]+)_} [$inst getName]  -> island]} continue
    dict incr by_master [$master getName]
    set spare_area [expr {$spare_area + [master_area $master]}]
    set box [$inst getBBox]
    dict lappend islands $island [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set spares [::tcl::mathop::+ 0 {*}[dict values $by_master]]
  set dbu [[ord::get_db] getDbuPerMicron]
  set centres {}
  dict for {island points} $islands {
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    lappend centres [list [expr {[::tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[::tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  }
  set farthest 0.0
  set registers 0
  foreach inst [$block getInsts] {
    if {![regexp {^SDF} [[$inst getMaster] getName]] || [regexp {^spare[0-9]+_} [$inst getName]]} continue
    set box [$inst getBBox]
    set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set farthest [expr {max($farthest, [lindex [nearest $point $centres] 1])}]
    incr registers
  }
  set report [open $path w]
  puts $report "spare islands [dict size $islands], spare cells $spares of $cells ([format %.2f [expr {100.0 * $spares / $cells}]]%)"
  puts $report "spare area [format %.2f [expr {$spare_area / $dbu / $dbu}]] of [format %.2f [expr {$area / $dbu / $dbu}]] um2 ([format %.2f [expr {100.0 * $spare_area / $area}]]%)"
  puts $report "farthest of $registers registers from an island [format %.1f [expr {$farthest / $dbu}]] um"
  dict for {master count} [lsort -stride 2 -index 0 $by_master] {
    puts $report "spare $master $count"
  }
  close $report
}

# Spare flops of an island added after the chains were stitched join the chain of the nearest stitched flop
# of the same clock, in front of it, so that the chain keeps its scan ports and grows by the island's flops.
proc link_spare_flops {flops clock_port} {
  set block [ord::get_db_block]
  lassign [inst_box_centre [lindex $flops 0]] x y
  set best NULL
  set best_distance inf
  foreach inst [$block getInsts] {
    if {![regexp {^SDF} [[$inst getMaster] getName]] || [regexp {^spare[0-9]+_} [$inst getName]]} continue
    if {[[$inst findITerm SI] getNet] eq "NULL" || [clock_port $inst] ne $clock_port} continue
    lassign [inst_box_centre $inst] cx cy
    set distance [expr {hypot($cx - $x, $cy - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} { error "spares: no stitched flop of $clock_port to link to" }
  set link [[$best findITerm SI] getNet]
  [$best findITerm SI] disconnect
  foreach flop $flops {
    [$flop findITerm SI] connect $link
    set output [$flop findITerm QN]
    set link [$output getNet]
    if {$link eq "NULL"} {
      set link [odb::dbNet_create $block "scan_link_[$flop getName]"]
      $output connect $link
    }
  }
  [$best findITerm SI] connect $link
  return [$best getName]
}

proc inst_box_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the length of every chain, walked from its scan input port through each flop's scan input and output,
# past the buffers and inverters that placement may have put on a link, clock inverters among them, which
# repair also takes as inverters (run 040)
proc next_scan_flop {net} {
  set front [list $net]
  for {set depth 0} {$depth < 30 && [llength $front]} {incr depth} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI" && [regexp {^SDF} $master]} { return $inst }
        if {[regexp {^(BUF|INV|CKINVDC)x} $master]} { lappend next [[$inst findITerm Y] getNet] }
      }
    }
    set front [lsearch -all -inline -not $next NULL]
  }
  return NULL
}

proc chain_lengths {chains scan_in} {
  set block [ord::get_db_block]
  set lengths {}
  foreach chain $chains {
    set net [[$block findBTerm "$scan_in\[$chain\]"] getNet]
    set count 0
    while {[set flop [next_scan_flop $net]] ne "NULL"} {
      incr count
      set net [[$flop findITerm QN] getNet]
      if {$count > 100000} { error "spares: chain $chain does not end" }
    }
    lappend lengths $count
  }
  return $lengths
}
