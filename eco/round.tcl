# procedures of the ECO rounds of both levels: what a round may not touch, what it changed, and the routing
# of what it changed

proc is_register {master_name} {
  return [expr {[string match SDF* $master_name] || [string match DFF* $master_name]}]
}

# The cells of a clock's tree: from the port's net through buffers, inverters and clock gates down to the
# registers and macros, which end it. Returns {cells nets}.
proc clock_tree {port} {
  set block [ord::get_db_block]
  set cells {}
  set nets {}
  set front [list [[$block findBTerm $port] getNet]]
  set seen {}
  while {[llength $front]} {
    set next {}
    foreach net $front {
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      lappend nets $net
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [is_register [$master getName]]} continue
        lappend cells $inst
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
        }
      }
    }
    set front $next
  }
  return [list [lsort -unique $cells] $nets]
}

# Repairs leave the clock tree and the registers as they are: the frozen design compares the tree's cells,
# places and sinks, and registers keep their sizes. Returns the cells and nets marked, for release.
proc keep_clock_tree_and_registers {port} {
  lassign [clock_tree $port] cells nets
  set registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_register [[$inst getMaster] getName]]} { lappend registers $inst }
  }
  foreach object [concat $cells $nets $registers] {
    $object setDoNotTouch 1
  }
  puts "keep: [llength $cells] clock tree cells, [llength $nets] clock nets and [llength $registers] registers left as they are"
  return [concat $cells $nets $registers]
}

proc release {objects} {
  foreach object $objects {
    $object setDoNotTouch 0
  }
}

# master, place, orientation and placement status of every cell
proc placement_record {} {
  set record {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set record [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $record
}

# the pins of every net, as inst/pin and port names
proc net_record {} {
  set record {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
    dict set record [$net getName] [lsort $pins]
  }
  return $record
}

# masters whose pins have the same shapes, such as the same cell in another threshold voltage
proc same_pins {master_name other_name} {
  set db [ord::get_db]
  set master [$db findMaster $master_name]
  set other [$db findMaster $other_name]
  if {[$master getWidth] != [$other getWidth] || [$master getHeight] != [$other getHeight]} { return 0 }
  foreach mterm [$master getMTerms] {
    set other_mterm [$other findMTerm [$mterm getName]]
    if {$other_mterm eq "NULL"} { return 0 }
    set boxes [lmap mpin [$mterm getMPins] {lmap box [$mpin getGeometry] {list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]}}]
    set other_boxes [lmap mpin [$other_mterm getMPins] {lmap box [$mpin getGeometry] {list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]}}]
    if {$boxes ne $other_boxes} { return 0 }
  }
  return 1
}

# Cells that the repair added or sized keep their freedom; every other cell is locked while the placer
# legalizes, so that only those move, and gets its own status back after.
proc legalize_changed {record} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $record $name]} continue
    lassign [dict get $record $name] master x y orient status
    if {$status ne "PLACED" || $master ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  puts "legalize: [llength $locked] unchanged cells locked"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Nets whose pins changed or moved lose their wires, so that the router draws them anew: the nets of added
# cells, of cells that moved or took other pin shapes, and nets that gained or lost pins. A swap of threshold
# voltage keeps the pins and the wires. Returns the names of the nets.
proc changed_nets {placement nets} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $placement $name]} {
      lassign [dict get $placement $name] old_master x y orient
      if {[list {*}[$inst getLocation] [$inst getOrient]] eq [list $x $y $orient] && \
          ($old_master eq $master || [same_pins $old_master $master])} continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set changed [$net getName] 1 }
    }
  }
  dict for {name pins} [net_record] {
    if {![dict exists $nets $name] || [dict get $nets $name] ne $pins} { dict set changed $name 1 }
  }
  return [dict keys $changed]
}

proc destroy_wires {names} {
  set block [ord::get_db_block]
  set destroyed 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
  return $destroyed
}

# The detailed router can stop on a pin it finds no access to (DRT-1231), on nets that the round did not
# touch. Those nets lose their wires too and the router starts again, up to three times; it also goes on
# from its own wires while violations are left, as the top's route stage does.
proc route_changed {drc_report min_layer max_layer} {
  set block [ord::get_db_block]
  for {set call 1} {$call <= 3} {incr call} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -bottom_routing_layer $min_layer -top_routing_layer $max_layer -verbose 1} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      if {[detailed_route_num_drvs] == 0} { return $call }
      puts "route: [detailed_route_num_drvs] violations left, routing again from these wires"
      continue
    }
    set pins [regexp -all -inline -line {DRT-1231.*?([^ ]+/[^ /]+?)\.?$} $output]
    if {![llength $pins]} { error "route: $message" }
    set nets {}
    foreach {- pin} $pins {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 $slash-1]]
      if {$inst eq "NULL"} { error "route: DRT-1231 names $pin, which is no pin of the design" }
      set net [[$inst findITerm [string range $pin $slash+1 end]] getNet]
      if {$net ne "NULL"} { lappend nets [$net getName] }
    }
    puts "route: DRT-1231 on [llength $nets] pins, whose nets lose their wires: [join [lrange $nets 0 4] {, }]"
    destroy_wires $nets
  }
  error "route: [detailed_route_num_drvs] violations left after three calls of the router"
}

# setup at the slow corner and hold at the fast one, worst and total, and the worst setup slack of the paths
# from the inputs and to the outputs, which the port budgets bound, in ps
proc round_figures {channel label} {
  puts $channel [format "%s_setup_wns_ps %.1f" $label [worst_slack -max -scene slow]]
  puts $channel [format "%s_setup_tns_ps %.1f" $label [total_negative_slack -max -scene slow]]
  puts $channel [format "%s_hold_wns_ps %.1f" $label [worst_slack -min -scene fast]]
  puts $channel [format "%s_hold_tns_ps %.1f" $label [total_negative_slack -min -scene fast]]
  set inputs [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -scene slow -group_path_count 1 -sort_by_slack]
  set outputs [find_timing_paths -to [all_outputs] -path_delay max -scene slow -group_path_count 1 -sort_by_slack]
  puts $channel [format "%s_input_setup_wns_ps %.1f" $label [get_property [lindex $inputs 0] slack]]
  puts $channel [format "%s_output_setup_wns_ps %.1f" $label [get_property [lindex $outputs 0] slack]]
}

# the same under the crosstalk bound, on the extracted wires of spef: setup at SS with the coupling doubled and
# hold at FF with it removed; the wires are read back at factor 1 after
proc round_bound_figures {channel label spef} {
  read_spef -corner slow -coupling_reduction_factor 2 $spef
  read_spef -corner fast -coupling_reduction_factor 0 $spef
  puts $channel [format "%s_setup_bound_wns_ps %.1f" $label [worst_slack -max -scene slow]]
  puts $channel [format "%s_setup_bound_tns_ps %.1f" $label [total_negative_slack -max -scene slow]]
  puts $channel [format "%s_hold_bound_wns_ps %.1f" $label [worst_slack -min -scene fast]]
  puts $channel [format "%s_hold_bound_tns_ps %.1f" $label [total_negative_slack -min -scene fast]]
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

proc report_round_paths {file} {
  report_checks -path_delay max -scene slow -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} > $file
  report_checks -path_delay min -scene fast -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} >> $file
}
