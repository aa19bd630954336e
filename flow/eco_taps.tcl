# The clock steps of the last ECO stage, in a session of its own ahead of
# the shift-mode hold repair: trim cells behind the clk_core tap delay
# cells (eco_trim.tcl), the leaves, the clk_hit branch delay and the scan clock
# delays (eco_clock.tcl), on parasitics extracted from the routes as they
# stand, and the changed nets routed again. On "closure ffa31bb", where
# these steps ran after the shift hold repair, the taps moved the clk_core
# sinks about 0.16 ns later and sign-off read shift hold at -0.075 ns at
# ff (27 endpoints, clk_hit registers into the clk_core synchronizers of
# u_hit_to_core), against +0.05 ns left by the repair (runs/closure.rst).
set flow [file dirname [info script]]
set run_dir $::env(RUN_DIR)
set eco_input $::env(INPUT)
source $flow/eco_setup.tcl
report_corners routed

source $flow/eco_route.tcl
eco_snapshot
source $flow/route_layers.tcl
global_route -start_incremental

set tap_trim_only 1
source $flow/eco_clock.tcl

set changed [eco_legalize_and_unroute taps]
global_route -end_incremental
if {$changed > 0} {
  eco_destroy_jogs taps
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  route_with_retries taps
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
  check_placement -verbose
}
write_db $::env(OUTPUT)
