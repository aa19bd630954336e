Integration notes
=================

The trigger chip carries four copies of ``rich_pid``, one per detector
quadrant. Each copy is a hard block of one flat level in sky130hd, with its
own clocks, resets, register port and scan chains, and one supply pair. This
manual gives what the chip top must provide and what it gets back. Figures
come from the run named beside them. "closure 09522f6" is the clean
``make signoff`` of release 1.0 (the flow of ``09522f6``); most figures
below are from it. The committed views under ``views/`` are, since
``ffd1812``, those of "closure 4f80f92" (the current flow, a clean run
resumed at ``7305419``; ``runs/closure.rst``), whose sign-off passed every
layout, timing and electrical check; the block is still not signed off
(see `Open items`_). A figure not named to that run is release 1.0's and
was not measured again on the new views. "final 95561f4" is an
earlier layout, kept for the figures that were not measured again.

Outline and layers
------------------

The block is a rectangle of 3,041.06 x 2,537.76 um (7,717,480 um2) with its
origin at the lower left corner. The core is 3,018.98 x 2,516.00 um. Signals
are routed on met1 to met4, and met5 carries only the supply straps.

The abstract LEF obstructs nwell, pwell, li1 and met1 to met4 over the whole
outline, so nothing of the chip may cross the block below met5. It has no met5
obstruction, because the layout holds nothing on met5 but the supply pins.

Pins
----

Every signal pin sits on the die edge, on met2 on the north and south edges
and on met3 on the west and east edges. Positions are along the edge from
the lower left corner of the block, as pin centres (final 95561f4).

======= ================================================ ====== ============== =====
edge    ports                                            layer  position (um)  pins
======= ================================================ ====== ============== =====
west    ``hit0_valid``, ``hit0_data``, ``hit1_valid``,   met3   1,180 to 1,356 67
        ``hit1_data``, ``clk_hit`` (at 1,237.3)
north   ``seed_valid``, ``seed_data``, ``seed_ready``    met2   1,187 to 1,277 50
north   ``clk_core``                                     met2   1,520.5        1
east    ``result_valid``, ``result_data``,               met3   1,397 to 1,530 50
        ``result_ready``
south   ``clk_reg``, ``reg_*``                           met2   1,280 to 1,428 81
south   ``scan_*``, ``rst_*``                            met2   1,613 to 1,652 22
======= ================================================ ====== ============== =====

Port functions and protocols are in :doc:`interface`.

Power
-----

The supply nets are ``VDD`` and ``VSS``. The SRAM supplies ``vccd1`` and
``vssd1`` are tied to them inside the block. Both nets come out as
horizontal met5 straps, which are the block's supply pins:

========= ============ ======== ========= ============================= =====
net       layer        width    pitch     first strap (lower edge, y)   count
========= ============ ======== ========= ============================= =====
``VSS``   met5         3.2 um   54.4 um   36.48 um                      46
``VDD``   met5         3.2 um   54.4 um   63.68 um                      46
========= ============ ======== ========= ============================= =====

Every strap runs from x = 11.04 um to x = 3,030.02 um, so the straps of the
two nets alternate 27.2 um apart. The straps end 11 um inside the outline,
so the chip's met5 must run over the block exactly on the block's straps,
with the same net, y position and width, to tie in. Any other met5 of the
chip over the block must keep clear of these straps, so no chip met5 may cross
the block from north to south.

Power at full load was 73.27 mW at the typical corner, in functional mode
with the activity of the testbench's workload run (closure 09522f6,
sign-off). It counts 6 mW for each SRAM at full rate, since the SRAM has no
characterized power. Static IR drop was 0.050% (0.893 mV) on VSS and 0.040%
(0.721 mV) on VDD, with the grid fed at its 46 met5 pins of each net
(closure 09522f6, sign-off). Both
rest on the SRAM's typical-only model and are estimates. The chip's own drop
to the straps adds to the block's, and the two together must stay within the
specification's 3% per rail.

Standard-cell power with clocks running and no hits or seeds was 4.77 mW,
5.88% of the standard-cell power at full load that the same script measured
(81.04 mW), at the typical corner on extracted parasitics (final 95561f4,
``scripts/idle_power.sh``).

Clocks
------

========== ====== ========= ============================== ===================
clock      edge   period    uncertainty (setup, hold)      use
========== ====== ========= ============================== ===================
clk_core   north  13.333 ns 0.4 ns, 0.05 ns                core logic, SRAMs
clk_hit    west   20.0 ns   0.6 ns, 0.05 ns                hit FIFO write sides
clk_reg    south  50.0 ns   1.5 ns, 0.05 ns                register port
scan_clk   south  40.0 ns   0.5 ns, 0.05 ns                shift mode only
========== ====== ========= ============================== ===================

The three functional clocks are asynchronous to each other. Each enters
through a scan clock mux, and ``clk_core`` then reaches its registers through
four regional clock gates and an always-on branch.

The chip must bring ``clk_core`` to every copy with the same arrival, and its
own registers that talk to the block must be clocked at the block's mean
clock arrival below. The insertion delay of ``clk_core`` inside the block has
a target of 3.5 ns, to match the quadrant neighbours. With the derates the
layout misses it at the slow corner:

=================== ============= ============= =============
figure              ss_100C_1v60  tt_025C_1v80  ff_n40C_1v95
=================== ============= ============= =============
clk_core insertion  3.582 ns      2.051 ns      1.388 ns
clk_core skew       0.440 ns      0.236 ns      0.157 ns
gates from the port 0.606 ns      0.332 ns      0.224 ns
clk_hit insertion   2.803 ns      1.559 ns      1.038 ns
=================== ============= ============= =============

These come from ``scripts/clock_figures.tcl`` on the parasitics that
``signoff`` extracted ("closure 09522f6"); the gate row is the late arrival.
With the derates, the late insertion at the slow corner is 3.761 ns and the
skew 0.723 ns, against 3.5 and 0.6 ns; the tt and ff figures meet them.
The last ECO stage balances every tap to the earliest arrival of its
slowest tap, ``tap_gather_8`` (``runs/closure.rst``).

Clock latency by gate and region
--------------------------------

Nominal propagated rise arrivals in ns from the clock port, without the 5%
derates, on the layout "closure 09522f6" with the parasitics that ``signoff``
extracted from it for each corner (``make clock-figures``, one session per
corner and mode, ``scripts/clock_figures.tcl``). A region gives its
earliest to latest sink, with the mean in parentheses. In ``func``:

====================== ========= ===== ====================== ====================== ======================
point                  clock     pins  ss_100C_1v60           tt_025C_1v80           ff_n40C_1v95
====================== ========= ===== ====================== ====================== ======================
gate dense (CLK)       clk_core  1     0.577                  0.316                  0.214
gate gather (CLK)      clk_core  1     0.577                  0.316                  0.213
gate ingest (CLK)      clk_core  1     0.577                  0.316                  0.213
gate output (CLK)      clk_core  1     0.577                  0.316                  0.213
region dense           clk_core  1653  3.304 to 3.544 (3.487) 1.855 to 2.017 (1.958) 1.241 to 1.358 (1.318)
region gather          clk_core  1127  3.330 to 3.564 (3.481) 1.857 to 2.051 (1.963) 1.252 to 1.388 (1.322)
region ingest          clk_core  4954  3.272 to 3.582 (3.459) 1.855 to 2.035 (1.957) 1.259 to 1.385 (1.327)
region output          clk_core  359   3.287 to 3.547 (3.464) 1.823 to 1.968 (1.924) 1.231 to 1.323 (1.299)
always-on branch       clk_core  379   3.143 to 3.559 (3.456) 1.814 to 2.022 (1.964) 1.236 to 1.363 (1.328)
clk_core tree          clk_core  8472  3.143 to 3.582 (3.467) 1.814 to 2.051 (1.957) 1.231 to 1.388 (1.323)
clk_hit tree           clk_hit   1214  2.344 to 2.803 (2.658) 1.319 to 1.559 (1.476) 0.883 to 1.038 (0.984)
clk_reg tree           clk_reg   91    1.131 to 1.146 (1.139) 0.632 to 0.643 (0.638) 0.426 to 0.433 (0.430)
====================== ========= ===== ====================== ====================== ======================

In ``shift``, where ``scan_clk`` drives every tree through the clock muxes:

====================== ========= ===== ====================== ====================== ======================
point                  clock     pins  ss_100C_1v60           tt_025C_1v80           ff_n40C_1v95
====================== ========= ===== ====================== ====================== ======================
gate dense (CLK)       scan_clk  1     2.857                  1.602                  1.037
gate gather (CLK)      scan_clk  1     2.856                  1.602                  1.037
gate ingest (CLK)      scan_clk  1     2.856                  1.601                  1.037
gate output (CLK)      scan_clk  1     2.856                  1.602                  1.037
region dense           scan_clk  1653  5.584 to 5.823 (5.767) 3.141 to 3.303 (3.243) 2.065 to 2.182 (2.141)
region gather          scan_clk  1127  5.609 to 5.843 (5.761) 3.143 to 3.337 (3.249) 2.076 to 2.211 (2.145)
region ingest          scan_clk  4954  5.551 to 5.862 (5.738) 3.141 to 3.321 (3.242) 2.083 to 2.208 (2.151)
region output          scan_clk  359   5.567 to 5.827 (5.743) 3.109 to 3.254 (3.210) 2.054 to 2.147 (2.122)
always-on branch       scan_clk  379   5.422 to 5.839 (5.736) 3.100 to 3.308 (3.250) 2.059 to 2.186 (2.151)
clk_core tree          scan_clk  8472  5.422 to 5.862 (5.747) 3.100 to 3.337 (3.242) 2.054 to 2.211 (2.147)
clk_hit tree           scan_clk  1214  5.981 to 6.440 (6.295) 3.343 to 3.583 (3.500) 2.207 to 2.361 (2.308)
clk_reg tree           scan_clk  91    6.000 to 6.015 (6.008) 3.330 to 3.340 (3.336) 2.218 to 2.226 (2.223)
scan_clk, every tree   scan_clk  9777  5.422 to 6.440 (5.817) 3.100 to 3.583 (3.275) 2.054 to 2.361 (2.168)
====================== ========= ===== ====================== ====================== ======================

Gate enable slack
-----------------

Each regional gate (``sdlclkp_4``) takes its enable from a register of
``pid_clocks`` on the always-on branch. The slack is that of the clock
gating check at the gate's ``GATE`` pin in ``func``, with the 5% derates,
on "closure 09522f6" (``make gate-enables``, ``scripts/gate_enables.tcl``).
In ``shift`` the gate's ``SCE`` is 1 through ``scan_en`` and ``GCLK``
carries both edges of ``scan_clk`` on every gate.

======= =============================== ===== ========== ========= ========== =========
gate    launch register                 cells setup ss   hold ss   setup ff   hold ff
======= =============================== ===== ========== ========= ========== =========
ingest  ``u_clocks/ingest_enable``      0     8.748 ns   3.385 ns  11.419 ns  1.235 ns
gather  ``u_clocks/gather_enable``      0     8.429 ns   3.732 ns  11.321 ns  1.349 ns
dense   ``u_clocks/dense_enable``       0     8.465 ns   3.695 ns  11.328 ns  1.344 ns
output  ``u_clocks/output_enable``      2     7.545 ns   4.694 ns  10.997 ns  1.651 ns
======= =============================== ===== ========== ========= ========== =========

The cells between register and gate are buffers only; no enable has a logic
gate after its register. The output enable passes two repeaters.

Port timing
-----------

Every port budget counts from the mean clock arrival at the block's
registers of that clock, and every minimum delay is 0 ns. The chip side of
a port is therefore timed against a clock that arrives that much after the
block's clock pin. The models carry the mean arrival in a comment at their
head, since a Liberty arc cannot:

=========== ========= ============= ============= =============
mode        clock     ss_100C_1v60  tt_025C_1v80  ff_n40C_1v95
=========== ========= ============= ============= =============
func        clk_core  3.391 ns      1.916 ns      1.297 ns
func        clk_hit   2.547 ns      1.416 ns      0.945 ns
func        clk_reg   0.890 ns      0.502 ns      0.342 ns
shift       scan_clk  5.688 ns      3.204 ns      2.122 ns
=========== ========= ============= ============= =============

These are the views of "closure 09522f6" (``make views``). They leave out the
delay of a driver at the clock port.

Budgets on the chip side, as input or output delay at the block's pins:

====== ================================================ ========= =========
mode   ports                                            clock     delay
====== ================================================ ========= =========
func   ``hit0_*``, ``hit1_*`` (in)                      clk_hit   8.0 ns
func   ``seed_valid``, ``seed_data`` (in),              clk_core  6.0 ns
       ``seed_ready`` (out)
func   ``result_ready`` (in), ``result_valid``,         clk_core  6.7 ns
       ``result_data`` (out)
func   ``reg_*`` (in and out)                           clk_reg   20.0 ns
func   ``scan_in[5:0]``, ``scan_out[5:0]``              clk_core  6.667 ns
func   ``scan_in[6]``, ``scan_out[6]``                  clk_hit   10.0 ns
func   ``scan_in[7]``, ``scan_out[7]``                  clk_reg   25.0 ns
shift  every data and scan port                         scan_clk  20.0 ns
====== ================================================ ========= =========

The scan ports carry nothing in functional mode but are stitched to the
chains, and the data ports still reach registers in shift mode, so both
groups are timed with the block's own budgets (:doc:`constraints`). The
resets are asynchronous and the mode pins are static, so none of them has a
budget.

The block's models are made with each clock propagated and its arcs start at
the clock pin. A top must propagate the clocks that reach the block, too. With
an ideal clock the timer takes the model's clock tree path out of every arc,
and port slack moves by about the insertion delay.

``make top-check`` reads the committed LEF and models in a small top, one mode
and corner a session, with the budgets above against the mean arrival, and
fails on a port with negative slack, with no timed path, or missing from the
model. On the views of "closure 09522f6" it passes in both modes at ss and
ff, with worst slacks of 0.839 ns setup and 1.011 ns hold at ss and 4.582 ns
setup and 0.279 ns hold at ff in func (``result_ready`` and
``result_data[43]``); in shift 14.036 and 0.941 ns at ss, 17.828 and 0.258
ns at ff. The comparison with the block's own
timing at its ports below was made on the views of final 95561f4:

====== ============== ===================== ===================== ====================
mode   corner         top setup             top hold              block hold
====== ============== ===================== ===================== ====================
func   ss_100C_1v60   0.732 (result_ready)  0.545 (scan_in[0])    0.170 (scan_in[0])
func   ff_n40C_1v95   4.598 (result_ready)  0.130 (reg_wdata[11]) 0.002 (scan_in[0])
shift  ss_100C_1v60   13.993 (result_ready) 0.533 (reg_addr[9])   0.048 (reg_addr[9])
shift  ff_n40C_1v95   17.871 (result_ready) 0.137 (scan_in[0])    -0.051 (scan_in[0])
====== ============== ===================== ===================== ====================

The block's own worst setup at a port is 0.152 ns at ss and 4.401 ns at ff in
func (``result_ready``). Output setup from the models agrees with the block's
within 0.05 ns at the functional outputs and within 0.11 ns at the scan
outputs. The models read more slack than the block in two places:

- At inputs, setup and hold read 0.05 to 0.71 ns more, most at the slow corner
  and in shift mode. The block counts an input from the late arrival of its
  reference register for setup and the early one for hold, where a top uses
  the mean. The model's arcs also lose the spread between the early and late
  arrival of the capturing clock, about a tenth of the insertion delay. For
  ``seed_valid`` at the slow corner the model's setup arc is 1.546 ns. The
  block's path gives 1.85 ns with the capturing clock's early arrival, which
  its check uses, and 1.53 ns with the late one.
- At outputs, hold reads 0.04 to 0.23 ns more, since the block counts the
  output's minimum budget from the late arrival of its reference register.

A top that reads the models therefore passes the hold at ``scan_in[0]`` in
shift mode at the fast corner, which the block misses by 0.051 ns. Leave at
least 0.75 ns of setup and hold margin at the block's inputs and 0.25 ns of
hold margin at its outputs when timing against the models.

Resets
------

Each clock domain has its own active-low reset pin: ``rst_core_n``,
``rst_hit_n`` and ``rst_reg_n``. Every reset must be held low for at least
400 ns with every clock running. The resets may be released in any order,
and all three together clear the whole block. SRAM contents are kept through
every reset.

============== ================================================================
pin            after release
============== ================================================================
``rst_core_n`` enters reset on the fourth ``clk_core`` edge after the pin falls
               at the latest, and ``seed_ready`` rises within 32 ``clk_core``
               cycles of the release
``rst_hit_n``  each link takes hits again within 1 us of the release (327 ns
               at most from the pin, after both resets)
``rst_reg_n``  the port takes a new request once ``reg_req`` has been seen low,
               within eight ``clk_reg`` cycles
============== ================================================================

Start-up:

1. Run all three functional clocks, with ``scan_mode`` and ``scan_en`` low.
   SRAM contents are undefined after power-up.
2. Hold all three resets low for at least 400 ns, then release them.
3. Load the weight SRAMs, the radius and time bounds, WINDOW, CUT0, CUT1 and
   SCALE0 to SCALE2 through the register port (:doc:`interface`). Every
   bound is 0 after a reset, so every hit is dropped until they are loaded.
4. Send seeds and hits.

Scan
----

Shift mode holds ``scan_mode`` and ``scan_en`` high, and ``scan_clk``
(25 MHz) then clocks every flop through the three clock muxes with every
clock gate open. The reset pins reach every flop of their domain through the
synchronizer bypass, so they must be held high while shifting. The
functional clocks may stay low.

===== ========== ======== ============
chain clock      length   inversions
===== ========== ======== ============
0     clk_core   1,409    0
1     clk_core   1,409    0
2     clk_core   1,409    0
3     clk_core   1,409    0
4     clk_core   1,409    0
5     clk_core   1,409    0
6     clk_hit    1,214    0
7     clk_reg    91       0
===== ========== ======== ============

These lengths were traced and flushed by ``scripts/scan_flush.sh`` on
final 95561f4 (9,758 flops in 2,882 shift cycles). Chain n runs from
``scan_in[n]`` to ``scan_out[n]``, and a bit shifted in before edge k of
``scan_clk`` appears on ``scan_out[n]`` after edge k + L - 1, for a chain of
length L. ``flow/scan_chains.tcl`` orders each domain's flops in bands 40 um
tall from the south edge up, in alternating directions, and cuts the
``clk_core`` order into six equal chains, so chain 0 starts in the south.
``scripts/scan_netlist.tcl`` lists the flops of each chain in order from the
netlist view. No chain ends on a synchronizer's first stage.

Every register and SRAM word is lost in shift mode. Afterwards the block
must be reset in all three domains and loaded again.

SRAM views
----------

The kit gives ``sky130_sram_2kbyte_1rw1r_32x512_8`` a typical Liberty view
only (1.8 V, 25 C). The block reads it at every corner with a 10% derate each
way, so every figure that rests on an SRAM arc or on SRAM power is an
estimate. This covers the read and write paths at the slow and fast corners,
the IR drop and the power above. The views pass this on, since the SRAMs sit
inside the models.

Views
-----

``make views`` writes the hand-off views from the final layout into
``build/views/``. Each model is made in a session of its own, with only its
own corner loaded and the parasitics of that corner.

====================================== ===============================================
view                                   contents
====================================== ===============================================
``rich_pid.gds``                       layout, with the SRAM layouts
``rich_pid.lef``                       abstract: signal pins, met5 supply pins,
                                       obstructions on nwell to met4
``rich_pid.v``, ``rich_pid.pg.v``      final netlist, without and with supply pins
``rich_pid.<corner>.spef``             extracted parasitics, one file per corner
``rich_pid.func.sdc``,                 the block's constraints per mode, as read on
``rich_pid.shift.sdc``                 the final layout
``rich_pid.<mode>.<corner>.lib``       timing model per mode (func, shift) and corner
                                       (ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95)
====================================== ===============================================

The netlist and the SPEF files name the clock tree cells made under a kept
module with plain slashes, so that the SPEF annotates every net of the
netlist. The models give ``VDD`` and ``VSS`` as supply pins and the outline's
area.

``views/`` holds the LEF and the six models of the release, copied by
``make release-views`` and marked as generated. Sign-off compares them with
the ones that ``make views`` builds, the LEF word for word and the models to
within 1% or 0.5 ps.

Rebuilding
----------

=================================== ===========================================
command                             result
=================================== ===========================================
``make final``                      the final layout, stage by stage
``make views``                      every view in ``build/views/``
``make release-views``              the committed copies in ``views/``
``make top-check``                  the committed views read at a top
``make signoff``                    the layout, the views, sign-off and the
                                    project's own checks
=================================== ===========================================

Open items
----------

- The committed views are those of "closure 4f80f92" (``ffd1812``), while
  the latency tables, port budgets and other figures of these notes are
  those of release 1.0 ("closure 09522f6") and were not taken again from
  the new views; the clk_core tree of the new layout is later (3.899 ns
  nominal at ss against 3.582 ns) and tighter (0.407 ns nominal skew
  against 0.440 ns) (``runs/closure.rst``).
- On "closure 09522f6", sign-off's antenna and electrical groups are open:
  2 clock trunk nets over the antenna ratio at a tap delay cell's small
  input, and 8 SRAM read data pins over their 27.56 fF limit (W3
  ``dout0[15]`` 99.46 fF, W1 ``dout0`` up to 59.88 fF). Timing, slew, DRC,
  LVS and every other group pass. On the later "pilot f58774c" no net
  breaks the antenna rule and only 8 W1 ``dout0`` pins remain (54.87 fF),
  since no row lies beside W1's port-0 pins. The read buffer rows of
  ``aa86798`` to ``e035752`` cleared every W1 pin on "pilot ac338bb"; that
  layout has other misses (hold at ff -0.009 ns, ``clk_core`` port skew
  0.523 ns, slew at ss) and no views were built from it
  (``runs/closure.rst``). The flow on ``main`` has changed since; its best
  layout, "pilot 81d8361", meets slack and the antenna rule but misses
  the ``clk_core`` port skew at ss (0.538 ns against 0.5 ns) and one slew
  net, and has not been through a full sign-off run, so the views of
  "closure 09522f6" stay the hand-off (release 1.0).
- The ``clk_core`` tree misses insertion and skew at the slow corner (3.582
  ns and 0.440 ns nominal, 3.761 ns and 0.723 ns derated); the derated
  ``clk_hit`` skew is 0.636 ns against 0.5 ns.
- 2 SRAM inputs are over 0.5 ns of transition at ss (W3 ``din0[5]`` 0.959
  ns, W2 ``din0[31]`` 0.650 ns; ``scripts/sram_estimate.tcl``).
- The models read more slack than the block at the inputs and in output
  hold, so a top that reads them can pass a port that the block misses (see
  `Port timing`_).
- SRAM figures are estimates on a typical-only view.
