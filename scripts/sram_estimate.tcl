foreach name {INPUT SPEF CORNER SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "sram_estimate: FAIL, environment variable $name is not set"
    exit 1
  }
}
set corner $::env(CORNER)
set sram sky130_sram_2kbyte_1rw1r_32x512_8
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib
set corner_lib $cell_libs/sky130_fd_sc_hd__$corner.lib
set typical_lib $cell_libs/sky130_fd_sc_hd__tt_025C_1v80.lib
foreach file [list $::env(INPUT) $::env(SPEF) $::env(SDC) $sram_lib $corner_lib $typical_lib] {
  if {![file readable $file]} {
    puts "sram_estimate: FAIL, cannot read $file"
    exit 1
  }
}

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "sram_estimate: FAIL, $message"
}

# liberty tables
proc read_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

proc numbers {text} {
  regexp -all -inline {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?} $text
}

proc bracket {axis value} {
  set last [expr {[llength $axis] - 2}]
  if {$value < [lindex $axis 0] || $value > [lindex $axis end]} {
    error "$value lies outside the table axis $axis"
  }
  for {set i 0} {$i < $last} {incr i} {
    if {$value <= [lindex $axis $i+1]} break
  }
  set low [lindex $axis $i]
  set high [lindex $axis $i+1]
  list $i [expr {($value - $low) / ($high - $low)}]
}

proc lookup {table slew load} {
  lassign $table slews loads values
  set columns [llength $loads]
  if {[llength $values] != [llength $slews] * $columns} {
    error "table of [llength $values] values on a [llength $slews] x $columns grid"
  }
  lassign [bracket $slews $slew] row u
  lassign [bracket $loads $load] column v
  set first [expr {$row * $columns + $column}]
  lassign [lrange $values $first [expr {$first + 1}]] d00 d01
  lassign [lrange $values [expr {$first + $columns}] [expr {$first + $columns + 1}]] d10 d11
  expr {(1 - $u) * (1 - $v) * $d00 + (1 - $u) * $v * $d01 + $u * (1 - $v) * $d10 + $u * $v * $d11}
}

# returns the rise and fall delay tables of one arc. Anything other than
# exactly one timing group with both tables is an error.
proc arc_tables {text cell pin related} {
  set start [string first "cell (\"$cell\")" $text]
  if {$start < 0} { error "no cell $cell" }
  set end [string first "\n    cell (" $text [expr {$start + 1}]]
  if {$end < 0} { set end [string length $text] }
  set body [string range $text $start $end]
  set start [string first "pin (\"$pin\")" $body]
  if {$start < 0} { error "no pin $pin on $cell" }
  set end [string first "\n        pin (" $body [expr {$start + 1}]]
  if {$end < 0} { set end [string length $body] }
  set body [string range $body $start $end]

  set found {}
  foreach group [lrange [split [regsub -all {timing \(\) \{} $body "\x01"] "\x01"] 1 end] {
    if {![regexp "related_pin : \"$related\";" $group]} continue
    set tables {}
    foreach kind {cell_rise cell_fall} {
      set pattern [string map [list KIND $kind] {KIND \("[^"]*"\) \{\s*index_1\("([^"]*)"\);\s*index_2\("([^"]*)"\);\s*values\(([^;]*)\);}]
      if {![regexp $pattern $group -> slews loads values]} {
        error "$cell $related to $pin has no $kind table that can be read"
      }
      lappend tables [list [numbers $slews] [numbers $loads] [numbers $values]]
    }
    lappend found $tables
  }
  if {[llength $found] != 1} { error "$cell $related to $pin has [llength $found] timing groups" }
  lindex $found 0
}

# ratio to the typical corner
# a flop's clock-to-Q and buffers and inverters of four drives, rise and fall,
# at two input slews and two loads. The same points are read at both corners.
# a slower input slew gives the largest inverters a delay near zero or below
# at the fast corner, which says nothing about a ratio.
set ratio_arcs {
  sky130_fd_sc_hd__dfxtp_1 CLK Q
  sky130_fd_sc_hd__dfxtp_2 CLK Q
  sky130_fd_sc_hd__dfxtp_4 CLK Q
  sky130_fd_sc_hd__buf_1 A X
  sky130_fd_sc_hd__buf_2 A X
  sky130_fd_sc_hd__buf_4 A X
  sky130_fd_sc_hd__buf_8 A X
  sky130_fd_sc_hd__inv_1 A Y
  sky130_fd_sc_hd__inv_2 A Y
  sky130_fd_sc_hd__inv_4 A Y
  sky130_fd_sc_hd__inv_8 A Y
}
set ratio_slews {0.05 0.15}
set ratio_loads {0.005 0.02}

set samples {}
if {[catch {
  set typical_text [read_text $typical_lib]
  set corner_text [read_text $corner_lib]
  foreach {cell related pin} $ratio_arcs {
    set cell_samples {}
    foreach typical [arc_tables $typical_text $cell $pin $related] scaled [arc_tables $corner_text $cell $pin $related] {
      foreach slew $ratio_slews {
        foreach load $ratio_loads {
          set base [lookup $typical $slew $load]
          set delay [lookup $scaled $slew $load]
          if {$base <= 0 || $delay <= 0} { error "$cell has a delay of $base ns (typical) and $delay ns at $slew ns, $load pF" }
          lappend cell_samples [expr {$delay / $base}]
        }
      }
    }
    puts [format "ratio %s %s to %s: mean %.3f over %d points" $cell $related $pin \
      [expr {[tcl::mathop::+ {*}$cell_samples] / [llength $cell_samples]}] [llength $cell_samples]]
    lappend samples {*}$cell_samples
  }
  unset typical_text corner_text
} message]} {
  fail "no delay ratio from the kit's Liberty: $message"
  exit 1
}
set ratio [expr {[tcl::mathop::+ {*}$samples] / [llength $samples]}]
puts [format "ratio %s to tt_025C_1v80: mean %.4f, least %.3f, greatest %.3f, over %d points (input slew %s ns, load %s pF, rise and fall)" \
  $corner $ratio [tcl::mathfunc::min {*}$samples] [tcl::mathfunc::max {*}$samples] [llength $samples] \
  [join $ratio_slews /] [join $ratio_loads /]]

# design at this corner
read_liberty $corner_lib
read_liberty $sram_lib
read_db $::env(INPUT)
set block [ord::get_db_block]

# the tree builder writes the slash in names under a kept module as "\/",
# and the extracted SPEF names them with a plain slash, so the names are
# made plain in this session before the parasitics are read.
set renamed 0
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[regsub -all {\\/} [$object getName] / plain]} {
    $object rename $plain
    incr renamed
  }
}
puts "names made plain: $renamed"

set spef $::env(SPEF)
proc read_parasitics {spef} {
  if {[catch {exec grep -m1 {^\*DIVIDER} $spef} line]} {
    fail "$spef has no *DIVIDER line"
    exit 1
  }
  sta::set_path_divider [lindex $line 1]
  read_spef $spef
  sta::set_path_divider /
}
read_parasitics $spef

# the SDC asks for clock arrivals to pick its reference pins, after which a
# later load is timed on stale net models, so the SPEF is read once more.
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_parasitics $spef
set_operating_conditions -analysis_type on_chip_variation
suppress_message STA 1010

set macros [get_cells -hierarchical -filter "ref_name == $sram"]
set macro_names [lsort [lmap macro $macros { get_full_name $macro }]]
if {[llength $macros] != 9} {
  fail "found [llength $macros] instances of $sram, where the design has nine"
}
set macro_cells [get_lib_cells */$sram]
if {[llength $macro_cells] != 1 || [llength $macros] == 0} {
  fail "found [llength $macro_cells] library cells and [llength $macros] instances of $sram"
  exit 1
}
set capture_pins [all_registers -data_pins]

# clock to dout on the worst read path, in ns
# the points of a path end start at dout, so the clock pin's arrival is read
# from the pin. The read arc starts at the falling edge.
proc macro_delay {end instance port side} {
  set output ""
  foreach point [get_property $end points] {
    set pin [get_full_name [get_property $point pin]]
    if {[string first "$instance/dout$port\[" $pin] == 0} {
      set output [get_property $point arrival]
    }
  }
  set clock [get_property [get_pins $instance/clk$port] arrival_${side}_fall]
  if {![string is double -strict $output] || ![string is double -strict $clock]} { return "" }
  expr {$output - $clock}
}

proc probe_delay {instance} {
  set ends [sta::find_timing_paths -path_delay max -through [get_pins $instance/dout0\[0\]] -to $::capture_pins]
  if {[llength $ends] == 0} { return "" }
  macro_delay [lindex $ends 0] $instance 0 max
}

# scaled macro
# the SDC's own 10% on the typical-only view is kept on top of the scale.
# both the arcs and the setup and hold checks are scaled. The kit's hold
# values are negative, so the early factor below 1 tightens them.
set probe [lindex $macro_names 0]
set_timing_derate -cell_delay -late 1.0 $macro_cells
set plain_delay [probe_delay $probe]

set late [expr {$ratio * 1.10}]
set early [expr {$ratio * 0.90}]
set_timing_derate -cell_delay -late $late $macro_cells
set_timing_derate -cell_delay -early $early $macro_cells
set_timing_derate -cell_check -late $late $macro_cells
set_timing_derate -cell_check -early $early $macro_cells
puts [format "macro scale at %s: late %.4f, early %.4f (ratio %.4f times 1.10 and 0.90)" $corner $late $early $ratio]

set scaled_delay [probe_delay $probe]
if {$plain_delay eq "" || $scaled_delay eq "" || $plain_delay <= 0} {
  fail "no clock-to-dout delay on $probe/dout0\[0\] to show the scale"
} else {
  puts [format "macro scale on %s clk0 to dout0\[0\]: %.4f ns in the view, %.4f ns scaled" $probe $plain_delay $scaled_delay]
  if {abs($scaled_delay / $plain_delay - $late) > 0.001 * $late} {
    fail "clock-to-dout grew by [expr {$scaled_delay / $plain_delay}] where the scale is $late"
  }
}

# macro nets annotated
set macro_pins {}
foreach macro $macro_names {
  foreach pin [get_pins $macro/*] {
    if {[get_property $pin direction] in {input output}} { lappend macro_pins $pin }
  }
}
set bare 0
foreach pin $macro_pins {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [$net wire_capacitance [sta::cmd_scene] max] <= 0} {
    incr bare
    if {$bare <= 10} { puts "no parasitics on the net at [get_full_name $pin]" }
  }
}
if {[llength $macro_pins] == 0 || $bare > 0} {
  fail "$bare of [llength $macro_pins] macro signal pins have no extracted net"
}

# path sets
# each call runs one search, and the path ends of the previous search are
# freed by the next, so every figure is read out before the next call.
proc worst {label args} {
  if {[catch {sta::find_timing_paths {*}$args -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack} ends]} {
    fail "$label: search failed, $ends"
    return {}
  }
  if {[llength $ends] == 0} {
    fail "$label: no constrained path"
    return {}
  }
  set slacks {}
  set reached {}
  foreach end $ends {
    set pin [get_full_name [$end pin]]
    lappend slacks [list [$end slack] [$end margin] $pin $end]
    dict set reached $pin 1
  }
  set first [lindex [lsort -real -index 0 $slacks] 0]
  lassign $first slack margin pin end
  if {![string is double -strict $slack] || abs($slack) > 1e-6} {
    fail "$label: slack $slack cannot be read"
    return {}
  }
  list [expr {1e9 * $slack}] [expr {1e9 * $margin}] $pin [llength $ends] $end [dict keys $reached]
}

set inputs {
  0 {addr0[*] din0[*] wmask0[*] csb0 web0}
  1 {addr1[*] csb1}
}
set results {}
set checked_delay 0
foreach macro $macro_names {
  foreach {port names} $inputs {
    set pins [get_pins [lmap name $names { string cat $macro / $name }]]
    set outputs [get_pins $macro/dout$port\[*\]]
    foreach {key side options} [list \
        read${port}_setup max [list -through $outputs -to $capture_pins] \
        input${port}_setup max [list -to $pins] \
        read${port}_hold min [list -through $outputs -to $capture_pins] \
        input${port}_hold min [list -to $pins]] {
      set figure [worst "$macro $key" -path_delay $side {*}$options]
      if {$figure eq ""} continue
      lassign $figure slack margin pin count end reached
      set detail ""
      if {[string match read* $key]} {
        set delay [macro_delay $end $macro $port $side]
        if {$delay eq ""} {
          fail "$macro $key: no clock-to-dout arc on the worst path"
          continue
        }
        set detail [format "clk%s to dout%s %.3f ns" $port $port $delay]
        incr checked_delay
      } else {
        # an input without a timed path must be tied
        set tied 0
        foreach input $pins {
          if {[get_full_name $input] in $reached} continue
          if {[sta::pin_sim_logic_value $input] in {0 1}} {
            incr tied
          } else {
            fail "$macro $key: [get_full_name $input] has no timed path and is not constant"
          }
        }
        set detail [format "check %.4f ns, %d tied" $margin $tied]
        set expected [expr {($side eq "max" ? $late * 0.103 : $early * -0.056)}]
        if {abs($margin - $expected) > 0.0005} {
          fail "$macro $key: check of $margin ns where the scaled view gives $expected ns"
        }
      }
      dict set results $macro $key $slack
      puts [format "estimate %s %s %s slack %.3f ns, %d endpoints, worst at %s, %s" \
        $corner $macro $key $slack $count $pin $detail]
    }
  }
}
if {$checked_delay == 0} {
  fail "no clock-to-dout delay was read, so the scale on the macro's arcs is not shown"
}

# summary table
set keys {read0_setup read1_setup input0_setup input1_setup read0_hold read1_hold input0_hold input1_hold}
puts "estimate $corner, slack in ns, typical-only macro view scaled by [format %.4f $ratio]"
puts [format "%-28s%s" instance [join [lmap key $keys { format %14s $key }] ""]]
foreach macro [lsort [dict keys $results]] {
  set row {}
  foreach key $keys {
    if {[dict exists $results $macro $key]} {
      lappend row [format %14.3f [dict get $results $macro $key]]
    } else {
      lappend row [format %14s none]
    }
  }
  puts [format "%-28s%s" $macro [join $row ""]]
}

# input transitions
# the kit's view gives every macro input a default max_transition of 0.5 ns,
# and addr and wmask a tighter one of their own.
set transition_limit 0.5
set over 0
set worst_transition 0
set input_pins [lmap pin $macro_pins { if {[get_property $pin direction] ne "input"} continue; set pin }]
if {[llength $input_pins] == 0} {
  fail "no macro input pins"
}
foreach pin $input_pins {
  set name [get_full_name $pin]
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    fail "transition at $name cannot be read ($slew)"
    continue
  }
  set worst_transition [expr {max($worst_transition, $slew)}]
  if {$slew > $transition_limit} {
    incr over
    puts [format "transition %s %s %.3f ns, over %.1f ns" $corner $name $slew $transition_limit]
  }
}
puts [format "transition %s: %d of %d macro input pins over %.1f ns, worst %.3f ns" \
  $corner $over [llength $input_pins] $transition_limit $worst_transition]
if {$over > 0} {
  fail "$over macro input pins over $transition_limit ns of transition"
}

if {[llength $failures] > 0} {
  puts "sram_estimate: FAIL, [llength $failures] [expr {[llength $failures] == 1 ? "problem" : "problems"}]"
  exit 1
}
puts "sram_estimate: every figure above is an estimate on the typical-only macro view scaled by [format %.4f $ratio]"
