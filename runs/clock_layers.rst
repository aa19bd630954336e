Clock trunk layers in global routing
====================================

The ``clk_core`` taps of "final 95561f4" arrived up to 0.25 ns later on the
final layout than the ECO stage had balanced them to, and the latest sink
was 3.657 ns at ``ss_100C_1v60`` against the 3.5 ns target. The comparison
of estimates with extraction (``runs/estimates.rst``) found clock trunk
runs on met1 and met2, although every routing stage sets
``set_routing_layers -clock met3-met4``. On met1 and met2 a wire has about
seven times the resistance per micron of met3 and met4. One trunk net,
``tap_always_on_2_near`` (643 um between its pins), was estimated at
135 ohm and 138 fF and extracted at 2,297 ohm and 298 fF, and its sinks
were clocked 0.56 ns late.

Each trial below global-routes the tree database ``4_2_cts_repair.odb`` of
"final 95561f4" with the flow's layer settings (``flow/global_route.tcl``)
and counts, over the 442 clock nets that drive no register or macro clock
pin, the route guides on met1 and met2 longer than 30 um. Short guides at
the pins are expected, since every inverter pin is on li1.

========================================== ============= ================= ===============
trial                                      long met1 and clock guides on   clock guides on
                                           met2 guides   met1 and met2     met3 and met4
                                                         (mm)              (mm)
========================================== ============= ================= ===============
flow's global route (``5_1``, with repair  not counted   17.5 and 20.7     114.7 and 98.9
and antenna rounds)
fresh global route of the tree             35 nets       16.6 and 18.7     114.4 and 100.0
clock nets alone on an empty grid          18 guides     10.3 and 13.2     104.2 and 94.5
(``set_nets_to_route``)
fresh route with ``-resistance_aware``     32 guides     11.4 and 16.5     112.3 and 99.5
========================================== ============= ================= ===============

Even alone on an empty grid, where no signal competes for met3 and met4,
the router gives some trunk runs to met1 and met2, so the clock layer range
is not a hard limit in this version, and congestion does not explain it. A
second ``global_route`` for the other nets after the clock-only route left
10,704 nets without guides, so routing the clock first is not usable in the
flow either. The resistance-aware mode moved the longest run of
``tap_always_on_2_near`` to met3 but left 32 long guides elsewhere. None of
the three was taken into the flow. The cause stands as an open item of the
clock tree: the latest taps are those whose runs lie partly on met1 and
met2, and the ECO's last balancing (``5_4_eco_final``) can only delay the
others to them.

The trials ran in scratch sessions at 4 to 6 threads on the copy of the
tree database; none of them was carried on to detailed routing.
