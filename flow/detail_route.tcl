source [file join [file dirname [info script]] setup.tcl]

set_routing_layers -signal met1-$top_signal_layer -clock met2-$top_signal_layer
detailed_route -output_drc $::env(RUN_DIR)/detail_route_drc.rpt \
  -drc_report_iter_step 5 -verbose 1

check_antennas -report_file $::env(RUN_DIR)/antennas.rpt
puts [format "figure router_violations %d" [detailed_route_num_drvs]]
write_db $::env(OUTPUT)
