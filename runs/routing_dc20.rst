Routing of dc20
===============

The placed database of ``dc20`` (floorplan of ``eb3fcc6``, see
``floorplan_routing.rst``) was taken through the clock tree, global and
detailed routing four times on the same placement, each time after a
change that the routed database called for. Detailed routing always ended
with no violations. Each problem below showed only once the nets were
extracted from the detailed routes, with the maximum wire rules at
``ss_100C_1v60``.

Clock trunks on met2
--------------------

The first routed tree (clock nets on met2 to met4) read a ``clk_core``
insertion of up to 4.1 ns at the slow corner, against 3.24 ns with
placement parasitics. Runs of about a millimetre had gone on met2, which
has about six times the resistance of met3. Clock nets were then held to
met3 and met4, whose values the placement estimates use.

A trial with double-width, double-spacing trunks on met3 and met4 did not
converge in global routing: the router dropped the rule from 31 trunk nets
in the column gap below the root and was still iterating after 99 rounds.
It was abandoned.

Runs around macros
------------------

The second routed tree (met3 and met4 only) was worse, with sinks up to
6.6 ns. The run inverters had been placed on the straight line from the
gate to each tap, and a run whose ends lay on opposite sides of a macro
was routed around it::

    0.743 pF tap_ingest_22_far_net
    0.495 pF tap_ingest_22_near_net
           tap_ingest_22_far/A slew 1.623 ns, tap_ingest_22_delay_0/A slew 2.779 ns

``flow/cts.tcl`` now places the near and far inverters along a shortest
path through the channels (breadth-first over 20 um cells). On the third
routed tree 424 sinks of four taps remained above 3.5 ns (3.947 ns at most,
nominal). Three of those taps lie below the hit store and were fed through
the 83 um channel beside it, which its own buses fill, so their far-to-tap
runs detoured again. The path search now keeps 35 um from every macro,
which closes those channels and feeds the taps along the centre channel.

Names shared by a net and an instance
-------------------------------------

Every clock driver that the tree script adds has an output net of the
same name. In SPEF a node ``tap_gather_11_leaf_3:14`` then reads as a pin
of that instance, and 2,610 drivers were left without parasitics
(``STA-1652``). The ECO stage renames such nets (1,087 on the third tree),
and ``scripts/clock_figures.tcl`` now fails when a driver with a load has
no extracted parasitics. It failed in this way on the third routed
database::

    figure drivers_without_parasitics 12994
    FAIL input: drivers without extracted parasitics

ECO stage
---------

``flow/eco.tcl`` (``5_3_eco``) reads the routed database, extracts both
corners, repairs setup by sizing, pin swaps and cloning, repairs hold with
a margin of 30 ps, legalizes only the new and resized cells, reroutes every
net of a changed or moved cell and repairs antennas. On the third tree it
took slow setup from -1.609 ns to -0.104 ns (two endpoints of the hit
store's ``range_start``) and inserted 19 hold buffers. Three faults were
met on the way and fixed in the script:

- An early-leaf rule took its aim from the late taps and downsized 781
  leaf inverters. It was removed.
- The router stopped on kept wires with diagonal jogs (``DRT-1010``),
  up to 90 nets on each start and a different part of them each time.
  Extraction drops the router's patches from the wires that it reads, so
  the stage now extracts in a session of its own, then looks for jogged
  wires and destroys them before routing, and restarts the router without
  any wire that it still refuses.
- Moves that build a buffer tree from the global routes read back from
  the database stopped the repair (``RSZ-0074``), also after a fresh
  global route, and without an open incremental route the repair crashed
  in the global router's net callback. Setup is now repaired by sizing and
  pin swaps alone, inside an incremental global route.

Figures
-------

======================================= ============ ============ ============ ============
routed tree                             first        second       third        fourth
======================================= ============ ============ ============ ============
commit of the flow                      eb3fcc6      f208164      280bf04      6d45e29
clock nets                              met2 to met4 met3, met4   met3, met4   met3, met4
run inverters                           straight     straight     channel path channel path,
                                                                               35 um margin
detailed route violations               0            0            0            0
antenna nets after detailed routing     155          165          153          141
latest ``clk_core`` sink, nominal (ns)  4.10         6.57         3.95         3.785
taps reaching above 3.5 ns              not counted  not counted  4            2
sinks above 3.5 ns                      not counted  1,352        424          not counted
sinks above 3.7 ns                      1,016        not counted  not counted  not counted
slow setup WNS before the ECO (ns)      -1.447       -2.619       -1.501       -1.578
slow hold WNS before the ECO (ns)       -0.551       -2.509       -0.240       +0.187
fast hold WNS before the ECO (ns)       -0.301       -1.072       -0.166       -0.013
detailed routing time (minutes)         27.5         23.6         32.4         25.8
======================================= ============ ============ ============ ============

The WNS figures include the 5% derates. Detailed routing ran on 12
threads, with a second run sharing the machine for the third and fourth.
On the fourth tree the two late taps are ``tap_always_on_2`` (32 sinks,
3.785 ns) in the channel above W4 and ``tap_ingest_24`` (155 sinks,
3.598 ns).
