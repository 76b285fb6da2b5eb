# settings and procedures of the top's stages after placement. The partition's closing.tcl gives the corners,
# the clock cells, the macro clock pin procedures, the reports and the route checks; the top keeps its own
# figures below and reads each partition view at its corner.
source [file join [file dirname [file normalize [info script]]] ../sync_chain/closing.tcl]

set partition_instances {u_chain0 u_chain1 u_chain2 u_chain3}
set partition_views {slow sync_chain_slow.lib fast sync_chain_fast.lib}

# Clock trunk: from the clk port at the foot of the middle channel up to the centre of the spine, which lies
# in the gap between the two pairs of SRAMs, with buffers at these heights in microns on the way. The
# partitions' branches turn there, west and east, to a buffer midway between each pair of clock pins. The
# tree stage finds the port, the spine and the pins in the placed database.
set trunk_stops {12.0 70.0}
set trunk_buffer BUFx12_ASAP7_75t_R
set delay_buffer BUFx4_ASAP7_75t_R

# The tree stage balances the top's registers against the partitions' on placed wires, where the top's tree
# reads early: in run 029 the partitions led by 7.4 ps there and by 37 ps on the routes (the partitions'
# views hold their routed trees, the top's tree was then still unrouted). The balance therefore aims the
# top's registers this many picoseconds before the partitions' at SS.
set balance_lead 30.0

# The top's registers stand in groups far apart along the spine, so its leaf clusters take up to 64 sinks, the
# most that the tree builder fills: fewer leaf buffers for nearly the same wire. With the hook's clock setting
# that took the top's clock network from 2.09 to 1.86 mW at sign-off (run record 035).
set clock_cluster_size 64

# Hold margins of the top's classes, found as the partition's are (run record 035). Flat timing took up to
# 0.9 ps from the estimator's registers, which the edge and register classes carry. The SRAM inputs' 8 ps
# covers the 7.38 ps that addr_in[5] of SRAM 0 lost on release 1.1's own layout (make hold-losses, run 035).
set hold_margins {edge 5.0 macro_inputs 8.0 registers 8.0}

# The top's leaf clock nets run at double spacing: their coupling is switched capacitance of the clock.
set clock_leaf_spacing 1

# Global route: capacity kept back on each layer for the detailed router. With the partition's 0.15 the
# first route of the top overflowed by 233 over SRAM 0 and in the rows above and below it, where the spine's
# east-west wires have only M6 over the SRAMs and the two bands of rows beside them (508 after repair).
# With 0.10 the route after repair kept 2 and with 0.05 one, a gcell of M6 at the north-west corner of
# u_chain3. With M6 at 0 as well, three gcells of M2 beside SRAM 0 stayed over, so no layer keeps any back.
set routing_adjustment 0.0
set layer_adjustments {}

proc set_routing_adjustments {} {
  global min_routing_layer max_routing_layer routing_adjustment layer_adjustments
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
  dict for {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# settings of the place-and-route tool's own, where the make fragment names a file of them
# Cells that drive the broadcast nets into the partitions, back from the partitions' pins through buffers and
# inverters to the first other cell, get drive x3 at least in their threshold voltage. With slack to spare
# the repair left INVx1 and BUFx2 there, whose edges the crosstalk bound slowed most (make coupling-nets).
proc strengthen_broadcast_drivers {} {
  global partition_instances broadcast_pins broadcast_drive
  set block [ord::get_db_block]
  set seen {}
  set resized 0
  foreach name $partition_instances {
    foreach iterm [[$block findInst $name] getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} continue
      if {![llength [lmap pattern $broadcast_pins { expr {[string match $pattern $pin] ? 1 : [continue]} }]]} continue
      set net [$iterm getNet]
      while {$net ne "NULL"} {
        set driver [lindex [lmap term [$net getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }] 0]
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {[$inst getName] in $seen} break
        if {![regexp {^(INV|BUF)x(p?[0-9]+)[a-z]*_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> kind strength flavor]} break
        lappend seen [$inst getName]
        if {[string match p* $strength] || $strength < $broadcast_drive} {
          replace_cell [$inst getName] ${kind}x${broadcast_drive}_ASAP7_75t_$flavor
          incr resized
        }
        set net [[lindex [lmap term [$inst getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }] 0] getNet]
      }
    }
  }
  puts "broadcast: $resized of [llength $seen] buffers and inverters on the broadcast nets resized to x$broadcast_drive"
}
set broadcast_drive 3

proc source_layout_hook {} {
  if {[info exists ::env(LAYOUT_HOOK)] && $::env(LAYOUT_HOOK) ne ""} {
    uplevel #0 [list source $::env(LAYOUT_HOOK)]
  }
}

# The scan enable is constant under the functional mode's case analysis, so it is freed while the design
# rules are repaired. Held at 0, its buffer tree kept the slew of the placed wires after the clock tree had
# moved its loads (336.8 ps against 320 ps in run 023).
proc repair_design_with_scan_enable {} {
  global scan_enable
  unset_case_analysis [get_ports $scan_enable]
  repair_design
  set_case_analysis 0 [get_ports $scan_enable]
}

proc read_top_liberty_corners {macros views} {
  global partition_views
  read_kit_liberty_corners $macros
  dict for {corner file} $partition_views {
    read_liberty -corner $corner $views/$file
  }
}

proc microns {dbu} { return [expr {$dbu / double([[ord::get_db] getDbuPerMicron])}] }

proc place_clock_buffer {name master x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc clock_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

# early and late arrival of the clock at a pin, their mean, in ps; the same reading as sign-off's SDC procedure
proc pin_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 6 $pin }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "clock: no rising arrival of clk at [get_full_name $pin] at $corner"
  }
  return [expr {($early + $late) / 2}]
}

# The partition's own insertion delay from its view: the mean of the shortest and longest clock tree path
# of the rising edge, at the slew at its clock pin.
proc view_insertion {file slew} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set templates {}
  foreach {- name index} [regexp -all -inline {lu_table_template\((\w+)\)\s*\{\s*variable_1[^;]*;\s*index_1\("([^"]*)"\)} $text] {
    dict set templates $name [split $index ,]
  }
  set times {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set start [string first "timing_type : $type" $text]
    if {$start < 0 || ![regexp -start $start {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values]} {
      error "clock: no $type in $file"
    }
    lappend times [interpolate [dict get $templates $template] [split $values ,] $slew]
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2}]
}

proc interpolate {xs ys x} {
  set last [expr {[llength $xs] - 1}]
  for {set i 0} {$i < $last - 1 && $x > [lindex $xs $i+1]} {incr i} {}
  set x0 [lindex $xs $i]
  set x1 [lindex $xs $i+1]
  set y0 [lindex $ys $i]
  set y1 [lindex $ys $i+1]
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

# {corner {top mean, min, max, partitions mean, min, max}} in ps: the arrival at the top's rising-edge
# registers as sign-off's SDC procedure takes it, and at the partitions' registers as their views give it, the
# arrival at each clock pin plus the view's insertion delay
proc hierarchy_arrivals {views} {
  global partition_instances partition_views
  set arrivals [::clock_arrival::sinks clk]
  set figures {}
  foreach corner [dict keys $partition_views] {
    set times [dict values [dict get $arrivals $corner]]
    set top_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set partition_times {}
    foreach name $partition_instances {
      set pin [get_pins $name/clk]
      set slew [get_property $pin slew_max]
      lappend partition_times [expr {[pin_arrival $pin $corner] + [view_insertion $views/[dict get $partition_views $corner] $slew]}]
    }
    set partition_mean [expr {[tcl::mathop::+ {*}$partition_times] / [llength $partition_times]}]
    dict set figures $corner [list $top_mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
      $partition_mean [tcl::mathfunc::min {*}$partition_times] [tcl::mathfunc::max {*}$partition_times]]
  }
  return $figures
}

# The ports' budgets count from the mean clock arrival at the registers. The top alone takes that mean over
# its own registers, and the whole block flat over the partitions' too, which hold nine in ten of them. The
# repairs time the clk ports against both: each port's budget is tightened, for setup and for hold alike,
# by the difference of the partitions' mean and the top's at the corner of the check, and set back after
# the repair. The partitions' mean is read from their views, which placed it 9 to 15 ps later than flat
# timing found it in run 041, so the sign of a small difference is not trusted. The budgets are the SDC's
# own variables.
proc set_clk_port_budgets {setup hold} {
  set outside [at_mean_arrival clk]
  set inputs [concat $::samples_in $::clk_control_in]
  set outputs [concat $::east_out $::clk_control_out]
  set_input_delay {*}$outside -max [expr {$::input_budget + $setup}] $inputs
  set_input_delay {*}$outside -min [expr {-$hold}] $inputs
  set_output_delay {*}$outside -max [expr {$::output_budget + $setup}] $outputs
  set_output_delay {*}$outside -min [expr {-$hold}] $outputs
}

# {slow fast}: the partitions' mean clock arrival less the top's, in ps
proc hierarchy_offsets {views} {
  set figures [hierarchy_arrivals $views]
  lassign [dict get $figures slow] top_slow - - partitions_slow
  lassign [dict get $figures fast] top_fast - - partitions_fast
  return [list [expr {$partitions_slow - $top_slow}] [expr {$partitions_fast - $top_fast}]]
}

proc tighten_clk_port_budgets {offsets} {
  lassign $offsets slow fast
  set_clk_port_budgets [expr {abs($slow)}] [expr {abs($fast)}]
  puts [format "ports: partitions less top %.1f ps at SS and %.1f ps at FF, clk port budgets tightened by %.1f ps for setup and %.1f ps for hold" \
    $slow $fast [expr {abs($slow)}] [expr {abs($fast)}]]
}

proc restore_clk_port_budgets {} {
  set_clk_port_budgets 0 0
}

proc report_hierarchy_arrivals {channel views} {
  dict for {corner figures} [hierarchy_arrivals $views] {
    lassign $figures top_mean top_min top_max partition_mean partition_min partition_max
    puts $channel [format "%s top registers mean %.1f ps (%.1f to %.1f), partition registers mean %.1f ps (%.1f to %.1f), partitions less top %.1f ps" \
      $corner $top_mean $top_min $top_max $partition_mean $partition_min $partition_max [expr {$partition_mean - $top_mean}]]
  }
}

# The registers fenced in the channels and at the south ports get their leaf nets from buffers outside the
# fences, where the tree builder places them, up to 110 um away (161 ps of slew at their clock pins). A leaf
# buffer whose registers all stand in one fence joins that fence, at the centre of its registers.
proc pull_leaf_buffers_into_fences {root} {
  set block [ord::get_db_block]
  set pulled 0
  foreach leaf [register_leaves $root] {
    set groups {}
    set x 0
    set y 0
    set count 0
    foreach iterm [$leaf getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set group [$inst getGroup]
      dict incr groups [expr {$group eq "NULL" ? "" : [$group getName]}]
      lassign [$inst getLocation] inst_x inst_y
      incr x $inst_x
      incr y $inst_y
      incr count
    }
    set name [lindex [dict keys $groups] 0]
    if {[dict size $groups] != 1 || $name eq ""} continue
    set driver [net_driver $leaf]
    [$block findGroup $name] addInst $driver
    $driver setLocation [expr {$x / $count}] [expr {$y / $count}]
    incr pulled
  }
  puts "clock: $pulled leaf buffers of [$root getName] join the fence of their registers"
  return $pulled
}
