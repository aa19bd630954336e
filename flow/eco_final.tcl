# The last repair of the routed layout, after the antenna rounds of
# eco.tcl: the clock taps (eco_taps.tcl) and shift-mode hold, each in a
# session of its own, then slew, capacitance, setup and hold of functional
# mode, all on parasitics extracted from the routes as they stand.
set flow [file dirname [info script]]
set run_dir $::env(RUN_DIR)

# tap delays, leaves and scan clock delays on the final routes, delay cells
# by swap only, before shift hold is repaired on the tree that they leave
exec env INPUT=$::env(INPUT) OUTPUT=$run_dir/5_4_taps.odb \
  openroad -exit -no_init -threads [ord::thread_count] $flow/eco_taps.tcl >@ stdout 2>@ stderr

# shift mode
exec env INPUT=$run_dir/5_4_taps.odb openroad -exit -no_init -threads 4 $flow/extract.tcl >@ stdout 2>@ stderr
exec env INPUT=$run_dir/5_4_taps.odb OUTPUT=$run_dir/5_4_shift.odb \
  openroad -exit -no_init -threads [ord::thread_count] $flow/shift_hold.tcl >@ stdout 2>@ stderr

# functional mode
set eco_input $run_dir/5_4_shift.odb
source $flow/eco_setup.tcl
report_corners routed
report_checks -path_delay max -group_path_count 5 -digits 3 -fields {fanout cap slew}

source $flow/eco_route.tcl
eco_snapshot
source $flow/route_layers.tcl
global_route -start_incremental

# design repair
# The diodes of the antenna rounds and the rerouted nets of eco.tcl are
# in these parasitics, so this repair sees the loads that sign-off sees.
# The margins of 10% cover the wire of the few nets that it creates, which
# have no parasitics here (EST-0027). With 30%, on the clean run at dbae00c
# the repair counted 1,034 slew and 87 capacitance violations on nets
# already within their limits, resized 931 cells and added 120 buffers,
# and the ECO route of 2,732 nets converged slowly (330 violations left
# after 22 passes, when the run was stopped; most of them at first in the
# crowded band above W2 and W3). With 10%,
# from the same database: 8 slew and 10 capacitance violations, 2 cells
# resized and 20 buffers, the same setup and hold after the timing repair
# (+0.071 ns at ss, +0.031 ns at ff), and 150 nets to route, with 47
# violations left after 5 passes (runs/closure.rst).
set weak_cells [get_lib_cells {*/sky130_fd_sc_hd__clkbuf_* */sky130_fd_sc_hd__clkdlybuf4s* */sky130_fd_sc_hd__dlygate* */sky130_fd_sc_hd__dlymetal* */sky130_fd_sc_hd__buf_1 */sky130_fd_sc_hd__buf_2}]
set_dont_use $weak_cells
unset_case_analysis [get_ports {scan_mode scan_en}]
repair_design -slew_margin 10 -cap_margin 10 -verbose
set_case_analysis 0 [get_ports {scan_mode scan_en}]
unset_dont_use $weak_cells

# timing repair
report_corners repaired_design
# The setup margin covers the gap between this session's timing and
# sign-off's: the last repair of the closure run at 9f88bbd left +0.002 ns
# of worst setup slack at the slow corner, where sign-off read -0.035 ns
# (one endpoint, u_hit_store/window_start[1] to range_start[16]).
repair_timing -setup -setup_margin 0.05 -skip_last_gasp -sequence sizeup,swap -verbose
# The hold margin covers the antenna rounds that follow, which add diodes
# and route nets again: on "pilot ac338bb" this repair left +0.036 ns at
# ff and sign-off read -0.009 ns (u_binner/radius_bound[609] to
# u_gather/u_weight2/rdata0[23]/SCD) after 15 diodes.
repair_timing -hold -hold_margin 0.06 -verbose
report_corners repaired_timing

eco_legalize_and_unroute final
global_route -end_incremental -congestion_report_file $run_dir/congestion_eco_final.rpt
eco_destroy_jogs final
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
route_with_retries final
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement -verbose
write_db $run_dir/5_4_eco_routed.odb

# antennas of the rerouted nets
# A round changes nothing where no net breaks the rule. Its diodes come
# after this repair, so the few that it adds are not repaired again. Two
# rounds, since the clock trunk nets that a round routes again on met3 and
# met4 keep the diodes chosen for their earlier route: in the one round of
# pilot 99dc1fe, tap_always_on_1_far_net was left over the ratio, and a
# second round, tried on that round's output, brought it within with 11
# more diodes.
eco_antenna_rounds $run_dir/5_4_eco_routed.odb $::env(OUTPUT) 5_4_eco_antenna 2
