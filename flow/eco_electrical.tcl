# The last electrical repair of the routed layout (stage 5_5_eco_electrical),
# after the antenna rounds of the last ECO stage, in two rounds, each in
# sessions of its own on parasitics extracted from the routes as they stand:
#
# - drivers: every net whose pins break a slew or capacitance limit at any
#   corner gets a buffer_16 beside its driver, which then drives the net's
#   run in place of the weak driver;
# - repeaters: every net still over a limit after that round loses its
#   antenna diodes and gets a buffer_8 halfway along the line from its
#   driver to its farthest load, which drives the loads beyond the halfway
#   point, and the antenna round gives the two shorter runs what diodes
#   they still need.
#
# On "pilot 903fb01" sign-off read, at ss, 47 pins over the slew limit and
# 2 over their capacitance limit on 9 nets, after the design repair of
# 5_4_eco_final had run on extracted parasitics. The three worst are a
# driver and a repeater on two sides of a macro or a crowded band (a
# capture register into a buffer 550 um away, 537.9 fF on its output);
# repair_design chose its fixes on the straight-line estimate of such runs
# and left them (runs/closure.rst). A buffer beside the driver carries the
# run whatever its route. On "pilot 81d8361", which had the drivers round
# alone, one net was left: u_gather/net2697, about 1 mm from its new
# buffer_16 to its one load with 33 diodes, 1.560 ns at ss against 1.5 ns
# at all 34 pins, where the run itself and not the driver sets the slew; a
# repeater halves the run.
set flow [file dirname [info script]]
set run_dir $::env(RUN_DIR)
if {![info exists ::env(ELECTRICAL_ROUND)]} {
  exec env ELECTRICAL_ROUND=drivers INPUT=$::env(INPUT) OUTPUT=$run_dir/5_5_drivers.odb \
    openroad -exit -no_init -threads [ord::thread_count] [info script] >@ stdout 2>@ stderr
  exec env ELECTRICAL_ROUND=repeaters INPUT=$run_dir/5_5_drivers.odb OUTPUT=$::env(OUTPUT) \
    openroad -exit -no_init -threads [ord::thread_count] [info script] >@ stdout 2>@ stderr
  # the two rounds wrote OUTPUT; a top-level return is an error in openroad
  exit
}
set round $::env(ELECTRICAL_ROUND)
set eco_input $::env(INPUT)
source $flow/eco_setup.tcl
report_corners routed

# violating pins, read from the checker's report at each corner
# A line of the report that names a violation and cannot be read stops the
# stage, so that no violation is skipped unseen.
proc electrical_violators {corner} {
  set report $::env(RUN_DIR)/eco_electrical_${::round}_$corner.rpt
  report_check_types -max_slew -max_capacitance -violators -corner $corner > $report
  set file [open $report]
  set text [read $file]
  close $file
  set pins {}
  foreach line [split $text \n] {
    if {![string match *VIOLATED* $line]} {
      continue
    }
    if {![regexp {^\s*(\S+)\s+(-?[0-9.e+-]+)\s+(-?[0-9.e+-]+)\s+(-?[0-9.e+-]+)\s+\(VIOLATED\)\s*$} $line -> pin limit value slack]} {
      error "eco_electrical: unread line in $report: $line"
    }
    lappend pins $pin
  }
  return $pins
}

# The report prints names without the escapes that the database keeps
# (rdata1[12] against rdata1\[12\]), so instances are looked up by their
# unescaped names; a name found in neither stops the stage.
proc electrical_nets {label} {
  global block
  set insts [dict create]
  foreach inst [$block getInsts] {
    dict set insts [string map {\\ {}} [$inst getName]] $inst
  }
  set nets [dict create]
  set pins 0
  set ports 0
  foreach corner {slow typical fast} {
    foreach name [electrical_violators $corner] {
      incr pins
      set slash [string last / $name]
      if {$slash < 0} {
        if {[$block findBTerm $name] eq "NULL"} {
          error "eco_electrical: pin $name not found"
        }
        incr ports
        continue
      }
      set inst_name [string range $name 0 [expr {$slash - 1}]]
      set term [string range $name [expr {$slash + 1}] end]
      if {![dict exists $insts $inst_name]} {
        error "eco_electrical: instance of $name not found"
      }
      set iterm [[dict get $insts $inst_name] findITerm $term]
      if {$iterm eq "NULL"} {
        error "eco_electrical: pin $name not found"
      }
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set nets [$net getName] $net
      }
    }
  }
  puts "figure eco_electrical $label pins $pins ports $ports nets [dict size $nets]"
  return [dict values $nets]
}

source $flow/eco_route.tcl
eco_snapshot
source $flow/route_layers.tcl
global_route -start_incremental

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc iterm_center {iterm} {
  global dbu
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

set buffered 0
set skipped 0
set diodes_removed 0
foreach net [electrical_nets $round] {
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    puts "figure eco_electrical_skipped $round [$net getName] no cell driver"
    incr skipped
    continue
  }
  lassign [iterm_center $driver] x y
  set name eco_elec_${round}_$buffered
  if {$round eq "drivers"} {
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_16 -net [sta::find_net [$net getName]] \
      -location [list $x $y] -buffer_name $name -net_name ${name}_out
    puts [format "eco_electrical buffer %s on %s beside %s/%s at (%.1f, %.1f) um" $name [$net getName] \
      [[$driver getInst] getName] [[$driver getMTerm] getName] $x $y]
    incr buffered
    continue
  }
  # repeaters: the loads other than diodes, and the farthest of them
  set loads {}
  set diodes {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[string match *__diode_* [[[$iterm getInst] getMaster] getName]]} {
      lappend diodes [$iterm getInst]
    } else {
      lappend loads $iterm
    }
  }
  set far 0.0
  foreach iterm $loads {
    lassign [iterm_center $iterm] lx ly
    set far [expr {max($far, abs($lx - $x) + abs($ly - $y))}]
  }
  if {[llength $loads] == 0 || $far < 100.0} {
    puts [format "figure eco_electrical_skipped %s %s: %d loads, farthest %.1f um from its driver" \
      $round [$net getName] [llength $loads] $far]
    incr skipped
    continue
  }
  set beyond {}
  foreach iterm $loads {
    lassign [iterm_center $iterm] lx ly
    if {abs($lx - $x) + abs($ly - $y) > $far / 2.0} {
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {[llength $pin] != 1} {
        error "eco_electrical: load [[$iterm getInst] getName]/[[$iterm getMTerm] getName] not found"
      }
      lappend beyond $pin
    }
  }
  foreach diode $diodes {
    foreach iterm [$diode getITerms] {
      $iterm disconnect
    }
    odb::dbInst_destroy $diode
    incr diodes_removed
  }
  # halfway along the line to the farthest load
  set target {}
  set best -1.0
  foreach iterm $loads {
    lassign [iterm_center $iterm] lx ly
    set d [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$d > $best} {
      set best $d
      set target [list [expr {($x + $lx) / 2.0}] [expr {($y + $ly) / 2.0}]]
    }
  }
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net [sta::find_net [$net getName]] \
    -load_pins $beyond -location $target -buffer_name $name -net_name ${name}_out
  puts [format "eco_electrical repeater %s on %s at (%.1f, %.1f) um, %d of %d loads beyond it, farthest %.1f um, %d diodes taken out" \
    $name [$net getName] {*}$target [llength $beyond] [llength $loads] $far [llength $diodes]]
  incr buffered
}
puts "figure eco_electrical $round buffers $buffered skipped $skipped diodes_removed $diodes_removed"

if {$buffered > 0} {
  eco_legalize_and_unroute electrical_$round
  global_route -end_incremental
  eco_destroy_jogs electrical_$round
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  route_with_retries electrical_$round
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
  check_placement -verbose
  write_db $run_dir/5_5_${round}_routed.odb
  # antennas of the nets routed again, in a session of their own
  eco_antenna_rounds $run_dir/5_5_${round}_routed.odb $::env(OUTPUT) 5_5_${round}_antenna 1
} else {
  global_route -end_incremental
  write_db $::env(OUTPUT)
}
