source [file join [file dirname [info script]] setup.tcl]

# timing at the slow corner, ideal clocks
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3
report_worst_slack -max -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_setup -verbose
puts [format "figure wns_ns %.3f" [sta::worst_slack -max]]
puts [format "figure tns_ns %.3f" [sta::total_negative_slack -max]]

# area
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
puts [format "figure placed_cells %d" $cells]
puts [format "figure cell_area_um2 %.0f" $cell_area]
puts [format "figure utilization_pct %.1f" [expr {100 * ($cell_area + $macro_area) / $core_area}]]

# clk_core sinks by branch, before the tree
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [$pin_box yMin]
set gated 0
set always_on 0
set farthest 0
foreach inst [$block getInsts] {
  if {![regexp {u_clocks[./]u_(core_mux|gate_\w+)[./]u_cell$} [$inst getName] -> branch]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set sink [$load getInst]
      set master [$sink getMaster]
      if {[$master isBlock] || [$master isSequential]} {
        set box [$sink getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance > $farthest} {
          set farthest $distance
          set farthest_sink [$sink getName]
        }
        if {![$master isBlock]} {
          if {$branch eq "core_mux"} {
            incr always_on
          } else {
            incr gated
          }
        }
      }
    }
  }
}
puts [format "figure clk_core_gated_flops %d" $gated]
puts [format "figure clk_core_always_on_flops %d" $always_on]
puts [format "figure clk_core_gated_pct %.1f" [expr {100.0 * $gated / max(1, $gated + $always_on)}]]
puts [format "figure clk_core_farthest_sink_um %.0f %s" [expr {double($farthest) / $dbu}] $farthest_sink]

# congestion on met1 to met4
set_routing_layers -signal met1-$top_signal_layer -clock met3-$top_signal_layer
set_global_routing_layer_adjustment met1-$top_signal_layer 0.2
global_route -verbose -allow_congestion -congestion_iterations 3 -congestion_report_file $::env(RUN_DIR)/congestion.rpt
