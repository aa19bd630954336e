# Tap trims of the last ECO stage (sourced by eco_clock.tcl when
# tap_trim_only is set, from eco_taps.tcl): no delay cell that the first
# ECO stage chose is swapped or taken out, and no cell is added on a long
# input run. Each clk_core tap whose sinks end before the latest tap's
# gets up to three trim cells between its delay cell and its tap inverter,
# on the short net that joins the two, each chosen among the tap delay
# cells as the one that brings the tap nearest to the latest tap without
# passing it by more than 5 ps.
#
# Why: in the last stage of "pilot 81d8361" the taps were chosen again by
# swapping their delay cells. A swap changes the cell's input pin, so the
# router takes the tap's far run again, and the run's new route is not in
# the extracted network that chose the cell: tap_gather_5's run went from
# 1,353 to 1,826 um after the first stage's swap and came 0.19 ns after its
# estimate. The always-on taps (tap_always_on_2, tap_always_on_5), which
# have no regional gate in their path, reached only 3.43 ns with their
# slowest delay cell against a target of 3.943 ns, so sign-off failed the
# clk_core port skew (0.538 ns against 0.5 ns, u_hit_store/slot_seed[0] at
# 3.125 ns) and the derated skew was 0.959 ns (runs/closure.rst). A trim
# cell leaves every run as it is routed and extracted: only the short net
# between delay cell and tap inverter is routed again, so the estimate that
# chose it holds. Taps without a delay cell, whose tap inverter sits at the
# end of the run, get no trim; they are the latest ones, which need none.
# (In an earlier last stage a clkbuf added ahead of tap_gather_13 on its
# long run came 0.51 ns after its estimate on "closure cc29778".)

set tap_trim_max 3
set tap_trim_tolerance 0.005
set tap_trim_gap 0.02

# the cell that drives a tap's input, where it is a delay cell or a trim
# beside the tap, or NULL where the tap inverter sits at the end of its run
proc tap_local_driver {tap} {
  set driver [eco_driver [[$tap findITerm A] getNet]]
  if {$driver ne "NULL" && [regexp {_(delay|trim)[0-9_]*$} [$driver getName]]} {
    return $driver
  }
  return NULL
}

proc tap_trim_add {tap index master} {
  global block
  set name [$tap getName]_trim$index
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $cell setLocation {*}[$tap getLocation]
  $cell setPlacementStatus PLACED
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  set input [[$tap findITerm A] getNet]
  [$tap findITerm A] disconnect
  [$cell findITerm A] connect $input
  [$cell findITerm X] connect $output
  [$tap findITerm A] connect $output
  return $cell
}

proc tap_trim_remove {tap cell} {
  set input [[$cell findITerm A] getNet]
  set output [[$cell findITerm X] getNet]
  [$tap findITerm A] disconnect
  [$cell findITerm A] disconnect
  [$cell findITerm X] disconnect
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $output
  [$tap findITerm A] connect $input
}

set tap_sinks [dict create]
set tap_start [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^tap_[a-z_]+_[0-9]+(_split)?$} $name]} {
    continue
  }
  set sinks [eco_sinks [[$inst findITerm Y] getNet]]
  dict set tap_sinks $name $sinks
  dict set tap_start $name [eco_latest $sinks]
}
set tap_target [tcl::mathfunc::max {*}[dict values $tap_start]]
puts [format "figure eco_taps %d, latest %.3f ns, trim target %.3f ns (slow corner, derated)" \
  [dict size $tap_start] $tap_target $tap_target]

set trimmed 0
set trim_cells 0
set untrimmed 0
dict for {name start} $tap_start {
  set tap [$block findInst $name]
  set sinks [dict get $tap_sinks $name]
  set arrival $start
  if {$tap_target - $arrival <= $tap_trim_gap} {
    continue
  }
  if {[tap_local_driver $tap] eq "NULL"} {
    puts [format "tap %s: no delay cell beside it, not trimmed, latest %.3f ns" $name $arrival]
    incr untrimmed
    continue
  }
  set added {}
  while {[llength $added] < $tap_trim_max && $tap_target - $arrival > $tap_trim_gap} {
    set cell [tap_trim_add $tap [llength $added] sky130_fd_sc_hd__clkbuf_16]
    set best ""
    set best_arrival $arrival
    foreach master $tap_cells {
      replace_cell [$cell getName] $master
      set trial [eco_latest $sinks]
      if {$trial <= $tap_target + $tap_trim_tolerance && $trial > $best_arrival} {
        set best $master
        set best_arrival $trial
      }
    }
    if {$best eq ""} {
      tap_trim_remove $tap $cell
      break
    }
    replace_cell [$cell getName] $best
    lappend added $best
    set arrival $best_arrival
  }
  if {[llength $added] > 0} {
    incr trimmed
    incr trim_cells [llength $added]
  }
  puts [format "tap %s trims {%s}, latest %.3f -> %.3f ns" $name [join $added " "] $start $arrival]
}
set after [concat {*}[lmap {name sinks} $tap_sinks {eco_arrivals $sinks}]]
puts [format "figure eco_taps_trimmed %d taps, %d cells, %d early taps without a delay cell; clk_core tap sinks %.3f to %.3f ns" \
  $trimmed $trim_cells $untrimmed [tcl::mathfunc::min {*}$after] [tcl::mathfunc::max {*}$after]]
