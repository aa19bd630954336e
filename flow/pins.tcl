source [file join [file dirname [info script]] setup.tcl]

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc ports_named {names} {
  global block
  set ports {}
  foreach bterm [$block getBTerms] {
    regsub {\[\d+\]$} [$bterm getName] {} base
    if {$base in $names} {
      lappend ports [$bterm getName]
    }
  }
  return $ports
}

set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]

# edges from the macro positions
foreach inst [$block getInsts] {
  if {[regexp {u_hit_store[./]u_ram[./]u_macro$} [$inst getName]]} {
    set hit_store_bottom [microns [[$inst getBBox] yMin]]
  }
}

# clock pins on the track grid
# clk_core enters at the centre of the north edge, clk_hit in the middle of the hit pins.
set clock_x [expr {0.23 + round(($die_width / 2 - 0.23) / 0.46) * 0.46}]
place_pin -pin_name clk_core -layer $horizontal_edge_layer -location [list $clock_x [expr {$die_height - 1.0}]] -pin_size {0.28 2.0}
set hit_low [expr {$hit_store_bottom - 460.0}]
set hit_high [expr {$hit_store_bottom + 40.0}]
set clock_y [expr {0.34 + round((($hit_low + $hit_high) / 2 - 0.34) / 0.68) * 0.68}]
place_pin -pin_name clk_hit -layer $vertical_edge_layer -location [list 1.0 $clock_y] -pin_size {2.0 0.3}

# west, hit links beside the ingest region below H
set_io_pin_constraint -region left:$hit_low-$hit_high \
  -pin_names [ports_named {hit0_valid hit0_data hit1_valid hit1_data}]

# north, seeds over the hit store and binner
set_io_pin_constraint -region top:[expr {0.05 * $die_width}]-[expr {0.42 * $die_width}] \
  -pin_names [ports_named {seed_valid seed_data seed_ready}]

# east, results beside the output region
set_io_pin_constraint -region right:[expr {0.55 * $die_height}]-[expr {0.90 * $die_height}] \
  -pin_names [ports_named {result_valid result_data result_ready}]

# south, register port west of the middle, resets and test east of it
# Both groups stay between the corners that the macro stage leaves empty.
set_io_pin_constraint -region bottom:[expr {0.30 * $die_width}]-[expr {0.47 * $die_width}] \
  -pin_names [ports_named {clk_reg reg_req reg_write reg_addr reg_wdata reg_ack reg_rdata}]
set_io_pin_constraint -region bottom:[expr {0.53 * $die_width}]-[expr {0.66 * $die_width}] \
  -pin_names [ports_named {rst_core_n rst_hit_n rst_reg_n scan_clk scan_mode scan_en scan_in scan_out}]

place_pins -hor_layers $vertical_edge_layer -ver_layers $horizontal_edge_layer -min_distance 4 -min_distance_in_tracks

# pin summary
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[$box xMin] <= [$die xMin]} {
      set edge left
    } elseif {[$box xMax] >= [$die xMax]} {
      set edge right
    } elseif {[$box yMin] <= [$die yMin]} {
      set edge bottom
    } else {
      set edge top
    }
    incr pins($edge)
  }
}
foreach edge {left top right bottom} {
  puts "figure pins_$edge $pins($edge)"
}
write_db $::env(OUTPUT)
