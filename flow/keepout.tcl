# Keeps cells out of macro outlines, sourced by repair.tcl and eco_route.tcl.
#
# Repair puts a buffer where its net's Steiner tree wants it, and that may be
# inside a macro's outline. Detailed placement then legalizes it to the
# nearest free row, which can be the far side of the macro from its loads
# (closure e035752: about 1,100 such cells, moved a median 80-90 um, and a
# 0.71 pF net behind the worst slew). Each such cell is moved here to the
# point just outside the macro and its halo that is nearest, in Manhattan
# wire, to the pins that it connects to, and from there to the nearest row
# place that fits it (there are no rows between W0 or W1 and the south
# edge of the core, where a first version of this step left a buf_16 that
# detailed placement could not place, DPL-0036).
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
  # rows within 400 um of each macro, without the read buffer rows, as
  # lists of xMin yMin xMax
  set reach [expr {round(400 * $dbu)}]
  set near_rows [dict create]
  foreach m $macro_boxes {
    set rows {}
    foreach row [$block getRows] {
      if {[string match READ_FRONT_* [$row getName]]} {
        continue
      }
      set b [$row getBBox]
      if {[$b xMax] > [$m xMin] - $reach && [$b xMin] < [$m xMax] + $reach
          && [$b yMax] > [$m yMin] - $reach && [$b yMin] < [$m yMax] + $reach} {
        lappend rows [$b xMin] [$b yMin] [$b xMax]
      }
    }
    dict set near_rows $m $rows
  }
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
    # each candidate is taken to the nearest row place that fits the cell
    set w [expr {[$box xMax] - [$box xMin]}]
    set h [expr {[$box yMax] - [$box yMin]}]
    set best ""
    foreach point [list [list $left $my] [list $right $my] [list $mx $bottom] [list $mx $top]] {
      lassign $point px py
      set place ""
      foreach {xa ya xb} [dict get $near_rows $outline] {
        if {$xb - $xa < $w} {
          continue
        }
        set lx [expr {min(max($px - $w / 2, $xa), $xb - $w)}]
        set distance [expr {abs($lx + $w / 2 - $px) + abs($ya + $h / 2 - $py)}]
        if {$place eq "" || $distance < [lindex $place 0]} {
          set place [list $distance $lx $ya]
        }
      }
      if {$place eq ""} {
        continue
      }
      lassign $place distance lx ly
      set qx [expr {$lx + $w / 2}]
      set qy [expr {$ly + $h / 2}]
      set cost [expr {abs($qx - $cx) * 1e-9}]
      foreach {x y} $pins {
        set cost [expr {$cost + abs($x - $qx) + abs($y - $qy)}]
      }
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $lx $ly $qx $qy]
      }
    }
    if {$best eq ""} {
      continue
    }
    lassign $best cost x y px py
    $inst setLocation $x $y
    incr moved
    set total [expr {$total + abs($px - $cx) + abs($py - $cy)}]
  }
  set mean [expr {$moved ? $total / double($moved) / $dbu : 0.0}]
  puts [format "figure repair_in_macros %s %d cells moved out of macro outlines, mean move %.1f um" $stage $moved $mean]
}
