source [file join [file dirname [info script]] setup.tcl]

# Clock ports that reach a net, back through buffers, muxes and gates.
# A clock gate is followed through its clock pin only, so that the enable
# logic behind it adds no port.
proc clock_sources {net depth} {
  global block clock_source_cache
  set name [$net getName]
  if {[info exists clock_source_cache($name)]} {
    return $clock_source_cache($name)
  }
  set sources {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend sources [$bterm getName]
    }
  }
  if {$depth < 24} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {__(s?dl?clkp|sdf|sedf|df|edf|dl)} $master] && ![regexp {clkp} $master]} {
        continue
      }
      foreach input [$inst getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
          continue
        }
        if {[regexp {clkp} $master] && [[$input getMTerm] getName] ne "CLK"} {
          continue
        }
        lappend sources {*}[clock_sources [$input getNet] [expr {$depth + 1}]]
      }
    }
  }
  set clock_source_cache($name) [lsort -unique $sources]
  return $clock_source_cache($name)
}

proc output_net {inst pin} {
  global block
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# scan flops by domain
set core_list {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  lappend core_list $chain
}
set domain_chains [list clk_core $core_list clk_hit $core_chains clk_reg [expr {$core_chains + 1}]]
# The flops are walked in the database's order, kept in a list: the names
# of a Tcl array come back in the order of its hash table, and the keys
# here are object handles, whose text follows the run's memory addresses.
# Walking the array's names made the stage stitch units that tie on
# location in another order from run to run.
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set sources [lsearch -all -inline -exact -not [clock_sources [[$inst findITerm CLK] getNet] 0] scan_clk]
  set sources [lsearch -all -inline -regexp $sources {^clk_(core|hit|reg)$}]
  if {[llength $sources] != 1} {
    error "[$inst getName] is clocked from '$sources'"
  }
  set domain($inst) [lindex $sources 0]
  lappend flops $inst
}

# A flop whose output feeds only the D pin of another flop of its domain
# is kept directly ahead of it, so that no chain ends on the first stage of
# a synchronizer and the pair keeps its single load.
foreach inst $flops {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    continue
  }
  set load [lindex $loads 0]
  set next [$load getInst]
  if {[[$load getMTerm] getName] eq "D" && [info exists domain($next)] && $domain($next) eq $domain($inst) && ![info exists previous($next)]} {
    set following($inst) $next
    set previous($next) $inst
  }
}

# location order, in bands 40 um tall that alternate direction
# A unit is a run of such pairs. Every flop starts one unless a pair holds
# it, and a closed loop of pairs is opened at the flop met first.
set band [expr {40 * $dbu}]
set starts {}
foreach inst $flops {
  if {![info exists previous($inst)]} {
    lappend starts $inst
  }
}
lappend starts {*}$flops
foreach inst $starts {
  if {[info exists placed_in_unit($inst)]} {
    continue
  }
  set unit {}
  set member $inst
  while {![info exists placed_in_unit($member)]} {
    lappend unit $member
    set placed_in_unit($member) 1
    if {![info exists following($member)]} {
      break
    }
    set member $following($member)
  }
  set location [$inst getLocation]
  set row [expr {[lindex $location 1] / $band}]
  set x [expr {$row % 2 ? -[lindex $location 0] : [lindex $location 0]}]
  lappend units($domain($inst)) [list $row $x $unit]
}

# stitching
set scan_enable [[$block findBTerm scan_en] getNet]
foreach {clock chains} $domain_chains {
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 $units($clock)]]
  set total 0
  foreach entry $ordered {
    incr total [llength [lindex $entry 2]]
  }
  set per_chain [expr {double($total) / [llength $chains]}]
  set count 0
  set position 0
  foreach chain $chains {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $net
    }
    set length 0
    set limit [expr {round($per_chain * ($chain - [lindex $chains 0] + 1))}]
    while {$position < [llength $ordered] && ($count < $limit || $chain == [lindex $chains end])} {
      foreach flop [lindex $ordered $position 2] {
        set scan_data [$flop findITerm SCD]
        $scan_data disconnect
        $scan_data connect $net
        set net [output_net $flop Q]
        incr length
        incr count
      }
      incr position
    }

    # scan_out leaves its tie and takes the last flop
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$scan_out getNet]
    $scan_out disconnect
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
      set tie [[lindex [$tie_net getITerms] 0] getInst]
      if {[llength [$tie getITerms]] > 0 && [regexp {conb_1$} [[$tie getMaster] getName]]} {
        set other_used 0
        foreach iterm [$tie getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $tie_net} {
            set other_used 1
          }
        }
        if {!$other_used} {
          odb::dbInst_destroy $tie
        }
      }
      odb::dbNet_destroy $tie_net
    }
    $scan_out connect $net
    puts "figure scan_chain $chain $clock $length"
  }
}
write_db $::env(OUTPUT)
