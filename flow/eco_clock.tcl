# Clock work of the ECO stage, on the extracted parasitics of the routed
# tree: leaf sizes for the clock pin slew, the delay cell of each clk_core
# tap chosen again, and delay cells on the scan clock inputs of the clk_reg
# and clk_hit muxes. Sourced by eco.tcl with both corners loaded and an
# incremental global route open; arrival_max_rise is the slow corner's.

proc eco_pin {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# register and SRAM clock pins below a net, through buffers, inverters and
# clock gates
proc eco_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match *sdlclkp* [$master getName]]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend nets [[$inst findITerm GCLK] getNet]
        }
      } elseif {[$master isBlock] || [$master isSequential]} {
        lappend sinks $iterm
      } else {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $sinks
}

proc eco_arrivals {sinks} {
  return [lmap iterm $sinks {get_property [get_pins [eco_pin $iterm]] arrival_max_rise}]
}

proc eco_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc eco_latest {sinks} {
  return [tcl::mathfunc::max {*}[eco_arrivals $sinks]]
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# leaf sizes
# Sign-off limits the slew at every clock pin to 150 ps at the typical
# corner. The slow corner, which this session times, is about 1.75 times
# slower there (the tree's mean arrival, 3.21 against 1.82 ns), so a leaf
# whose pins see more than 0.23 ns at the slow corner takes the next size.
set leaf_steps {
  sky130_fd_sc_hd__clkinv_1 sky130_fd_sc_hd__clkinv_2
  sky130_fd_sc_hd__clkinv_2 sky130_fd_sc_hd__clkinv_4
  sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8
  sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16
  sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2
  sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4
  sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8
  sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
}
set leaf_slew_max 0.23
proc eco_leaf_sizes {label} {
  global block leaf_steps leaf_slew_max
  set resized_leaves 0
  for {set round 0} {$round < 2} {incr round} {
    set resized 0
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {![dict exists $leaf_steps $master]} {
        continue
      }
      set output NULL
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set output [$iterm getNet]
        }
      }
      if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
        continue
      }
      set worst 0.0
      foreach iterm [$output getITerms] {
        set load [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && ([$load isSequential] || [$load isBlock])} {
          set slew [get_property [get_pins [eco_pin $iterm]] slew_max]
          set worst [expr {max($worst, $slew)}]
        }
      }
      if {$worst > $leaf_slew_max} {
        replace_cell [$inst getName] [dict get $leaf_steps $master]
        incr resized
      }
    }
    puts "figure eco_leaf_round $label $round resized $resized"
    incr resized_leaves $resized
    if {$resized == 0} {
      break
    }
  }
  puts "figure eco_leaves_resized $label $resized_leaves"
}
# before the taps are timed, so that they are balanced on the final leaves
eco_leaf_sizes before_taps

# tap delays
# The trims of cts.tcl (a clkinv_8 as tap or far inverter) stay. Undoing
# them before the trials (7a7992a, f58774c) took the ECO's estimate of the
# latest tap from 3.724 to 3.542 ns, but on "pilot f58774c" sign-off's
# parasitics put the clk_core insertion at 3.813 ns late and the derated
# skew at 0.841 ns, against 3.761 and 0.723 ns on "closure 09522f6": the
# taps that lost or gained a delay cell on a long input run came up to
# 0.44 ns after their estimate (tap_gather_7, its clkbuf_16 taken out),
# since the run's extracted network has no node for the new pin and the
# slow edge at its end is not seen. The median error of the other taps was
# 12 ps.
# cts.tcl gave each early tap one delay cell ahead of its tap inverter,
# chosen on placement estimates. On the extracted runs two taps came 0.3 to
# 0.5 ns late and others early, so the delay of every tap is chosen again:
# no cell, or one of the candidates, each tried in place. The target is the
# latest arrival that any tap reaches at its fastest, and each tap then takes
# the choice that comes nearest to it without passing it by more than 5 ps.
# Taps with an inverter pair as their delay keep it and may add a cell.
set tap_cells {
  sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4
  sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkdlybuf4s18_2 sky130_fd_sc_hd__clkdlybuf4s15_2
  sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkdlybuf4s18_1
  sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s50_2 sky130_fd_sc_hd__clkdlybuf4s50_1
}

# the single delay cell ahead of a tap inverter, or NULL
proc tap_pad {tap} {
  set pad [eco_driver [[$tap findITerm A] getNet]]
  if {$pad ne "NULL" && [regexp {_delay[0-9]*$} [$pad getName]] && ![regexp {_delay_[0-9]+$} [$pad getName]]} {
    return $pad
  }
  return NULL
}

proc tap_pad_remove {tap} {
  global block
  set pad [tap_pad $tap]
  set input [[$pad findITerm A] getNet]
  set output [[$pad findITerm X] getNet]
  [$tap findITerm A] disconnect
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $output
  [$tap findITerm A] connect $input
}

proc tap_pad_add {tap master} {
  global block
  set name [$tap getName]_delay
  set pad [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $pad setLocation {*}[$tap getLocation]
  $pad setPlacementStatus PLACED
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  set input [[$tap findITerm A] getNet]
  [$tap findITerm A] disconnect
  [$pad findITerm A] connect $input
  [$pad findITerm X] connect $output
  [$tap findITerm A] connect $output
  return $pad
}

# Antenna: the run that reaches a tap's delay cell ends at the cell's input
# gate. The kit's side-area rule for met1 to met4 allows 400 times the gate
# area without a diode and at most 11,600 times with one; on pilot
# 99dc1fe two trunk nets broke it at a delay cell's small input, with 26
# and 22 diodes on the net (tap_gather_5_far_net, 1,278 um of met4 into a
# clkbuf_2: 9,629.60 against 8,929.24; tap_always_on_1_far_net, 1,217 um
# of met4 into a clkbuf_1: 9,971.38 against 8,233.72), and a further round
# of diodes left the first at 11,028.51 against 10,841.92. A cell is
# therefore a choice only where its input gate keeps the partial side-area
# ratio of each layer of the run at most 8,000: twice the layer's
# thickness times its length, over the gate area. Gate areas are the
# ANTENNAGATEAREA of pin A in the kit's cell LEF, thicknesses those of its
# technology LEF.
set pad_gate_area {
  sky130_fd_sc_hd__clkbuf_1 0.1965 sky130_fd_sc_hd__clkbuf_2 0.213
  sky130_fd_sc_hd__clkbuf_4 0.213 sky130_fd_sc_hd__clkbuf_8 0.426
  sky130_fd_sc_hd__clkbuf_16 0.852 sky130_fd_sc_hd__clkdlybuf4s15_1 0.213
  sky130_fd_sc_hd__clkdlybuf4s15_2 0.213 sky130_fd_sc_hd__clkdlybuf4s18_1 0.213
  sky130_fd_sc_hd__clkdlybuf4s18_2 0.213 sky130_fd_sc_hd__clkdlybuf4s25_1 0.213
  sky130_fd_sc_hd__clkdlybuf4s25_2 0.213 sky130_fd_sc_hd__clkdlybuf4s50_1 0.213
  sky130_fd_sc_hd__clkdlybuf4s50_2 0.213
}
set layer_thickness {met1 0.35 met2 0.35 met3 0.8 met4 0.8}
set pad_side_ratio_max 8000.0
source [file join [file dirname [info script]] clock_layers.tcl]

# the largest partial side-area ratio that a gate of the given area would
# see at the end of net
proc pad_side_ratio {net gate_area} {
  global dbu layer_thickness
  set worst 0.0
  dict for {layer length} [net_layer_lengths $net $dbu] {
    if {[dict exists $layer_thickness $layer]} {
      set worst [expr {max($worst, 2.0 * [dict get $layer_thickness $layer] * $length / $gate_area)}]
    }
  }
  return $worst
}

# The first ECO stage chooses each tap's delay cell; the last one adds
# trim cells behind it (eco_trim.tcl, tap_trim_only).
if {![info exists tap_trim_only] || !$tap_trim_only} {
  set tap_trials [dict create]
  set tap_all_trials [dict create]
  set tap_sinks [dict create]
  set tap_start [dict create]
  set pads_barred 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^tap_[a-z_]+_[0-9]+(_split)?$} $name]} {
      continue
    }
    set sinks [eco_sinks [[$inst findITerm Y] getNet]]
    dict set tap_sinks $name $sinks
    set pad [tap_pad $inst]
    set original [expr {$pad eq "NULL" ? "none" : [[$pad getMaster] getName]}]
    set run [expr {$pad eq "NULL" ? [[$inst findITerm A] getNet] : [[$pad findITerm A] getNet]}]
    dict set tap_start $name [list $original [eco_latest $sinks]]
    set trials [dict create]
    if {$pad eq "NULL"} {
      # tried with a cell added for the trials and taken out again
      dict set trials none [eco_latest $sinks]
      set pad [tap_pad_add $inst sky130_fd_sc_hd__clkbuf_16]
      foreach cell $tap_cells {
        replace_cell [$pad getName] $cell
        dict set trials $cell [eco_latest $sinks]
      }
      tap_pad_remove $inst
    } else {
      # no cell is estimated from the clkbuf_16 and its own stage delay, so
      # that a tap that keeps its cell keeps its routes
      foreach cell $tap_cells {
        replace_cell [$pad getName] $cell
        dict set trials $cell [eco_latest $sinks]
      }
      replace_cell [$pad getName] sky130_fd_sc_hd__clkbuf_16
      set stage [expr {[get_property [get_pins [$pad getName]/X] arrival_max_rise] -
                       [get_property [get_pins [$pad getName]/A] arrival_max_rise]}]
      dict set trials none [expr {[dict get $trials sky130_fd_sc_hd__clkbuf_16] - $stage}]
      replace_cell [$pad getName] $original
    }
    # choices whose input gate the run would overload
    dict set tap_all_trials $name $trials
    foreach cell $tap_cells {
      if {![dict exists $trials $cell]} {
        continue
      }
      set ratio [pad_side_ratio $run [dict get $pad_gate_area $cell]]
      if {$ratio > $pad_side_ratio_max} {
        dict unset trials $cell
        incr pads_barred
        puts [format "tap %s bars %s: side-area ratio %.0f on %s" $name $cell $ratio [$run getName]]
      }
    }
    # a tap whose every cell is barred keeps its choices
    if {[dict size $trials] == 0} {
      set trials [dict get $tap_all_trials $name]
      puts "tap $name: every choice barred, choices kept"
    }
    dict set tap_trials $name $trials
  }
  puts "figure eco_tap_choices_barred_by_antenna $pads_barred"
  set before_latest [tcl::mathfunc::max {*}[lmap {name start} $tap_start {lindex $start 1}]]
  set tap_target [tcl::mathfunc::max {*}[lmap {name trials} $tap_trials {tcl::mathfunc::min {*}[dict values $trials]}]]
  # A tap whose allowed choices all leave it more than 0.3 ns before the
  # target gets its barred choices back, and the antenna rounds give its run
  # diodes. (tap_gather_5, whose run a second round did not bring within the
  # ratio, reaches to within 0.23 ns with a clkbuf_8 and stays barred.) On "pilot 2421ea4" the barred tap_always_on_1 took a clkbuf_8 and
  # came 0.66 ns early (estimate), and sign-off failed the port skew of
  # clk_core (u_regs/bus_wdata[7] at 2.876 ns against a mean of 3.463 ns) with
  # a derated skew of 1.046 ns; a second antenna round had brought that same
  # run within the ratio on "pilot 99dc1fe" (runs/closure.rst).
  set unbarred 0
  dict for {name trials} $tap_trials {
    set reach -1.0
    dict for {choice arrival} $trials {
      if {$arrival <= $tap_target + 0.005 && $arrival > $reach} {
        set reach $arrival
      }
    }
    if {$tap_target - $reach > 0.3 && [dict size $trials] < [dict size [dict get $tap_all_trials $name]]} {
      dict set tap_trials $name [dict get $tap_all_trials $name]
      incr unbarred
      puts [format "tap %s unbarred: its allowed choices reach %.3f ns against %.3f ns" $name $reach $tap_target]
    }
  }
  puts "figure eco_taps_unbarred $unbarred"
  puts [format "figure eco_taps %d, latest before %.3f ns, target %.3f ns (slow corner, derated)" \
    [dict size $tap_trials] $before_latest $tap_target]
  set retimed 0
  dict for {name trials} $tap_trials {
    set best ""
    set best_arrival -1.0
    dict for {choice arrival} $trials {
      if {$arrival <= $tap_target + 0.005 && $arrival > $best_arrival} {
        set best $choice
        set best_arrival $arrival
      }
    }
    set tap [$block findInst $name]
    lassign [dict get $tap_start $name] original start
    if {$best ne $original} {
      if {$original eq "none"} {
        tap_pad_add $tap $best
      } elseif {$best eq "none"} {
        tap_pad_remove $tap
      } else {
        replace_cell [[tap_pad $tap] getName] $best
      }
    }
    if {$best ne $original} {
      incr retimed
    }
    puts [format "tap %s delay %s -> %s, latest %.3f -> %.3f ns" $name $original $best $start $best_arrival]
  }
  set after [concat {*}[lmap {name sinks} $tap_sinks {eco_arrivals $sinks}]]
  puts [format "figure eco_taps_retimed %d, clk_core tap sinks %.3f to %.3f ns" $retimed \
    [tcl::mathfunc::min {*}$after] [tcl::mathfunc::max {*}$after]]
} else {
  source [file join [file dirname [info script]] eco_trim.tcl]
}

# leaves again
# A tap whose delay cell changes drives its leaves with another edge. On
# "pilot 7a8f183", whose leaves were sized before the taps only, a clkinv_4
# leaf of 19 registers below the trimmed tap_output_1 gave 158.94 ps at its
# clock pins at the typical corner, against sign-off's 150 ps.
eco_leaf_sizes after_taps

# clk_hit branch delays
# cts.tcl delays each early branch of the hit mux output by one cell
# (clk_hit_delay), chosen on placement estimates. On "closure 09522f6" the
# extracted tree spread from 2.344 ns (the register branch behind its
# clkbuf_2) to 2.803 ns (FIFO entry flops of u_ingest1) at the slow corner,
# 0.636 ns derated against 0.5 ns. Each such cell is chosen again here
# among the tap delay cells, by swap alone, whose estimate keeps the
# extracted network: the one that leaves the smallest spread of late
# arrivals over all clk_hit sinks.
set hit_mux_cell ""
foreach inst [$block getInsts] {
  if {[regexp {u_clocks[./]u_hit_mux[./]u_cell$} [$inst getName]]} {
    set hit_mux_cell $inst
  }
}
set hit_sinks [eco_sinks [[$hit_mux_cell findITerm X] getNet]]
proc hit_spread {sinks} {
  set values [eco_arrivals $sinks]
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}
foreach inst [$block getInsts] {
  if {![regexp {^clk_hit_delay[0-9]*$} [$inst getName]]} {
    continue
  }
  set original [[$inst getMaster] getName]
  set start [hit_spread $hit_sinks]
  set best $original
  set best_spread $start
  foreach cell $tap_cells {
    replace_cell [$inst getName] $cell
    set spread [hit_spread $hit_sinks]
    if {$spread < $best_spread - 0.001} {
      set best $cell
      set best_spread $spread
    }
  }
  replace_cell [$inst getName] $best
  puts [format "figure eco_hit_delay %s %s -> %s, clk_hit spread %.3f -> %.3f ns (slow corner, derated)" \
    [$inst getName] $original $best $start $best_spread]
}

# scan clock delays
# In shift mode scan_clk reaches the clk_reg tree about 2.1 ns and the
# clk_hit tree about 0.6 ns before the clk_core tree at the slow corner, so
# the request registers' hold to their core copies and the port skew of
# scan_clk failed. Delay cells on each mux's scan input, which only shift
# mode uses, bring the mean arrival of each tree to that of clk_core; the
# functional clocks keep their trees as they are. The clk_hit tree stops
# 0.5 ns short of that mean: brought to within 0.05 ns of it, the hold of
# the hit inputs (input delay 0 at the mean arrival) failed by up to
# 0.31 ns at the slow corner.
set mux [dict create]
foreach inst [$block getInsts] {
  if {[regexp {u_clocks[./]u_(core|hit|reg)_mux[./]u_cell$} [$inst getName] -> domain]} {
    dict set mux $domain $inst
  }
}
unset_case_analysis [get_ports {scan_mode scan_en}]
set_case_analysis 1 [get_ports {scan_mode scan_en}]
create_clock -name eco_scan_probe -period 40.0 [get_ports scan_clk]
set_propagated_clock [get_clocks eco_scan_probe]
set scan_sinks [dict create]
foreach domain {core hit reg} {
  dict set scan_sinks $domain [eco_sinks [[[dict get $mux $domain] findITerm X] getNet]]
}
set scan_target [eco_mean [eco_arrivals [dict get $scan_sinks core]]]
set scan_cells {
  sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkdlybuf4s18_2
  sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkbuf_1
  sky130_fd_sc_hd__clkdlybuf4s18_1 sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s50_2
  sky130_fd_sc_hd__clkdlybuf4s50_1
}
set scan_early {hit 0.5 reg 0.0}
set core_mean $scan_target
foreach domain {hit reg} {
  set scan_target [expr {$core_mean - [dict get $scan_early $domain]}]
  set inst [dict get $mux $domain]
  set pin "[$inst getName]/A1"
  set box [$inst getBBox]
  set point [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  set sinks [dict get $scan_sinks $domain]
  set start [eco_mean [eco_arrivals $sinks]]
  set stage 0
  while {$stage < 8} {
    set gap [expr {$scan_target - [eco_mean [eco_arrivals $sinks]]}]
    if {$gap < 0.05} {
      break
    }
    set name scan_delay_${domain}_$stage
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkdlybuf4s50_2 \
      -net [[[$inst findITerm A1] getNet] getName] -load_pins [get_pins $pin] \
      -location $point -buffer_name $name
    set added [eco_driver [[$inst findITerm A1] getNet]]
    [[$added findITerm X] getNet] setSigType CLOCK
    incr stage
    if {[eco_mean [eco_arrivals $sinks]] > $scan_target} {
      # the last cell is chosen among the smaller delays
      set best sky130_fd_sc_hd__clkdlybuf4s50_2
      set best_error [expr {abs([eco_mean [eco_arrivals $sinks]] - $scan_target)}]
      foreach cell $scan_cells {
        replace_cell [$added getName] $cell
        set error [expr {abs([eco_mean [eco_arrivals $sinks]] - $scan_target)}]
        if {$error < $best_error} {
          set best $cell
          set best_error $error
        }
      }
      replace_cell [$added getName] $best
      break
    }
  }
  puts [format "figure eco_scan_delay %s %d cells, mean arrival %.3f to %.3f ns, target %.3f ns, clk_core %.3f ns" \
    $domain $stage $start [eco_mean [eco_arrivals $sinks]] $scan_target $core_mean]
}
delete_clock [get_clocks eco_scan_probe]
unset_case_analysis [get_ports {scan_mode scan_en}]
set_case_analysis 0 [get_ports {scan_mode scan_en}]
