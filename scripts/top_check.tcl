set mode $::env(MODE)
set corner $::env(CORNER)
set work $::env(WORK)
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# block views
read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
read_lef $::env(BLOCK_LEF)
read_liberty $::env(BLOCK_LIB)
set master [[ord::get_db] findMaster rich_pid]

# every signal pin of the abstract must be a port of the model
set lef_ports {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    dict set lef_ports [$mterm getName] [string tolower [$mterm getIoType]]
  }
}
set lib_ports {}
foreach pin [get_lib_pins */rich_pid/*] {
  if {![$pin is_bus]} {
    dict set lib_ports [get_property $pin name] [get_property $pin direction]
  }
}
foreach port [dict keys $lef_ports] {
  if {![dict exists $lib_ports $port]} {
    fail "$port: in the abstract, missing from the model"
  } elseif {[dict get $lib_ports $port] ne [dict get $lef_ports $port]} {
    fail "$port: [dict get $lef_ports $port] in the abstract, [dict get $lib_ports $port] in the model"
  }
}
foreach port [dict keys $lib_ports] {
  if {![dict exists $lef_ports $port]} {
    fail "$port: in the model, missing from the abstract"
  }
}
puts "ports: [dict size $lef_ports] in the abstract, [dict size $lib_ports] in the model"

# a top that carries the block alone, its ports named as the block's
set buses {}
dict for {port direction} $lef_ports {
  if {[regexp {^(.+)\[(\d+)\]$} $port -> base bit]} {
    set high [expr {[dict exists $buses $base] ? max($bit, [lindex [dict get $buses $base] 1]) : $bit}]
    dict set buses $base [list $direction $high]
  } else {
    dict set buses $port [list $direction -1]
  }
}
file mkdir $work
set verilog [open $work/rich_pid_top.v w]
puts $verilog "module rich_pid_top ([join [dict keys $buses] {, }]);"
dict for {base shape} $buses {
  lassign $shape direction high
  puts $verilog "  $direction [expr {$high >= 0 ? "\[$high:0\] " : ""}]$base;"
}
puts $verilog "  rich_pid u_block ([join [lmap base [dict keys $buses] {string cat .$base ($base)}] {, }]);"
puts $verilog "endmodule"
close $verilog
read_verilog $work/rich_pid_top.v
link_design rich_pid_top

# mean clock arrival of the block
# The block's port budgets count from the mean clock arrival at its
# registers, which no Liberty arc carries. The views write it into a comment
# of each model, and the chip side of every port is clocked that much later.
set model [open $::env(BLOCK_LIB) r]
set header [read $model 2000]
close $model
if {![regexp {mean clock arrival \(ns\): ([^*]*) \*/} $header -> listed]} {
  fail "the model gives no mean clock arrival"
  exit 1
}
foreach entry [split $listed ,] {
  dict set arrival [lindex $entry 0] [lindex $entry 1]
}

# clocks at the top
set clocks [dict get {
  func {clk_core {13.333 0.4} clk_hit {20.0 0.6} clk_reg {50.0 1.5}}
  shift {scan_clk {40.0 0.5}}
} $mode]
dict for {clock setting} $clocks {
  lassign $setting period uncertainty
  if {![dict exists $arrival $clock]} {
    fail "$clock: the model gives no mean clock arrival for it"
    exit 1
  }
  create_clock -name $clock -period $period [get_ports $clock]

  # The model's arcs start at its clock pins, so the clock is propagated.
  # With an ideal clock the timer takes the model's clock tree path out of
  # every arc, and port slack moves by about the insertion delay.
  set_propagated_clock [get_clocks $clock]

  create_clock -name chip_$clock -period $period
  set_clock_latency [dict get $arrival $clock] [get_clocks chip_$clock]
  set_clock_uncertainty -setup $uncertainty [get_clocks "$clock chip_$clock"]
  set_clock_uncertainty -hold 0.05 [get_clocks "$clock chip_$clock"]
}
set level [dict get {func 0 shift 1} $mode]
set_case_analysis $level [get_ports {scan_mode scan_en}]
set_load 0.020 [all_outputs]

# chip-side budgets: ports, clock, input and output delay
# Scan ports in func and data ports in shift have no chip-side figure, so
# they take the block's own: half the period of each chain's clock, and the
# scan budget on scan_clk.
set budgets [dict get {
  func {
    {hit0_* hit1_*} clk_hit 8.0
    {seed_valid seed_data* seed_ready} clk_core 6.0
    {result_ready result_valid result_data*} clk_core 6.7
    {reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata*} clk_reg 20.0
    {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
     scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]} clk_core 6.667
    {scan_in[6] scan_out[6]} clk_hit 10.0
    {scan_in[7] scan_out[7]} clk_reg 25.0
  }
  shift {
    {scan_in* scan_out*} scan_clk 20.0
    {hit0_* hit1_* seed_* result_* reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata*} scan_clk 20.0
  }
} $mode]
set budgeted {}
foreach {patterns clock delay} $budgets {
  set ports [get_ports $patterns]
  set inputs {}
  set outputs {}
  foreach port $ports {
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  if {[llength $inputs] > 0} {
    set_input_delay -clock chip_$clock -max $delay $inputs
    set_input_delay -clock chip_$clock -min 0.0 $inputs
  }
  if {[llength $outputs] > 0} {
    set_output_delay -clock chip_$clock -max $delay $outputs
    set_output_delay -clock chip_$clock -min 0.0 $outputs
  }
  foreach port $ports {
    dict set budgeted [get_full_name $port] "$clock $delay"
  }
}

# asynchronous and static pins carry no budget
set unbudgeted {clk_core clk_hit clk_reg scan_clk scan_mode scan_en rst_core_n rst_hit_n rst_reg_n}

# slack of every port
proc port_slack {port side} {
  set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set paths [find_timing_paths $direction $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

set worst {}
foreach port [lsort -dictionary [dict keys $lef_ports]] {
  if {$port in $unbudgeted} {
    continue
  }
  if {![dict exists $budgeted $port]} {
    fail "$port: no budget in $mode"
    continue
  }
  set object [get_ports $port]
  set setup [port_slack $object max]
  set hold [port_slack $object min]
  if {$setup eq "" || $hold eq ""} {
    fail "$port: no timed path in $mode at $corner (setup '$setup', hold '$hold')"
    continue
  }
  puts [format "port %-16s %-6s %-8s %6.3f setup %8.3f hold %8.3f" $port [get_property $object direction] \
    {*}[dict get $budgeted $port] $setup $hold]
  foreach {check slack} [list setup $setup hold $hold] {
    if {$slack < 0} {
      fail "$port: $check slack $slack ns in $mode at $corner"
    }
    if {![dict exists $worst $check] || $slack < [lindex [dict get $worst $check] 1]} {
      dict set worst $check [list $port $slack]
    }
  }
}

dict for {check entry} $worst {
  puts "figure top_${check}_slack_ns_${mode}_$corner [format %.3f [lindex $entry 1]] ([lindex $entry 0])"
}
if {$failures > 0} {
  puts "FAIL top check $mode $corner: $failures failures"
  exit 1
}
puts "PASS top check $mode $corner"
