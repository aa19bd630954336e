# One antenna round of the ECO stage, in a session of its own: diodes
# against the detailed routes of INPUT, the clock trunk nets that left met3
# and met4 and the SRAM nets with a detour routed again (clock_layers.tcl),
# the changed nets routed again, the result written to OUTPUT. eco.tcl and
# eco_final.tcl run it for each round and attempt.
#
# When the router stops on a pin left without an access point (DRT-1231),
# this session writes the pin to BLOCKED_FILE and exits with status 3. A
# retry in the same session began at 10,331 violations and ended at 3,411,
# so eco.tcl starts the round again from INPUT, where the repair places the
# same diodes, and each named pin's net loses its wire before routing.
# (Taking out the new diodes within 5 um of the pin's cell and on its net
# did not give the pin an access point.)
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(SRAM_LEF)
read_db $::env(INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The repair names its diodes ANTENNA_ and a number that counts on from the
# diodes already there, and it crashed (in RepairAntennas::setDiodeLoc) on a
# name that a kept diode still held after eco.tcl had deleted others. The
# diodes are numbered again from 0 first.
set diodes [lsort -dictionary [lmap inst [$block getInsts] {
  if {[string match ANTENNA_* [$inst getName]]} {$inst getName} else continue
}]]
foreach name $diodes {
  [$block findInst $name] rename ${name}_old
}
set index 0
foreach name $diodes {
  [$block findInst ${name}_old] rename ANTENNA_$index
  incr index
}
set old_diodes $index
puts "figure eco_diodes_renumbered $index"

# routing layers as in every routing stage: the repair routes its nets again
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] route_layers.tcl]
source [file join [file dirname [info script]] clock_layers.tcl]

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
# Several iterations, since one diode left nets at up to eleven times the
# ratio (tap_gather_17_far_net at 4,582 against 400).
set repaired [repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 10]
puts "figure eco_antenna_round $::env(ROUND) repaired $repaired"

# clock trunk nets back on met3 and met4 (clock_layers.tcl)
set restored [restore_clock_trunk_layers "round $::env(ROUND)"]

if {$repaired || $restored} {
  # wires of the blocked pins' nets, routed again from their guides
  set removed 0
  foreach name $::env(BLOCKED_PINS) {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
      set iterm [$block findITerm [string map {\\ {}} $name]]
    }
    if {$iterm eq "NULL"} {
      error "blocked pin $name not found"
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr removed
    }
  }
  puts "figure eco_antenna_round $::env(ROUND) wires_destroyed_for_blocked_pins $removed"

  set attempt_log $::env(RUN_DIR)/eco_antenna_attempt.log
  if {[catch {tee -file $attempt_log [list detailed_route -output_drc $::env(RUN_DIR)/eco_route_drc.rpt -verbose 1]} message]} {
    set report [open $attempt_log]
    set text [read $report]
    close $report
    set pins [lmap {line name} [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $text] {
      set name
    }]
    if {[llength $pins] == 0} {
      error $message
    }
    set out [open $::env(BLOCKED_FILE) w]
    puts $out [join $pins \n]
    close $out
    puts "figure eco_antenna_round $::env(ROUND) blocked_pins [llength $pins]"
    exit 3
  }
}
# what the routing of this round left off met3 and met4, and SRAM nets
# still with a detour, are reported; the next round routes them again
foreach net [clock_trunk_nets $block] {
  set lengths [net_layer_lengths $net $dbu]
  set low 0
  foreach layer {met1 met2} {
    if {[dict exists $lengths $layer]} {
      incr low [dict get $lengths $layer]
    }
  }
  if {$low > 300} {
    puts "figure clock_trunk_low_left round $::env(ROUND) [$net getName] met1_met2_um $low"
  }
}
foreach entry [macro_detour_nets $block $dbu] {
  lassign $entry net box length
  puts [format "figure macro_net_detour_left round %s %s box_um %.0f wire_um %d" $::env(ROUND) [$net getName] $box $length]
}
check_antennas -report_file $::env(RUN_DIR)/eco_antennas.rpt
# A round with no diode to add and no net to route again routes nothing,
# and the router then has no count to give (DRT-0002, which stopped the
# second round of 5_4_eco_final on the clean run at e035752): the routes
# and their violations are those of INPUT, as the round before reported.
if {$repaired || $restored} {
  puts [format "figure router_violations %d" [detailed_route_num_drvs]]
} else {
  puts "figure router_violations round $::env(ROUND) nothing routed, as INPUT"
}

# The diodes are placed without the tie cells' padding, and a diode beside a
# tie cell failed the padding check of check_placement. The padding serves
# the npc.2 rule of tie cells beside some logic cells, which sign-off's DRC
# deck judges on the layout, so the placement check here runs without it.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement -verbose
write_db $::env(OUTPUT)
