set platform $::env(PLATFORM_DIR)
set sram sky130_sram_2kbyte_1rw1r_32x512_8
set typical_lib [string map {ss_100C_1v60 tt_025C_1v80} $::env(SLOW_LIB)]

# every corner that sign-off times
define_corners slow typical fast
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(SRAM_LEF)
foreach {corner lib} [list slow $::env(SLOW_LIB) typical $typical_lib fast $::env(FAST_LIB)] {
  read_liberty -corner $corner $lib
  read_liberty -corner $corner $::env(SRAM_LIB)
}
read_db $::env(INPUT)
set block [ord::get_db_block]
source [file join [file dirname [info script]] settings.tcl]
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow_*}]

# shift mode with the tree built
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
foreach {corner file} {slow slow typical typical fast fast} {
  read_spef -corner $corner $::env(RUN_DIR)/eco_$file.spef
}

proc report_shift {label} {
  foreach corner {slow typical fast} {
    set scene [sta::find_scene $corner]
    puts [format "figure shift_%s hold_%s_wns_ns %.3f" $label $corner [expr {1e9 * [sta::worst_slack_scene $scene min]}]]
    puts [format "figure shift_%s hold_%s_tns_ns %.3f" $label $corner [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene min]}]]
  }
  set scene [sta::find_scene slow]
  puts [format "figure shift_%s setup_slow_wns_ns %.3f" $label [expr {1e9 * [sta::worst_slack_scene $scene max]}]]
}
report_shift before
report_checks -path_delay min -group_path_count 3 -digits 3

# hold repair
# The flow's other repairs time functional mode only, so shift paths (scan
# hops, ports timed against scan_clk) get their hold here, at every corner.
# It runs only on the routed layout, once the ECO has brought the scan clock
# of the clk_reg and clk_hit trees to that of clk_core: before that, the
# repair put seven dlygate4sd3_1 cells (8.4 ns) on a clk_hit to clk_core
# FIFO crossing, whose D path shift mode also times, and broke its 10 ns
# bound in func by 1.86 ns.
# The margin covers the functional repair, the antenna rounds and the
# electrical stage that follow: with 0.05 ns, sign-off read +0.004 ns at
# ff on "pilot 903fb01" and -0.0015 ns on "pilot 951b707" (shift,
# u_ingest1/write_pointer[4] to u_ingest1/u_hit_to_core/stage1[21]).
set hold_margin 0.1
# the worst over the corners, since sta::worst_slack without a scene gave
# no usable figure in this session (4,957,368 ns)
set worst Inf
foreach corner {slow typical fast} {
  set worst [expr {min($worst, 1e9 * [sta::worst_slack_scene [sta::find_scene $corner] min])}]
}
if {$worst >= $hold_margin} {
  puts "figure shift_hold_repair skipped, worst hold $worst ns"
  write_db $::env(OUTPUT)
  exit
}

source [file join [file dirname [info script]] eco_route.tcl]
source [file join [file dirname [info script]] route_layers.tcl]
global_route -start_incremental
eco_snapshot

repair_timing -hold -hold_margin $hold_margin -verbose

eco_legalize_and_unroute shift
global_route -end_incremental
eco_destroy_jogs shift
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
route_with_retries shift
check_placement -verbose

report_shift after
write_db $::env(OUTPUT)
