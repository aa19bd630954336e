set platform $::env(PLATFORM_DIR)
set sram sky130_sram_2kbyte_1rw1r_32x512_8

# three corners
# The SRAM has only its typical view, so it serves at each. The typical
# corner is timed as well, since with slow and fast alone the last repair
# of the closure run at 9f88bbd left hold at -0.066 ns at tt_025C_1v80
# (bus_wdata[7] to the data input of W1), which sign-off judges.
set typical_lib [string map {ss_100C_1v60 tt_025C_1v80} $::env(SLOW_LIB)]
define_corners slow typical fast
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(SRAM_LEF)
read_liberty -corner slow $::env(SLOW_LIB)
read_liberty -corner slow $::env(SRAM_LIB)
read_liberty -corner typical $typical_lib
read_liberty -corner typical $::env(SRAM_LIB)
read_liberty -corner fast $::env(FAST_LIB)
read_liberty -corner fast $::env(SRAM_LIB)
read_db $eco_input
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A net that shares its name with an instance, as each clock tree driver
# and its output net do, is read back from SPEF as that instance's pin, and
# its parasitics are lost. Such nets take a suffix.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "figure nets_renamed $renamed"
source [file join [file dirname [info script]] settings.tcl]

set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow_*}]

# constraints and derates
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$sram]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$sram]
set_timing_derate -cell_check -late 1.10 [get_lib_cells */$sram]
source $platform/setRC.tcl
source [file join [file dirname [info script]] wire_rc.tcl]

# extracted parasitics
# Extraction drops the router's patches from the wires that it reads, which
# leaves diagonal jogs that the router then refuses (DRT-1010), so it runs
# in a session of its own on the same database.
exec env INPUT=$eco_input openroad -exit -no_init -threads 4 [file join [file dirname [info script]] extract.tcl] >@ stdout 2>@ stderr
foreach corner {slow typical fast} {
  read_spef -corner $corner $::env(RUN_DIR)/eco_$corner.spef
}

proc report_corners {label} {
  foreach corner {slow typical fast} {
    foreach {kind check} {setup max hold min} {
      set scene [sta::find_scene $corner]
      puts [format "figure %s %s_%s_wns_ns %.3f" $label $kind $corner \
        [expr {1e9 * [sta::worst_slack_scene $scene $check]}]]
      puts [format "figure %s %s_%s_tns_ns %.3f" $label $kind $corner \
        [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene $check]}]]
    }
  }
}
