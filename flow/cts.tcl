source [file join [file dirname [info script]] setup.tcl]

set trunk_cell sky130_fd_sc_hd__clkbuf_16
set trunk_master [[ord::get_db] findMaster $trunk_cell]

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

# Joins every part smaller than count to the part with the nearest centroid.
proc merge_small {groups count} {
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
    lset groups $nearest [concat [lindex $groups $nearest] $small]
  }
  return $groups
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

# Adds a trunk buffer at a point, driven from a net, and returns its output net.
proc add_repeater {name point input} {
  global block trunk_master dbu
  set inst [odb::dbInst_create $block $trunk_master $name]
  lassign [clear_of_macros {*}$point] x y
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $output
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
# Parts of at most 800 sinks within 700 um keep every leaf tree to about
# three levels. Stray sinks join the nearest part rather than get a tap.
set tap_sinks 800
set tap_span 700.0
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

# non-default rule for the trunk
# Twice the width halves the resistance of the long runs, and twice the
# spacing keeps the coupling of the neighbours off the trunk.
create_ndr -name trunk_double \
  -width {li1 *1 met1 *1 met2 *1 met3 *2 met4 *2 met5 *1} \
  -spacing {li1 *1 met1 *1 met2 *1 met3 *2 met4 *2 met5 *1}

# trunks
# Each tap has its own chain from a root repeater beside the gate, with a
# repeater at least every 1.5 mm, so that no buffer drives more than one
# long run. A shared trunk with branches loaded its repeaters to 0.6 to
# 0.8 ns each at the slow corner.
set repeater_pitch 1500.0
set tap_nets {}
set tap_table {}
set trunk_nets {}
dict for {branch driver} $branches {
  set groups [dict get $taps $branch]
  lassign [pin_point $driver] root_x root_y
  foreach iterm [dict get $sinks $branch] {
    [lindex $iterm 2] disconnect
  }
  lappend trunk_nets [$driver getNet]

  for {set index 0} {$index < [llength $groups]} {incr index} {
    set group [lindex $groups $index]
    lassign [centroid $group] tap_x tap_y
    set distance [expr {abs($tap_x - $root_x) + abs($tap_y - $root_y)}]
    set stages [expr {max(1, int(ceil($distance / $repeater_pitch)))}]
    set net [$driver getNet]
    for {set stage 0} {$stage < $stages} {incr stage} {
      set fraction [expr {double($stage) / $stages}]
      set point [list [expr {$root_x + $fraction * ($tap_x - $root_x)}] \
                      [expr {$root_y + $fraction * ($tap_y - $root_y)}]]
      set net [add_repeater trunk_${branch}_${index}_$stage $point $net]
      lappend trunk_nets $net
    }
    set tap_net [add_repeater tap_${branch}_$index [list $tap_x $tap_y] $net]
    foreach point $group {
      [lindex $point 2] connect $tap_net
    }
    lappend tap_nets [$tap_net getName]
    dict set tap_table [$tap_net getName] [lmap point $group {lindex $point 2}]
    puts [format "figure tap %s at %.0f %.0f sinks %d distance %.0f repeaters %d" \
      [$tap_net getName] $tap_x $tap_y [llength $group] $distance $stages]
  }
}
foreach net $trunk_nets {
  assign_ndr -ndr trunk_double -net [$net getName]
}
global_connect

# clk_hit and clk_reg trees, ordinary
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

# leaf trees below the taps
set_propagated_clock [all_clocks]
clock_tree_synthesis -clk_nets [join [concat $tap_nets $other_nets]] \
  -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 60 \
  -apply_ndr none

# tap balancing
# Near taps come out early, so each gets clkbuf_4 stages ahead of its tap
# buffer until its latest sink is within a stage of the latest tap. The
# plan's band is on nominal arrivals, so the derates are off while measuring.
set pad_cell sky130_fd_sc_hd__clkbuf_4
set band_high 3.2
set stage_delay 0.2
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
for {set round 0} {$round < 3} {incr round} {
  set target [expr {max([tcl::mathfunc::max {*}[dict values $latest]], $band_high - 0.15)}]
  set padding {}
  dict for {tap_name arrival} $latest {
    set stages [expr {int(floor(($target - $arrival) / $stage_delay + 0.25))}]
    if {$stages < 1} {
      continue
    }
    set tap_inst [$block findInst $tap_name]
    set tap_input [$tap_inst findITerm A]
    set box [$tap_inst getBBox]
    for {set stage 0} {$stage < $stages} {incr stage} {
      insert_buffer -buffer_cell $pad_cell -net [[$tap_input getNet] getName] \
        -load_pins [get_pins $tap_name/A] \
        -location [list [microns [$box xMin]] [microns [$box yMin]]] \
        -buffer_name ${tap_name}_delay
    }
    dict set padding $tap_name $stages
  }
  puts [format "figure balance round %d target %.3f taps padded %d" $round $target [dict size $padding]]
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
dict for {tap_name arrival} $latest {
  puts [format "figure tap_latest %s %.3f" $tap_name $arrival]
}

# legalize the new buffers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose

write_db $::env(OUTPUT)
