# Keeps cells out of macro outlines, sourced by repair.tcl and eco_route.tcl.
#
# Repair puts a buffer where its net's Steiner tree wants it, and that may be
# inside a macro's outline. Detailed placement then legalizes it to the
# nearest free row, which can be the far side of the macro from its loads
# (closure e035752: about 1,100 such cells, moved a median 80-90 um, and a
# 0.71 pF net behind the worst slew). Each such cell is moved here to the
# point just outside the macro and its halo that is nearest, in Manhattan
# wire, to the pins that it connects to.
# Only cells with placement status PLACED whose centre lies inside a macro's
# outline are moved, so a caller can lock the cells that must stay, and the
# cells of the read buffer rows, which lie in the halo, are left alone.
proc pull_out_of_macros {stage} {
  global block macro_halo
  set dbu [$block getDbUnitsPerMicron]
  set macro_boxes [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    $inst getBBox
  }]
  set margin [expr {round(($macro_halo + 1.0) * $dbu)}]
  set moved 0
  set total 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    set outline ""
    foreach m $macro_boxes {
      if {$cx > [$m xMin] && $cx < [$m xMax] && $cy > [$m yMin] && $cy < [$m yMax]} {
        set outline $m
        break
      }
    }
    if {$outline eq ""} {
      continue
    }
    # the pins on the cell's nets, other than its own
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} {
          continue
        }
        set b [[$other getInst] getBBox]
        if {[[[$other getInst] getMaster] isBlock]} {
          set b [$other getBBox]
        }
        lappend pins [expr {([$b xMin] + [$b xMax]) / 2}] [expr {([$b yMin] + [$b yMax]) / 2}]
      }
      foreach bterm [$net getBTerms] {
        set b [$bterm getBBox]
        lappend pins [expr {([$b xMin] + [$b xMax]) / 2}] [expr {([$b yMin] + [$b yMax]) / 2}]
      }
    }
    set left [expr {[$outline xMin] - $margin}]
    set right [expr {[$outline xMax] + $margin}]
    set bottom [expr {[$outline yMin] - $margin}]
    set top [expr {[$outline yMax] + $margin}]
    # candidates: on each side, the median of the pins along that side
    set xs [lsort -integer [lmap {x y} $pins {set x}]]
    set ys [lsort -integer [lmap {x y} $pins {set y}]]
    if {[llength $xs] == 0} {
      set mx $cx
      set my $cy
    } else {
      set mx [lindex $xs [expr {[llength $xs] / 2}]]
      set my [lindex $ys [expr {[llength $ys] / 2}]]
    }
    set mx [expr {min(max($mx, $left), $right)}]
    set my [expr {min(max($my, $bottom), $top)}]
    set best ""
    foreach point [list [list $left $my] [list $right $my] [list $mx $bottom] [list $mx $top]] {
      lassign $point px py
      set cost [expr {abs($px - $cx) * 1e-9}]
      foreach {x y} $pins {
        set cost [expr {$cost + abs($x - $px) + abs($y - $py)}]
      }
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $px $py]
      }
    }
    lassign $best cost px py
    set core [$block getCoreArea]
    set w [expr {[$box xMax] - [$box xMin]}]
    set h [expr {[$box yMax] - [$box yMin]}]
    set x [expr {min(max($px - $w / 2, [$core xMin]), [$core xMax] - $w)}]
    set y [expr {min(max($py - $h / 2, [$core yMin]), [$core yMax] - $h)}]
    $inst setLocation $x $y
    incr moved
    set total [expr {$total + abs($px - $cx) + abs($py - $cy)}]
  }
  set mean [expr {$moved ? $total / double($moved) / $dbu : 0.0}]
  puts [format "figure repair_in_macros %s %d cells moved out of macro outlines, mean move %.1f um" $stage $moved $mean]
}
