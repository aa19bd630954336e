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

# Moves a point out of every macro and its halo, to the nearest free edge.
proc clear_of_macros {x y} {
  global block macro_halo
  set margin [expr {$macro_halo + 3.0}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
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
# way to the tap, the tap inverter and the leaf inverter. A clkbuf_16 at the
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
        [toward $root_x $root_y $tap_x $tap_y 0.25] $sector_net]
      set far_net [add_driver tap_${branch}_${index}_far $inverter_master \
        [toward $root_x $root_y $tap_x $tap_y 0.6] $near_net]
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
foreach pattern {{u_clocks[./]u_hit_mux[./]u_cell$} {u_clocks[./]u_reg_mux[./]u_cell$}} {
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lappend other_nets [[[$inst findITerm X] getNet] getName]
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__sdlclkp_4" && [regexp {^u_ingest} [$inst getName]]} {
    lappend other_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}

set_propagated_clock [all_clocks]
clock_tree_synthesis -clk_nets [join $other_nets] \
  -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 60 \
  -balance_levels -apply_ndr none

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# tap balancing
# Near taps come out early, so each gets clkbuf_4 stages ahead of its tap
# inverter, to the nearest stage below the latest tap. A tap still more than
# a trim short of it then gets a clkinv_8 as tap inverter, which adds about
# 0.1 ns. The plan's band is on nominal arrivals, so the derates are off
# while measuring.
set pad_cell sky130_fd_sc_hd__clkbuf_4
set trim_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_8]
set band_high 3.2
set stage_delay 0.3
set trim 0.08
unset_timing_derate

proc latest_arrivals {} {
  global tap_table
  estimate_parasitics -placement
  set latest {}
  dict for {tap_name tap_sinks} $tap_table {
    set arrivals [lmap iterm $tap_sinks {
      get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise
    }]
    dict set latest $tap_name [tcl::mathfunc::max {*}$arrivals]
  }
  return $latest
}

set latest [latest_arrivals]
set target [expr {max([tcl::mathfunc::max {*}[dict values $latest]], $band_high - 0.15)}]
puts [format "figure balance target %.3f" $target]
for {set round 0} {$round < 3} {incr round} {
  set padding {}
  dict for {tap_name arrival} $latest {
    set stages [expr {int(floor(($target - $arrival) / $stage_delay + 0.5))}]
    if {$stages < 1} {
      continue
    }
    set tap_inst [$block findInst $tap_name]
    set box [$tap_inst getBBox]
    for {set stage 0} {$stage < $stages} {incr stage} {
      insert_buffer -buffer_cell $pad_cell -net [[[$tap_inst findITerm A] getNet] getName] \
        -load_pins [get_pins $tap_name/A] \
        -location [list [microns [$box xMin]] [microns [$box yMin]]] \
        -buffer_name ${tap_name}_delay
    }
    dict set padding $tap_name $stages
  }
  puts [format "figure balance round %d taps padded %d" $round [dict size $padding]]
  if {[dict size $padding] == 0} {
    break
  }

  # the next round steps by the delay that this one added per stage
  set before $latest
  set latest [latest_arrivals]
  set added 0.0
  set count 0
  dict for {tap_name stages} $padding {
    set added [expr {$added + [dict get $latest $tap_name] - [dict get $before $tap_name]}]
    incr count $stages
  }
  set stage_delay [expr {max(0.05, $added / $count)}]
  puts [format "figure balance stage_delay %.3f" $stage_delay]
}

set trimmed 0
dict for {tap_name arrival} $latest {
  if {$target - $arrival > $trim} {
    [$block findInst $tap_name] swapMaster $trim_master
    incr trimmed
  }
}
puts [format "figure balance taps trimmed %d" $trimmed]
set latest [latest_arrivals]
dict for {tap_name arrival} $latest {
  puts [format "figure tap_latest %s %.3f" $tap_name $arrival]
}

# legalize the delay stages
detailed_placement
check_placement -verbose

write_db $::env(OUTPUT)
