foreach name {INPUT NETLIST CHAINS} {
  if {![info exists ::env($name)]} {
    puts "FAIL  $name is not set"
    exit 1
  }
}
if {[catch {read_db $::env(INPUT)} message]} {
  puts "FAIL  cannot read $::env(INPUT): $message"
  exit 1
}
set block [ord::get_db_block]

write_verilog $::env(NETLIST)

# Chains are traced through buffers, delay cells and inverters, since hold
# repair may put any of them on a shift path. Inverters are counted because
# the bench expects the pattern with its polarity restored.
proc is_repeater {master} {
  return [regexp {__(buf|clkbuf|dlygate\w+|dlymetal\w+|clkdlybuf\w+|inv|clkinv|clkinvlp)_\d+$} $master]
}

proc is_inverter {master} {
  return [regexp {__(inv|clkinv|clkinvlp)_\d+$} $master]
}

proc scan_loads {net inversions} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[is_repeater $master]} {
      set count [expr {$inversions + [is_inverter $master]}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[scan_loads [$output getNet] $count]
        }
      }
    } elseif {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend loads [list $inst $inversions]
    }
  }
  return $loads
}

proc port_inversions {net port inversions} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return $inversions
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm isInputSignal] && [is_repeater $master]} {
      set count [expr {$inversions + [is_inverter $master]}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set found [port_inversions [$output getNet] $port $count]
          if {$found >= 0} {
            return $found
          }
        }
      }
    }
  }
  return -1
}

# chain lengths
set failures 0
set output [open $::env(CHAINS) w]
for {set chain 0} {$chain < 8} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    puts "FAIL  scan_in\[$chain\] is not connected"
    incr failures
    continue
  }
  set net [$port getNet]
  set length 0
  set inversions 0
  set broken ""
  while {1} {
    set loads [scan_loads $net 0]
    if {[llength $loads] == 0} {
      break
    }
    if {[llength $loads] > 1} {
      set broken "[llength $loads] scan inputs on one net after $length flops"
      break
    }
    lassign [lindex $loads 0] flop count
    incr length
    incr inversions $count
    set net [[$flop findITerm Q] getNet]
    if {$net eq "NULL" || $length > 100000} {
      set broken "no Q net after [$flop getName]"
      break
    }
  }
  if {$broken eq ""} {
    set count [port_inversions $net "scan_out\[$chain\]" 0]
    if {$length == 0 || $count < 0} {
      set broken "no path to scan_out after $length flops"
    } else {
      incr inversions $count
    }
  }
  if {$broken ne ""} {
    puts "FAIL  chain $chain: $broken"
    incr failures
    continue
  }
  puts "figure scan_chain_${chain}_length $length"
  puts "figure scan_chain_${chain}_inversions $inversions"
  puts $output "$chain $length $inversions"
}
close $output

if {$failures > 0} {
  exit 1
}
