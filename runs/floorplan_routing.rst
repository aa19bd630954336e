Floorplan for routing (dc20 at eb3fcc6)
=======================================

``dc20`` was rebuilt at ``eb3fcc6`` on a new floorplan, from synthesis
through global routing, at ``DENSE_COLUMNS`` = 20. The floorplan changed
because global routing of the first one did not converge. Detailed routing
of this run is still running and is not reported here.

Cause
-----

On the first floorplan (46% utilization, core 2,884.20 x 2,404.48 um, a
centre channel of 211.8 um between the macros, an 80 um column gap and an
810 um west strip, global placement at a density of 0.55), the
three-iteration global route of the placed ``dc20`` at ``32909e8``
overflowed by 32,789. A 30-iteration global route of the clock-tree database
of ``cts3`` ended at 86,495 without converging.

The congestion report of the global router, drawn as a map, put most of the
overflow in the east half of the centre channel, spreading horizontally over
W3 and W5. The same picture remained on the wider floorplan with the hold
registers fenced (probe ``b40p0`` below). There, 64% of the overflow lay over
W3, W5 and the channel between them, and the nets listed in the overflowing
gcells of x = 1,850 to 2,360 um, y = 1,091 to 1,447 um were these:

=============================================== ========= =========
entries in the overflowing gcells of that area  ``b40p0`` ``h35``
=============================================== ========= =========
congested gcells (almost all horizontal)        2,183     693
nets of the gather's own logic                  17,885    3,557
``handover_sums``                               10,543    971
``u_gather/port0_bytes``                        1,332     1,470
=============================================== ========= =========

The accumulators hand their 32 sums of 16 bits to the dense stage, whose hold
registers (``u_dense/sum_hold``, 432 flops) load 27 of the sums and then
shift five channels a cycle to the requantizer, which takes the first five
straight from the hand-over. The whole of ``u_dense`` was fenced into the
east strip, so the hold registers sat on the west edge of the fence (median
x 2,449 um in ``b40p0``, fence from 2,357 um). All 512 accumulator bits ran
across the channel into the fence, which pulled the accumulators toward the
strip and stretched their adders horizontally.

Fix
---

Commit ``eb3fcc6`` changes three things:

- The core starts at 42% utilization (3,018.98 x 2,516.00 um, die
  3,041.06 x 2,537.76 um), with a 360 um centre channel, side channels of
  122.5 um, a 120 um column gap, an 850 um west strip and a 682.8 um east
  strip.
- The hold registers and up to three levels of the input logic that feeds
  only them leave the east strip fence. In the placed database their median
  x is 2,074 um, beside the accumulators (2,114 um).
- Global placement runs at a density of 0.35.

From the log of ``2_2_macros``::

    figure hold_registers_released 2044
    figure side_channel_um 122.5
    figure centre_channel_um 360.0
    figure east_strip_um 682.8
    figure east_fence_um 2357.2 1147.3 3030.0 2526.9
    figure fenced_cells 50165

Probes
------

Each probe placed the scan-inserted floorplan database of ``dc20`` on the new
floorplan with plain global placement and routed it with three rip-up
iterations on met1 to met4, with the layer adjustments of the global route
stage (0.45, 0.35, 0.1 and 0.1), without any repair. The probe script was a
scratch copy and is not committed, so these figures are not reproducible
from the repository.

========= ============== ======= ============================================ ==========
probe     hold registers density other                                        overflow
========= ============== ======= ============================================ ==========
``p2``    fenced         0.55                                                 26,116
``c55p4`` fenced         0.55    gather cells padded by 4 sites on each side  24,133
``a45p2`` fenced         0.45    gather, binner and hit store padded 2 sites  22,477
``b40p0`` fenced         0.40                                                 20,333
``h55``   released       0.55                                                 12,434
``h40``   released       0.40                                                 9,498
``h40r``  released       0.40    routability-driven global placement          6,838
``h35``   released       0.35                                                 5,211
========= ============== ======= ============================================ ==========

Padding the gather took off about 2,000 and a density of 0.40 about 5,800.
Releasing the hold registers halved the overflow at 0.55 and at 0.40, and
``h35`` is the setting that was kept. Its final report::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            783879        166391           21.23%             4 /  1 / 1040
    met2            878503        286475           32.61%             1 /  4 / 2771
    met3            918101        266663           29.05%             4 /  1 / 875
    met4            581645        107193           18.43%             1 /  3 / 525
    Total          3162128        826722           26.14%            10 /  9 / 5211

Of these 5,211, 964 remain in that area of the centre channel and 3,312 lie
in gcells over macros, mostly vertical. The maps below are drawn by
``scripts/congestion_map.py`` from the congestion report and the shapes of
``scripts/picture.tcl``, north up, macros in grey, overflow from orange to
red.

.. figure:: congestion_b40p0.png

   ``b40p0``: hold registers fenced, density 0.40, overflow 20,333.

.. figure:: congestion_h35.png

   ``h35``: hold registers released, density 0.35, overflow 5,211.

Results
-------

From the report of the placed database (``ss_100C_1v60``, ideal clocks,
placement parasitics)::

    figure wns_ns -0.330
    figure tns_ns -1.967
    figure placed_cells 166966
    figure cell_area_um2 842085
    figure utilization_pct 44.8
    figure clk_core_gated_pct 95.5
    figure clk_core_farthest_sink_um 2822 u_gather/u_weight1/rdata0\[9\]$_DFFE_PP_

The worst path runs from ``u_hit_store/window_start[0]`` to
``u_hit_store/range_start[17]``. The repair stage took 904 s. Its
three-iteration global route (the flow's report, with its own layer
settings) overflows by 2,995, against 32,789 on the first floorplan.
``make check-floorplan`` passes on the placed database with 42.00% at the
floorplan and 44.80% placed.

The clock tree repair moved the slow setup WNS from -0.541 to -0.125 ns and
the fast hold WNS from +0.015 to +0.051 ns. The global route with 30
iterations converged after 23 of them, in 2 minutes 54 seconds, and the
whole stage took 7.8 minutes with its setup and antenna repair::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            906863        281110           31.00%             0 /  0 /  0
    met2            878503        302141           34.39%             0 /  0 /  0
    met3            918101        224469           24.45%             0 /  0 /  0
    met4            581645        123810           21.29%             0 /  0 /  0
    Total          3285112        931530           28.36%             0 /  0 /  0

    figure routed_wns_before_repair_ns -3.009
    figure wns_ns -0.811
    figure tns_ns -33.410
    figure hold_wns_ns -0.145

Setup on the global routes read -3.009 ns before repair and -0.494 ns after
``repair_timing``, with 141 endpoints still failing (the worst at
``u_hit_store/track_stale``). The antenna repair then ran five passes,
inserted 11,408 diodes (328 in the last pass) and left the setup WNS at
-0.811 ns. On placement parasitics the same
database reads +0.044 ns.

Before and after
----------------

=================================================== ==================== ====================
figure                                              first floorplan      ``eb3fcc6``
=================================================== ==================== ====================
utilization at the floorplan                        46%                  42%
core (um)                                           2,884.20 x 2,404.48  3,018.98 x 2,516.00
centre channel between macros (um)                  211.8                355.9
column gap (um)                                     80.0                 120.1
global placement density                            0.55                 0.35
placement WNS, TNS (ns)                             -0.069, -0.088       -0.330, -1.967
placed cells                                        161,096              166,966
cell area after placement (um2)                     830,967              842,085
utilization after placement (%)                     48.9                 44.8
farthest ``clk_core`` sink (um)                     2,875                2,822
overflow, three iterations, placed database         32,789               2,995
overflow, 30 iterations after the tree              86,495 (``cts3``)    0
layer usage after 30 iterations, met1 to met4       45.12%               28.36%
=================================================== ==================== ====================

The first column is ``dc20`` at ``32909e8``, except for the last two rows.

Not checked
-----------

Detailed routing, extraction, DRC, LVS and the antenna check after routing
have not run. Setup on the global routes fails by 0.811 ns (TNS -33.410 ns)
and hold at the slow corner by 0.145 ns. Hold at the fast corner was not
timed after global routing. The last antenna pass started from 37
violations and was not checked after it inserted its diodes. The scan
chains of this placement have not been flushed.

At the slow corner with placement parasitics, the clock tree misses the
derated ``clk_core`` skew (0.614 ns against 0.600) and the upper edge of the
band (3.236 ns against 3.200).

No region or guide holds the SRAM read capture registers beside their macros.
The port-0 capture registers lie within 160 um of their macros, but those of
port 1 on W0, W2, W4 and W6 lie a median of 715 to 862 um away (905 um at
most), toward the MAC array. Their worst setup slack is +2.31 ns on the placed
database and +2.19 ns with the tree built, both on placement parasitics and
estimates, because the SRAM has only a typical model.
