source [file join [file dirname [info script]] setup.tcl]
set_propagated_clock [all_clocks]

# layers
# Signals stay on met1 to met4, since met5 carries only the grid. The
# reductions keep room on met1 and met2 for pin access, which the detailed
# router needs most around the SRAM pins and in the narrow channels. Clock
# nets may use met2, because about 600 leaf nets with up to 20 flop pins
# each crowded met3 and met4 above the registers when held to them.
set_routing_layers -signal met1-$top_signal_layer -clock met2-$top_signal_layer
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

pin_access
# The route is written even with overflow left, so that the congestion
# report shows where it lies.
global_route -verbose -congestion_iterations 30 -allow_congestion \
  -congestion_report_file $::env(RUN_DIR)/congestion.rpt

# antennas
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
check_placement -verbose

# timing on global routes, slow corner
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
puts [format "figure wns_ns %.3f" [sta::worst_slack -max]]
puts [format "figure tns_ns %.3f" [sta::total_negative_slack -max]]
puts [format "figure hold_wns_ns %.3f" [sta::worst_slack -min]]

write_db $::env(OUTPUT)
