foreach name {DATABASE ACTIVITY SCOPE CELL_LIB SRAM_LIB FUNC_SDC PLATFORM_DIR OUTPUT} {
  if {![info exists ::env($name)]} {
    puts "FAIL $name is not set"
    exit 1
  }
}
set platform $::env(PLATFORM_DIR)
set activity $::env(ACTIVITY)
set output $::env(OUTPUT)

# inputs
if {[catch {
  read_db $::env(DATABASE)
  source [file join [file dirname [info script]] idle_power_names.tcl]
  read_liberty $::env(CELL_LIB)
  read_liberty $::env(SRAM_LIB)
  read_sdc $::env(FUNC_SDC)
  source $platform/setRC.tcl
} message]} {
  puts "FAIL input: $message"
  exit 1
}

# parasitics
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set spef $output.spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  puts "parasitics extracted from the detailed routes"
  # Outputs that drive nothing (Q_N, dummy loads) have no wire, so only
  # drivers of nets with a load count.
  report_parasitic_annotation -report_unannotated > $output.parasitics
  set report [open $output.parasitics]
  set found 0
  set unextracted 0
  while {[gets $report line] >= 0} {
    if {[regexp {^Found \d+ unannotated} $line]} {
      set found 1
      continue
    }
    if {![regexp {^\s*(\S+)/(\S+)$} $line -> name pin]} {
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $name]]
    }
    if {$inst eq "NULL" || [set iterm [$inst findITerm $pin]] eq "NULL"} {
      incr unextracted
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unextracted
    }
  }
  close $report
  set nets [llength [$block getNets]]
  puts "figure unextracted_drivers $unextracted of $nets nets"
  if {!$found || $unextracted > 0.01 * $nets} {
    puts "FAIL unextracted drivers above 1% of nets, see $output.parasitics"
    exit 1
  }
} else {
  estimate_parasitics -placement
  puts "parasitics estimated from placement"
}

# activity
if {[catch {read_vcd -scope $::env(SCOPE) $activity} message]} {
  puts "FAIL activity: $message"
  exit 1
}
set annotation $output.annotation
report_activity_annotation -report_unannotated > $annotation
set annotated 0
set unannotated -1
set report [open $annotation]
foreach line [split [read $report] "\n"] {
  regexp {^\s*vcd\s+(\d+)\s*$} $line -> annotated
  regexp {^\s*unannotated\s+(\d+)\s*$} $line -> unannotated
}
close $report
if {$unannotated < 0} {
  puts "FAIL no annotation counts in $annotation"
  exit 1
}
set unannotated_max 0.5
set pins [expr {$annotated + $unannotated}]
set unannotated_pct [expr {$pins > 0 ? 100.0 * $unannotated / $pins : 100.0}]
puts [format "figure unannotated_pct %.3f (%d of %d pins)" $unannotated_pct $unannotated $pins]
if {$unannotated_pct > $unannotated_max} {
  puts [format "FAIL unannotated_pct %.3f <= %s, see %s" $unannotated_pct $unannotated_max $annotation]
  exit 1
}

# Clocks are removed once the activity is read. OpenSTA otherwise gives every
# pin of a clock network its clock's full rate, and a closed regional gate
# would count as running.
delete_clock -all

# power
set sram sky130_sram_2kbyte_1rw1r_32x512_8
set scene [sta::cmd_scene]
set total [lindex [sta::design_power $scene] 3]
set macro 0.0
set macros 0
foreach inst [get_cells -filter "ref_name == $sram"] {
  set macro [expr {$macro + [lindex [sta::instance_power $inst $scene] 3]}]
  incr macros
}
if {$macros != 9 || !($total > 0.0)} {
  puts "FAIL $macros SRAM macros and $total W in total"
  exit 1
}
puts [format "figure total_power_mw %.4f" [expr {1e3 * $total}]]
puts [format "figure sram_power_mw %.4f" [expr {1e3 * $macro}]]
puts [format "figure cell_power_mw %.4f" [expr {1e3 * ($total - $macro)}]]
