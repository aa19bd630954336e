set eco_input $::env(INPUT)
source [file join [file dirname [info script]] eco_setup.tcl]
report_corners routed
report_checks -path_delay max -group_path_count 5 -digits 3 -fields {fanout cap slew}
report_checks -path_delay min -group_path_count 5 -digits 3

# cells and nets before the repair
source [file join [file dirname [info script]] eco_route.tcl]
eco_snapshot

# global routes
# The repair reports each net that it changes to the global router, which
# crashes unless an incremental route is open. Moves that build a buffer
# tree from the routes read back from the database stopped on some nets
# (RSZ-0074), even after a fresh global route, so setup is repaired by
# sizing and pin swaps alone.
source [file join [file dirname [info script]] route_layers.tcl]
global_route -start_incremental

# clock tree on extracted parasitics
source [file join [file dirname [info script]] eco_clock.tcl]

# constant nets
# Synthesis left three address bits of the weight bank's second port tied
# through one buf_4 each to all eight macros. The antenna repair then hung
# about 170 diodes on each of those 3.7 mm nets, sign-off read 9.8 ns of
# slew there, and the design repair leaves constant nets alone. Each such
# buffer goes with the diodes on its net, and every load gets a tie cell of
# its own beside its pin.
set tie_master [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1]
set tie_buffers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [string match sky130_fd_sc_hd__buf_* [[[$load getInst] getMaster] getName]]} {
        lappend tie_buffers [list [$load getInst] [[$iterm getMTerm] getName] $inst]
      }
    }
  }
}
set new_ties 0
set removed_diodes 0
set removed_buffers 0
set used_ties [dict create]
foreach entry $tie_buffers {
  lassign $entry buffer port tie
  set output [[$buffer findITerm X] getNet]
  if {$output eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[string match *diode* [[[$iterm getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$iterm getInst]
      incr removed_diodes
    } else {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    set load [$iterm getInst]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[[$load getMaster] isBlock]} {
      # outside the macro and its halo, off the nearest edge
      set outline [$load getBBox]
      set margin [expr {round(($macro_halo + 2.0) * $dbu)}]
      set edges [list \
        [expr {$x - [$outline xMin]}] [list [expr {[$outline xMin] - $margin}] $y] \
        [expr {[$outline xMax] - $x}] [list [expr {[$outline xMax] + $margin}] $y] \
        [expr {$y - [$outline yMin]}] [list $x [expr {[$outline yMin] - $margin}]] \
        [expr {[$outline yMax] - $y}] [list $x [expr {[$outline yMax] + $margin}]]]
      set nearest Inf
      foreach {distance point} $edges {
        if {$distance < $nearest} {
          set nearest $distance
          lassign $point x y
        }
      }
    }
    set name tie_eco_$new_ties
    set cell [odb::dbInst_create $block $tie_master $name]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    set net [odb::dbNet_create $block $name]
    $iterm disconnect
    $iterm connect $net
    [$cell findITerm $port] connect $net
    incr new_ties
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  incr removed_buffers
  dict set used_ties [$tie getName] 1
}
# a tie cell left without loads goes too
foreach name [dict keys $used_ties] {
  set tie [$block findInst $name]
  set idle 1
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      set idle 0
    }
  }
  if {$idle} {
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        odb::dbNet_destroy [$iterm getNet]
      }
    }
    odb::dbInst_destroy $tie
  }
}
global_connect
puts "figure eco_tie_buffers $removed_buffers removed, $new_ties tie cells added, $removed_diodes diodes removed"

# design repair
# Slew and capacitance are repaired with scan_mode and scan_en free, so that
# nets that are constant in functional mode and live in shift mode are
# repaired too. The margins leave room for the diodes of the antenna round.
#
# The nets that the repair makes have no parasitics (EST-0027) and are
# sized as if they had no wire: the first such repair put a clkbuf_1 into
# 368 fF on the read data path, where sign-off read 4.99 ns and -2.333 ns
# of setup. Clock, delay and the smallest buffers are therefore kept out
# of this repair.
set weak_cells [get_lib_cells {*/sky130_fd_sc_hd__clkbuf_* */sky130_fd_sc_hd__clkdlybuf4s* */sky130_fd_sc_hd__dlygate* */sky130_fd_sc_hd__dlymetal* */sky130_fd_sc_hd__buf_1 */sky130_fd_sc_hd__buf_2}]
set_dont_use $weak_cells
unset_case_analysis [get_ports {scan_mode scan_en}]
repair_design -slew_margin 20 -cap_margin 20 -verbose
set_case_analysis 0 [get_ports {scan_mode scan_en}]
unset_dont_use $weak_cells

# reset chains
# The design repair of the placement stage strung each reset net as a chain
# of about twenty buf_16 along its Steiner tree, each driving some thirty
# reset pins and the next stage. The core reset then took 10.4 ns from its
# synchronizer and 11.1 ns from rst_core_n, against the 10 ns that shift
# mode allows. Each stage's reset pins move behind a buffer of their own,
# so that a chain stage drives only the next one and that buffer. The pins
# are taken from the net, not by name: get_pins found none of the names
# with escaped brackets (range_end\[9\] and the like), and the first
# version of this step left 35 of the 54 nets that it counted unsplit.
set split_nets 0
set split_skipped 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] eq "CLOCK"} {
    continue
  }
  set resets {}
  set chained 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set master [[$iterm getInst] getMaster]
    if {$pin in {RESET_B SET_B} && [$master isSequential]} {
      lappend resets $iterm
    } elseif {[string match sky130_fd_sc_hd__buf_* [$master getName]]} {
      set next [[[$iterm getInst] findITerm X] getNet]
      if {$next eq "NULL"} {
        continue
      }
      foreach other [$next getITerms] {
        if {[[$other getMTerm] getName] in {RESET_B SET_B}} {
          set chained 1
          break
        }
      }
    }
  }
  if {!$chained || [llength $resets] < 8} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $resets {
    set box [[$iterm getInst] getBBox]
    set sum_x [expr {$sum_x + [$box xMin]}]
    set sum_y [expr {$sum_y + [$box yMin]}]
  }
  set point [list [expr {$sum_x / [llength $resets] / $dbu}] [expr {$sum_y / [llength $resets] / $dbu}]]
  set load_pins {}
  set sta_net [get_nets -quiet [$net getName]]
  if {$sta_net ne ""} {
    foreach pin [get_pins -of_objects $sta_net] {
      if {[sta::sta_to_db_pin $pin] in $resets} {
        lappend load_pins $pin
      }
    }
  }
  if {[llength $load_pins] != [llength $resets]} {
    puts "figure eco_reset_net_not_split [$net getName] [llength $load_pins] of [llength $resets] pins found"
    incr split_skipped
    continue
  }
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net [$net getName] \
    -load_pins $load_pins -location $point -buffer_name reset_split_$split_nets
  incr split_nets
}
puts "figure eco_reset_nets_split $split_nets, not split $split_skipped"

# timing repair
report_corners repaired_design
# The setup margin covers the gap between this session's timing and
# sign-off's: the last repair of the closure run at 9f88bbd left +0.002 ns
# of worst setup slack at the slow corner, where sign-off read -0.035 ns
# (one endpoint, u_hit_store/window_start[1] to range_start[16]).
repair_timing -setup -setup_margin 0.05 -skip_last_gasp -sequence sizeup,swap -verbose
repair_timing -hold -hold_margin 0.03 -verbose

eco_legalize_and_unroute main
global_route -end_incremental -congestion_report_file $::env(RUN_DIR)/congestion_eco.rpt
eco_destroy_jogs main

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
route_with_retries main
check_placement -verbose
write_db $::env(RUN_DIR)/5_3_eco_routed.odb

# antennas
# The antenna repair crashed in this session (in RepairAntennas::setDiodeLoc)
# after the tie buffers and their diodes had been deleted here, so each
# round runs in a session of its own (eco_antenna.tcl), two rounds at most,
# and a round whose routing stops on a blocked pin starts again from its
# input with the diodes beside that pin left out. The last round's database
# is the stage's output.
eco_antenna_rounds $::env(RUN_DIR)/5_3_eco_routed.odb $::env(OUTPUT) 5_3_eco_antenna 2
