# procedures of a metal-only change: nets found by the registers and gates around them, spare cells taken by
# distance, and connections moved, with a record of every spare used and every net touched

set ::eco_used {}
set ::eco_nets {}

proc eco_inst {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} { lappend found $inst }
  }
  if {[llength $found] != 1} { error "eco: [llength $found] cells match $pattern" }
  return [lindex $found 0]
}

# a register by its RTL name, such as u_ring.take_data[8]; the database escapes the brackets and appends
# the kind of flop that synthesis made
proc eco_register {name} {
  set prefix "[string map {[ \\[ ] \\]} $name]\$"
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string equal -length [string length $prefix] $prefix [$inst getName]]} { lappend found $inst }
  }
  if {[llength $found] != 1} { error "eco: [llength $found] registers named $name" }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "eco: [$inst getName]/$pin is open" }
  return $net
}

# the cell that drives a net, past no buffer
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  error "eco: [$net getName] has no driving cell"
}

# the net behind any buffers and inverter pairs that repair put on it
proc unbuffered {net} {
  while {1} {
    set driver [net_driver $net]
    if {[string match BUFx* [master_of $driver]]} {
      set net [pin_net $driver A]
      continue
    }
    if {![string match INVx* [master_of $driver]]} { return $net }
    set before [net_driver [pin_net $driver A]]
    if {![string match INVx* [master_of $before]]} { return $net }
    set net [pin_net $before A]
  }
}

proc master_of {inst} {
  regsub {_ASAP7_75t_.*$} [[$inst getMaster] getName] {} type
  return $type
}

proc expect_master {inst patterns} {
  foreach pattern $patterns {
    if {[string match $pattern [master_of $inst]]} return
  }
  error "eco: [$inst getName] is [master_of $inst], expected one of $patterns; the base netlist is not the one this change was written for"
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the middle of the cells that a new gate joins
proc centre_of {insts} {
  set xs {}
  set ys {}
  foreach inst $insts {
    lassign [inst_centre $inst] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {[::tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[::tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# A spare is free while its inputs still sit on its island's tie net and a gate's output drives nothing. A
# spare flop's clock, scan enable and scan input stay as they are, and its output is a link of its chain.
proc spare_free {inst} {
  if {[dict exists $::eco_used [$inst getName]]} { return 0 }
  set flop [regexp {^SDF} [[$inst getMaster] getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {!$flop && $net ne "NULL"} { return 0 }
    } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI}} {
      if {$net eq "NULL" || ![string match spare*_tie_low [$net getName]]} { return 0 }
    }
  }
  return 1
}

# the nearest free spare of a master to a point; the spare's use is recorded with its distance
proc take_spare {type point purpose} {
  lassign $point x y
  set best NULL
  set best_distance inf
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp "^spare\[0-9\]+_${type}_\[0-9\]+\$" [$inst getName]] || ![spare_free $inst]} continue
    lassign [inst_centre $inst] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} { error "eco: no free spare $type for $purpose" }
  $best setDoNotTouch 0
  foreach iterm [$best getITerms] {
    if {[$iterm getNet] ne "NULL" && [string match spare*_tie_low [[$iterm getNet] getName]]} { [$iterm getNet] setDoNotTouch 0 }
  }
  dict set ::eco_used [$best getName] [list $type $purpose [expr {$best_distance / double([[ord::get_db] getDbuPerMicron])}]]
  return $best
}

proc touch_net {net} {
  dict set ::eco_nets [$net getName] 1
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  touch_net $net
  return $net
}

# connect a pin of a spare or of a base cell to a net, taking it off its old net
proc eco_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch_net $old
    $iterm disconnect
  }
  $iterm connect $net
  touch_net $net
}

# a spare gate whose pins are given as {pin net ...}, its output on a new net of the given name
proc spare_gate {type name pins output point} {
  set inst [take_spare $type $point $name]
  dict for {pin net} $pins {
    eco_connect $inst $pin $net
  }
  set net [new_net $name]
  eco_connect $inst $output $net
  return $net
}

# an existing inverter on a net, else a spare one of the given type, for the net's complement
proc complement {net name point {type INVx1}} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match INVx* [master_of $inst]]} { return [pin_net $inst Y] }
  }
  return [spare_gate $type $name [list A $net] Y $point]
}

proc report_spares_used {channel} {
  set by_type {}
  dict for {name use} $::eco_used {
    lassign $use type purpose distance
    dict incr by_type $type
    puts $channel [format "spare_use %s %s %s %.1f" $name $type $purpose $distance]
  }
  dict for {type count} [lsort -stride 2 -index 0 $by_type] {
    puts $channel "spares_used $type $count"
  }
  puts $channel "spares_used_total [dict size $::eco_used]"
}
