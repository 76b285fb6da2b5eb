set eco_dir [file dirname [file dirname [file normalize [info script]]]]
set flow_dir [file join [file dirname $eco_dir] flow prutah_sync]
source $flow_dir/settings.tcl
source $flow_dir/../common/setup.tcl
source $flow_dir/../common/report.tcl
source $flow_dir/../common/checks.tcl
source $flow_dir/closing.tcl
source $eco_dir/round.tcl
source $eco_dir/spares.tcl

set results $::env(RESULTS_DIR)
set views $::env(PARTITION_VIEWS)
set_thread_count $thread_count

# the base layers' routed top with its fill, under the base constraints
read_top_liberty_corners $macros $views
read_db $::env(ECO_START)
source_layout_hook
build_timing_graph
set ::clock_tree_built 1
read_sdc_strictly $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_kit_rules
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
set_routing_adjustments

set placement [placement_record]
set figures [open $results/reports/mask_figures.rpt w]
extract_for_timing $results/mask_start.spef
round_figures $figures before
round_bound_figures $figures before $results/mask_start.spef
global_route -start_incremental

# The end-of-field flags also load each chain's coarse product for the sum, which the mask leaves alone.
# A load whose cone ends only at the product registers within a few gates stays on the flag; an inverter
# or buffer that drives both kinds is followed.
proc product_only {iterm depth} {
  set inst [$iterm getInst]
  if {[is_register [[$inst getMaster] getName]]} {
    return [expr {[string match {u_estimator.product_[iq]_in*} [$inst getName]] && [[$iterm getMTerm] getName] eq "D"}]
  }
  if {$depth == 0 || [[$inst getMaster] isBlock]} { return 0 }
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    foreach load [[$output getNet] getITerms] {
      if {[$load isInputSignal] && ![product_only $load [expr {$depth - 1}]]} { return 0 }
    }
  }
  return 1
}

proc drives_product {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [product_only $iterm 4]} { return 1 }
  }
  return 0
}

# Every other load of the flag, taken by the sequencer, moves to the sequencer's own copy, which has the
# flag's polarity, or to its complement past an inverter. Returns the loads moved.
proc move_sequencer_loads {net true copy_n name point} {
  set moved 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [product_only $iterm 4]} continue
    set inst [$iterm getInst]
    if {[regexp {^(INV|BUF)x} [master_of $inst] -> kind] && [drives_product [pin_net $inst Y]]} {
      incr moved [move_sequencer_loads [pin_net $inst Y] [expr {$kind eq "INV" ? !$true : $true}] $copy_n \
        ${name}_[incr ::eco_level] [inst_centre $inst]]
      continue
    }
    set target $copy_n
    if {$true} { set target [complement $copy_n $name $point INVx3] }
    eco_connect $inst [[$iterm getMTerm] getName] $target
    incr moved
  }
  return $moved
}
set ::eco_level 0

# the cells that move_sequencer_loads would move, for placing their register
proc sequencer_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [product_only $iterm 4]} continue
    set inst [$iterm getInst]
    if {[regexp {^(INV|BUF)x} [master_of $inst]] && [drives_product [pin_net $inst Y]]} {
      lappend loads {*}[sequencer_loads [pin_net $inst Y]]
      continue
    }
    lappend loads $inst
  }
  return $loads
}

# The sequencer's loads of a flag lie apart from its input register, which stands beside the partition's
# pin. Their own register goes beside them, so that the long wire is on its data input, which has most of
# the cycle in hand, and not on the sequencer's paths. These registers take their spares first.
set sequences {}
for {set chain 0} {$chain < 4} {incr chain} {
  set eof [eco_register "u_estimator.eof_in\[$chain\]"]
  dict set sequences $chain [take_spare SDFHx1 [centre_of [sequencer_loads [pin_net $eof QN]]] "u_estimator.eof_sequence\[$chain\]"]
}

# ring: the nets that the CONTROL register's bit 8 is built from
# Threshold bit 0 takes write data bit 8 as D = ~((W + ~bit) & (H + ~data)), where W = write of CONTROL or
# reset, built as ~((~write_strobe + ~select_control) & ~reset), and H = ~write of CONTROL or reset.
set control [eco_register {u_ring.control_threshold[0]}]
set control_gate [net_driver [unbuffered [pin_net $control D]]]
expect_master $control_gate OAI22x*
set control_n [pin_net $control QN]
set data_8_n [pin_net [eco_register {u_ring.take_data[8]}] QN]
set select_control_n [pin_net [eco_register u_ring.select_control] QN]
set gate_pins {}
foreach {side partner} {A2 A1 B2 B1} {
  dict set gate_pins [unbuffered [pin_net $control_gate $side]] [pin_net $control_gate $partner]
}
if {![dict exists $gate_pins $control_n] || ![dict exists $gate_pins $data_8_n]} {
  error "eco: the CONTROL bit is not the expected OAI22 of its own output and the write data"
}
set write_gate [net_driver [unbuffered [pin_net [net_driver [unbuffered [dict get $gate_pins $control_n]]] A]]]
expect_master $write_gate OA21x*
set running [pin_net $write_gate B]
set write_strobe_n [pin_net $write_gate A1]
if {[unbuffered $write_strobe_n] eq $select_control_n} { set write_strobe_n [pin_net $write_gate A2] }
set hold_gate [net_driver [unbuffered [dict get $gate_pins $data_8_n]]]
expect_master $hold_gate OR3x*
set in_reset {}
foreach pin {A B C} {
  set net [pin_net $hold_gate $pin]
  if {[unbuffered $net] ni [list [unbuffered $write_strobe_n] $select_control_n]} { lappend in_reset $net }
}
if {[llength $in_reset] != 1} { error "eco: the hold of CONTROL is not ~select_control + ~write_strobe + reset" }
set in_reset [lindex $in_reset 0]
set ring_cells [list $control $control_gate]
set ring_point [centre_of $ring_cells]

# select of MASK (0x00b): take_address[3:0] = 1011 and the upper bits zero, the last from the select of
# CONTROL, whose gate takes address bits 0 and 1 and the upper bits
set address_n {}
foreach bit {0 1 2 3} {
  lappend address_n [pin_net [eco_register "u_ring.take_address\[$bit\]"] QN]
}
set index_select [net_driver [unbuffered [pin_net [eco_register u_ring.select_control] D]]]
expect_master $index_select AND3x*
set low_gate {}
foreach pin {A B C} {
  set net [unbuffered [pin_net $index_select $pin]]
  if {$net ni [lrange $address_n 2 3]} { set low_gate [net_driver $net] }
}
expect_master $low_gate AND3x*
set upper_zero {}
foreach pin {A B C} {
  set net [pin_net $low_gate $pin]
  if {[unbuffered $net] ne [lindex $address_n 1] && ![string match INVx* [master_of [net_driver [unbuffered $net]]]]} { set upper_zero $net }
}
if {$upper_zero eq ""} { error "eco: no net for the upper address bits" }
set address_0 [complement [lindex $address_n 0] mask_address_0 $ring_point]
set address_3 [complement [lindex $address_n 3] mask_address_3 $ring_point]
set select_high [spare_gate AND2x2 mask_select_high [list A $address_3 B [lindex $address_n 2]] Y $ring_point]
set select_low [spare_gate AND2x2 mask_select_low [list A $address_0 B $upper_zero] Y $ring_point]
set select_partial_n [spare_gate NAND2x1 mask_select_partial_n [list A $select_high B $select_low] Y $ring_point]
set select_next [spare_gate NOR2x1 mask_select_next [list A $select_partial_n B [lindex $address_n 1]] Y $ring_point]
set select_flop [take_spare SDFHx1 $ring_point u_ring.select_mask]
eco_connect $select_flop D $select_next
set select_mask_n [pin_net $select_flop QN]
touch_net $select_mask_n

# write of MASK: write enable and hold, each out of reset
set write_n [spare_gate OR2x2 mask_write_n [list A $write_strobe_n B $select_mask_n] Y $ring_point]
set write [spare_gate NOR2x1 mask_write [list A $write_n B $in_reset] Y $ring_point]
set hold [spare_gate AND2x2 mask_hold [list A $write_n B $running] Y $ring_point]

# readback into the answer's bits 8 to 11, loaded where the answer takes the value of a register
set store_select_n [pin_net [eco_register u_ring.select_store] QN]
set answer_load {}
foreach iterm [$store_select_n getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [string match AND3x* [master_of $inst]]} { set answer_load [pin_net $inst Y] }
}
if {$answer_load eq ""} { error "eco: no load of the answer" }
set select_mask [spare_gate INVx1 mask_select [list A $select_mask_n] Y $ring_point]
set answer_mask [spare_gate AND2x2 mask_answer [list A $answer_load B $select_mask] Y $ring_point]

# the mask's bits, held as written; each answers on bit 8 + n of a read
set mask_n {}
for {set chain 0} {$chain < 4} {incr chain} {
  set data_n [pin_net [eco_register "u_ring.take_data\[[expr {8 + $chain}]\]"] QN]
  set data [complement $data_n mask_data_$chain $ring_point]
  set flop [take_spare SDFHx1 $ring_point "u_ring.control_mask\[$chain\]"]
  set bit_n [pin_net $flop QN]
  touch_net $bit_n
  set bit [spare_gate INVx1 mask_bit_$chain [list A $bit_n] Y [inst_centre $flop]]
  set next [spare_gate AO22x1 mask_bit_next_$chain [list A1 $write A2 $data B1 $hold B2 $bit] Y [inst_centre $flop]]
  eco_connect $flop D $next
  lappend mask_n $bit_n

  set answer [eco_register "u_ring.response_data\[[expr {8 + $chain}]\]"]
  set answer_next [spare_gate AO21x1 mask_answer_next_$chain [list A1 $answer_mask A2 $bit B [pin_net $answer D]] Y [inst_centre $answer]]
  eco_connect $answer D $answer_next
}


# estimator: each chain's copy of the mask, taken while the sequencer is idle as threshold bit 0 is, with
# D = ~((A1 + A2) & (B1 + B2)), A1 = ~copy, A2 = ~CONTROL bit, B1 = ~keep and B2 = ~bit
set threshold [eco_register {u_estimator.cfg_threshold[0]}]
set copy_gate [net_driver [unbuffered [pin_net $threshold D]]]
expect_master $copy_gate OAI22x*
set threshold_n [pin_net $threshold QN]
set control_n [pin_net $control QN]
set copy_a2 [unbuffered [pin_net $copy_gate A2]]
set copy_b2 [unbuffered [pin_net $copy_gate B2]]
if {$copy_a2 eq $control_n && $copy_b2 eq $threshold_n} {
  set copy_n [pin_net $copy_gate A1]
  set keep_n [pin_net $copy_gate B1]
} elseif {$copy_b2 eq $control_n && $copy_a2 eq $threshold_n} {
  set copy_n [pin_net $copy_gate B1]
  set keep_n [pin_net $copy_gate A1]
} else {
  error "eco: the copy of the threshold is not the expected OAI22"
}

# A masked chain's peaks and flags are dropped as they enter the estimator's input registers, so that the
# sequencer's paths from them stay as they were; the mask reaches only the registers' data inputs.
set moved_loads 0
for {set chain 0} {$chain < 4} {incr chain} {
  set peak [eco_register "u_estimator.peak_in\[$chain\]"]
  set eof [eco_register "u_estimator.eof_in\[$chain\]"]
  set chain_point [centre_of [list $peak $eof]]

  set flop [take_spare SDFHx1 $chain_point "u_estimator.cfg_mask\[$chain\]"]
  set masked_n [pin_net $flop QN]
  touch_net $masked_n
  set next [spare_gate OAI22x1 mask_copy_next_$chain [list A1 $copy_n A2 [lindex $mask_n $chain] B1 $keep_n B2 $masked_n] Y [inst_centre $flop]]
  eco_connect $flop D $next

  set peak_next [spare_gate AND2x2 mask_peak_next_$chain [list A [pin_net $peak D] B $masked_n] Y [inst_centre $peak]]
  eco_connect $peak D $peak_next

  set sequence [dict get $sequences $chain]
  set sequence_next [spare_gate AND2x2 mask_eof_next_$chain [list A [pin_net $eof D] B $masked_n] Y [inst_centre $sequence]]
  eco_connect $sequence D $sequence_next
  set sequence_n [pin_net $sequence QN]
  touch_net $sequence_n
  incr moved_loads [move_sequencer_loads [pin_net $eof QN] 0 $sequence_n mask_eof_$chain [inst_centre $sequence]]
}
puts $figures "sequencer_loads_moved $moved_loads"

# nothing added, removed, moved or resized
set altered 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if {![dict exists $placement $name] || [dict get $placement $name] ne $now} { incr altered }
}
if {$altered || [dict size $placement] != [llength [[ord::get_db_block] getInsts]]} {
  error "eco: $altered cells changed and [expr {[llength [[ord::get_db_block] getInsts]] - [dict size $placement]}] added"
}

# the touched nets routed again, and nothing else
set changed [dict keys $::eco_nets]
puts "route: [destroy_wires $changed] wires destroyed of [llength $changed] nets that the change touched"
global_route -end_incremental
set route_calls [route_changed $results/reports/route_drc.rpt $min_routing_layer $max_routing_layer]
global_connect
check_supplies {VDD VSS}

write_db $results/route.odb
write_def $results/route.def

# timing after the change on extracted wires, and the slack through the output of each spare used at both
# corners, as extracted and under the crosstalk bound
extract_for_timing $results/route.spef
round_figures $figures after
round_bound_figures $figures after $results/route.spef
proc new_net_slacks {channel label} {
  set names {}
  foreach spare [dict keys $::eco_used] {
    foreach iterm [[[ord::get_db_block] findInst $spare] getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend names [[$iterm getNet] getName] }
    }
  }
  foreach name [lsort -unique $names] {
    set setup [find_timing_paths -through [get_nets $name] -path_delay max -scene slow -group_path_count 1]
    set hold [find_timing_paths -through [get_nets $name] -path_delay min -scene fast -group_path_count 1]
    if {![llength $setup] || ![llength $hold]} { error "eco: no timed path through $name" }
    puts $channel [format "%s %s setup %.1f hold %.1f" $label $name \
      [expr {[get_property [lindex $setup 0] slack] * 1.0}] [expr {[get_property [lindex $hold 0] slack] * 1.0}]]
  }
}
new_net_slacks $figures new_net
read_spef -corner slow -coupling_reduction_factor 2 $results/route.spef
read_spef -corner fast -coupling_reduction_factor 0 $results/route.spef
new_net_slacks $figures new_net_bound
read_spef -corner slow $results/route.spef
read_spef -corner fast $results/route.spef
report_spares_used $figures
puts $figures "nets_touched [llength $changed]"
puts $figures "route_calls $route_calls"
close $figures
report_round_paths $results/reports/mask_paths.rpt
