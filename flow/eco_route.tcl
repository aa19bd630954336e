# Routing steps of the ECO stages, sourced by eco.tcl, eco_final.tcl and
# shift_hold.tcl.
source [file join [file dirname [info script]] keepout.tcl]

# The router stops on an off-grid jog (DRT-1010) or on a pin left without
# an access point beside a new cell (DRT-1231). The nets that it names lose
# their wires and it starts again, at most ten times.
proc route_with_retries {label} {
  global block
  set attempt_log $::env(RUN_DIR)/eco_route_attempt.log
  for {set attempt 0} {$attempt < 10} {incr attempt} {
    if {![catch {tee -file $attempt_log [list detailed_route -output_drc $::env(RUN_DIR)/eco_route_drc.rpt -verbose 1]} message]} {
      return
    }
    set report [open $attempt_log]
    set text [read $report]
    close $report
    set nets {}
    # names are looked up as printed and without their escapes, since
    # instance names keep escaped brackets (link0_left\[3\]) and net names
    # may not
    foreach {line name} [regexp -all -inline -line {DRT-1010.* on net (\S+)$} $text] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      lappend nets $net
    }
    foreach {line name} [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $text] {
      set iterm [$block findITerm $name]
      if {$iterm eq "NULL"} {
        set iterm [$block findITerm [string map {\\ {}} $name]]
      }
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
    set destroyed 0
    foreach bad $nets {
      if {$bad ne "NULL" && [$bad getWire] ne "NULL"} {
        odb::dbWire_destroy [$bad getWire]
        incr destroyed
      }
    }
    puts "figure eco_wires_destroyed $label $destroyed"
    if {$destroyed == 0} {
      error $message
    }
  }
  error "detailed_route did not finish in ten attempts"
}


# cells, masters, locations and net pins ahead of an ECO's edits
proc eco_snapshot {} {
  global block eco_cells eco_pins
  set eco_cells [dict create]
  foreach inst [$block getInsts] {
    dict set eco_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set eco_pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    dict set eco_pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
  }
}

# Only new and resized cells move in legalization, so the routes of every
# other cell stay valid. The wires of every net that gained, lost or moved
# a pin are then destroyed, and so are wires with an off-grid jog, which
# the router refuses (DRT-1010).
# Tie cells (conb_1) stay movable as well: the legalizer keeps a site free
# beside a padded cell only while it may move that cell, and the clean run
# at 5c57b8f put new cells against ten locked tie cells, which the
# placement check after routing then failed (DPL-0011). A tie cell that
# moves has its nets routed again like any moved cell. The placement is
# checked before routing, so that such a fault stops the stage at once.
# Only the cells locked here are released again: the tap cells, locked
# since the floorplan, were released with the rest before this change, and the
# diodes of the antenna rounds then pushed them aside, so that sign-off
# found ten cells over 15 um from a tap on the clean run at 9f88bbd.
proc eco_legalize_and_unroute {label} {
  global block eco_cells eco_pins
  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $eco_cells $name] || [lindex [dict get $eco_cells $name] 0] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  pull_out_of_macros eco_$label
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  puts "figure eco_changed_cells $label [llength $changed]"

  set moved [dict create]
  foreach inst $changed {
    dict set moved [$inst getName] 1
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $eco_cells $name] && [lindex [dict get $eco_cells $name] 1] ne [$inst getLocation]} {
      dict set moved $name 1
    }
  }
  puts "figure eco_moved_cells $label [dict size $moved]"
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set pins [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
    set touched [expr {![dict exists $eco_pins [$net getName]] || [dict get $eco_pins [$net getName]] ne $pins}]
    foreach iterm [$net getITerms] {
      if {[dict exists $moved [[$iterm getInst] getName]]} {
        set touched 1
      }
    }
    if {$touched} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  puts "figure eco_rerouted_nets $label $rerouted"
  return [llength $changed]
}

proc eco_destroy_jogs {label} {
  global block
  set jogged 0
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $decoder begin $wire
    set last ""
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
        set last ""
      } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
        set point [lrange [$decoder getPoint] 0 1]
        if {$last ne "" && [lindex $point 0] != [lindex $last 0] && [lindex $point 1] != [lindex $last 1]} {
          odb::dbWire_destroy $wire
          incr jogged
          break
        }
        set last $point
      }
    }
  }
  puts "figure eco_jogged_wires $label $jogged"
}

# antenna rounds, each in a session of its own (eco_antenna.tcl), from
# INPUT to OUTPUT; a round whose routing stops on a blocked pin starts again
# from its input with that pin's net routed again from scratch
set eco_flow_dir [file dirname [info script]]

proc eco_antenna_rounds {input output prefix rounds} {
  set script [file join $::eco_flow_dir eco_antenna.tcl]
  for {set round 0} {$round < $rounds} {incr round} {
    set round_output $::env(RUN_DIR)/${prefix}_$round.odb
    set blocked_file $::env(RUN_DIR)/eco_antenna_blocked.txt
    set blocked {}
    for {set attempt 0} {$attempt < 5} {incr attempt} {
      file delete -force $blocked_file $round_output
      set status [catch {
        exec env INPUT=$input OUTPUT=$round_output ROUND=$round BLOCKED_FILE=$blocked_file BLOCKED_PINS=$blocked \
          openroad -exit -no_init -threads [ord::thread_count] $script >@ stdout 2>@ stderr
      } message]
      if {!$status} {
        break
      }
      if {![file exists $blocked_file]} {
        error "antenna round $round: $message"
      }
      set file [open $blocked_file]
      lappend blocked {*}[split [string trim [read $file]] \n]
      close $file
      puts "figure eco_antenna_round $prefix $round attempt $attempt blocked [llength $blocked]"
    }
    if {![file exists $round_output]} {
      error "antenna round $round did not finish in five attempts"
    }
    set input $round_output
  }
  file copy -force $input $output
}
