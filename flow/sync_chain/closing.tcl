# settings and procedures of the stages after placement: clock tree, global route, detailed route and final.
# They stay out of settings.tcl and flow/common, whose checksums the floorplan and placement stamps hold.

# corners: the kit's SS for setup, SS and FF for hold
set timing_corners {slow SS fast FF}

# Clock tree: M5 wire for the estimate, buffers of the flops' threshold voltage. Clusters of 48 sinks, where
# release 1.0 had 24, with the slew aim of tools.mk took the clock network's power from 3.68 to 3.30 mW at
# sign-off (run record 035).
set clock_wire_layer M5
set clock_min_routing_layer M4
set clock_root_buffer BUFx12_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_cluster_size 48
set macro_clock_pin_names {clk rclk wclk}

set setup_margin 0.0

# Hold margins in ps above the constraints' uncertainty of 8 ps, by class of endpoint. Each is the most hold
# that an endpoint of the class lost from the global-route repair to the extracted routes of release 1.0,
# over the endpoints that the repair had left within 10 ps of its margin, plus what flat timing took from
# the class, rounded up to whole picoseconds (run record 035). Flat timing took nothing inside the
# partition. The crosstalk bound is met on the routed database by the route stage.
set hold_uncertainty 8.0
set hold_margins {edge 12.0 macro_inputs 9.0 registers 10.0}

# Classes of hold endpoint: paths from the data inputs, and at the top from the partitions' outputs and into
# their pins, SRAM and register-file inputs, and the other registers. Returns a dict of endpoint names.
proc hold_classes {} {
  set starts [get_ports [lmap port [all_inputs -no_clocks] {
    expr {[get_name $port] in {scan_en rst_n} ? [continue] : [get_name $port]}
  }]]
  set partitions [get_cells -quiet -filter "ref_name == sync_chain" *]
  if {[llength $partitions]} {
    lappend starts {*}[get_pins -of_objects $partitions -filter "direction == output"]
  }
  set classes [dict create]
  foreach pin [get_fanout -from $starts -endpoints_only] {
    dict set classes [get_full_name $pin] edge
  }
  foreach pin [get_pins -quiet -of_objects $partitions -filter "direction == input"] {
    dict set classes [get_full_name $pin] edge
  }
  foreach cell [get_cells -quiet -filter "ref_name =~ fake*" *] {
    foreach pin [get_pins -of_objects $cell] {
      dict set classes [get_full_name $pin] macro_inputs
    }
  }
  return $classes
}

# Hold repair with each class's margin. The least margin is the repair's own, which the output ports take,
# and each class's excess over it is hold uncertainty on the clock pins of its endpoints for the repair
# alone: a register whose inputs fall in two classes takes the larger margin. The repair's own options
# (HOLD_OPTIONS, set beside the tool's name) keep no slack in hand beyond the margins.
proc repair_hold_by_class {} {
  global hold_uncertainty hold_margins
  set least [tcl::mathfunc::min {*}[dict values $hold_margins]]
  set classes [hold_classes]
  set margin_of [dict create]
  foreach pin [sta::endpoints] {
    set name [get_full_name $pin]
    set class [expr {[dict exists $classes $name] ? [dict get $classes $name] : "registers"}]
    set margin [dict get $hold_margins $class]
    set owner [get_cells -quiet [file dirname $name]]
    if {![llength $owner]} continue
    foreach clock_pin [get_pins -quiet -of_objects $owner -filter "is_clock == 1"] {
      set key [get_full_name $clock_pin]
      if {![dict exists $margin_of $key] || [dict get $margin_of $key] < $margin} {
        dict set margin_of $key $margin
      }
    }
  }
  set by_margin [dict create]
  dict for {key margin} $margin_of { dict lappend by_margin $margin $key }
  dict for {margin keys} $by_margin {
    set_clock_uncertainty -hold [expr {$hold_uncertainty + $margin - $least}] [get_pins $keys]
    puts [format "hold: margin %.1f ps at %d clock pins" $margin [llength $keys]]
  }
  repair_timing -hold -hold_margin $least {*}$::env(HOLD_OPTIONS)
  unset_clock_uncertainty -hold [get_pins [dict keys $margin_of]]
}

# Crosstalk bound: setup at SS with the extracted wires' coupling doubled (Miller factor 2), as when every
# neighbour switches against the victim, and hold at FF with it removed (factor 0), as when every neighbour
# switches with it. Ends that miss the bound get larger drivers or buffers on their own nets (setup) and hold
# cells (hold), while the clock trees and the registers stay, and the changed nets are routed again as in an
# ECO round (eco/round.tcl). The repair's own options (ECO_REPAIR_OPTIONS and HOLD_OPTIONS, set beside the
# tool's name) keep it from moving cells and rebuilding logic. The new wires couple anew, so the bound is
# timed again after each pass, three at most.
proc meet_crosstalk_bound {spef drc_report clock_ports} {
  global platform min_routing_layer max_routing_layer crosstalk_setup_margin crosstalk_hold_margin
  for {set pass 1} {$pass <= 3} {incr pass} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    read_spef -corner slow -coupling_reduction_factor 2 $spef
    read_spef -corner fast -coupling_reduction_factor 0 $spef
    set setup_bound [worst_slack -max -scene slow]
    set hold_bound [worst_slack -min -scene fast]
    puts [format "crosstalk bound: setup at SS %.2f ps, hold at FF %.2f ps before pass %d" $setup_bound $hold_bound $pass]
    if {$setup_bound >= $crosstalk_setup_margin && $hold_bound >= $crosstalk_hold_margin} { return }
    set kept {}
    foreach port $clock_ports { lappend kept {*}[keep_clock_tree_and_registers $port] }
    set placement [placement_record]
    set nets [net_record]
    global_route -start_incremental
    if {$setup_bound < $crosstalk_setup_margin} {
      repair_timing -setup -setup_margin $crosstalk_setup_margin -skip_gate_cloning -skip_buffer_removal {*}$::env(ECO_REPAIR_OPTIONS)
    }
    if {[worst_slack -min -scene fast] < $crosstalk_hold_margin} {
      repair_timing -hold -hold_margin $crosstalk_hold_margin {*}$::env(HOLD_OPTIONS)
    }
    legalize_changed $placement
    set changed [changed_nets $placement $nets]
    puts "crosstalk bound: [destroy_wires $changed] wires destroyed of [llength $changed] nets whose pins changed or moved"
    global_route -end_incremental
    route_changed $drc_report $min_routing_layer $max_routing_layer
    release $kept
    check_placement -verbose
    global_connect
    check_supplies {VDD VSS}
  }
  puts "crosstalk bound: still missed after three passes, see make crosstalk-bound"
}

# The bound is met with these margins in ps, since the sign-off's extraction and the project's analysis differ
# from the flow's. On the top of release 1.2's trial layouts the flow read hold under the bound up to 2.8 ps
# better than the analysis (make crosstalk-bound) at the registers of the input ports.
set crosstalk_setup_margin 2.0
set crosstalk_hold_margin 3.0

# Clock nets above the leaves, from the root through the tree's buffers and clock gates to the leaf buffers and
# the partitions' clock pins, run at double spacing, so that no long clock wire lies at minimum spacing beside
# a signal; the crosstalk bound doubles every coupling capacitance, on the clock too. The router keeps wider
# rules on ASAP7 only as tapers (DRT-9973), so the rule widens the spacing alone. The leaf nets, whose load is
# the registers' clock pins, get the same rule where the level asks for it.
proc rule_clock_nets {leaf_spacing} {
  global clock_spacing_rule
  create_ndr -name $clock_spacing_rule -spacing *2
  set trunk 0
  set leaves 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} continue
      set master [[$iterm getInst] getMaster]
      if {![$master isBlock] && ![regexp {^(BUF|ICG)} [$master getName]]} { set leaf 1 }
    }
    if {!$leaf} {
      assign_ndr -ndr $clock_spacing_rule -net [$net getName]
      incr trunk
    } elseif {$leaf_spacing} {
      assign_ndr -ndr $clock_spacing_rule -net [$net getName]
      incr leaves
    }
  }
  puts "clock: $trunk nets above the leaves and $leaves leaf nets at double spacing"
}
set clock_spacing_rule clock_spacing
set clock_leaf_spacing 0

# Global route: capacity kept back on each layer for the detailed router. With the platform's 0.25, and
# with 0.20, one gcell of M2 at the west edge of the SRAM bank stayed over capacity after repair.
set routing_adjustment 0.15

# the fill cells of every row, of each threshold voltage, since a gap between cells of one implant is filled with it
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

proc read_kit_liberty_corners {macros} {
  global platform vt_flavors liberty_families timing_corners
  define_corners {*}[dict keys $timing_corners]
  dict for {corner kit_corner} $timing_corners {
    foreach flavor $vt_flavors {
      foreach family $liberty_families {
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[format $family $flavor $kit_corner]
      }
    }
    foreach macro $macros {
      read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
  }
}

# clock pins of the macros, taken off their nets: a list of {iterm net}
proc detach_macro_clock_pins {macros} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $macros} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getIoType] ne "INPUT"} continue
      if {[[$iterm getMTerm] getName] ni $::macro_clock_pin_names} continue
      lappend detached [list $iterm $net]
      $iterm disconnect
    }
  }
  puts "clock: [llength $detached] macro clock pins taken off their nets"
  return $detached
}

# The register leaves of the tree that grew from a net: nets that drive flip-flop clock pins, reached through
# the tree's buffers only, so that they have the polarity of the net.
proc register_leaves {net} {
  set leaves {}
  set front [list $net]
  set seen {}
  while {[llength $front]} {
    set next {}
    foreach each $front {
      if {[dict exists $seen [$each getName]]} continue
      dict set seen [$each getName] 1
      set drives_flops 0
      foreach iterm [$each getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set master [[$iterm getInst] getMaster]
        set master_name [$master getName]
        if {[string match SDF* $master_name] || [string match DFF* $master_name]} {
          set drives_flops 1
        } elseif {[string match BUF* $master_name]} {
          set output [[$iterm getInst] findITerm Y]
          if {[$output getNet] ne "NULL"} { lappend next [$output getNet] }
        }
      }
      if {$drives_flops} { lappend leaves $each }
    }
    set front $next
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { return [$iterm getInst] }
  }
  return ""
}

# Each macro takes its clock from the tree one level above the register leaf nearest its pin, through a buffer
# of the leaf's own kind placed at the pin. Hung on a leaf itself, the SRAMs in their pin channels loaded a leaf
# 35 to 57 um away and were clocked 170 ps after the registers, which cost hold buffers at all their inputs.
proc attach_macro_clock_pins {detached} {
  set groups {}
  foreach entry $detached {
    lassign $entry iterm net
    set inst [$iterm getInst]
    dict lappend groups [list $inst $net] $iterm
  }
  dict for {key iterms} $groups {
    lassign $key inst net
    set leaves [register_leaves $net]
    if {![llength $leaves]} { error "clock: no register leaf grew from [$net getName]" }
    set box [[lindex $iterms 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach leaf $leaves {
      set driver [net_driver $leaf]
      if {$driver eq ""} continue
      lassign [$driver getLocation] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $driver
        set best_distance $distance
      }
    }
    set parent [[$best findITerm A] getNet]
    set pins {}
    foreach iterm $iterms {
      $iterm connect $parent
      lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
    set dbu [expr {double([[ord::get_db] getDbuPerMicron])}]
    set name [regsub -all {[^A-Za-z0-9]+} [$inst getName] _]
    insert_buffer -buffer_cell [[$best getMaster] getName] -load_pins $pins -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
      -buffer_name clkbuf_macro_$name -net_name clknet_macro_$name
    puts [format "clock: %s takes %s from %s, beside the leaf %s %.1f um away" [$inst getName] \
      [join [lmap iterm $iterms {[$iterm getMTerm] getName}] {, }] [$parent getName] [$best getName] [expr {$best_distance / $dbu}]]
  }
}

# skew, latency and slack at each corner, for the stage's summary
proc report_clock_tree {file} {
  global timing_corners
  set channel [open $file w]
  foreach corner [dict keys $timing_corners] {
    puts $channel "== $corner"
    foreach command [list "report_clock_skew -scenes $corner -digits 1" "report_clock_skew -hold -scenes $corner -digits 1" \
        "report_clock_latency -scenes $corner -digits 1"] {
      with_output_to_variable text { {*}$command }
      puts $channel $text
    }
  }
  close $channel
}

# Slack at each corner, and the clock's arrival at the registers as sign-off's SDC procedure measures it for the port
# budgets (rising-edge registers, macros and clock gates left out): mean insertion delay and spread.
proc corner_figures {channel} {
  global timing_corners
  set arrivals [::clock_arrival::sinks clk]
  foreach corner [dict keys $timing_corners] {
    puts $channel [format "setup_%s_ps %.1f" $corner [worst_slack -max -scene $corner]]
    puts $channel [format "hold_%s_ps %.1f" $corner [worst_slack -min -scene $corner]]
    if {![dict exists $arrivals $corner]} { error "clock: no register arrivals at the $corner corner" }
    set times [dict values [dict get $arrivals $corner]]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $channel [format "clock_latency_%s_ps %.1f" $corner $mean]
    puts $channel [format "clock_spread_%s_ps %.1f" $corner [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
  }
}

# The FF libraries lack a few arcs that their cells' other corners have (STA-1122), of which the timer warns
# once as it first builds its graph. That is done before the constraints are read, so that the strict reading
# counts only warnings of the constraints; the log keeps the others.
proc build_timing_graph {} {
  with_output_to_variable text { report_worst_slack -max }
  puts $text
}

# A global route whose congestion table ends with overflow stops the stage: the router does not, and the
# detailed router would leave the overflow as violations. Returns the table's total.
proc global_route_without_overflow {report} {
  utl::teeStringBegin
  set failed [catch {global_route -congestion_report_file $report -verbose} message]
  set output [utl::teeStringEnd]
  if {$failed} { error "global route: $message" }
  set totals [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $output]
  if {![llength $totals]} { error "global route: no congestion table in its output" }
  set overflow [lindex $totals end]
  if {$overflow > 0} { error "global route: overflow $overflow, see $report" }
  puts "check: global route without overflow"
  return $overflow
}

# Parasitics of the routed wires for both corners: the kit has one set of extraction rules, and each corner
# reads the file, since one reading left fast-corner hold off sign-off's.
proc extract_for_timing {spef} {
  global platform timing_corners
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  foreach corner [dict keys $timing_corners] {
    read_spef -corner $corner $spef
  }
}
