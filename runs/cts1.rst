First clock tree (cts1)
=======================

``cts1`` builds the planned ``clk_core`` trunk and the leaf trees on the
placed database of ``r1`` (commit ``160671a``), repairs setup and hold with
both corners loaded, and starts global routing. The scripts are the first
versions of ``flow/cts.tcl``, ``flow/cts_repair.tcl`` and
``flow/global_route.tcl``. The clock figures come from
``scripts/clock_figures.tcl`` on the repaired database with placement
parasitics, one corner per session.

Clock figures
-------------

=========================================== ============= ============= =============
figure                                      ss_100C_1v60  tt_025C_1v80  ff_n40C_1v95
=========================================== ============= ============= =============
clk_core insertion, min to max (ns)         3.706, 5.094  2.102, 2.868  1.436, 1.964
clk_core skew, plain and derated (ns)       1.388, 1.766  0.766, 0.980  0.528, 0.674
regional gate arrival, late (ns)            0.693         0.390         0.266
clk_hit insertion max and skew (ns)         3.062, 0.519  1.722, 0.267  1.174, 0.178
=========================================== ============= ============= =============

The gates are reached within 0.8 ns at every corner, which confirms the
root of finding R8. Insertion, skew and the clk_hit targets are missed at
the slow corner. From the log::

    FAIL clk_core_insertion_max_ns 5.094 not <= 3.500
    FAIL clk_core_skew_ns 1.388 not <= 0.600
    PASS gate_ingest_arrival_late_ns 0.693 <= 0.800

At the slow corner a ``clkbuf_16`` takes 0.475 ns into 0.18 pF before any
wire, a repeater driving 1.3 mm of trunk took 0.65 to 0.7 ns, and a gate
driving the root repeaters of 15 taps took 0.5 to 0.77 ns. The leaf trees
added about 1.1 ns in three stages, so the latest tap reached 4.78 ns before
balancing. The plan's 0.47 ns per mm of trunk and 0.8 ns of leaf tree are
too low for this library at the slow corner. The next round drops the tap
buffer, makes the taps smaller so that the leaf trees need one level fewer,
and shares root repeaters between taps that lie in one direction.

Timing after the tree
---------------------

================================ ================= =================
figure                           before repair     after repair
================================ ================= =================
slow setup WNS, TNS (ns)         -0.735, -11.894   -0.068, -0.068
slow hold WNS (ns)               -0.189            +0.285
fast hold WNS (ns)               -0.141            +0.050
fast setup WNS (ns)                                +4.249
================================ ================= =================

Global routing
--------------

Global routing on met1 to met4 (clocks on met3 and met4, adjustments 0.45,
0.35, 0.1 and 0.1) did not converge. After 30 extra iterations the router
dropped the double-width rule from 12 trunk nets near the root (GRT-0273)
and started 30 more. The run was stopped after 24 minutes, before it printed
an overflow figure. Detailed routing, fill and the GDS were not run.

The placed database of ``r1`` held 30 ``probe_p_*`` cells whose output pin is
on met5, which stopped an earlier global route with ``GRT-0029``.
``flow/cts_repair.tcl`` swaps each for the ``buf`` of the same drive.
