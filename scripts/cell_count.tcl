set netlist $::env(NETLIST)
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(SRAM_LEF)
read_liberty $::env(SLOW_LIB)
read_liberty $::env(SRAM_LIB)
read_verilog $netlist
link_design rich_pid

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set macros 0
set buffers 0
set ties 0
set flops 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[regexp {__(buf|clkbuf)_\d+$} $name]} { incr buffers }
  if {[regexp {__conb_1$} $name]} { incr ties }
  if {[regexp {__(df|sdf|edf|sedf)} $name]} { incr flops }
}
puts "figure synth_cells $cells"
puts "figure logic_cells [expr {$cells - $buffers - $ties}]"
puts "figure buffers $buffers"
puts "figure ties $ties"
puts "figure flops $flops"
puts "figure macros $macros"
puts [format "figure cell_area_um2 %.0f" $area]
