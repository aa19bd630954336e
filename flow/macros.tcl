source [file join [file dirname [info script]] setup.tcl]

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# macros by name
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram} {
    continue
  }
  set name [$inst getName]
  if {[regexp {u_gather[./]u_weight(\d)[./]u_macro$} $name -> index]} {
    set weight($index) $inst
  } elseif {[regexp {u_hit_store[./]u_ram[./]u_macro$} $name]} {
    set hit_store $inst
  }
}
if {[array size weight] != 8 || ![info exists hit_store]} {
  error "expected W0 to W7 and H, found [array names weight] and [info exists hit_store]"
}

# bank geometry
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_height [expr {[microns [$core yMax]] - $core_bottom}]
set master [$hit_store getMaster]
set macro_width [microns [$master getWidth]]
set macro_height [microns [$master getHeight]]
set side_channel [expr {($core_height - 4 * $macro_height - $centre_channel) / 4}]
set column_x(0) [expr {$core_left + $west_strip}]
set column_x(1) [expr {$column_x(0) + $macro_width + $column_gap}]
set row_y(0) [expr {$core_bottom + $side_channel}]
set row_y(1) [expr {$row_y(0) + $macro_height + $side_channel}]
set row_y(2) [expr {$row_y(1) + $macro_height + $centre_channel}]
set row_y(3) [expr {$row_y(2) + $macro_height + $side_channel}]

# The origin goes onto the site and row grid, and the row is then chosen so
# that the top edge lies closest to the routed offset above the 6.9 um pitch.
proc place_macro {inst x y orientation} {
  global dbu core_left core_bottom macro_height sram_top_pitch sram_top_offset
  set site_width 0.46
  set row_height 2.72
  set x [expr {$core_left + round(($x - $core_left) / $site_width) * $site_width}]
  set row [expr {round(($y - $core_bottom) / $row_height)}]
  set best_error 1e9
  for {set step -3} {$step <= 3} {incr step} {
    set candidate [expr {$core_bottom + ($row + $step) * $row_height}]
    set top [expr {$candidate + $macro_height - $sram_top_offset}]
    set error [expr {abs($top - round($top / $sram_top_pitch) * $sram_top_pitch)}]
    if {$error < $best_error - 1e-6} {
      set best_error $error
      set y $candidate
    }
  }
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "figure macro %s %s at %.2f %.2f to %.2f %.2f, top edge error %.2f" [$inst getName] $orientation \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] $best_error]
}

# weight bank, two columns of four rows
foreach {index orientation} $bank_orientation {
  place_macro $weight($index) $column_x([expr {$index % 2}]) $row_y([expr {$index / 2}]) $orientation
}

# hit store, centred in the west strip and level with W4
place_macro $hit_store [expr {$core_left + ($west_strip - $macro_width) / 2}] $row_y(2) $hit_store_orientation

# rows
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $minimum_row

# dense array and output in the east strip
# Without the fence the placer spreads the MAC array through the bank
# channels, next to the port-1 capture registers, and its nets then cross
# the middle rows of the bank.
# Its lower edge keeps the far corner of the strip within reach of the
# clk_core pin at the centre of the north edge.
set strip_left [expr {$column_x(1) + $macro_width + $macro_halo}]
set core_right [microns [$core xMax]]
set die [$block getDieArea]
set pin_x [expr {[microns [$die xMax]] / 2}]
set strip_bottom [expr {[microns [$die yMax]] - ($sink_reach - ($core_right - $pin_x))}]
set region [odb::dbRegion_create $block east_strip]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round($strip_left * $dbu)}] [expr {round($strip_bottom * $dbu)}] [$core xMax] [$core yMax]
set group [odb::dbGroup_create $region east_strip]
set fenced 0
foreach inst [$block getInsts] {
  if {[regexp {^u_(dense|output)[./]} [$inst getName]]} {
    $group addInst $inst
    incr fenced
  }
}

# hand-over hold registers
# At hand-over the dense stage takes the first group of sums straight to
# the requantizer and copies the other 432 accumulator bits into its hold
# registers, which then shift one group of channels a cycle toward it. Fenced east, the hold registers pulled every accumulator
# across the east half of the centre channel, whose horizontal routes then
# overflowed. Outside the fence they sit by the accumulators, and only the
# first group of the shift chain crosses into the strip. Their input logic
# follows them as far as it feeds nothing else.
set released [dict create]
foreach inst [$group getInsts] {
  if {[string match {u_dense[./]sum_hold*} [$inst getName]]} {
    dict set released [$inst getName] $inst
  }
}
set frontier [dict values $released]
for {set depth 0} {$depth < 3} {incr depth} {
  set next {}
  foreach inst $frontier {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} {
        continue
      }
      set driver ""
      set private 1
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        } elseif {![dict exists $released [[$other getInst] getName]]} {
          set private 0
        }
      }
      if {$driver eq "" || !$private || [dict exists $released [$driver getName]]} {
        continue
      }
      if {![string match {u_dense[./]*} [$driver getName]] || [[$driver getMaster] isSequential]} {
        continue
      }
      dict set released [$driver getName] $driver
      lappend next $driver
    }
  }
  set frontier $next
}
foreach inst [dict values $released] {
  $group removeInst $inst
  incr fenced -1
}
puts "figure hold_registers_released [dict size $released]"

# south corners beyond reach of the clk_core pin
# Rows are trimmed there rather than blocked, since the global placer takes
# hard blockages off the free area of the east strip fence as well. The
# placer had put hit store tables in the west corner, 3.1 mm from the pin.
set pin_y [microns [$die yMax]]
set trimmed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set site [$row getSite]
  set site_width [$site getWidth]
  set reach_left [expr {$pin_x - $sink_reach + ($pin_y - [microns [$box yMin]])}]
  set reach_right [expr {$pin_x + $sink_reach - ($pin_y - [microns [$box yMin]])}]
  set left [expr {max([$box xMin], round($reach_left * $dbu))}]
  set right [expr {min([$box xMax], round($reach_right * $dbu))}]
  if {$left == [$box xMin] && $right == [$box xMax]} {
    continue
  }
  set left [expr {[$box xMin] + (($left - [$box xMin] + $site_width - 1) / $site_width) * $site_width}]
  set sites [expr {($right - $left) / $site_width}]
  set name [$row getName]
  set orientation [$row getOrient]
  set y [$box yMin]
  odb::dbRow_destroy $row
  incr trimmed
  if {$sites * $site_width >= $minimum_row * $dbu} {
    odb::dbRow_create $block $name $site $left $y $orientation HORIZONTAL $sites $site_width
  }
}
puts "figure trimmed_rows $trimmed"

# read buffer rows in front of uncovered dout pins
# The trim leaves some dout pins with no row in front of them: W1's port-0
# pins lie up to 190 um beyond the rows, and with the capture register at
# the row end each such pin drove up to 60 fF against its 27.56 fF limit.
# Rows in front of those pins, at most $read_front_rows deep, carry only
# each pin's first capture cell, which global_place.tcl puts in front of
# its pin and fixes there, with fixed fillers in the rest of their sites,
# so that no other cell goes there and no clk_core sink lies beyond the
# reach.
set row_height_dbu [expr {round(2.72 * $dbu)}]
set halo_dbu [expr {round($macro_halo * $dbu)}]
set front_rows 0
set front_pins 0
set macros [concat [lmap index [lsort [array names weight]] {set weight($index)}] [list $hit_store]]
foreach macro $macros {
  set outline [$macro getBBox]
  foreach side {bottom top} {
    # the rows in front of this edge, by level
    set levels [dict create]
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box xMax] <= [$outline xMin] || [$box xMin] >= [$outline xMax]} {
        if {[$box xMax] <= [$outline xMin] - 200 * $dbu || [$box xMin] >= [$outline xMax] + 200 * $dbu} {
          continue
        }
      }
      if {$side eq "bottom"} {
        set front [expr {[$outline yMin] - $halo_dbu - [$box yMax]}]
      } else {
        set front [expr {[$box yMin] - [$outline yMax] - $halo_dbu}]
      }
      if {$front >= 0 && $front < $read_front_rows * $row_height_dbu} {
        dict lappend levels [$box yMin] $row
      }
    }
    # pins on this edge that no row in front covers
    set far {}
    foreach iterm [$macro getITerms] {
      if {![regexp {^dout[01]\[\d+\]$} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [$iterm getBBox]
      set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set pin_top [expr {[$pin yMin] > ([$outline yMin] + [$outline yMax]) / 2}]
      if {$pin_top != ($side eq "top")} {
        continue
      }
      set covered 0
      dict for {y rows} $levels {
        foreach row $rows {
          if {$pin_x >= [[$row getBBox] xMin] && $pin_x <= [[$row getBBox] xMax]} {
            set covered 1
          }
        }
      }
      if {!$covered} {
        lappend far $pin_x
      }
    }
    if {[llength $far] == 0 || [dict size $levels] == 0} {
      continue
    }
    incr front_pins [llength $far]
    set low [expr {max([$outline xMin], [tcl::mathfunc::min {*}$far] - round(10.0 * $dbu))}]
    set high [expr {min([$outline xMax], [tcl::mathfunc::max {*}$far] + round(10.0 * $dbu))}]
    # fill each level's gaps within the span
    dict for {y rows} $levels {
      set site [[lindex $rows 0] getSite]
      set site_width [$site getWidth]
      set orientation [[lindex $rows 0] getOrient]
      set start $low
      set gaps {}
      foreach row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $rows] {
        set box [$row getBBox]
        if {[$box xMax] <= $start || [$box xMin] >= $high} {
          continue
        }
        lappend gaps [list $start [$box xMin]]
        set start [expr {max($start, [$box xMax])}]
      }
      lappend gaps [list $start $high]
      foreach gap $gaps {
        lassign $gap from to
        set from [expr {[$core xMin] + (($from - [$core xMin] + $site_width - 1) / $site_width) * $site_width}]
        set sites [expr {($to - $from) / $site_width}]
        if {$sites * $site_width < $minimum_row * $dbu} {
          continue
        }
        odb::dbRow_create $block READ_FRONT_$front_rows $site $from $y $orientation HORIZONTAL $sites $site_width
        puts [format "figure read_front_row READ_FRONT_%d %s %.2f to %.2f at %.2f" $front_rows [$macro getName] \
          [microns $from] [microns [expr {$from + $sites * $site_width}]] [microns $y]]
        incr front_rows
      }
    }
  }
}
puts "figure read_front_rows $front_rows for $front_pins dout pins"

# soft blockages over the column gap and beside H
# These channels carry the gather trunk, the broadcast buses and the port
# pins of H, and global routing overflowed at their mouths once the placer
# had filled them with logic.
proc soft_blockage {x0 y0 x1 y1} {
  global dbu block
  set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setSoft
}
set bank_bottom [microns [[$weight(0) getBBox] yMin]]
set bank_top [microns [[$weight(6) getBBox] yMax]]
soft_blockage [microns [[$weight(0) getBBox] xMax]] $bank_bottom [microns [[$weight(1) getBBox] xMin]] $bank_top
set hit_store_box [$hit_store getBBox]
soft_blockage $core_left [microns [$hit_store_box yMin]] [microns [$hit_store_box xMin]] [microns [$hit_store_box yMax]]
soft_blockage [microns [$hit_store_box xMax]] [microns [$hit_store_box yMin]] $column_x(0) [microns [$hit_store_box yMax]]

puts [format "figure side_channel_um %.1f" $side_channel]
puts [format "figure centre_channel_um %.1f" $centre_channel]
puts [format "figure east_strip_um %.1f" [expr {[microns [$core xMax]] - $column_x(1) - $macro_width}]]
puts [format "figure east_fence_um %.1f %.1f %.1f %.1f" $strip_left $strip_bottom $core_right [microns [$core yMax]]]
puts "figure fenced_cells $fenced"
write_db $::env(OUTPUT)
