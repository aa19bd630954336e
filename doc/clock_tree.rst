Clock tree
==========

The ``clk_core`` tree of ``rich_pid`` is built in two parts. A planned trunk
of ``sky130_fd_sc_hd__clkbuf_16`` repeaters carries each regional gate and
the always-on branch to tap points in its region, and the clock tree builder
then builds only the leaf trees below the taps. ``clk_hit`` and ``clk_reg``
get ordinary trees from the builder. The scripts are ``flow/cts.tcl`` (trunk,
leaf trees and tap balancing) and ``flow/cts_repair.tcl`` (timing repair on
the built tree), and ``scripts/clock_figures.tcl`` measures the result. The
figures below come from the run ``cts1``, which starts from the placed
database of ``r1``.

Root
----

The root is placed by ``flow/clock_root.tcl`` and is described in
:doc:`floorplan`. The core mux ``u_clocks/u_core_mux/u_cell`` drives the four
regional gates and the root repeaters of the always-on branch. Each gate
drives only the root repeaters of its own taps.

Taps
----

``flow/cts.tcl`` finds the gates and the core mux by instance name and takes
the sinks of each branch from the placed database: every flop clock pin and
every SRAM ``clk0`` and ``clk1`` on the gate's output net, or on the mux
output for the always-on branch. The sinks of a branch are halved across the
middle of the longer side of their bounding box until each part holds at
most 800 sinks within 700 um. A part of fewer than 20 sinks joins the part
with the nearest centroid, and each remaining part gets a tap buffer at its
centroid.

Each SRAM clock pin is then moved to the tap that holds most of the
registers on its read data (``dout0`` for ``clk0``, ``dout1`` for ``clk1``),
so that a macro and its capture registers share one leaf tree.

========== ======= ====== ============================
branch     sinks   taps   sinks per tap
========== ======= ====== ============================
ingest     4,954   15     31 to 580
gather     1,127   13     25 to 295
dense      1,653   6      79 to 480
output     359     1      359
always-on  378     5      30 to 215
========== ======= ====== ============================

Trunks
------

Every tap has its own chain from a root repeater beside its gate, with one
repeater for every started 1.5 mm of Manhattan distance between the gate and
the tap, spaced evenly on the straight line between them. A tap up to 1.5 mm
away is reached through its root repeater alone, and a farther one through a
second repeater at the midpoint. Points that fall inside a macro or its halo
are moved to the nearest free edge, and the detailed placer legalizes the
repeaters.

The trunk nets carry the non-default rule ``trunk_double``, twice the default
width and spacing on met3 and met4. Global routing keeps every clock net on
met3 and met4.

A first version shared one middle repeater per branch and one hub repeater
per group of five taps. At the slow corner the middle repeaters took 0.6 to
0.85 ns and the hubs 0.6 to 0.8 ns, because each drove several long runs, so
the trunk was changed to one chain per tap.

Leaf trees
----------

``clock_tree_synthesis`` is given the tap nets, the ``clk_hit`` and
``clk_reg`` mux outputs and the 32 FIFO entry clocks of ``u_ingest0`` and
``u_ingest1``. Nets behind a clock gate are listed because the builder leaves
an unlisted one untouched. The builder uses ``clkbuf_4``, ``clkbuf_8`` and
``clkbuf_16``, clusters of 20 sinks within 60 um, and no non-default rule on
its own nets.

Balancing
---------

After the leaf trees are built, the latest nominal arrival of each tap is
measured at the slow corner with placement parasitics. Each tap that is
early by at least one stage gets ``clkbuf_4`` stages ahead of its tap buffer,
and the measurement is repeated for up to three rounds, each round using the
delay per stage that the previous one added (0.20 ns). The aim is the latest
tap, or 3.05 ns if every tap is earlier.

Targets
-------

``scripts/clock_figures.tcl`` reads a database with the ``func`` constraints
and propagated clocks at one corner, with extracted parasitics on a routed
database and placement parasitics before routing. It prints each figure and
a PASS or FAIL line, and exits with 1 on any miss and 2 on an input that it
cannot read. ``make clock-figures`` runs it at ``ss_100C_1v60``,
``tt_025C_1v80`` and ``ff_n40C_1v95``, one session per corner.

=============================== ============================================ =========
figure                          definition                                   target
=============================== ============================================ =========
clk_core insertion              latest nominal arrival over every flop       3.5 ns
                                clock pin and SRAM ``clk0`` and ``clk1``
clk_core skew                   latest minus earliest nominal arrival        0.6 ns
clk_core skew, derated          latest late arrival minus earliest early     0.6 ns
                                arrival, less the difference of late and
                                early at the core mux output
band (slow corner only)         every nominal arrival                        2.85 to
                                                                             3.2 ns
gate arrival                    late arrival at each gate's ``CLK``          0.8 ns
clk_hit insertion               latest nominal arrival                       3.0 ns
clk_hit skew                    nominal, and derated as for clk_core         0.5 ns
sinks without tree              flop or SRAM clock pins that the walks from  0
                                the three clock muxes do not reach
=============================== ============================================ =========

The region latencies are the earliest and latest nominal arrivals of the
sinks behind each gate and on the always-on branch.

Results
-------

The figures are from ``build/flow/cts1/4_2_cts_repair.odb`` with placement
parasitics. The SRAM timing rests on its typical view at every corner, so its
figures are estimates.

=============================== ============== ============== ==============
figure                          ss_100C_1v60   tt_025C_1v80   ff_n40C_1v95
=============================== ============== ============== ==============
clk_core insertion, min (ns)    3.706          2.102          1.436
clk_core insertion, max (ns)    5.094 FAIL     2.868          1.964
clk_core skew (ns)              1.388 FAIL     0.766 FAIL     0.528
clk_core skew, derated (ns)     1.766 FAIL     0.980 FAIL     0.674 FAIL
gate arrival, late (ns)         0.693          0.390          0.266
ingest region (ns)              4.107 to 5.007 2.306 to 2.785 1.567 to 1.899
gather region (ns)              3.706 to 5.080 2.102 to 2.868 1.436 to 1.964
dense region (ns)               4.225 to 4.930 2.359 to 2.774 1.600 to 1.904
output region (ns)              4.417 to 4.964 2.507 to 2.816 1.719 to 1.926
always-on branch (ns)           4.607 to 5.094 2.604 to 2.855 1.760 to 1.932
clk_hit insertion, max (ns)     3.062 FAIL     1.722          1.174
clk_hit skew (ns)               0.519 FAIL     0.267          0.178
clk_hit skew, derated (ns)      0.685 FAIL     0.362          0.241
=============================== ============== ============== ==============

Every gate is reached within its target at every corner. Insertion and skew
miss at the slow corner, and the ``clk_core`` skew misses at every corner.

The trunk is slower than the plan assumes. At the slow corner a
``clkbuf_16`` takes 0.475 ns into 0.18 pF from a 0.22 ns input slew, before
any wire, and a repeater driving 1.3 mm of met4 took 0.65 to 0.7 ns. A gate
driving the root repeaters of fifteen taps took 0.5 to 0.77 ns. The leaf
trees added three stages below each tap (the builder's root buffer, one
branching level and the leaf buffers), 1.1 ns in all. Before balancing the
latest tap was at 4.78 ns, against 2.85 to 3.2 ns in the plan, and balancing
raised every tap towards it.

The spread inside a tap is the rest of the skew. The earliest sinks are SRAM
clock pins, which the builder puts on a shallower tree of their own than the
registers of the same tap (gather from 3.706 ns).

Open items
----------

The tree does not yet meet the insertion, skew or band targets, and the
clk_hit tree misses its insertion and skew targets by 62 ps and 19 ps at the
slow corner. The next changes are to drop the tap buffer so that the trunk
drives the builder's root buffer directly, to take smaller taps so that the
builder needs no branching level, and to share root repeaters between taps
that lie in one direction, so that the ingest gate drives fewer than fifteen.

Global routing of ``cts1`` did not converge. After 30 extra iterations the
router still had overflow, removed the double-width rule from 12 trunk nets
near the root (``GRT-0273``), for example ``trunk_gather_9_0`` and
``trunk_ingest_7_1``, and started another 30. It was stopped after 24
minutes. With one chain per tap, 40 trunk runs start beside the root and
leave it through the north channel and the column gap, which is a further
reason to share root repeaters.
