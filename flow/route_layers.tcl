# Routing layers and global-routing capacity, for every stage that routes.
# Signals stay on met1 to met4, since met5 carries only the grid, and clock
# nets on met3 and met4. The reductions keep part of met1 and met2 for pin
# access. With 0.45 and 0.35 on met1 and met2 and 0.1 on met3 and met4, the
# placement of the closure flow left 842 of overflow on met3 and met4 in
# the channel crossings beside the bank, where the clock nets, which may use
# only those layers, compete with the through routes; with 0.30, 0.25, 0.0
# and 0.0 the same placement routed with none, at 27% and 31% use of met1
# and met2 (runs/closure.rst, global-route capacity probes).
set_routing_layers -signal met1-$top_signal_layer -clock met3-$top_signal_layer
set_global_routing_layer_adjustment met1 0.30
set_global_routing_layer_adjustment met2 0.25
set_global_routing_layer_adjustment met3 0.0
set_global_routing_layer_adjustment met4 0.0
