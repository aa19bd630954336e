# The last electrical repair of the routed layout (stage 5_5_eco_electrical),
# after the antenna rounds of the last ECO stage: every net whose pins
# break a slew or capacitance limit at any corner on parasitics extracted
# from the routes as they stand gets a buffer_16 beside its driver, which
# then drives the net's run in place of the weak driver.
#
# On "pilot 903fb01" sign-off read, at ss, 47 pins over the slew limit and
# 2 over their capacitance limit on 9 nets, after the design repair of
# 5_4_eco_final had run on extracted parasitics. The three worst are a
# driver and a repeater on two sides of a macro or a crowded band (a
# capture register into a buffer 550 um away, 537.9 fF on its output);
# repair_design chose its fixes on the straight-line estimate of such runs
# and left them (runs/closure.rst). A buffer beside the driver carries the
# run whatever its route.
set flow [file dirname [info script]]
set run_dir $::env(RUN_DIR)
set eco_input $::env(INPUT)
source $flow/eco_setup.tcl
report_corners routed

# violating pins, read from the checker's report at each corner
# A line of the report that names a violation and cannot be read stops the
# stage, so that no violation is skipped unseen.
proc electrical_violators {corner} {
  set report $::env(RUN_DIR)/eco_electrical_$corner.rpt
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

set buffered 0
set skipped 0
foreach net [electrical_nets before] {
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL"} {
    puts "figure eco_electrical_skipped [$net getName] no cell driver"
    incr skipped
    continue
  }
  set box [$driver getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set name eco_elec_$buffered
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_16 -net [sta::find_net [$net getName]] \
    -location [list $x $y] -buffer_name $name -net_name ${name}_out
  puts [format "eco_electrical buffer %s on %s beside %s/%s at (%.1f, %.1f) um" $name [$net getName] \
    [[$driver getInst] getName] [[$driver getMTerm] getName] $x $y]
  incr buffered
}
puts "figure eco_electrical buffers $buffered skipped $skipped"

if {$buffered > 0} {
  eco_legalize_and_unroute electrical
  global_route -end_incremental
  eco_destroy_jogs electrical
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  route_with_retries electrical
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
  check_placement -verbose
  write_db $run_dir/5_5_eco_routed.odb
  # antennas of the nets routed again, in a session of their own
  eco_antenna_rounds $run_dir/5_5_eco_routed.odb $::env(OUTPUT) 5_5_eco_antenna 1
} else {
  global_route -end_incremental
  write_db $::env(OUTPUT)
}
