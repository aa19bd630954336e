Second clock tree (cts2)
========================

``cts2`` starts from the same placed database of ``r1`` as ``cts1`` and
replaces the ``clkbuf_16`` trunk and the builder's leaf trees with six
planned inverter stages below each gate, as described under Stages in the
clock tree document. The
repair and the clock figures are run as in ``cts1``.

Cause
-----

In ``cts1`` a ``clkbuf_16`` took 0.65 to 0.7 ns for each 1.3 mm run, the
gates drove up to 15 root repeaters, and the builder added three stages
below each tap. The wire itself adds only about 40 ps per 1.5 mm, so each
stage is set by the capacitance that it drives and by the inner stage of
the buffer. A ``clkinv_16`` has no inner stage and takes about half the
delay on the same run.

Fix
---

Each gate drives one fanout inverter, which drives one inverter for each
sector of taps within 30 degrees. Two run inverters, a tap inverter and a
``clkinv_4`` for every 20 flops follow. Taps hold at most 200 sinks within
350 um, each SRAM clock pin gets a leaf of its own, and the trunk carries
no non-default rule. A first trial with taps of 250 sinks and SRAM pins
clustered with the flops left leaves that spanned 830 um and a tap stage of
0.51 ns.

From the log of ``4_1_cts``::

    figure balance target 3.298
    figure balance round 0 taps padded 81
    figure balance stage_delay 0.300
    figure balance round 2 taps padded 16
    figure balance stage_delay 0.253

From the slow-corner clock figures::

    FAIL clk_core_insertion_max_ns 3.574 not <= 3.500
    PASS clk_core_skew_ns 0.511 <= 0.600
    FAIL clk_core_skew_derated_ns 0.789 not <= 0.600
    PASS gate_ingest_arrival_late_ns 0.620 <= 0.800

Before and after
----------------

============================================ =============== ===============
figure                                       cts1            cts2
============================================ =============== ===============
clk_core insertion at ss, min to max (ns)    3.706, 5.094    3.063, 3.574
clk_core skew at ss, plain and derated (ns)  1.388, 1.766    0.511, 0.789
clk_core skew at tt, plain and derated (ns)  0.766, 0.980    0.336, 0.498
clk_core skew at ff, plain and derated (ns)  0.528, 0.674    0.264, 0.376
gate arrival at ss, late (ns)                0.693           0.620
clk_hit at ss, insertion max and skew (ns)   3.062, 0.519    3.062, 0.519
trunk runs leaving the root                  40              18
slow setup WNS, TNS after repair (ns)        -0.068, -0.068  -0.116, -0.144
slow hold WNS after repair (ns)              +0.285          +0.321
fast hold WNS after repair (ns)              +0.050          +0.050
standard-cell area after repair (um2)        872,904         852,107
============================================ =============== ===============

The area is the design area less the nine SRAMs. Every target is now met at
the typical and fast corners. At the slow corner the slowest path before
balancing is 3.298 ns, but the balancing overshot and left the taps between
3.18 and 3.57 ns. The two setup misses after repair are skew paths from the
gather region to the dense region.

Global routing
--------------

Global routing was started with clocks allowed on met2 to met4, the same
layer adjustments as ``cts1`` and ``-allow_congestion``, so that it writes
the route and the congestion report even if overflow remains. The stage
starts with an explicit ``pin_access``, which was still running after about
60 minutes (the last lines were ``DRT-0082 Complete 20000 groups``), and the
run ended there without an overflow figure. Detailed routing, fill and the
GDS were not run.
