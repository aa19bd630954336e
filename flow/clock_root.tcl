source [file join [file dirname [info script]] setup.tcl]

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Puts a cell on the nearest free sites to a point, row by row, so that it
# never lands on a tap, and fixes it there.
proc place_near {inst x y} {
  global block dbu
  set width [[$inst getMaster] getWidth]
  set target_x [expr {round($x * $dbu)}]
  set target_y [expr {round($y * $dbu)}]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [expr {abs([$box yMin] - $target_y)}] $row]
  }
  foreach entry [lsort -integer -index 0 $rows] {
    set row [lindex $entry 1]
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set low [$box xMin]
    set high [expr {[$box xMax] - $width}]
    if {$high < $low} {
      continue
    }
    set taken {}
    foreach other [$block getInsts] {
      if {![$other isPlaced] || [[$other getMaster] isBlock]} {
        continue
      }
      set other_box [$other getBBox]
      if {[$other_box yMin] == [$box yMin] && abs([$other_box xMin] - $target_x) < 200 * $dbu} {
        lappend taken [list [$other_box xMin] [$other_box xMax]]
      }
    }
    set start [expr {$low + round(double($target_x - $low) / $site_width) * $site_width}]
    for {set step 0} {$step < 400} {incr step} {
      foreach candidate [list [expr {$start + $step * $site_width}] [expr {$start - $step * $site_width}]] {
        if {$candidate < $low || $candidate > $high} {
          continue
        }
        set free 1
        foreach span $taken {
          if {$candidate < [lindex $span 1] && $candidate + $width > [lindex $span 0]} {
            set free 0
            break
          }
        }
        if {$free} {
          $inst setOrient [$row getOrient]
          $inst setLocation $candidate [$box yMin]
          $inst setPlacementStatus FIRM
          return
        }
      }
    }
  }
  error "no free site near $x $y for [$inst getName]"
}

# clk_core pin
set port [$block findBTerm clk_core]
set pin_box [[lindex [$port getBPins] 0] getBBox]
set pin_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set pin_y [microns [$pin_box yMin]]
set core_top [microns [[$block getCoreArea] yMax]]

# port buffer
insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -net [[$port getNet] getName] \
  -buffer_name clk_core_buffer
set buffer [[lindex [[$port getNet] getITerms] 0] getInst]
$buffer rename clk_core_buffer
set root_cells [list $buffer]

# scan mux and regional gates
foreach inst [$block getInsts] {
  if {[regexp {u_clocks[./]u_core_mux[./]u_cell$} [$inst getName]]} {
    lappend root_cells $inst
  }
}
foreach inst [$block getInsts] {
  if {[regexp {u_clocks[./]u_gate_\w+[./]u_cell$} [$inst getName]]} {
    lappend root_cells $inst
  }
}
if {[llength $root_cells] != 6} {
  error "expected the port buffer, the core mux and four gates, found [llength $root_cells]"
}

# buffer under the pin, mux beside it, gates in the row below
place_near [lindex $root_cells 0] [expr {$pin_x - 3}] [expr {$core_top - 8}]
place_near [lindex $root_cells 1] [expr {$pin_x + 6}] [expr {$core_top - 8}]
set offset -24
foreach inst [lrange $root_cells 2 end] {
  place_near $inst [expr {$pin_x + $offset}] [expr {$core_top - 16}]
  incr offset 12
}

foreach inst $root_cells {
  set box [$inst getBBox]
  set distance [expr {abs([microns [expr {([$box xMin] + [$box xMax]) / 2}]] - $pin_x) + abs([microns [$box yMax]] - $pin_y)}]
  puts [format "figure root %s %s %.1f um from clk_core" [$inst getName] [[$inst getMaster] getName] $distance]
  if {$distance > $root_distance} {
    error "[$inst getName] lies $distance um from the clk_core pin"
  }
}
write_db $::env(OUTPUT)
