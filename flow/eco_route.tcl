# Detailed routing of the ECO stage, with retries. Sourced by eco.tcl and
# eco_antenna.tcl.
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
    foreach {line name} [regexp -all -inline -line {DRT-1010.* on net (\S+)$} $text] {
      lappend nets [$block findNet [string map {\\ {}} $name]]
    }
    foreach {line name} [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $text] {
      set iterm [$block findITerm [string map {\\ {}} $name]]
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

