# scan twin of a plain flop master, or "" where it has none
proc scan_twin {master_name} {
  if {[regexp {^DFF(H|L)QNx([123])_ASAP7_75t_(SL|L|R)$} $master_name -> edge size flavor]} {
    return SDF${edge}x${size}_ASAP7_75t_$flavor
  }
  return ""
}

# area that the swap adds, in square microns, for sizing the outline before it
proc scan_swap_growth {} {
  set db [ord::get_db]
  set growth 0
  set flops 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin eq ""} continue
    set scan_master [$db findMaster $twin]
    set growth [expr {$growth + [master_area $scan_master] - [master_area $master]}]
    incr flops
  }
  return [list $flops [expr {$growth / double([$db getDbuPerMicron]) ** 2}]]
}

proc port_net {port_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} { error "no port $port_name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port_name]
    $bterm connect $net
  }
  return $net
}

# OpenROAD's scan_replace does not work on ASAP7, so the flops are swapped here by odb and stitched by
# location once placed. D, CLK and QN keep their nets, SE goes to the scan enable and SI stays open until
# the chains are stitched. ASAP7's scan flops have QN only, so a chain inverts at every flop.
proc swap_scan_flops {scan_enable} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [port_net $scan_enable]
  set swapped 0
  set missing {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL|ASYNC)} $master_name] && [scan_twin $master_name] eq ""} {
      lappend missing "[$inst getName] ($master_name)"
      continue
    }
    set twin [scan_twin $master_name]
    if {$twin eq ""} continue
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
  }
  if {[llength $missing]} {
    error "flops without a scan twin: [join [lrange $missing 0 9] {, }]"
  }
  puts "scan: $swapped flops swapped"
  return $swapped
}

# remove the constant drivers that the RTL put on the scan outputs: a tie cell and the buffers after it
proc remove_constant_driver {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^TIE(HI|LO)} $master_name]} {
      odb::dbInst_destroy $inst
      continue
    }
    if {[regexp {^(BUF|HB)} $master_name]} {
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      if {$input ne "NULL" && [llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0} {
        remove_constant_driver $input
        if {[llength [$input getITerms]] == 0} { odb::dbNet_destroy $input }
      }
      continue
    }
    error "scan output net [$net getName] has a driver that is not a constant: [$inst getName] ($master_name)"
  }
}

# The RTL ties each scan output low: the tie cell and the buffers after it go, and the port takes the chain's last net.
proc connect_scan_output {port chain_net} {
  set port_net [$port getNet]
  if {$port_net ne "NULL"} {
    remove_constant_driver $port_net
    $port disconnect
    if {[llength [$port_net getITerms]] == 0} { odb::dbNet_destroy $port_net }
  }
  $port connect $chain_net
}

# order of the flops of one chain: serpentine over columns of the chain's strip, so that the chain
# starts and ends at the south edge, where its ports are
proc serpentine {flops columns} {
  set by_x [lsort -real -index 1 $flops]
  set per_column [expr {int(ceil([llength $by_x] / double($columns)))}]
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set part [lrange $by_x [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]
    if {$column % 2 == 0} {
      lappend order {*}[lsort -real -index 2 $part]
    } else {
      lappend order {*}[lsort -real -decreasing -index 2 $part]
    }
  }
  return $order
}

proc serpentine_columns {count} {
  return [expr {2 * max(1, int(round(sqrt($count / 400.0))))}]
}

# Order of a chain's flops: the flops of one clock net (one clock gate's, or the free clock's) stay together,
# each group in a serpentine, and the groups follow a serpentine of their centres. A link between flops of
# two gates' branches is timed against the skew between the branches, and such links took most of the hold
# buffers of release 1.0.
proc clock_group_order {members} {
  set groups [dict create]
  foreach member $members {
    set net [[[lindex $member 0] findITerm CLK] getNet]
    dict lappend groups [expr {$net eq "NULL" ? "" : [$net getName]}] $member
  }
  set centres {}
  dict for {name group} $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap member $group { lindex $member 1 }]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap member $group { lindex $member 2 }]] / [llength $group]}]
    lappend centres [list $name $x $y]
  }
  set order {}
  foreach centre [serpentine $centres [serpentine_columns [llength $members]]] {
    set group [dict get $groups [lindex $centre 0]]
    lappend order {*}[serpentine $group [serpentine_columns [llength $group]]]
  }
  return $order
}

# stitch the placed scan flops into balanced chains: the die is cut into as many strips from west to east
# as there are chains, each with an equal share of the flops
proc stitch_scan_chains {chains scan_in scan_out} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {![regexp {^SDF} [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }
  set flops [lsort -real -index 1 $flops]
  set count [llength $flops]
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set members [lrange $flops $first $last]
    set previous [port_net "$scan_in\[$chain\]"]
    foreach member [clock_group_order $members] {
      set inst [lindex $member 0]
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_chain${chain}_[$inst getName]"]
        $output connect $previous
      }
    }
    connect_scan_output [$block findBTerm "$scan_out\[$chain\]"] $previous
    lappend lengths [llength $members]
  }
  puts "scan: [llength $lengths] chains of [join $lengths {, }] flops"
  return $lengths
}
