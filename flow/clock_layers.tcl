# Clock trunk layers, restored in each antenna round of the ECO stages
# (eco_antenna.tcl), and SRAM nets with a detour, routed again there.
#
# The tree is balanced with its trunk nets on met3 and met4, the layers
# that route_layers.tcl gives clock nets. The rerouting of the ECO stages
# and of the antenna repair still put some trunk nets on met1 and met2: on
# the clean run at 9f88bbd, tap_gather_7_far ran 1,085 um on met2 and
# 424 um on met1 after the first ECO route and 1,058 um on met2 and 698 um
# on met1 with an antenna diode after the last antenna round, and
# tap_gather_5_far came out of the antenna repair of global routing with
# 1,019 um on met2 and 36 diodes. Those 102 registers were clocked about
# 1 ns after the rest at the slow corner.
#
# Here a trunk net is a clock net that drives no register, latch, clock gate
# or macro, only buffers, inverters and muxes of the tree. A trunk net with
# over 300 um on met1 and met2 together, or without its wires after the
# antenna repair, loses its wires and is routed again, alone: a global route
# of only those nets (grt::add_net_to_route) with met3 and met4 as the only
# layers, then detailed routing on those guides. The nets keep their antenna
# diodes. Tried on the final layout of the clean run at 9f88bbd (one round
# of eco_antenna.tcl, 12 threads, 5.7 minutes): 29 trunk nets routed again,
# tap_gather_7_far from 1,058 um of met2 and 698 um of met1 to 27 um of
# met2 and 2,233 um of met3 and met4, tap_gather_5_far from 987 um of met2
# to 23 um, no router violations, one net over the antenna ratio (a signal
# net, as before). Three other ways failed there. With the diodes taken
# off as well (613 on 71 trunk nets) and an incremental global route, the
# nets went to met3 and met4, but 28 of them broke the antenna rule there,
# nearly all at the small input of a tap's delay cell. With the diodes kept,
# the incremental route did not route the nets again (the driver pin was
# disconnected and connected again to mark them), and tap_gather_7_far kept
# 1,746 um on met1 and met2; a full global route with the clock layers set
# left it 1,012 um there (runs/closure.rst). The antenna sessions read
# no timing data (GRT-0300), so the global router may not know these nets
# as clock nets there; why the first ECO route, in a session with timing,
# also moved tap_gather_7_far down is not known.

proc net_layer_lengths {net dbu} {
  set lengths [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last ""
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set last ""
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne ""} {
        set length [expr {(abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])) / double($dbu)}]
        dict incr lengths [[$decoder getLayer] getName] [expr {round($length)}]
      }
      set last $point
    }
  }
  return $lengths
}

proc clock_trunk_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set trunk 1
    set driven 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driven 1
      } elseif {[$iterm getIoType] eq "INPUT" && ([$master isSequential] || [$master isBlock])} {
        set trunk 0
        break
      }
    }
    if {$trunk && $driven} {
      lappend nets $net
    }
  }
  return $nets
}

# SRAM nets with a detour: a signal net on a macro pin whose routed length
# is over twice its bounding box and 100 um more. On pilot 99dc1fe two such
# nets lay in the crowded band above W2 and W3: W3 dout0[15], 394 um of
# wire to a load 20 um away (99.46 fF against the pin's 27.56 fF limit),
# and the net on W3 din0[5], 638 um against a box of 109 um (0.959 ns of
# slew at the pin). Both detours date from the first detailed route, and
# the design repair of the ECO stages, which buffers on the placement's
# Steiner tree, left them. They are routed again with the trunk nets.
proc net_box_um {net dbu} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc macro_detour_nets {block dbu} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
      continue
    }
    set macro 0
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set macro 1
        break
      }
    }
    if {!$macro} {
      continue
    }
    set box [net_box_um $net $dbu]
    set length 0
    dict for {layer value} [net_layer_lengths $net $dbu] {
      incr length $value
    }
    if {$length > 2 * $box + 100} {
      lappend nets [list $net $box $length]
    }
  }
  return $nets
}

# returns the number of nets routed again
proc restore_clock_trunk_layers {label} {
  global block dbu top_signal_layer
  set limit 300
  set restore {}
  set trunks 0
  foreach net [clock_trunk_nets $block] {
    incr trunks
    set lengths [net_layer_lengths $net $dbu]
    set low 0
    foreach layer {met1 met2} {
      if {[dict exists $lengths $layer]} {
        incr low [dict get $lengths $layer]
      }
    }
    set diodes {}
    foreach iterm [$net getITerms] {
      if {[string match *diode* [[[$iterm getInst] getMaster] getName]]} {
        lappend diodes [$iterm getInst]
      }
    }
    if {[$net getWire] eq "NULL" || $low > $limit} {
      lappend restore [list $net $low $diodes]
    }
  }
  puts "figure clock_trunk_nets $label $trunks, to route again [llength $restore]"
  set detours [macro_detour_nets $block $dbu]
  puts "figure macro_net_detours $label [llength $detours]"
  if {[llength $restore] == 0 && [llength $detours] == 0} {
    return 0
  }
  foreach entry $restore {
    lassign $entry net low diodes
    puts "figure clock_trunk_restored $label [$net getName] met1_met2_um $low diodes [llength $diodes] wire [expr {[$net getWire] ne "NULL"}]"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    grt::add_net_to_route $net
  }
  foreach entry $detours {
    lassign $entry net box length
    puts [format "figure macro_net_detour %s %s box_um %.0f wire_um %d" $label [$net getName] $box $length]
    odb::dbWire_destroy [$net getWire]
    grt::add_net_to_route $net
  }
  set_routing_layers -signal met3-$top_signal_layer -clock met3-$top_signal_layer
  global_route -allow_congestion -congestion_report_file $::env(RUN_DIR)/congestion_clock_layers.rpt
  source [file join $::clock_layers_dir route_layers.tcl]
  return [expr {[llength $restore] + [llength $detours]}]
}
set clock_layers_dir [file dirname [info script]]

# Trunk nets on met1 and met2 already in global routing. The global route
# of 5_1_global_route gives some trunk nets guides on met1 and met2, and
# its antenna repair more: on the 4_2 database of "closure cc29778", 17
# trunk nets had over 300 um of met1 and met2 guides after the route and 24
# after the antenna repair, and on "closure e035752" such runs
# (tap_always_on_4_near: 758 um of met1 and 557 um of met2 after detailed
# routing) put four taps 0.5 to 1.4 ns after their placement estimate on
# the routed layout, which then set the ECO's balance target. Others take a
# detour on met3 and met4 in the crowded column gap below the root
# (tap_gather_7_near: 2,518 um of guides for a box of 583 um). Each trunk
# net whose guides longer than 20 um (pin access is shorter) add up to over
# 100 um on met1 and met2, and each trunk net with a single load (diodes
# aside) whose guides add up to over twice its box and 100 um, is routed
# again here, alone, on met3 and met4, before detailed routing. Routed
# alone after the rest, tap_gather_7_near took 600 um of guides.
proc trunk_low_guides {net dbu} {
  set low 0.0
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getName] ni {met1 met2}} {
      continue
    }
    set box [$guide getBox]
    set length [expr {max([$box xMax] - [$box xMin], [$box yMax] - [$box yMin]) / double($dbu)}]
    if {$length > 20} {
      set low [expr {$low + $length}]
    }
  }
  return $low
}

proc trunk_guide_length {net dbu} {
  set total 0.0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set length [expr {max([$box xMax] - [$box xMin], [$box yMax] - [$box yMin]) / double($dbu)}]
    if {$length > 20} {
      set total [expr {$total + $length}]
    }
  }
  return $total
}

proc restore_clock_trunk_guides {label} {
  global block dbu top_signal_layer
  set nets {}
  foreach net [clock_trunk_nets $block] {
    set low [trunk_low_guides $net $dbu]
    set total [trunk_guide_length $net $dbu]
    set box [net_box_um $net $dbu]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![string match *diode* [[[$iterm getInst] getMaster] getName]]} {
        incr loads
      }
    }
    if {$low > 100 || ($loads == 1 && $total > 2 * $box + 100)} {
      lappend nets $net
      puts [format "figure clock_trunk_guides_rerouted %s %s met1_met2_um %.0f guides_um %.0f box_um %.0f" $label [$net getName] $low $total $box]
    }
  }
  puts "figure clock_trunk_guides_rerouted $label [llength $nets] nets"
  if {[llength $nets] == 0} {
    return 0
  }
  foreach net $nets {
    grt::add_net_to_route $net
  }
  set_routing_layers -signal met3-$top_signal_layer -clock met3-$top_signal_layer
  global_route -allow_congestion -congestion_report_file $::env(RUN_DIR)/congestion_clock_guides.rpt
  source [file join $::clock_layers_dir route_layers.tcl]
  foreach net $nets {
    puts [format "figure clock_trunk_guides_after %s %s met1_met2_um %.0f guides_um %.0f" $label [$net getName] \
      [trunk_low_guides $net $dbu] [trunk_guide_length $net $dbu]]
  }
  return [llength $nets]
}
