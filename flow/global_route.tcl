source [file join [file dirname [info script]] setup.tcl]

# port budgets from the built tree
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# layers
source [file join [file dirname [info script]] route_layers.tcl]

# clock layers
# Clock nets run on met3 and met4, whose resistance the tree was balanced
# with. The first routed tree, with clock nets also on met2, put some taps
# 0.9 ns late at the slow corner, where met2 runs of about a millimetre
# carried the trunk. Double-width trunks on met3 and met4 did not converge
# in the column gap below the root, and would also have left the taps
# balanced on single-width estimates.

# The route is written even with overflow left, so that the congestion
# report shows where it lies.
global_route -verbose -congestion_iterations 30 -allow_congestion \
  -congestion_report_file $::env(RUN_DIR)/congestion.rpt

# no setup repair here
# Where global routing is left with overflow, some nets take detours of
# many millimetres (u_binner/r2[9], 470 um between its pins, had 13.9 mm of
# guides and read 2 pF), which detailed routing does not follow, and setup
# read -18.97 ns. A full repair on those estimates had not ended its first
# pass after 40 minutes, nor a repair by sizing alone after ten. The tree
# stage repairs setup on placement estimates fitted to extraction, and the
# ECO stages on extracted parasitics.

# antennas
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
check_placement -verbose

# slew and capacitance on global-route parasitics
# Placement estimates take a net that crosses a macro, or the crowded band
# above W4, as a straight run: on closure cc29778 u_binner/r2[7] (450 um
# across W4) read 0.809 pF here and 0.785 pF after detailed routing, and
# u_gather/u_weight4/rdata1[21] drove a repeater about 600 um away, 502 fF
# at sign-off. With no overflow left the estimate from global routes sees
# those runs, so the design is repaired here, on both modes' nets, and the
# changed nets are routed again incrementally.
source [file join [file dirname [info script]] keepout.tcl]
global_route -start_incremental
unset_case_analysis [get_ports {scan_mode scan_en}]
estimate_parasitics -global_routing
repair_design -verbose
pull_out_of_macros global_route
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(RUN_DIR)/congestion_repair.rpt
set_case_analysis 0 [get_ports {scan_mode scan_en}]

# timing on global routes, slow corner
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
puts [format "figure wns_ns %.3f" [sta::worst_slack -max]]
puts [format "figure tns_ns %.3f" [sta::total_negative_slack -max]]
puts [format "figure hold_wns_ns %.3f" [sta::worst_slack -min]]

# clock trunk nets back on met3 and met4, and without detours
# (clock_layers.tcl). This comes after the timing report: the estimate
# from global routes reads the router's own routes, and after a route of
# only these nets it read +1.773 ns of setup slack, against -7.698 ns
# before, on the same guides of every other net.
source [file join [file dirname [info script]] clock_layers.tcl]
restore_clock_trunk_guides global_route

write_db $::env(OUTPUT)
