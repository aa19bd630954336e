set platform $::env(PLATFORM_DIR)
set sram sky130_sram_2kbyte_1rw1r_32x512_8

# both corners
# The SRAM has only its typical view, so it serves at both.
define_corners slow fast
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(SRAM_LEF)
read_liberty -corner slow $::env(SLOW_LIB)
read_liberty -corner slow $::env(SRAM_LIB)
read_liberty -corner fast $::env(FAST_LIB)
read_liberty -corner fast $::env(SRAM_LIB)
read_db $::env(INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A net that shares its name with an instance, as each clock tree driver
# and its output net do, is read back from SPEF as that instance's pin, and
# its parasitics are lost. Such nets take a suffix.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "figure nets_renamed $renamed"
source [file join [file dirname [info script]] settings.tcl]

set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow_*}]

# constraints and derates
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$sram]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$sram]
source $platform/setRC.tcl

# extracted parasitics
# Extraction drops the router's patches from the wires that it reads, which
# leaves diagonal jogs that the router then refuses (DRT-1010), so it runs
# in a session of its own on the same database.
exec openroad -exit -no_init -threads 4 [file join [file dirname [info script]] extract.tcl] >@ stdout 2>@ stderr
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RUN_DIR)/eco_$corner.spef
}

proc report_corners {label} {
  foreach corner {slow fast} {
    foreach {kind check} {setup max hold min} {
      set scene [sta::find_scene $corner]
      puts [format "figure %s %s_%s_wns_ns %.3f" $label $kind $corner \
        [expr {1e9 * [sta::worst_slack_scene $scene $check]}]]
      puts [format "figure %s %s_%s_tns_ns %.3f" $label $kind $corner \
        [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene $check]}]]
    }
  }
}
report_corners routed
report_checks -path_delay max -group_path_count 5 -digits 3 -fields {fanout cap slew}
report_checks -path_delay min -group_path_count 5 -digits 3

# cells and nets before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]]
}

# global routes
# The repair reports each net that it changes to the global router, which
# crashes unless an incremental route is open. Moves that build a buffer
# tree from the routes read back from the database stopped on some nets
# (RSZ-0074), even after a fresh global route, so setup is repaired by
# sizing and pin swaps alone.
set_routing_layers -signal met1-$top_signal_layer -clock met3-$top_signal_layer
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
global_route -start_incremental

# repair
repair_timing -setup -skip_last_gasp -sequence sizeup,swap -verbose
repair_timing -hold -hold_margin 0.03 -verbose

# Only new and resized cells move in legalization, so the routes of every
# other cell stay valid.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
puts "figure eco_changed_cells [llength $changed]"

# The wires of every net that gained, lost or moved a pin are routed again.
set moved [dict create]
foreach inst $changed {
  dict set moved [$inst getName] 1
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
    dict set moved $name 1
  }
}
puts "figure eco_moved_cells [dict size $moved]"
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set pins [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]]
  set touched [expr {![dict exists $pins_before [$net getName]] || [dict get $pins_before [$net getName]] ne $pins}]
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
puts "figure eco_rerouted_nets $rerouted"
global_route -end_incremental -congestion_report_file $::env(RUN_DIR)/congestion_eco.rpt

# off-grid jogs
# Repaired cells leave some kept wires with a diagonal jog, which the
# router refuses (DRT-1010). Such wires are found and destroyed first, and
# any that the router still names are destroyed before it starts again.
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
puts "figure eco_jogged_wires $jogged"

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set attempt_log $::env(RUN_DIR)/eco_route_attempt.log
for {set attempt 0} {$attempt < 10} {incr attempt} {
  if {![catch {tee -file $attempt_log [list detailed_route -output_drc $::env(RUN_DIR)/eco_route_drc.rpt -verbose 1]} message]} {
    break
  }
  set report [open $attempt_log]
  set text [read $report]
  close $report
  set destroyed 0
  foreach {line name} [regexp -all -inline -line {DRT-1010.* on net (\S+)$} $text] {
    set bad [$block findNet [string map {\\ {}} $name]]
    if {$bad ne "NULL" && [$bad getWire] ne "NULL"} {
      odb::dbWire_destroy [$bad getWire]
      incr destroyed
    }
  }
  puts "figure eco_wires_destroyed $destroyed"
  if {$destroyed == 0} {
    error $message
  }
}

# antennas
# The detailed routes still break the antenna rule on about 150 nets. One
# round places diodes against the routes and routes the changed nets again.
# A second round left a reset pin without access beside its new diode
# (DRT-1231) and stopped the router.
if {[repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 10]} {
  detailed_route -output_drc $::env(RUN_DIR)/eco_route_drc.rpt -verbose 1
}
check_antennas -report_file $::env(RUN_DIR)/eco_antennas.rpt
puts [format "figure router_violations %d" [detailed_route_num_drvs]]
check_placement -verbose
write_db $::env(OUTPUT)
