# The platform's values gave 65% of the extracted resistance and 80% of the
# capacitance, and setup read 2.4 ns better on estimates than on extraction
# for the same paths. These values are fitted to extraction with the kit's
# maximum rules (runs record "Parasitic estimates against extraction").

# layers
# Each value is a least-squares fit of extracted net resistance (less its
# vias) and capacitance to the routed length on each layer, with the kit's
# maximum OpenRCX rules. The resistances are 1.9 times the platform's on
# met1 and met2 and 1.5 times on met3 and met4.
set_layer_rc -layer met1 -resistance 1.70e-03 -capacitance 1.89e-04
set_layer_rc -layer met2 -resistance 1.68e-03 -capacitance 1.71e-04
set_layer_rc -layer met3 -resistance 2.35e-04 -capacitance 2.28e-04
set_layer_rc -layer met4 -resistance 2.35e-04 -capacitance 1.85e-04

# vias, as set for extraction
set_layer_rc -via mcon -resistance 9.30e-03
set_layer_rc -via via -resistance 4.50e-03
set_layer_rc -via via2 -resistance 3.41e-03
set_layer_rc -via via3 -resistance 3.41e-03
set_layer_rc -via via4 -resistance 0.38e-03

# placement
# Placement has no layers, so these are fits of the extracted values to
# the Steiner length. They include the routed detour and the mix of layers.
# The clock resistance is low because the long clock nets run mostly on
# met3 and met4, while the short leaf nets take met1 and met2.
set_wire_rc -signal -resistance 1.16e-03 -capacitance 2.27e-04
set_wire_rc -clock -resistance 0.54e-03 -capacitance 2.01e-04
