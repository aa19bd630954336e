source [file join [file dirname [info script]] settings.tcl]
set platform $::env(PLATFORM_DIR)
set sram sky130_sram_2kbyte_1rw1r_32x512_8

# libraries
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(SRAM_LEF)
read_liberty $::env(SLOW_LIB)
read_liberty $::env(SRAM_LIB)

# design
if {[file extension $::env(INPUT)] eq ".v"} {
  read_verilog $::env(INPUT)
  link_design rich_pid
} else {
  read_db $::env(INPUT)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Probe cells carry metal on every layer and the lpflow cells serve other
# power domains, so neither may be chosen by a repair.
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow_*}]

# constraints and derates
# The SRAM has only a typical view, so its own delays get 10% either way
# and its setup checks 10% more.
read_sdc $::env(FUNC_SDC)
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$sram]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$sram]
set_timing_derate -cell_check -late 1.10 [get_lib_cells */$sram]
source $platform/setRC.tcl
source [file join [file dirname [info script]] wire_rc.tcl]
