# usage: INPUT=db CORNER=ss_100C_1v60 MODE=func SPEF=file
#   openroad -exit -no_init scripts/gate_enables.tcl
# A routed database needs the SPEF of its corner. The exit status is 1 on any
# miss and 2 on an unreadable input. DEPTH_MAX and GATE_COUNT override the
# limits for a trial.

proc target {name value} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $value
}

set corner [target CORNER ss_100C_1v60]
set mode [target MODE func]
set depth_max [target DEPTH_MAX 6]
set gate_count [target GATE_COUNT 4]

if {$mode eq "func"} {
  set sdc [target FUNC_SDC ""]
} elseif {$mode eq "shift"} {
  set sdc [target SHIFT_SDC [file normalize [file join [file dirname [info script]] .. constraints rich_pid.shift.sdc]]]
} else {
  puts "FAIL input: MODE $mode is neither func nor shift"
  exit 2
}

set platform $::env(PLATFORM_DIR)

# inputs
if {[catch {
  read_lef $platform/lef/sky130_fd_sc_hd.tlef
  read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
  read_lef $::env(SRAM_LEF)
  read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
  read_liberty $::env(SRAM_LIB)
  read_db $::env(INPUT)
  set ::clock_tree_built 1
  read_sdc $sdc
  source $platform/setRC.tcl
} message]} {
  puts "FAIL input: $message"
  exit 2
}
set block [ord::get_db_block]

# parasitics
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set unannotated {}
if {[info exists ::env(SPEF)]} {
  if {[catch {read_spef $::env(SPEF)} message]} {
    puts "FAIL input: $message"
    exit 2
  }
  with_output_to_variable report {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found \d+ unannotated} $report]} {
    puts "FAIL input: no annotation summary after reading $::env(SPEF)"
    exit 2
  }
  foreach line [split $report \n] {
    if {[regexp {^\s*(\S+/\S+)$} $line -> name]} {
      dict set unannotated [string map {\\ {}} $name] 1
    }
  }
  set parasitics [file tail $::env(SPEF)]
} elseif {$routed} {
  puts "FAIL input: routed database without SPEF"
  exit 2
} else {
  estimate_parasitics -placement
  set parasitics placement
}
puts "figure corner $corner"
puts "figure mode $mode"
puts "figure parasitics $parasitics"

set failures 0

proc check {name value relation limit} {
  global failures
  if {![string is integer -strict $value] && [string is double -strict $value]} {
    set value [format %.3f $value]
  }
  puts "figure $name $value"
  if {[expr "$value $relation $limit"]} {
    puts "PASS $name $value $relation $limit"
  } else {
    puts "FAIL $name $value not $relation $limit"
    incr failures
  }
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return "port [$bterm getName]"
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# Walks the enable back to its starts and returns each as kind, name and the
# cells between it and the gate. Only a register start is registered state.
proc enable_cone {iterm cells} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return [list [list unconnected [pin_name $iterm] $cells]]
  }
  set source [driver $net]
  if {$source eq ""} {
    return [list [list undriven [$net getName] $cells]]
  }
  if {[string match "port *" $source]} {
    return [list [list port [lindex $source 1] $cells]]
  }
  set inst [$source getInst]
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} {
    return [list [list register [pin_name $source] $cells]]
  }
  if {[llength $cells] > 50} {
    return [list [list loop [$inst getName] $cells]]
  }
  set inputs [signal_inputs $inst]
  if {[llength $inputs] == 0} {
    return [list [list constant [$master getName] $cells]]
  }
  set starts {}
  foreach input $inputs {
    lappend starts {*}[enable_cone $input [concat $cells [list [$inst getName]]]]
  }
  return $starts
}

# Follows a pin back through buffers and inverters to its port or cell.
proc pin_source {iterm} {
  set stages 0
  while {1} {
    set source [driver [$iterm getNet]]
    if {$source eq "" || [string match "port *" $source]} {
      return [list $source $stages]
    }
    set inst [$source getInst]
    set inputs [signal_inputs $inst]
    if {[llength $inputs] != 1 || [[$inst getMaster] isSequential]} {
      return [list [pin_name $source] $stages]
    }
    set iterm [lindex $inputs 0]
    incr stages
  }
}

# regional gates
set gates {}
set other_gates 0
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__*dlclkp* [[$inst getMaster] getName]]} {
    continue
  }
  if {[regexp {u_clocks[./]u_gate_(\w+)[./]u_cell$} [$inst getName] -> region]} {
    dict set gates $region $inst
  } else {
    incr other_gates
  }
}
puts "figure other_clock_gates $other_gates"
check regional_gates [dict size $gates] == $gate_count

foreach region [lsort [dict keys $gates]] {
  set gate [dict get $gates $region]
  set enable [$gate findITerm GATE]
  puts "figure gate_${region}_cell [$gate getName] [[$gate getMaster] getName]"

  # enable cone
  set depth 0
  set registered 1
  set launches {}
  set cone [enable_cone $enable {}]
  foreach start $cone {
    lassign $start kind launch cells
    lappend launches $launch
    set depth [expr {max($depth, [llength $cells])}]
    if {$kind ne "register"} {
      set registered 0
    }
    puts "figure gate_${region}_cone $kind $launch [llength $cells] [join $cells { }]"
  }
  set launches [lsort -unique $launches]
  puts "figure gate_${region}_launch [join $launches { }]"
  check gate_${region}_launch_registered $registered == 1
  check gate_${region}_depth $depth <= $depth_max

  # parasitics on the enable and the gate clock
  if {$parasitics ne "placement"} {
    set drivers {}
    foreach pin [list [$gate findITerm CLK] $enable] {
      set source [driver [$pin getNet]]
      if {$source ne "" && ![string match "port *" $source]} {
        dict set drivers [string map {\\ {}} [pin_name $source]] 1
      }
    }
    foreach start $cone {
      foreach name [lindex $start 2] {
        foreach output [[$block findInst $name] getITerms] {
          if {[$output isOutputSignal]} {
            dict set drivers [string map {\\ {}} [pin_name $output]] 1
          }
        }
      }
    }
    set missing [lmap name [dict keys $drivers] {expr {[dict exists $unannotated $name] ? $name : [continue]}}]
    if {[llength $missing] > 0} {
      puts "FAIL input: drivers on the enable or clock of $region without parasitics: [join $missing { }]"
      exit 2
    }
  }

  # gating check
  set enable_pin [get_pins [pin_name $enable]]
  foreach {delay role} {max setup min hold} {
    set ends [find_timing_paths -to $enable_pin -path_delay $delay]
    if {[llength $ends] != 1 || ![$ends is_check]} {
      puts "figure gate_${region}_${role}_slack_ns none"
      puts "FAIL gate_${region}_${role}_slack_ns no clock gating check at [pin_name $enable]"
      incr failures
      continue
    }
    set start [get_full_name [get_property $ends startpoint]]
    set clock [get_name [get_property $ends endpoint_clock]]
    set slack [get_property $ends slack]
    puts "figure gate_${region}_${role}_path $start to [pin_name $enable] by $clock, [$ends check_role]"
    set timed {}
    foreach point [get_property $ends points] {
      set pin [get_property $point pin]
      if {![catch {get_cells -of_objects $pin} cell] && [llength $cell] == 1} {
        lappend timed [get_full_name $cell]
      }
    }
    puts "figure gate_${region}_${role}_path_cells [expr {[llength [lsort -unique $timed]] - 2}]"
    report_checks -to $enable_pin -path_delay $delay -format full_clock_expanded -fields {slew cap fanout}
    if {$mode eq "func"} {
      check gate_${region}_${role}_slack_ns $slack >= 0
    } else {
      puts [format "figure gate_%s_%s_slack_ns %.3f" $region $role $slack]
    }
  }
  set launch_clock [get_pins -quiet [string map {/Q /CLK} [lindex $launches 0]]]
  if {[llength $launch_clock] == 1} {
    puts [format "figure gate_%s_launch_clock_late_ns %.3f" $region [get_property $launch_clock arrival_max_rise]]
  }
  puts [format "figure gate_%s_capture_clock_early_ns %.3f" $region [get_property [get_pins [pin_name [$gate findITerm CLK]]] arrival_min_rise]]

  # test enable and gated clock
  set test_enable [$gate findITerm SCE]
  set value [sta::pin_sim_logic_value [get_pins [pin_name $test_enable]]]
  lassign [pin_source $test_enable] source stages
  puts "figure gate_${region}_test_enable_source $source through $stages buffers"
  set gated [get_pins [pin_name [$gate findITerm GCLK]]]
  set clocks [lsort [lmap clock [get_property $gated clocks] {get_name $clock}]]
  set rise [get_property $gated arrival_max_rise]
  set fall [get_property $gated arrival_max_fall]
  set toggles [expr {[string is double -strict $rise] && [string is double -strict $fall] && abs($rise) < 1e6 && abs($fall) < 1e6}]
  if {$toggles} {
    puts [format "figure gate_%s_gated_clock %s rise %.3f fall %.3f" $region [join $clocks ,] $rise $fall]
  } else {
    puts "figure gate_${region}_gated_clock [join $clocks ,] without both edges"
  }
  puts "figure gate_${region}_test_enable $value"
  if {$mode eq "shift"} {
    check gate_${region}_test_enable_high [expr {$value eq "1"}] == 1
    set toggles [expr {$toggles && $clocks eq "scan_clk"}]
    check gate_${region}_gated_clock_scan_clk $toggles == 1
  }
}

if {$failures > 0} {
  puts "gate enables at $corner in $mode: $failures checks missed"
  exit 1
}
puts "gate enables at $corner in $mode: every check met"
