# read capture cones: for each dout pin of an SRAM, the cells from the pin
# to its capture register (the hold mux and the register), as
# {iterm {inst ...}} pairs
proc capture_cones {macro} {
  set cones {}
  set taken [dict create]
  foreach iterm [$macro getITerms] {
    if {![regexp {^dout[01]\[\d+\]$} [[$iterm getMTerm] getName]] || [set net [$iterm getNet]] eq "NULL"} {
      continue
    }
    set cone {}
    set frontier [list $net]
    for {set depth 0} {$depth < 4 && [llength $frontier] > 0} {incr depth} {
      set next {}
      foreach hop $frontier {
        foreach load [$hop getITerms] {
          set inst [$load getInst]
          if {![$load isInputSignal] || $inst eq $macro || [dict exists $taken [$inst getName]]} {
            continue
          }
          lappend cone $inst
          dict set taken [$inst getName] 1
          if {[[$inst getMaster] isSequential]} {
            continue
          }
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
      set frontier $next
    }
    lappend cones [list $iterm $cone]
  }
  return $cones
}

proc capture_cells {block sram} {
  set cells {}
  foreach macro [$block getInsts] {
    if {[[$macro getMaster] getName] eq $sram} {
      foreach entry [capture_cones $macro] {
        lappend cells {*}[lindex $entry 1]
      }
    }
  }
  return $cells
}

# the read buffer row (made by macros.tcl) in front of a pin of a macro
# edge, or "" where there is none
proc read_front_row {block outline top pin_x} {
  global dbu read_front_rows macro_halo
  set row_height [expr {round(2.72 * $dbu)}]
  set halo [expr {round($macro_halo * $dbu)}]
  foreach row [$block getRows] {
    if {![string match READ_FRONT_* [$row getName]]} {
      continue
    }
    set box [$row getBBox]
    if {$top} {
      set front [expr {[$box yMin] - [$outline yMax] - $halo}]
    } else {
      set front [expr {[$outline yMin] - $halo - [$box yMax]}]
    }
    if {$front >= 0 && $front < $read_front_rows * $row_height && $pin_x >= [$box xMin] && $pin_x <= [$box xMax]} {
      return $row
    }
  }
  return ""
}
