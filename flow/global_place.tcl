source [file join [file dirname [info script]] setup.tcl]

# conb_1 beside some cells breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# read capture beside the macros
# Read data is valid only half a cycle before the capturing edge, so each
# dout pin's hold mux and register are placed in the first row outside the
# halo, in front of the pin, and fixed until detailed placement. Without
# this the placer pulled port-1 registers of W1 some 450 um away, across
# the macro, and dout0 drove 36 fF against its 27.56 fF limit.
# Where macros.tcl made read buffer rows in front of a pin, the pin's first
# cell goes there instead, in front of the pin, and the rest of the cone
# goes to the nearest other row.
source [file join [file dirname [info script]] capture.tcl]
set site_width [expr {round(0.46 * $dbu)}]
set halo [expr {round($macro_halo * $dbu)}]
set occupied [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set placed_cells 0
set farthest 0.0
set front_cells 0
set front_farthest 0.0
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getName] ne $sram} {
    continue
  }
  set outline [$macro getBBox]
  foreach entry [capture_cones $macro] {
    lassign $entry iterm cone
    set registers [llength [lmap inst $cone {if {[[$inst getMaster] isSequential]} {set inst} else continue}]]
    if {$registers != 1 || [llength $cone] > 4} {
      error "[$macro getName]/[[$iterm getMTerm] getName] has [llength $cone] cells and $registers registers in its capture cone"
    }
    set pin [$iterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set top [expr {$pin_y > ([$outline yMin] + [$outline yMax]) / 2}]
    set first [lindex $cone 0]
    set groups [list 0 $cone]
    if {![[$first getMaster] isSequential] && [read_front_row $block $outline $top $pin_x] ne ""} {
      set groups [list 1 [list $first] 0 [lrange $cone 1 end]]
      incr front_cells
    }
    foreach {front cells} $groups {
      set width 0
      foreach inst $cells {
        incr width [[$inst getMaster] getWidth]
      }

      # the free stretch of a row clear of the halo that lies nearest the pin
      set best ""
      set best_distance Inf
      foreach row [$block getRows] {
        set box [$row getBBox]
        if {[string match READ_FRONT_* [$row getName]] != $front} {
          continue
        }
        if {$top && [$box yMin] >= [$outline yMax] + $halo} {
          set dy [expr {[$box yMin] - $pin_y}]
        } elseif {!$top && [$box yMax] <= [$outline yMin] - $halo} {
          set dy [expr {$pin_y - [$box yMax]}]
        } else {
          continue
        }
        if {$dy >= $best_distance} {
          continue
        }
        set start [$box xMin]
        set gaps {}
        set spans [expr {[dict exists $occupied [$box yMin]] ? [dict get $occupied [$box yMin]] : {}}]
        foreach span [lsort -integer -index 0 $spans] {
          if {[lindex $span 1] <= $start || [lindex $span 0] >= [$box xMax]} {
            continue
          }
          lappend gaps [list $start [lindex $span 0]]
          set start [expr {max($start, [lindex $span 1])}]
        }
        lappend gaps [list $start [$box xMax]]
        foreach gap $gaps {
          lassign $gap from to
          if {$to - $from < $width} {
            continue
          }
          set x [expr {min(max($pin_x - $width / 2, $from), $to - $width)}]
          set x [expr {[$box xMin] + ($x - [$box xMin] + $site_width - 1) / $site_width * $site_width}]
          if {$x + $width > $to} {
            incr x -$site_width
          }
          set distance [expr {$dy + abs($x + $width / 2 - $pin_x)}]
          if {$x >= $from && $distance < $best_distance} {
            set best [list $row $x]
            set best_distance $distance
          }
        }
      }
      if {$best eq ""} {
        error "no row in front of [$macro getName]/[[$iterm getMTerm] getName]"
      }
      lassign $best row x
      dict lappend occupied [[$row getBBox] yMin] [list [expr {$x - $front * 2 * $site_width}] [expr {$x + $width + (1 + $front * 2) * $site_width}]]
      if {$front} {
        set front_farthest [expr {max($front_farthest, $best_distance / double($dbu))}]
      } else {
        set farthest [expr {max($farthest, $best_distance / double($dbu))}]
      }
      foreach inst $cells {
        # a fixed cell that repair resized could overlap a tap cell
        if {$front} {
          $inst setDoNotTouch 1
        }
        $inst setOrient [$row getOrient]
        $inst setLocation $x [[$row getBBox] yMin]
        $inst setPlacementStatus FIRM
        incr x [[$inst getMaster] getWidth]
        incr placed_cells
      }
    }
  }
}
puts [format "figure capture_cells_placed %d, farthest %.1f um from its pin" $placed_cells $farthest]
puts [format "figure read_front_cells %d, farthest %.1f um from its pin" $front_cells $front_farthest]

# Every other cell is kept out of the read buffer rows by fixed filler
# cells in the rest of their sites. A hard blockage did that too, but the
# detailed placer's own check then counts the cells beneath it as outside
# the rows (DPL-0004). Six sites on each side of a first cell stay free
# for the diodes of its input nets, and also for a repair buffer of up to
# that width, but not for a register (20 sites or more): with every site
# filled, 11 diodes that global routing put on the hold-mux select net,
# whose gates are the first cells, could not be legalized (DPL-0036 at
# 8d3523b).
set front_gap [expr {6 * $site_width}]
set fill_masters {}
foreach name {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1} {
  lappend fill_masters [[ord::get_db] findMaster $name]
}
set front_fills 0
foreach row [$block getRows] {
  if {![string match READ_FRONT_* [$row getName]]} {
    continue
  }
  set box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  set spans {}
  foreach inst [$block getInsts] {
    set cell [$inst getBBox]
    if {[$inst isPlaced] && [$cell yMin] < [$box yMax] && [$cell yMax] > [$box yMin] &&
        [$cell xMin] < [$box xMax] && [$cell xMax] > [$box xMin]} {
      if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        lappend spans [list [$cell xMin] [$cell xMax]]
      } else {
        lappend spans [list [expr {[$cell xMin] - $front_gap}] [expr {[$cell xMax] + $front_gap}]]
      }
    }
  }
  set x [$box xMin]
  foreach span [concat [lsort -integer -index 0 $spans] [list [list [$box xMax] [$box xMax]]]] {
    while {$x < [lindex $span 0]} {
      foreach master $fill_masters {
        if {$x + [$master getWidth] <= [lindex $span 0]} {
          break
        }
      }
      set fill [odb::dbInst_create $block $master read_front_fill_$front_fills]
      $fill setOrient [$row getOrient]
      $fill setLocation $x [$box yMin]
      $fill setPlacementStatus FIRM
      incr x [$master getWidth]
      incr front_fills
    }
    set x [expr {max($x, [lindex $span 1])}]
  }
}
puts "figure read_front_fills $front_fills"

global_placement -density $place_density
write_db $::env(OUTPUT)
