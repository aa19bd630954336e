source [file join [file dirname [info script]] setup.tcl]

set head_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set inverter_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_16]
set leaf_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_4]
set macro_leaf_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_2]

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [microns $x] [microns $y]]
}

proc centroid {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  set count [llength $points]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Halves a list of {x y item} across the middle of its longer side until
# every part holds at most count entries and spans at most span um.
proc split_points {points count span} {
  set xs [lsort -real [lmap point $points {lindex $point 0}]]
  set ys [lsort -real [lmap point $points {lindex $point 1}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $points] <= $count && max($width, $height) <= $span} {
    return [list $points]
  }
  if {$width >= $height} {
    set axis 0
    set middle [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
  } else {
    set axis 1
    set middle [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]
  }
  set low {}
  set high {}
  foreach point $points {
    if {[lindex $point $axis] < $middle} {
      lappend low $point
    } else {
      lappend high $point
    }
  }
  if {[llength $low] == 0 || [llength $high] == 0} {
    set sorted [lsort -real -index $axis $points]
    set half [expr {[llength $sorted] / 2}]
    set low [lrange $sorted 0 [expr {$half - 1}]]
    set high [lrange $sorted $half end]
  }
  return [concat [split_points $low $count $span] [split_points $high $count $span]]
}

# Joins every part smaller than count to the part with the nearest centroid,
# if that lies within reach um.
proc merge_small {groups count {reach Inf}} {
  set kept {}
  while {[llength $groups] > 1} {
    set groups [lsort -command {apply {{a b} {expr {[llength $a] - [llength $b]}}}} $groups]
    set small [lindex $groups 0]
    if {[llength $small] >= $count} {
      break
    }
    set groups [lrange $groups 1 end]
    lassign [centroid $small] x y
    set nearest 0
    set best Inf
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [centroid [lindex $groups $index]] other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$distance < $best} {
        set best $distance
        set nearest $index
      }
    }
    if {$best > $reach} {
      lappend kept $small
      continue
    }
    lset groups $nearest [concat [lindex $groups $nearest] $small]
  }
  return [concat $groups $kept]
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# Moves a point out of every macro and its halo, to the nearest free edge.
proc clear_of_macros {x y} {
  global block macro_halo macros
  set margin [expr {$macro_halo + 3.0}]
  foreach inst $macros {
    set box [$inst getBBox]
    set left [expr {[microns [$box xMin]] - $margin}]
    set right [expr {[microns [$box xMax]] + $margin}]
    set bottom [expr {[microns [$box yMin]] - $margin}]
    set top [expr {[microns [$box yMax]] + $margin}]
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      set moves [list [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
                      [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]
      lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
  }
  set core [$block getCoreArea]
  set x [expr {min(max($x, [microns [$core xMin]] + 5), [microns [$core xMax]] - 15)}]
  set y [expr {min(max($y, [microns [$core yMin]] + 5), [microns [$core yMax]] - 5)}]
  return [list $x $y]
}

proc add_driver {name master point input} {
  global block dbu
  set inst [odb::dbInst_create $block $master $name]
  lassign [clear_of_macros {*}$point] x y
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  return $output
}

# channel paths
# A run between two points on opposite sides of a macro is routed around
# it. On the first routed tree such runs came out up to 2.5 times their
# straight length, and some taps arrived 3 ns late. The run inverters are
# therefore placed along a shortest path through the channels, found by a
# breadth-first search over cells of 20 um at least 35 um from every macro.
# The margin closes the 83 um channels beside the hit store, whose routes
# are taken by its own buses, so that the taps below it are fed along the
# centre channel. Three of them ran beside it and came out 0.2 to 0.6 ns
# later than any other tap.
set path_cell 20.0
set path_margin 35.0
set core [$block getCoreArea]
set path_left [microns [$core xMin]]
set path_bottom [microns [$core yMin]]
set path_columns [expr {int(([microns [$core xMax]] - $path_left) / $path_cell)}]
set path_rows [expr {int(([microns [$core yMax]] - $path_bottom) / $path_cell)}]
array set path_blocked {}
foreach inst $macros {
  set box [$inst getBBox]
  set first_column [expr {int(([microns [$box xMin]] - $path_margin - $path_left) / $path_cell)}]
  set last_column [expr {int(([microns [$box xMax]] + $path_margin - $path_left) / $path_cell)}]
  set first_row [expr {int(([microns [$box yMin]] - $path_margin - $path_bottom) / $path_cell)}]
  set last_row [expr {int(([microns [$box yMax]] + $path_margin - $path_bottom) / $path_cell)}]
  for {set column $first_column} {$column <= $last_column} {incr column} {
    for {set row $first_row} {$row <= $last_row} {incr row} {
      set path_blocked($column,$row) 1
    }
  }
}

proc path_cell_of {x y} {
  global path_left path_bottom path_cell path_columns path_rows
  set column [expr {min(max(int(($x - $path_left) / $path_cell), 0), $path_columns - 1)}]
  set row [expr {min(max(int(($y - $path_bottom) / $path_cell), 0), $path_rows - 1)}]
  return [list $column $row]
}

# Fills path_parent with the breadth-first tree from the root's cell.
proc search_paths {root_x root_y} {
  global path_blocked path_parent path_columns path_rows
  array unset path_parent
  lassign [path_cell_of $root_x $root_y] column row
  set path_parent($column,$row) ""
  set queue [list [list $column $row]]
  set head 0
  while {$head < [llength $queue]} {
    lassign [lindex $queue $head] column row
    incr head
    foreach {step_column step_row} {1 0 -1 0 0 1 0 -1} {
      set next_column [expr {$column + $step_column}]
      set next_row [expr {$row + $step_row}]
      if {$next_column < 0 || $next_row < 0 || $next_column >= $path_columns || $next_row >= $path_rows ||
          [info exists path_blocked($next_column,$next_row)] || [info exists path_parent($next_column,$next_row)]} {
        continue
      }
      set path_parent($next_column,$next_row) [list $column $row]
      lappend queue [list $next_column $next_row]
    }
  }
}

# Returns the point at a fraction of the channel path from the root to a
# point, or of the straight line where the search found no path.
proc along_path {root_x root_y x y fraction} {
  global path_parent path_left path_bottom path_cell
  lassign [clear_of_macros $x $y] x y
  lassign [path_cell_of $x $y] column row
  if {![info exists path_parent($column,$row)]} {
    return [toward $root_x $root_y $x $y $fraction]
  }
  set points [list [list $x $y]]
  set cell [list $column $row]
  while {[set cell $path_parent([join $cell ,])] ne ""} {
    lassign $cell column row
    lappend points [list [expr {$path_left + ($column + 0.5) * $path_cell}] [expr {$path_bottom + ($row + 0.5) * $path_cell}]]
  }
  lappend points [list $root_x $root_y]
  set points [lreverse $points]
  set length 0.0
  for {set index 1} {$index < [llength $points]} {incr index} {
    lassign [lindex $points [expr {$index - 1}]] from_x from_y
    lassign [lindex $points $index] to_x to_y
    set length [expr {$length + abs($to_x - $from_x) + abs($to_y - $from_y)}]
  }
  set wanted [expr {$fraction * $length}]
  for {set index 1} {$index < [llength $points]} {incr index} {
    lassign [lindex $points [expr {$index - 1}]] from_x from_y
    lassign [lindex $points $index] to_x to_y
    set step [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
    if {$step >= $wanted && $step > 0} {
      return [toward $from_x $from_y $to_x $to_y [expr {$wanted / $step}]]
    }
    set wanted [expr {$wanted - $step}]
  }
  return [list $x $y]
}

proc toward {x y to_x to_y fraction} {
  return [list [expr {$x + $fraction * ($to_x - $x)}] [expr {$y + $fraction * ($to_y - $y)}]]
}

# Groups taps {x y index} that lie within width degrees of each other, as
# seen from the root, into sectors of at most count taps.
proc sectors {taps root_x root_y width count} {
  set angled [lmap tap $taps {
    lassign $tap x y
    list [expr {atan2($y - $root_y, $x - $root_x) * 180 / acos(-1)}] $tap
  }]
  set result {}
  set current {}
  set first 0.0
  foreach entry [lsort -real -index 0 $angled] {
    lassign $entry angle tap
    if {[llength $current] > 0 && ($angle - $first > $width || [llength $current] >= $count)} {
      lappend result $current
      set current {}
    }
    if {[llength $current] == 0} {
      set first $angle
    }
    lappend current $tap
  }
  if {[llength $current] > 0} {
    lappend result $current
  }
  return $result
}

# root cells
set core_mux ""
set gates {}
foreach inst [$block getInsts] {
  if {[regexp {u_clocks[./]u_core_mux[./]u_cell$} [$inst getName]]} {
    set core_mux $inst
  } elseif {[regexp {u_clocks[./]u_gate_(\w+)[./]u_cell$} [$inst getName] -> region]} {
    dict set gates $region $inst
  }
}
if {$core_mux eq "" || [dict size $gates] != 4} {
  error "expected the core mux and four regional gates, found [dict size $gates] gates"
}

# branches and their sinks
set branches {}
dict for {region gate} $gates {
  dict set branches $region [$gate findITerm GCLK]
}
dict set branches always_on [$core_mux findITerm X]

set sinks {}
dict for {branch driver} $branches {
  set points {}
  foreach iterm [[$driver getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {$iterm eq $driver || [$master getName] eq "sky130_fd_sc_hd__sdlclkp_4"} {
      continue
    }
    lappend points [concat [pin_point $iterm] [list $iterm]]
  }
  dict set sinks $branch $points
  puts [format "figure branch %s sinks %d" $branch [llength $points]]
}

# taps
# A tap inverter drives the leaf inverters of its part directly, so a part
# is kept to about 200 sinks within 350 um, which is about 0.3 pF of leaf
# inputs and wire.
set tap_sinks 200
set tap_span 350.0
set tap_least 20
set taps {}
dict for {branch points} $sinks {
  dict set taps $branch [merge_small [split_points $points $tap_sinks $tap_span] $tap_least]
}

# Each SRAM clock pin goes to the tap that holds most of the registers on
# its read data, so that the macro and its capture registers share a leaf tree.
dict for {branch groups} $taps {
  set home {}
  for {set index 0} {$index < [llength $groups]} {incr index} {
    foreach point [lindex $groups $index] {
      dict set home [[lindex $point 2] getInst] $index
    }
  }
  set moved {}
  for {set index 0} {$index < [llength $groups]} {incr index} {
    foreach point [lindex $groups $index] {
      set iterm [lindex $point 2]
      set inst [$iterm getInst]
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      set port [string index [[$iterm getMTerm] getName] end]
      set votes {}
      foreach data [$inst getITerms] {
        if {![string match "dout$port*" [[$data getMTerm] getName]] || [$data getNet] eq "NULL"} {
          continue
        }
        foreach load [[$data getNet] getITerms] {
          if {[dict exists $home [$load getInst]]} {
            dict incr votes [dict get $home [$load getInst]]
          }
        }
      }
      if {[dict size $votes] > 0} {
        set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
        dict set moved $iterm [list $index $best]
      }
    }
  }
  dict for {iterm move} $moved {
    lassign $move from to
    if {$from == $to} {
      continue
    }
    set groups [lreplace $groups $from $from [lsearch -inline -all -not -index 2 [lindex $groups $from] $iterm]]
    set target [lindex $groups $to]
    lappend target [concat [pin_point $iterm] [list $iterm]]
    set groups [lreplace $groups $to $to $target]
  }
  dict set taps $branch [lsearch -all -inline -not -exact $groups {}]
}

# trunks
# Every sink sees the same six clkinv_16 and clkinv_4 stages below its gate:
# a fanout inverter beside the gate, one sector inverter for each group of
# taps in one direction, two run inverters at a quarter and at 0.6 of the
# channel path to the tap, the tap inverter and the leaf inverter. A clkbuf_16 at the
# slow corner takes about twice the delay of a clkinv_16 on the same run,
# and the gate itself is too weak to drive more than one clkinv_16. The
# always-on branch gets a clkbuf_16 head in place of a gate.
set sector_width 30.0
set sector_taps 6
set leaf_sinks 20
set leaf_span 60.0
set leaf_least 6
set tap_nets {}
set tap_table {}
dict for {branch driver} $branches {
  set groups [dict get $taps $branch]
  lassign [pin_point $driver] root_x root_y
  search_paths $root_x $root_y
  foreach iterm [dict get $sinks $branch] {
    [lindex $iterm 2] disconnect
  }
  set net [$driver getNet]
  if {$branch eq "always_on"} {
    set net [add_driver trunk_${branch}_head $head_master [list $root_x [expr {$root_y - 10}]] $net]
  }
  set fan_net [add_driver trunk_${branch}_fan $inverter_master [list $root_x [expr {$root_y - 20}]] $net]

  set tap_points {}
  for {set index 0} {$index < [llength $groups]} {incr index} {
    lappend tap_points [concat [centroid [lindex $groups $index]] $index]
  }
  set sector 0
  foreach members [sectors $tap_points $root_x $root_y $sector_width $sector_taps] {
    lassign [centroid $members] sector_x sector_y
    set sector_net [add_driver trunk_${branch}_sector_$sector $inverter_master \
      [toward $root_x [expr {$root_y - 30}] $sector_x $sector_y 0.02] $fan_net]

    foreach member $members {
      lassign $member tap_x tap_y index
      set group [lindex $groups $index]
      set near_net [add_driver tap_${branch}_${index}_near $inverter_master \
        [along_path $root_x $root_y $tap_x $tap_y 0.25] $sector_net]
      set far_net [add_driver tap_${branch}_${index}_far $inverter_master \
        [along_path $root_x $root_y $tap_x $tap_y 0.6] $near_net]
      set tap_net [add_driver tap_${branch}_$index $inverter_master [list $tap_x $tap_y] $far_net]

      # An SRAM clock pin often lies away from the registers of its tap, so
      # it gets a small leaf of its own beside the pin.
      set registers {}
      set macro 0
      foreach point $group {
        set iterm [lindex $point 2]
        if {[[[$iterm getInst] getMaster] isBlock]} {
          set leaf_net [add_driver tap_${branch}_${index}_macro_$macro $macro_leaf_master \
            [lrange $point 0 1] $tap_net]
          $iterm connect $leaf_net
          incr macro
        } else {
          lappend registers $point
        }
      }
      set clusters {}
      if {[llength $registers] > 0} {
        set clusters [merge_small [split_points $registers $leaf_sinks $leaf_span] $leaf_least $leaf_span]
      }
      for {set cluster 0} {$cluster < [llength $clusters]} {incr cluster} {
        set points [lindex $clusters $cluster]
        set leaf_net [add_driver tap_${branch}_${index}_leaf_$cluster $leaf_master [centroid $points] $tap_net]
        foreach point $points {
          [lindex $point 2] connect $leaf_net
        }
      }
      lappend tap_nets [$tap_net getName]
      dict set tap_table [$tap_net getName] [lmap point $group {lindex $point 2}]
      set distance [expr {abs($tap_x - $root_x) + abs($tap_y - $root_y)}]
      puts [format "figure tap %s at %.0f %.0f sinks %d leaves %d distance %.0f sector %d" \
        [$tap_net getName] $tap_x $tap_y [llength $group] [llength $clusters] $distance $sector]
    }
    incr sector
  }
}
global_connect

# clk_hit and clk_reg trees
set other_nets {}
foreach inst [$block getInsts] {
  if {[regexp {u_clocks[./]u_hit_mux[./]u_cell$} [$inst getName]]} {
    set hit_mux $inst
  } elseif {[regexp {u_clocks[./]u_reg_mux[./]u_cell$} [$inst getName]]} {
    lappend other_nets [[$inst findITerm X] getNet]
  } elseif {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__sdlclkp_4" && [regexp {^u_ingest} [$inst getName]]} {
    lappend other_nets [[$inst findITerm GCLK] getNet]
  }
}
lappend other_nets [[$hit_mux findITerm X] getNet]

# Global placement puts the hit mux beside the FIFO write sides, about
# 760 um from the clk_hit pin. A clkbuf_16 at the pin drives that run,
# because the port alone took 0.37 ns and left the mux a 0.44 ns slew.
set hit_port [$block findBTerm clk_hit]
set pin_box [[lindex [$hit_port getBPins] 0] getBBox]
insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net [[$hit_port getNet] getName] \
  -location [list [expr {[microns [$pin_box xMax]] + 10}] [microns [$pin_box yMin]]] \
  -buffer_name clk_hit_buffer
[[lindex [[$hit_port getNet] getITerms] 0] getInst] rename clk_hit_buffer

set_propagated_clock [all_clocks]
clock_tree_synthesis -clk_nets [join [lmap net $other_nets {$net getName}]] \
  -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 60 \
  -apply_ndr none

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# tap balancing
# Taps are balanced on nominal arrivals, so the derates stay off from here.
unset_timing_derate

# Returns the earliest and latest arrival of the sinks of every group.
proc arrival_ranges {groups} {
  estimate_parasitics -placement
  set ranges {}
  dict for {name group_sinks} $groups {
    set arrivals [lmap iterm $group_sinks {
      get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise
    }]
    dict set ranges $name [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  }
  return $ranges
}

proc latest {ranges} {
  return [tcl::mathfunc::max {*}[lmap {name range} $ranges {lindex $range 1}]]
}

proc earliest {ranges} {
  return [tcl::mathfunc::min {*}[lmap {name range} $ranges {lindex $range 0}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# slow taps
# A tap within 0.1 ns of the latest one that drives eight leaves or more gets
# a second clkinv_16 for the far half of its leaves. The far inverter then
# has two loads, and both halves come in 0.05 to 0.1 ns earlier. From here on
# each tap or split inverter is balanced with its own sinks.
set split_range 0.1
set split_leaves 8
set ranges [arrival_ranges $tap_table]
puts [format "figure balance before %.3f to %.3f" [earliest $ranges] [latest $ranges]]
for {set round 0} {$round < 2} {incr round} {
  set slowest [latest $ranges]
  set split 0
  dict for {tap_name range} $ranges {
    set tap_inst [$block findInst $tap_name]
    if {[lindex $range 1] < $slowest - $split_range || [string match *_split $tap_name] ||
        [$block findInst ${tap_name}_split] ne "NULL"} {
      continue
    }
    set leaves {}
    foreach iterm [[[$tap_inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend leaves [concat [pin_point $iterm] [list $iterm]]
      }
    }
    if {[llength $leaves] < $split_leaves} {
      continue
    }
    set far_half [lindex [split_points $leaves [expr {[llength $leaves] - 1}] Inf] end]
    set split_net [add_driver ${tap_name}_split $inverter_master [centroid $far_half] \
      [[$tap_inst findITerm A] getNet]]
    foreach point $far_half {
      [lindex $point 2] disconnect
      [lindex $point 2] connect $split_net
    }
    set kept {}
    set moved {}
    foreach iterm [dict get $tap_table $tap_name] {
      if {[[[driver_of [$iterm getNet]] findITerm A] getNet] eq $split_net} {
        lappend moved $iterm
      } else {
        lappend kept $iterm
      }
    }
    dict set tap_table $tap_name $kept
    dict set tap_table ${tap_name}_split $moved
    incr split
  }
  puts [format "figure balance round %d taps split %d" $round $split]
  if {$split == 0} {
    break
  }
  global_connect
  set ranges [arrival_ranges $tap_table]
}

# delay pads
# Each early tap gets one cell, or an inverter pair, ahead of its tap
# inverter, whichever delay is nearest to its gap. Driving a clkinv_16 at the
# slow corner, each of these adds its delay to within 10 ps, where a chain of
# clkbuf_4 stages varied from 0.2 to 0.35 ns a stage with the input slew.
set pad_delays {
  {sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16} 0.176
  {sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8} 0.189
  sky130_fd_sc_hd__clkbuf_16 0.228
  sky130_fd_sc_hd__clkbuf_8 0.269
  sky130_fd_sc_hd__clkbuf_4 0.375
  sky130_fd_sc_hd__clkbuf_2 0.483
  sky130_fd_sc_hd__clkdlybuf4s18_2 0.595
  sky130_fd_sc_hd__clkdlybuf4s15_2 0.655
  sky130_fd_sc_hd__clkdlybuf4s25_2 0.769
  sky130_fd_sc_hd__clkbuf_1 0.902
  sky130_fd_sc_hd__clkdlybuf4s18_1 0.950
  sky130_fd_sc_hd__clkdlybuf4s25_1 1.123
  sky130_fd_sc_hd__clkdlybuf4s50_2 1.190
  sky130_fd_sc_hd__clkdlybuf4s50_1 1.377
}
set overshoot 0.005
set target [latest $ranges]
puts [format "figure balance target %.3f" $target]
set pairs {}
set padded 0
dict for {tap_name range} $ranges {
  set gap [expr {$target - [lindex $range 1]}]
  set pad_cells {}
  set pad_error $gap
  foreach {cells delay} $pad_delays {
    if {$delay <= $gap + $overshoot && abs($gap - $delay) < $pad_error} {
      set pad_cells $cells
      set pad_error [expr {abs($gap - $delay)}]
    }
  }
  set tap_inst [$block findInst $tap_name]
  set box [$tap_inst getBBox]
  set point [list [microns [$box xMin]] [microns [$box yMin]]]
  if {[llength $pad_cells] == 1} {
    insert_buffer -buffer_cell $pad_cells -net [[[$tap_inst findITerm A] getNet] getName] \
      -load_pins [get_pins $tap_name/A] -location $point -buffer_name ${tap_name}_delay
    incr padded
  } elseif {[llength $pad_cells] == 2} {
    dict set pairs $tap_name $pad_cells
  }
}

# The pairs are built in the database after every buffer is in, because
# insert_buffer refuses to run on a netlist changed behind the estimator.
dict for {tap_name pad_cells} $pairs {
  set tap_inst [$block findInst $tap_name]
  set box [$tap_inst getBBox]
  set point [list [microns [$box xMin]] [microns [$box yMin]]]
  set net [[$tap_inst findITerm A] getNet]
  set stage 0
  foreach cell $pad_cells {
    set net [add_driver ${tap_name}_delay_$stage [[ord::get_db] findMaster $cell] $point $net]
    incr stage
  }
  [$tap_inst findITerm A] disconnect
  [$tap_inst findITerm A] connect $net
}
global_connect
puts [format "figure balance taps padded %d, with a pair %d" [expr {$padded + [dict size $pairs]}] [dict size $pairs]]

# The pads are legalized before the trims are measured, since legalization
# alone moved the latest taps by up to 20 ps.
detailed_placement

# trims
# A tap still more than 50 ps early tries a clkinv_8 as tap inverter, as far
# inverter and as both, and keeps whichever lands nearest the target. The
# far inverter of a split tap drives both halves and is left alone. A near
# inverter is never trimmed, because it loads the sector net that the other
# taps of its sector share.
set trim_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_8]
set trim_gap 0.05
set ranges [arrival_ranges $tap_table]
set trials {}
dict for {tap_name range} $ranges {
  if {$target - [lindex $range 1] <= $trim_gap} {
    continue
  }
  set options [list [list $tap_name]]
  if {![string match *_split $tap_name] && [$block findInst ${tap_name}_split] eq "NULL"} {
    lappend options [list ${tap_name}_far] [list $tap_name ${tap_name}_far]
  }
  dict set trials $tap_name [list $options [list [list {} [lindex $range 1]]]]
}
for {set option 0} {$option < 3} {incr option} {
  set tried {}
  dict for {tap_name trial} $trials {
    lassign $trial options results
    foreach name [concat {*}$options] {
      [$block findInst $name] swapMaster $inverter_master
    }
    if {$option < [llength $options]} {
      foreach name [lindex $options $option] {
        [$block findInst $name] swapMaster $trim_master
      }
      lappend tried $tap_name
    }
  }
  if {[llength $tried] == 0} {
    break
  }
  set ranges [arrival_ranges $tap_table]
  foreach tap_name $tried {
    lassign [dict get $trials $tap_name] options results
    lappend results [list [lindex $options $option] [lindex [dict get $ranges $tap_name] 1]]
    dict set trials $tap_name [list $options $results]
  }
}
set trimmed 0
dict for {tap_name trial} $trials {
  lassign $trial options results
  foreach name [concat {*}$options] {
    [$block findInst $name] swapMaster $inverter_master
  }
  set best {}
  set best_error Inf
  foreach result $results {
    lassign $result names arrival
    set error [expr {abs($target - $arrival)}]
    if {$arrival <= $target + $overshoot && $error < $best_error} {
      set best $names
      set best_error $error
    }
  }
  foreach name $best {
    [$block findInst $name] swapMaster $trim_master
  }
  if {[llength $best] > 0} {
    incr trimmed
  }
}
puts [format "figure balance taps trimmed %d of %d" $trimmed [dict size $trials]]

# early leaves
# A leaf whose first sink is more than 0.28 ns before the latest one gets the
# next smaller inverter, unless that makes its last sink the latest.
set leaf_window 0.28
set smaller [dict create sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_2 \
  sky130_fd_sc_hd__clkinv_2 sky130_fd_sc_hd__clkinv_1]
set leaf_table {}
dict for {tap_name tap_sinks} $tap_table {
  foreach iterm $tap_sinks {
    dict lappend leaf_table [[driver_of [$iterm getNet]] getName] $iterm
  }
}
for {set round 0} {$round < 2} {incr round} {
  set leaf_ranges [arrival_ranges $leaf_table]
  set slowest [latest $leaf_ranges]
  set resized {}
  dict for {leaf_name range} $leaf_ranges {
    set leaf_inst [$block findInst $leaf_name]
    set master [[$leaf_inst getMaster] getName]
    if {[lindex $range 0] < $slowest - $leaf_window && [dict exists $smaller $master]} {
      $leaf_inst swapMaster [[ord::get_db] findMaster [dict get $smaller $master]]
      dict set resized $leaf_name $master
    }
  }
  set leaf_ranges [arrival_ranges $leaf_table]
  set restored 0
  dict for {leaf_name master} $resized {
    if {[lindex [dict get $leaf_ranges $leaf_name] 1] > $slowest} {
      [$block findInst $leaf_name] swapMaster [[ord::get_db] findMaster $master]
      incr restored
    }
  }
  puts [format "figure balance round %d leaves resized %d restored %d" $round [dict size $resized] $restored]
  if {[dict size $resized] == $restored} {
    break
  }
}

# clk_hit branches
# The builder balances the entry gates and the other clk_hit registers as
# separate trees, and the registers behind the gates come out about 0.4 ns
# later. Each branch of the hit mux output that ends early gets the pad
# cell that leaves the smallest spread over all clk_hit sinks.
proc clock_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {([$master isSequential] || [$master isBlock]) && ![string match *sdlclkp* [$master getName]]} {
        lappend sinks $iterm
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $sinks
}

set hit_net [[$hit_mux findITerm X] getNet]
set hit_branches {}
foreach iterm [$hit_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {[[[$iterm getInst] getMaster] isSequential]} {
    dict set hit_branches $pin_name [list $iterm]
    continue
  }
  set branch_sinks {}
  foreach output [[$iterm getInst] getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      lappend branch_sinks {*}[clock_sinks [$output getNet]]
    }
  }
  dict set hit_branches $pin_name $branch_sinks
}
set hit_ranges [arrival_ranges $hit_branches]
set reference [lindex [lsort -real -decreasing -stride 2 -index {1 1} $hit_ranges] 0]
lassign [dict get $hit_ranges $reference] reference_low reference_high
dict for {pin_name range} $hit_ranges {
  lassign $range low high
  set pad_cell ""
  set spread [expr {max($reference_high, $high) - min($reference_low, $low)}]
  foreach {cells delay} $pad_delays {
    set padded_spread [expr {max($reference_high, $high + $delay) - min($reference_low, $low + $delay)}]
    if {[llength $cells] == 1 && $padded_spread < $spread} {
      set pad_cell $cells
      set spread $padded_spread
    }
  }
  puts [format "figure hit_branch %s %.3f %.3f pad %s" $pin_name $low $high [expr {$pad_cell eq "" ? "none" : $pad_cell}]]
  if {$pad_cell ne ""} {
    set box [[$block findInst [string range $pin_name 0 [string last / $pin_name]-1]] getBBox]
    insert_buffer -buffer_cell $pad_cell -net [$hit_net getName] -load_pins [get_pins $pin_name] \
      -location [list [microns [$box xMin]] [microns [$box yMin]]] -buffer_name clk_hit_delay
  }
}

set ranges [arrival_ranges $tap_table]
dict for {tap_name range} $ranges {
  puts [format "figure tap_range %s %.3f %.3f" $tap_name {*}$range]
}
puts [format "figure balance after %.3f to %.3f" [earliest $ranges] [latest $ranges]]

# legalize the delay stages
detailed_placement
check_placement -verbose

write_db $::env(OUTPUT)
