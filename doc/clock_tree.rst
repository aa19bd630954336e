Clock tree
==========

The ``clk_core`` tree of ``rich_pid`` is planned by script down to the leaf
cells. Below each regional gate, and below the always-on branch, every sink
is reached through the same six inverter stages, and near taps are then
delayed to match the far ones. The clock tree builder is used only for
``clk_hit`` and ``clk_reg``. The scripts are ``flow/cts.tcl`` (trunk, leaf
inverters and tap balancing) and ``flow/cts_repair.tcl`` (timing repair on
the built tree), and ``scripts/clock_figures.tcl`` measures the result. The
figures below come from the run ``cts2``, which starts from the placed
database of ``r1``.

Root
----

The root is placed by ``flow/clock_root.tcl`` and is described in
:doc:`floorplan`. The core mux ``u_clocks/u_core_mux/u_cell`` drives the four
regional gates and the head buffer of the always-on branch. Each gate drives
only the fanout inverter of its own branch.

Taps
----

``flow/cts.tcl`` finds the gates and the core mux by instance name and takes
the sinks of each branch from the placed database: every flop clock pin and
every SRAM ``clk0`` and ``clk1`` on the gate's output net, or on the mux
output for the always-on branch. The sinks of a branch are halved across the
middle of the longer side of their bounding box until each part holds at
most 200 sinks within 350 um. A part of fewer than 20 sinks joins the part
with the nearest centroid, and each remaining part gets a tap at its
centroid.

Each SRAM clock pin is then moved to the tap that holds most of the
registers on its read data (``dout0`` for ``clk0``, ``dout1`` for ``clk1``),
so that a macro and its capture registers share one tap.

========== ======= ====== ============== =============
branch     sinks   taps   sinks per tap  sectors
========== ======= ====== ============== =============
ingest     4,954   40     30 to 196      7
gather     1,127   21     19 to 115      5
dense      1,653   18     27 to 176      3
output     359     3      81 to 152      1
always-on  378     6      25 to 186      2
========== ======= ====== ============== =============

Stages
------

A ``clkbuf_16`` at the slow corner takes 0.475 ns into 0.18 pF, and a
``clkinv_16`` about 0.3 ns into the same load, because it has no inner
stage. The wire resistance of a 1.5 mm run adds only about 30 ps, so each
stage delay is set by the capacitance that it drives. The trunk is therefore
built from ``clkinv_16`` stages, each driving at most about 0.4 pF, and every
path has an even number of inversions.

===== ==================================== ===================== ===========
stage cell and place                       drives                delay (ns)
===== ==================================== ===================== ===========
head  ``clkbuf_16`` beside the core mux,   the fanout inverter
      always-on branch only
fan   ``clkinv_16`` beside the gate        the sector inverters  0.17
sect  ``clkinv_16`` beside the gate, one   the near inverters of 0.22, 0.25
      per sector                           its sector
near  ``clkinv_16``, a quarter of the way  the far inverter      0.33, 0.33
      from the gate to the tap
far   ``clkinv_16``, at 0.6 of the way     the tap inverter      0.31, 0.34
tap   ``clkinv_16`` at the tap centroid    the leaf inverters    0.26, 0.26
leaf  ``clkinv_4`` at the centroid of at   the flop clock pins   0.28, 0.26
      most 20 flops within 60 um
===== ==================================== ===================== ===========

The delays are those of ``cts2`` at the slow corner on the paths to the
farthest output tap and to the farthest always-on tap (2.7 mm from the
gate). In a trial with taps of up to 250 sinks a tap inverter took 0.51 ns,
which set the limit of 200 sinks.

A sector holds the taps of one branch that lie within 30 degrees of each
other, as seen from the gate, up to six taps. Only the 18 sector runs leave
the root area, where the first version had 40.

Every SRAM clock pin gets a ``clkinv_2`` leaf of its own beside the pin,
because the pin often lies away from the registers of its tap, and a leaf
that joined it to them spanned up to 830 um and was 0.5 ns late. A group of
fewer than six flops joins the nearest leaf only if that leaf is within
60 um, and otherwise gets a leaf of its own.

The trunk carries no non-default rule. With the platform's met3 values a
1.5 mm run has about 235 ohm and 0.32 pF, which adds about 40 ps at the
default width, and the double-width rule stopped global routing near the
root in ``cts1``.

The path to the farthest output tap in ``cts2`` shows the stages:

================================= ============ ==============
point                             arrival (ns) stage (ns)
================================= ============ ==============
gate ``CLK``                      0.590        0.590
gate ``GCLK``                     1.053        0.463
fan, sector, near, far outputs    2.084        1.031
two ``clkbuf_4`` delay stages     2.734        0.650
tap inverter                      2.995        0.261
leaf inverter, flop ``CLK``       3.274        0.279
================================= ============ ==============

clk_hit and clk_reg
-------------------

``clock_tree_synthesis`` is given the ``clk_hit`` and ``clk_reg`` mux
outputs and the 32 FIFO entry clocks of ``u_ingest0`` and ``u_ingest1``. Nets
behind a clock gate are listed because the builder leaves an unlisted one
untouched. The builder uses ``clkbuf_4``, ``clkbuf_8`` and ``clkbuf_16``,
clusters of 20 sinks within 60 um, level balancing and no non-default rule.

Balancing
---------

After the trunks and leaves are built and legalized, the latest nominal
arrival of each tap is measured at the slow corner with placement
parasitics, and the latest tap sets the aim (3.298 ns in ``cts2``, or
3.05 ns if every tap is earlier). Each earlier tap gets ``clkbuf_4`` stages
ahead of its tap inverter, rounded to the nearest stage, for up to three
rounds. Each round uses the delay per stage that the previous one added
(0.30 ns at first). A tap that is still more than 80 ps short then gets a
``clkinv_8`` as its tap inverter.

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

The figures are from ``build/flow/cts2/4_2_cts_repair.odb`` with placement
parasitics. The SRAM timing rests on its typical view at every corner, so its
figures are estimates.

=============================== ============== ============== ==============
figure                          ss_100C_1v60   tt_025C_1v80   ff_n40C_1v95
=============================== ============== ============== ==============
clk_core insertion, min (ns)    3.063          1.737          1.194
clk_core insertion, max (ns)    3.574 FAIL     2.073          1.458
clk_core insertion, late (ns)   3.753 FAIL     2.177          1.531
clk_core skew (ns)              0.511          0.336          0.264
clk_core skew, derated (ns)     0.789 FAIL     0.498          0.376
gate arrival, late (ns)         0.620          0.341          0.232
ingest region (ns)              3.089 to 3.574 1.740 to 2.073 1.196 to 1.458
gather region (ns)              3.063 to 3.521 1.737 to 2.033 1.194 to 1.426
dense region (ns)               3.121 to 3.449 1.764 to 2.000 1.209 to 1.407
output region (ns)              3.177 to 3.394 1.814 to 1.956 1.264 to 1.368
always-on branch (ns)           3.069 to 3.437 1.784 to 1.976 1.253 to 1.376
clk_hit insertion, max (ns)     3.062 FAIL     1.722          1.175
clk_hit skew (ns)               0.519 FAIL     0.267          0.178
clk_hit skew, derated (ns)      0.684 FAIL     0.362          0.241
=============================== ============== ============== ==============

Every target is met at the typical and fast corners. At the slow corner the
band's lower edge and the nominal skew are met, and the gates are reached in
0.620 ns. The latest sink is 74 ps over the insertion target, and the
derated skew is 0.189 ns over its target.

The slowest path before balancing reached 3.298 ns, so the trunk itself is
within the insertion target. The misses come from the balancing, which left
the taps between 3.18 and 3.57 ns where they were aimed at 3.298 ns. A
``clkbuf_4`` stage adds 0.2 to 0.35 ns, depending on the slew at its input,
and the second and third rounds overshot with the smaller measured step.
The setup misses that remain after repair are skew paths. The worst
(-0.116 ns) launches in the gather region at 3.473 ns and captures in the
dense region at 3.049 ns.

The ``clk_hit`` figures did not change from ``cts1``, and level balancing
had no effect on them.

Open items
----------

- Balancing needs a finer step than one ``clkbuf_4``, for example a choice
  of delay cell by the remaining gap, so that every tap lands within about
  0.1 ns of the aim. With the within-tap spread of 0.05 to 0.15 ns this
  would bring the slow-corner insertion to about 3.35 ns and the derated
  skew under 0.5 ns.
- The band's upper edge (3.2 ns) is not reachable with this structure, since
  the slowest tap is at 3.298 ns before any delay is added.
- The ``clk_hit`` tree misses its insertion and skew targets by 62 ps and
  19 ps at the slow corner.
