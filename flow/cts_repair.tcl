set platform $::env(PLATFORM_DIR)
set sram sky130_sram_2kbyte_1rw1r_32x512_8

# both corners
# The SRAM has only its typical view, so it serves at both.
define_corners slow fast
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(SRAM_LEF)
read_liberty -corner slow $::env(SLOW_LIB)
read_liberty -corner slow $::env(SRAM_LIB)
read_liberty -corner fast $::env(FAST_LIB)
read_liberty -corner fast $::env(SRAM_LIB)
read_db $::env(INPUT)
set block [ord::get_db_block]

set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow_*}]

# Databases placed before the probe cells were barred still hold some, and
# their output pin on met5 stops the global router (GRT-0029). Each becomes
# the plain buffer of the same drive.
foreach inst [$block getInsts] {
  if {[regexp {^sky130_fd_sc_hd__probe_p_(\d+)$} [[$inst getMaster] getName] -> drive]} {
    $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__buf_$drive]
    puts "figure probe_replaced [$inst getName]"
  }
}

# The func constraints are read again with the tree in place, so that every
# clock is propagated and the port budgets count from the real arrivals.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $platform/setRC.tcl
source [file join [file dirname [info script]] wire_rc.tcl]
estimate_parasitics -placement

proc report_corners {label} {
  foreach corner {slow fast} {
    foreach {kind check} {setup max hold min} {
      set scene [sta::find_scene $corner]
      puts [format "figure %s %s_%s_wns_ns %.3f" $label $kind $corner \
        [expr {1e9 * [sta::worst_slack_scene $scene $check]}]]
      puts [format "figure %s %s_%s_tns_ns %.3f" $label $kind $corner \
        [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene $check]}]]
    }
  }
}
report_corners before

# setup, then hold with some margin
repair_timing -setup -skip_last_gasp -verbose
repair_timing -hold -hold_margin 0.05 -verbose

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_corners after
report_checks -path_delay max -group_path_count 3 -digits 3
report_checks -path_delay min -group_path_count 3 -digits 3
report_design_area
write_db $::env(OUTPUT)
