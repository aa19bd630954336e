source [file join [file dirname [info script]] setup.tcl]

detailed_route -bottom_routing_layer met1 -top_routing_layer $top_signal_layer \
  -output_drc $::env(RUN_DIR)/detail_route_drc.rpt \
  -drc_report_iter_step 5 -verbose 1

check_antennas -report_file $::env(RUN_DIR)/antennas.rpt
puts [format "figure router_violations %d" [detailed_route_num_drvs]]
write_db $::env(OUTPUT)
