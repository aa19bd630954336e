# usage: INPUT=db CORNER=ss_100C_1v60 [MODE=func] [SPEF=file] [TABLE=file]
#   openroad -exit -no_init scripts/clock_figures.tcl
# Targets can be tightened for a trial through the environment, for example
# BAND_HIGH=2.0. The exit status is 1 on any miss and 2 on an unreadable input.
# In shift mode the figures and the latency table are reported, not judged.

proc target {name value} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $value
}

set corner [target CORNER ss_100C_1v60]
set mode [target MODE func]
set insertion_max [target INSERTION_MAX 3.5]
set skew_max [target SKEW_MAX 0.6]
set band_low [target BAND_LOW 2.85]
set band_high [target BAND_HIGH 3.2]
set gate_max [target GATE_MAX 0.8]
set hit_insertion_max [target HIT_INSERTION_MAX 3.0]
set hit_skew_max [target HIT_SKEW_MAX 0.5]
set gated_min [target GATED_MIN 90.0]

if {$mode eq "func"} {
  set sdc [target FUNC_SDC ""]
} elseif {$mode eq "shift"} {
  set sdc [target SHIFT_SDC [file normalize [file join [file dirname [info script]] .. constraints rich_pid.shift.sdc]]]
} else {
  puts "FAIL input: MODE $mode is neither func nor shift"
  exit 2
}
set table [target TABLE [file join [file dirname [target INPUT .]] clock_latency_${mode}_$corner.rst]]

set platform $::env(PLATFORM_DIR)
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib

# inputs
if {[catch {
  read_lef $platform/lef/sky130_fd_sc_hd.tlef
  read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
  read_lef $::env(SRAM_LEF)
  read_liberty $cell_lib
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

# Routed nets are extracted, anything earlier is estimated from placement.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set spef ""
if {[info exists ::env(SPEF)]} {
  set spef $::env(SPEF)
  set annotation [file rootname $table].annotation
  if {[catch {read_spef $spef} message]} {
    puts "FAIL input: $message"
    exit 2
  }
  set parasitics read
} elseif {$routed} {
  # The platform LEF gives no via resistance, so each cut takes the value of
  # the kit's nominal LEF, and the wire rules follow the corner.
  foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  set rules [dict get {ss max tt nom ff min} [string range $corner 0 1]]
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
  set spef [file join [file dirname $::env(INPUT)] clock_figures_$corner.spef]
  write_spef $spef
  read_spef $spef
  set annotation $spef.annotation
  set parasitics extracted
}
if {$spef ne ""} {
  # Outputs that drive nothing (Q_N, dummy loads) have no wire, so only
  # drivers of nets with a load count as missing.
  report_parasitic_annotation -report_unannotated > $annotation
  set report [open $annotation]
  set missing_drivers 0
  set found 0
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
      incr missing_drivers
      continue
    }
    if {[set net [$iterm getNet]] eq "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr missing_drivers
    }
  }
  close $report
  puts "figure drivers_without_parasitics $missing_drivers"
  if {!$found || $missing_drivers > 0} {
    puts "FAIL input: drivers without extracted parasitics, see $annotation"
    exit 2
  }
} else {
  estimate_parasitics -placement
  set parasitics placement
}
puts "figure corner $corner"
puts "figure mode $mode"
puts "figure parasitics $parasitics"

set failures 0

proc check {name value relation limit} {
  global failures mode
  puts [format "figure %s %.3f" $name $value]
  if {$mode ne "func"} {
    return
  }
  if {[expr "$value $relation $limit"]} {
    puts [format "PASS %s %.3f %s %.3f" $name $value $relation $limit]
  } else {
    puts [format "FAIL %s %.3f not %s %.3f" $name $value $relation $limit]
    incr failures
  }
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Follows a clock net down through buffers and inverters to the flop and
# macro clock pins, and stops at clock gates unless they are wanted.
proc clock_sinks {net {through_gates 0}} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      set name [$master getName]
      if {[string match *sdlclkp* $name]} {
        if {$through_gates && [[$iterm getMTerm] getName] eq "CLK"} {
          lappend nets [[[$iterm getInst] findITerm GCLK] getNet]
        }
      } elseif {[$master isBlock] || [$master isSequential]} {
        lappend sinks $iterm
      } else {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $sinks
}

proc arrival {iterm kind} {
  set value [get_property [get_pins [pin_name $iterm]] arrival_${kind}_rise]
  if {$value eq "" || abs($value) > 1e6} {
    return ""
  }
  return $value
}

# root cells
set core_mux ""
set hit_mux ""
set reg_mux ""
set gates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {u_clocks[./]u_core_mux[./]u_cell$} $name]} {
    set core_mux $inst
  } elseif {[regexp {u_clocks[./]u_hit_mux[./]u_cell$} $name]} {
    set hit_mux $inst
  } elseif {[regexp {u_clocks[./]u_reg_mux[./]u_cell$} $name]} {
    set reg_mux $inst
  } elseif {[regexp {u_clocks[./]u_gate_(\w+)[./]u_cell$} $name -> region]} {
    dict set gates $region $inst
  }
}
if {$core_mux eq "" || $hit_mux eq "" || $reg_mux eq "" || [dict size $gates] != 4} {
  puts "FAIL input: clock muxes or regional gates not found"
  exit 2
}

# clk_core sinks by region
set core_net [[$core_mux findITerm X] getNet]
set regions [dict create always_on [clock_sinks $core_net]]
dict for {region gate} $gates {
  dict set regions $region [clock_sinks [[$gate findITerm GCLK] getNet]]
}
set core_sinks [concat {*}[dict values $regions]]

# Every register that the clk_hit and clk_reg trees do not reach, and every
# SRAM clock pin, belongs to clk_core. A pin that the walk from the core mux
# does not reach has lost its clock.
set reached [dict create]
foreach iterm [concat $core_sinks [clock_sinks [[$hit_mux findITerm X] getNet] 1] \
                 [clock_sinks [[$reg_mux findITerm X] getNet]]] {
  dict set reached [get_full_name [get_pins [pin_name $iterm]]] 1
}
set expected {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] eq "sky130_sram_2kbyte_1rw1r_32x512_8"} {
    lappend expected [get_full_name [get_pins [$inst getName]/clk0]] [get_full_name [get_pins [$inst getName]/clk1]]
  }
}
foreach pin [all_registers -edge_triggered -clock_pins] {
  lappend expected [get_full_name $pin]
}
set lost [llength [lmap name [lsort -unique $expected] {if {[dict exists $reached $name]} continue; set name}]]
puts "figure clk_core_sinks [llength $core_sinks]"
check clk_core_sinks_without_tree $lost <= 0

# derated arrivals
# Skew counts a late arrival against an early one, less the pessimism of
# the common path, which ends at the core mux output.
set late {}
set early {}
set missing 0
foreach iterm $core_sinks {
  set value [arrival $iterm max]
  set low [arrival $iterm min]
  if {$value eq "" || $low eq ""} {
    incr missing
    continue
  }
  lappend late $value
  lappend early $low
}
check clk_core_sinks_without_arrival $missing <= 0
if {[llength $late] == 0} {
  puts "FAIL input: no clk_core arrival"
  exit 2
}
set mux_output [$core_mux findITerm X]
set common [expr {[arrival $mux_output max] - [arrival $mux_output min]}]
set skew_derated [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$early] - $common}]
check clk_core_insertion_late_ns [tcl::mathfunc::max {*}$late] <= $insertion_max
check clk_core_skew_derated_ns $skew_derated <= $skew_max
dict for {region gate} $gates {
  check gate_${region}_arrival_late_ns [arrival [$gate findITerm CLK] max] <= $gate_max
}

set hit_net [[$hit_mux findITerm X] getNet]
set hit_sinks [clock_sinks $hit_net 1]
set hit_late [lsearch -all -inline -not -exact [lmap iterm $hit_sinks {arrival $iterm max}] {}]
set hit_early [lsearch -all -inline -not -exact [lmap iterm $hit_sinks {arrival $iterm min}] {}]
set hit_output [$hit_mux findITerm X]
set hit_common [expr {[arrival $hit_output max] - [arrival $hit_output min]}]
puts "figure clk_hit_sinks [llength $hit_sinks]"
check clk_hit_skew_derated_ns [expr {[tcl::mathfunc::max {*}$hit_late] - [tcl::mathfunc::min {*}$hit_early] - $hit_common}] <= $hit_skew_max

# nominal arrivals
unset_timing_derate
set nominal [lsearch -all -inline -not -exact [lmap iterm $core_sinks {arrival $iterm max}] {}]
set low [tcl::mathfunc::min {*}$nominal]
set high [tcl::mathfunc::max {*}$nominal]
puts [format "figure clk_core_insertion_min_ns %.3f" $low]
check clk_core_insertion_max_ns $high <= $insertion_max
check clk_core_skew_ns [expr {$high - $low}] <= $skew_max
if {$corner eq "ss_100C_1v60"} {
  check clk_core_band_low_ns $low >= $band_low
  check clk_core_band_high_ns $high <= $band_high
}
dict for {region sinks} $regions {
  set values [lsearch -all -inline -not -exact [lmap iterm $sinks {arrival $iterm max}] {}]
  puts [format "figure region_%s_sinks %d" $region [llength $values]]
  puts [format "figure region_%s_latency_min_ns %.3f" $region [tcl::mathfunc::min {*}$values]]
  puts [format "figure region_%s_latency_max_ns %.3f" $region [tcl::mathfunc::max {*}$values]]
}
dict for {region gate} $gates {
  puts [format "figure gate_%s_arrival_ns %.3f" $region [arrival [$gate findITerm CLK] max]]
}

# flops behind a regional gate
set gated_flops 0
set free_flops 0
dict for {region sinks} $regions {
  foreach iterm $sinks {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    if {$region eq "always_on"} {
      incr free_flops
    } else {
      incr gated_flops
    }
  }
}
puts "figure clk_core_gated_flops $gated_flops of [expr {$gated_flops + $free_flops}]"
check clk_core_gated_pct [expr {100.0 * $gated_flops / ($gated_flops + $free_flops)}] >= $gated_min

set hit_nominal [lsearch -all -inline -not -exact [lmap iterm $hit_sinks {arrival $iterm max}] {}]
set hit_low [tcl::mathfunc::min {*}$hit_nominal]
set hit_high [tcl::mathfunc::max {*}$hit_nominal]
puts [format "figure clk_hit_insertion_min_ns %.3f" $hit_low]
check clk_hit_insertion_max_ns $hit_high <= $hit_insertion_max
check clk_hit_skew_ns [expr {$hit_high - $hit_low}] <= $hit_skew_max

# latency table
proc spread {pins} {
  set values [lsearch -all -inline -not -exact [lmap iterm $pins {arrival $iterm max}] {}]
  set missing [expr {[llength $pins] - [llength $values]}]
  if {[llength $values] == 0} {
    return [list [llength $pins] $missing - - -]
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [llength $pins] $missing [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean]
}

proc clock_names {iterm} {
  set names [lmap clock [get_property [get_pins [pin_name $iterm]] clocks] {get_name $clock}]
  if {[llength $names] == 0} {
    return -
  }
  return [join [lsort $names] ,]
}

set rows {}
dict for {region gate} $gates {
  set clock_pin [$gate findITerm CLK]
  lappend rows [list "gate $region (CLK)" [clock_names $clock_pin] {*}[spread [list $clock_pin]]]
}
dict for {region gate} $gates {
  lappend rows [list "region $region" [clock_names [$gate findITerm GCLK]] {*}[spread [dict get $regions $region]]]
}
lappend rows [list "always-on branch" [clock_names $mux_output] {*}[spread [dict get $regions always_on]]]
lappend rows [list "clk_core tree" [clock_names $mux_output] {*}[spread $core_sinks]]
lappend rows [list "clk_hit tree" [clock_names $hit_output] {*}[spread $hit_sinks]]
set reg_output [$reg_mux findITerm X]
set reg_sinks [clock_sinks [$reg_output getNet]]
lappend rows [list "clk_reg tree" [clock_names $reg_output] {*}[spread $reg_sinks]]

# In func scan_clk is not a clock, so its row stays empty.
if {[llength [get_clocks -quiet scan_clk]] > 0} {
  lappend rows [list "scan_clk, every tree" scan_clk {*}[spread [concat $core_sinks $hit_sinks $reg_sinks]]]
} else {
  lappend rows [list "scan_clk, every tree" - [expr {[llength $core_sinks] + [llength $hit_sinks] + [llength $reg_sinks]}] 0 - - -]
}

set table_missing 0
set lines {}
set rule [format "%-26s %-9s %6s %8s %8s %8s" [string repeat = 26] [string repeat = 9] ====== ======== ======== ========]
lappend lines "Clock latency at $corner in $mode mode" [string repeat = [string length "Clock latency at $corner in $mode mode"]] ""
set source [dict get [dict create read "read from [file tail $spef]" extracted "extracted from the routes" placement "estimated from placement"] $parasitics]
lappend lines "Nominal propagated rise arrivals (ns) on [file tail $::env(INPUT)], parasitics $source." ""
lappend lines $rule [format "%-26s %-9s %6s %8s %8s %8s" point clock pins earliest latest mean] $rule
foreach row $rows {
  lassign $row point clock pins missing low high mean
  incr table_missing $missing
  set values {}
  foreach value [list $low $high $mean] {
    if {$value ne "-"} {
      set value [format %.3f $value]
    }
    lappend values $value
  }
  lappend lines [format "%-26s %-9s %6d %8s %8s %8s" $point $clock $pins {*}$values]
  set key [string map {" " _ "," "" "(" "" ")" "" "-" _} $point]
  puts "figure latency_$key $clock $pins [join $values { }]"
}
lappend lines $rule
if {[catch {
  set file [open $table w]
  puts $file [join $lines \n]
  close $file
} message]} {
  puts "FAIL input: table not written: $message"
  exit 2
}
puts "figure table_file $table"

if {$mode eq "func"} {
  check table_pins_without_arrival $table_missing <= 0
} elseif {$table_missing > 0} {
  puts "FAIL input: $table_missing clock pins without arrival in $mode, see $table"
  exit 2
}

if {$mode ne "func"} {
  puts "clock figures at $corner in $mode: reported, not judged"
  exit 0
}
if {$failures > 0} {
  puts "clock figures at $corner: $failures targets missed"
  exit 1
}
puts "clock figures at $corner: every target met"
