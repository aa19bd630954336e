set failures 0

proc figure {name value} {
  puts "figure $name $value"
}

proc expect {condition message} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "ok    $message"
  } else {
    puts "FAIL  $message"
    incr failures
  }
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# inputs
foreach name {FLOORPLAN_DB PLACED_DB SETTINGS} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "FAIL  cannot read $name"
    exit 1
  }
}
if {[catch {source $::env(SETTINGS)} message]} {
  puts "FAIL  cannot read $::env(SETTINGS): $message"
  exit 1
}
proc open_database {path} {
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message] || [$db getChip] eq "NULL"} {
    puts "FAIL  cannot read $path: $message"
    exit 1
  }
  return [[$db getChip] getBlock]
}

# settings against the floorplan and scan targets
expect {$utilization == 0.42} "utilization setting $utilization is 0.42"
expect {$aspect_ratio == 1.2} "aspect ratio setting $aspect_ratio is 1.2"
expect {$macro_halo == 10.0} "macro halo setting $macro_halo is 10 um"
expect {$column_gap == 120.0} "column gap setting $column_gap is 120 um"
expect {$minimum_channel >= 60.0} "minimum channel setting $minimum_channel is at least 60 um"
expect {$minimum_row >= 14.0} "minimum row setting $minimum_row is at least 14 um"
expect {$top_signal_layer eq "met4"} "top signal layer setting $top_signal_layer is met4"
expect {$scan_chains == 8 && $core_chains == 6} "scan chain settings $scan_chains and $core_chains are 8 and 6"
expect {$bank_orientation eq {0 MY 1 R0 2 R180 3 MX 4 MY 5 R0 6 R180 7 MX} && $hit_store_orientation eq "MY"} \
  "macro orientation settings follow the bank plan"
set planned_sides {
  left {clk_hit hit0_valid hit0_data hit1_valid hit1_data}
  top {clk_core seed_valid seed_data seed_ready}
  right {result_valid result_data result_ready}
  bottom {clk_reg reg_req reg_write reg_addr reg_wdata reg_ack reg_rdata rst_core_n rst_hit_n rst_reg_n scan_clk scan_mode scan_en scan_in scan_out}
}
set sides_match 1
foreach {edge ports} $planned_sides {
  if {![dict exists $pin_sides $edge] || [lsort [dict get $pin_sides $edge]] ne [lsort $ports]} {
    set sides_match 0
  }
}
expect {$sides_match} "pin side settings follow the interface edges"

# utilization at the floorplan
set block [open_database $::env(FLOORPLAN_DB)]
set dbu [$block getDbUnitsPerMicron]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core [$block getCoreArea]
set floorplan_utilization [expr {100.0 * $area / ([microns [$core dx]] * [microns [$core dy]])}]
set ratio [expr {double([$core dx]) / [$core dy]}]
figure floorplan_utilization_pct [format %.2f $floorplan_utilization]
figure core_aspect_ratio [format %.3f $ratio]
expect {abs($floorplan_utilization - 42.0) <= 1.0} "floorplan utilization within 1 point of 42%"
expect {abs($ratio - 1.2) <= 0.01} "core is 1.2 to 1 and wide east-west"

# placed design
set block [open_database $::env(PLACED_DB)]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# placed utilization
set area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
set placed_utilization [expr {100.0 * $area / ([microns [$core dx]] * [microns [$core dy]])}]
figure placed_utilization_pct [format %.2f $placed_utilization]
expect {$unplaced == 0} "every instance is placed ($unplaced unplaced)"
expect {$placed_utilization <= 52.0} "placed utilization at most 52% (42% plus taps, scan and repair)"

# Cells are held to the halos only once they sit on the site grid, since
# global placement leaves them between sites.
set legalized 1
set site_width [expr {round(0.46 * $dbu)}]
set row_height [expr {round(2.72 * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set location [$inst getLocation]
  if {([lindex $location 0] - [$core xMin]) % $site_width != 0 || ([lindex $location 1] - [$core yMin]) % $row_height != 0} {
    set legalized 0
    break
  }
}
figure legalized $legalized

# macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    set name [$inst getName]
    if {[regexp {u_gather[./]u_weight(\d)[./]u_macro$} $name -> index]} {
      set weight($index) $inst
    } elseif {[regexp {u_hit_store[./]u_ram[./]u_macro$} $name]} {
      set hit_store $inst
    }
  }
}
figure macros [llength $macros]
expect {[llength $macros] == 9 && [array size weight] == 8 && [info exists hit_store]} "nine SRAMs found, W0 to W7 and H"
if {[llength $macros] != 9 || [array size weight] != 8 || ![info exists hit_store]} {
  puts "FAIL  [expr {$failures}] checks failed"
  exit 1
}

foreach {index orientation} {0 MY 1 R0 2 R180 3 MX 4 MY 5 R0 6 R180 7 MX} {
  set actual [$weight($index) getOrient]
  figure orientation_W$index $actual
  expect {$actual eq $orientation} "W$index orientation $actual is $orientation"
}
figure orientation_H [$hit_store getOrient]
expect {[$hit_store getOrient] eq "MY"} "H orientation [$hit_store getOrient] is MY"

# bank arrangement, every clk0 facing the column gap
for {set index 0} {$index < 8} {incr index} {
  set box [$weight($index) getBBox]
  set clock_box [[$weight($index) findITerm clk0] getBBox]
  set clock_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]
  if {$index % 2 == 0} {
    set facing [expr {[$box xMax] - $clock_x < 2 * $dbu}]
    set neighbour [$weight([expr {$index + 1}]) getBBox]
    set gap [microns [expr {[$neighbour xMin] - [$box xMax]}]]
    figure column_gap_row[expr {$index / 2}]_um [format %.2f $gap]
    expect {abs($gap - 120.0) < 1.0} "column gap in row [expr {$index / 2}] is 120 um"
  } else {
    set facing [expr {$clock_x - [$box xMin] < 2 * $dbu}]
  }
  expect {$facing} "W$index clk0 faces the column gap"
}
for {set row 1} {$row < 4} {incr row} {
  set below [$weight([expr {2 * $row - 2}]) getBBox]
  set above [$weight([expr {2 * $row}]) getBBox]
  expect {[$above yMin] > [$below yMax]} "bank row $row lies above row [expr {$row - 1}]"
}

# channels in front of every pin edge, to the next macro or the core edge
set halo [expr {round($macro_halo * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  set space(left) [expr {[$box xMin] - [$core xMin]}]
  set space(right) [expr {[$core xMax] - [$box xMax]}]
  set space(bottom) [expr {[$box yMin] - [$core yMin]}]
  set space(top) [expr {[$core yMax] - [$box yMax]}]
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    set overlap_y [expr {[$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]}]
    set overlap_x [expr {[$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin]}]
    if {$overlap_y && [$other_box xMin] >= [$box xMax]} {
      set space(right) [expr {min($space(right), [$other_box xMin] - [$box xMax])}]
    }
    if {$overlap_y && [$other_box xMax] <= [$box xMin]} {
      set space(left) [expr {min($space(left), [$box xMin] - [$other_box xMax])}]
    }
    if {$overlap_x && [$other_box yMin] >= [$box yMax]} {
      set space(top) [expr {min($space(top), [$other_box yMin] - [$box yMax])}]
    }
    if {$overlap_x && [$other_box yMax] <= [$box yMin]} {
      set space(bottom) [expr {min($space(bottom), [$box yMin] - [$other_box yMax])}]
    }
    expect {!($overlap_x && $overlap_y)} "[$inst getName] does not overlap [$other getName]"
  }
  set narrowest [microns [expr {min($space(left), $space(right), $space(bottom), $space(top))}]]
  figure channel_[$inst getName]_um [format %.1f $narrowest]
  expect {$narrowest >= $minimum_channel} "[$inst getName] has at least $minimum_channel um of channel on every pin edge"

  # keep-out, by rows and, once legalized, by cells
  set rows_inside 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] > [$box xMin] - $halo && [$row_box xMin] < [$box xMax] + $halo &&
        [$row_box yMax] > [$box yMin] - $halo && [$row_box yMin] < [$box yMax] + $halo} {
      incr rows_inside
    }
  }
  expect {$rows_inside == 0} "no row inside the $macro_halo um halo of [$inst getName] ($rows_inside found)"
  if {$legalized} {
    set intruders 0
    foreach cell [$block getInsts] {
      if {[[$cell getMaster] isBlock]} {
        continue
      }
      set cell_box [$cell getBBox]
      if {[$cell_box xMax] > [$box xMin] - $halo && [$cell_box xMin] < [$box xMax] + $halo &&
          [$cell_box yMax] > [$box yMin] - $halo && [$cell_box yMin] < [$box yMax] + $halo} {
        incr intruders
      }
    }
    expect {$intruders == 0} "no cell inside the $macro_halo um halo of [$inst getName] ($intruders found)"
  }

  # placement grid
  set on_grid [expr {([$box xMin] - [$core xMin]) % round(0.46 * $dbu) == 0 && ([$box yMin] - [$core yMin]) % round(2.72 * $dbu) == 0}]
  expect {$on_grid} "[$inst getName] lies on the site and row grid"
}

# rows beside macros
set short_rows 0
foreach row [$block getRows] {
  if {[microns [[$row getBBox] dx]] < $minimum_row} {
    incr short_rows
  }
}
expect {$short_rows == 0} "no row is shorter than $minimum_row um ($short_rows found)"

# pins
set die_width [$die xMax]
set die_height [$die yMax]
set wrong_side {}
set high_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  regsub {\[\d+\]$} $name {} base
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set planned ""
  foreach {edge ports} $planned_sides {
    if {$base in $ports} {
      set planned $edge
    }
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {![regexp {^met[1-4]$} $layer]} {
        lappend high_pins $name
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$box xMin] <= [$die xMin]} {
        set edge left
      } elseif {[$box xMax] >= $die_width} {
        set edge right
      } elseif {[$box yMin] <= [$die yMin]} {
        set edge bottom
      } else {
        set edge top
      }
      if {$edge ne $planned} {
        lappend wrong_side "$name:$edge"
      }
      if {$name eq "clk_core"} {
        set clock_offset [microns [expr {abs($x - $die_width / 2)}]]
      }
    }
  }
}
expect {[llength $wrong_side] == 0} "every signal pin on its interface edge ([lrange $wrong_side 0 5])"
expect {[llength $high_pins] == 0} "no signal pin above met4 ([lrange $high_pins 0 5])"
figure clk_core_offset_um [format %.2f $clock_offset]
expect {$clock_offset <= 5.0} "clk_core at the centre of the north edge"

# signal wiring
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [regexp {^met5$} [$layer getName]]} {
      incr high_wires
      break
    }
  }
}
expect {$high_wires == 0} "no signal wire on met5 ($high_wires nets)"

# power pins on met5
set supply_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq "met5"} {
          incr supply_pins
        }
      }
    }
  }
}
figure supply_pins_met5 $supply_pins
expect {$supply_pins > 0} "supply pins on met5"

# scan chains, traced from scan_in through buffers to scan_out
proc loads_through_buffers {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {__(buf|clkbuf)_\d+$} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[loads_through_buffers [$output getNet]]
        }
      }
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

proc reaches_port {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {__(buf|clkbuf)_\d+$} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches_port [$output getNet] $port]} {
          return 1
        }
      }
    }
  }
  return 0
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_flops
  }
}
set chained 0
set chains 0
for {set chain 0} {$chain < 8} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    expect 0 "scan_in\[$chain\] exists and is connected"
    continue
  }
  set net [$port getNet]
  set length 0
  set last ""
  while {1} {
    set next ""
    foreach iterm [loads_through_buffers $net] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        set next [$iterm getInst]
      }
    }
    if {$next eq "" || $length > 100000} {
      break
    }
    incr length
    set last $next
    set net [[$next findITerm Q] getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  set ends [expr {$net ne "NULL" && [reaches_port $net "scan_out\[$chain\]"]}]
  set synchronizer_end 0
  if {$last ne ""} {
    set functional {}
    foreach iterm [loads_through_buffers [[$last findITerm Q] getNet]] {
      if {[[$iterm getMTerm] getName] ne "SCD"} {
        lappend functional $iterm
      }
    }
    if {[llength $functional] == 1 && [[[lindex $functional 0] getMTerm] getName] eq "D"} {
      set synchronizer_end 1
    }
  }
  figure scan_chain_${chain}_length $length
  expect {$length > 0 && $ends} "chain $chain runs from scan_in to scan_out"
  expect {!$synchronizer_end} "chain $chain does not end on a first synchronizer stage"
  if {$length > 0 && $ends} {
    incr chains
    incr chained $length
  }
}
figure scan_chains $chains
figure scan_flops $scan_flops
figure chained_flops $chained
expect {$chains == $scan_chains} "$chains scan chains, $scan_chains planned"
expect {$scan_flops > 0 && $chained == $scan_flops} "every scan flop is on a chain ($chained of $scan_flops)"

# read capture in front of every dout pin
# Where the rows that the clk_core reach leaves do not cover the space in
# front of a pin, the register may lie further along the row, by as much as
# the nearest covered place is away from the pin.
set capture_far 0
set capture_missing 0
set capture_worst 0.0
set capture_uncovered 0.0
set front_pins 0
set front_far 0
set front_worst 0.0
# the first cell in a read buffer row lies at most two rows and the halo
# in front of its pin
set read_front_reach 30.0
set row_height [expr {round(2.72 * $dbu)}]
foreach macro $macros {
  set outline [$macro getBBox]
  foreach iterm [$macro getITerms] {
    if {![regexp {^dout[01]\[\d+\]$} [[$iterm getMTerm] getName]] || [set net [$iterm getNet]] eq "NULL"} {
      continue
    }
    set pin [$iterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set top [expr {[$pin yMin] > ([$outline yMin] + [$outline yMax]) / 2}]
    set uncovered Inf
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[string match READ_FRONT_* [$row getName]]} {
        continue
      }
      if {$top} {
        set front [expr {[$box yMin] - [$outline yMax] - round($macro_halo * $dbu)}]
      } else {
        set front [expr {[$outline yMin] - round($macro_halo * $dbu) - [$box yMax]}]
      }
      if {$front < 0 || $front > 3 * $row_height} {
        continue
      }
      set gap [expr {max(0, [$box xMin] - $pin_x, $pin_x - [$box xMax])}]
      set uncovered [expr {min($uncovered, $gap)}]
    }
    set uncovered [microns $uncovered]
    set capture_uncovered [expr {max($capture_uncovered, $uncovered)}]

    # a pin with a read buffer row in front has its nearest load there
    set front_row 0
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {![string match READ_FRONT_* [$row getName]] || $pin_x < [$box xMin] || $pin_x > [$box xMax]} {
        continue
      }
      if {$top} {
        set front [expr {[$box yMin] - [$outline yMax] - round($macro_halo * $dbu)}]
      } else {
        set front [expr {[$outline yMin] - round($macro_halo * $dbu) - [$box yMax]}]
      }
      if {$front >= 0 && $front <= 3 * $row_height} {
        set front_row 1
      }
    }
    if {$front_row} {
      incr front_pins
      set nearest Inf
      foreach load [$net getITerms] {
        if {[$load getInst] eq $macro || ![$load isInputSignal]} {
          continue
        }
        set box [[$load getInst] getBBox]
        set nearest [expr {min($nearest, abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) \
          + abs(([$box yMin] + [$box yMax]) / 2 - ([$pin yMin] + [$pin yMax]) / 2))}]
      }
      set nearest [microns $nearest]
      set front_worst [expr {max($front_worst, $nearest)}]
      if {$nearest > $read_front_reach} {
        incr front_far
        puts [format "far   %s/%s has its nearest load %.1f um away, with a read buffer row in front" \
          [$macro getName] [[$iterm getMTerm] getName] $nearest]
      }
    }

    # buffers that repair added do not count among the cells
    set register ""
    set frontier [list $net]
    set depth 0
    while {$depth < 4 && $register eq "" && [llength $frontier] > 0} {
      set next {}
      set logic 0
      foreach hop $frontier {
        foreach load [$hop getITerms] {
          set inst [$load getInst]
          if {![$load isInputSignal] || $inst eq $macro} {
            continue
          }
          if {[[$inst getMaster] isSequential]} {
            set register $inst
            break
          }
          if {![string match sky130_fd_sc_hd__buf_* [[$inst getMaster] getName]]} {
            set logic 1
          }
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
      incr depth $logic
      set frontier $next
    }
    if {$register eq ""} {
      incr capture_missing
      continue
    }
    set box [$register getBBox]
    set distance [microns [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) \
      + abs(([$box yMin] + [$box yMax]) / 2 - ([$pin yMin] + [$pin yMax]) / 2)}]]
    set capture_worst [expr {max($capture_worst, $distance)}]
    if {$distance > $capture_reach + $uncovered} {
      incr capture_far
      puts [format "far   %s/%s to %s, %.1f um, %.1f um of it outside the rows" \
        [$macro getName] [[$iterm getMTerm] getName] [$register getName] $distance $uncovered]
    }
  }
}
figure capture_register_distance_max_um [format %.1f $capture_worst]
figure read_front_pins $front_pins
figure read_front_load_distance_max_um [format %.1f $front_worst]
expect {$front_far == 0} "every dout pin with a read buffer row in front has a load within $read_front_reach um ($front_far further)"

# read buffer rows carry no register, so no clk_core sink lies beyond the reach
set front_registers 0
set front_cells 0
foreach row [$block getRows] {
  if {![string match READ_FRONT_* [$row getName]]} {
    continue
  }
  set row_box [$row getBBox]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box yMin] != [$row_box yMin] || [$box xMax] <= [$row_box xMin] || [$box xMin] >= [$row_box xMax]} {
      continue
    }
    if {[[$inst getMaster] getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    incr front_cells
    if {[[$inst getMaster] isSequential]} {
      incr front_registers
      puts "in front row [$row getName]: register [$inst getName]"
    }
  }
}
figure read_front_cells $front_cells
expect {$front_registers == 0} "no register in a read buffer row ($front_registers found)"
figure capture_pin_outside_rows_max_um [format %.1f $capture_uncovered]
expect {$capture_missing == 0} "every dout pin reaches a register within four cells ($capture_missing do not)"
expect {$capture_far == 0} "every read capture register within $capture_reach um of its dout pin or of the nearest row in front ($capture_far further)"

# clock root
set root_pin [lindex [[$block findBTerm clk_core] getBPins] 0]
set pin_box [$root_pin getBBox]
set root_cells 0
foreach inst [$block getInsts] {
  if {[$inst getName] eq "clk_core_buffer" || [regexp {u_clocks[./]u_(core_mux|gate_\w+)[./]u_cell$} [$inst getName]]} {
    set box [$inst getBBox]
    set distance [microns [expr {abs(([$box xMin] + [$box xMax]) / 2 - ([$pin_box xMin] + [$pin_box xMax]) / 2) + abs([$pin_box yMin] - [$box yMax])}]]
    expect {$distance <= $root_distance && [$inst getPlacementStatus] eq "FIRM"} \
      "[$inst getName] fixed [format %.1f $distance] um from clk_core"
    incr root_cells
  }
}
expect {$root_cells == 6} "port buffer, core mux and four gates at the clock root ($root_cells found)"

if {$failures > 0} {
  puts "FAIL  $failures checks failed"
  exit 1
}
puts "PASS  floorplan and scan checks"
