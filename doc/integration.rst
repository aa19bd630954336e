Integration notes
=================

The trigger chip carries four copies of ``rich_pid``, one per detector
quadrant. Each copy is a hard block of one flat level in sky130hd, with its
own clocks, resets, register port and scan chains, and one supply pair. This
manual gives what the chip top must provide and what it gets back. Its
figures come from "closure d98b4e4", a ``make signoff`` from a clean
checkout of ``d98b4e4``, on which ``signoff`` gave SIGNOFF PASS. The LEF and
the six models that this run built are byte for byte the committed ones
under ``views/``. The block is still not signed off, because the project's
own clock figures on this run miss the ``clk_core`` insertion and derated
skew at the slow corner (see `Open items`_).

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
the lower left corner of the block, as pin centres in the committed LEF.

======= ================================================ ====== ============== =====
edge    ports                                            layer  position (um)  pins
======= ================================================ ====== ============== =====
west    ``hit0_valid``, ``hit0_data``, ``hit1_valid``,   met3   1,179 to 1,356 67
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

Power at full load is 179.10 mW at the typical corner in functional mode,
of which 91.74 mW is the nine SRAMs and 87.35 mW the standard cells. It is
averaged over the back-to-back tracks of 64 window hits in the testbench's
workload run (26.5 us, one track every 64 cycles), on the final netlist
with extracted parasitics, and leaves glitches out. Static IR drop at that
power is 0.071% (1.28 mV) on VSS and 0.058% (1.04 mV) on VDD, with the
grid fed at its 46 met5 pins of each net. Both figures come from
``signoff`` on "closure d98b4e4". They rest on the SRAM's typical-only
model and on 6 mW for each SRAM at full rate, since the SRAM has no
characterized power, so they are estimates. The chip's own drop to the
straps adds to the block's, and the two together must stay within the
specification's 3% per rail.

Standard-cell power with clocks running and no hits or seeds is 5.05 mW,
5.72% of the standard-cell power at full load that the same script measures
in its own window of 1,400 ``clk_core`` cycles of back-to-back tracks
(88.33 mW), at the typical corner on extracted parasitics
(``scripts/idle_power.sh`` on "closure d98b4e4"). Against the standard-cell
part of the sign-off figure above (87.35 mW) it is 5.78%.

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
a target of 3.5 ns, to match the quadrant neighbours. The layout misses it at
the slow corner:

=================== ============= ============= =============
figure              ss_100C_1v60  tt_025C_1v80  ff_n40C_1v95
=================== ============= ============= =============
clk_core insertion  3.899 ns      2.204 ns      1.492 ns
clk_core skew       0.407 ns      0.219 ns      0.160 ns
gates from the port 0.606 ns      0.332 ns      0.224 ns
clk_hit insertion   2.765 ns      1.547 ns      1.033 ns
=================== ============= ============= =============

These come from ``scripts/clock_figures.tcl`` on the parasitics that
``signoff`` extracted. Insertion and skew are nominal, and the gate row is
the late arrival with the 5% derates. With the derates, the late insertion
at the slow corner is 4.094 ns and the skew 0.722 ns, against 3.5 and 0.6 ns.
The tt and ff figures meet both (2.314 and 0.399 ns at tt, 1.567 and
0.281 ns at ff). The last ECO stage adds trim cells ahead of every
``clk_core`` tap that ends before the latest one, to bring it close to the
latest tap without passing it (``flow/eco_trim.tcl``).

Clock latency by gate and region
--------------------------------

Nominal propagated rise arrivals in ns from the clock port, without the 5%
derates, on the final layout with the parasitics that ``signoff`` extracted
from it for each corner (``make clock-figures``, one session per corner and
mode, ``scripts/clock_figures.tcl``). A region gives its earliest to latest
sink, with the mean in parentheses. In ``func``:

====================== ========= ===== ====================== ====================== ======================
point                  clock     pins  ss_100C_1v60           tt_025C_1v80           ff_n40C_1v95
====================== ========= ===== ====================== ====================== ======================
gate dense (CLK)       clk_core  1     0.577                  0.316                  0.214
gate gather (CLK)      clk_core  1     0.577                  0.316                  0.214
gate ingest (CLK)      clk_core  1     0.577                  0.316                  0.213
gate output (CLK)      clk_core  1     0.577                  0.316                  0.213
region dense           clk_core  1653  3.570 to 3.865 (3.750) 1.984 to 2.161 (2.099) 1.332 to 1.451 (1.411)
region gather          clk_core  1127  3.492 to 3.852 (3.746) 1.991 to 2.174 (2.104) 1.333 to 1.464 (1.415)
region ingest          clk_core  4954  3.529 to 3.823 (3.728) 1.990 to 2.169 (2.097) 1.351 to 1.477 (1.418)
region output          clk_core  359   3.560 to 3.802 (3.733) 1.995 to 2.138 (2.092) 1.340 to 1.430 (1.404)
always-on branch       clk_core  379   3.662 to 3.899 (3.801) 2.065 to 2.204 (2.143) 1.389 to 1.492 (1.439)
clk_core tree          clk_core  8472  3.492 to 3.899 (3.738) 1.984 to 2.204 (2.100) 1.332 to 1.492 (1.417)
clk_hit tree           clk_hit   1214  2.635 to 2.765 (2.704) 1.462 to 1.547 (1.498) 0.975 to 1.033 (0.998)
clk_reg tree           clk_reg   91    1.079 to 1.097 (1.090) 0.606 to 0.618 (0.614) 0.411 to 0.420 (0.417)
====================== ========= ===== ====================== ====================== ======================

In ``shift``, where ``scan_clk`` drives every tree through the clock muxes:

====================== ========= ===== ====================== ====================== ======================
point                  clock     pins  ss_100C_1v60           tt_025C_1v80           ff_n40C_1v95
====================== ========= ===== ====================== ====================== ======================
gate dense (CLK)       scan_clk  1     2.694                  1.498                  0.982
gate gather (CLK)      scan_clk  1     2.694                  1.498                  0.982
gate ingest (CLK)      scan_clk  1     2.693                  1.497                  0.982
gate output (CLK)      scan_clk  1     2.693                  1.497                  0.982
region dense           scan_clk  1653  5.686 to 5.981 (5.867) 3.166 to 3.342 (3.281) 2.101 to 2.220 (2.179)
region gather          scan_clk  1127  5.609 to 5.969 (5.862) 3.172 to 3.355 (3.285) 2.101 to 2.233 (2.183)
region ingest          scan_clk  4954  5.645 to 5.940 (5.844) 3.172 to 3.350 (3.279) 2.119 to 2.246 (2.187)
region output          scan_clk  359   5.676 to 5.918 (5.850) 3.176 to 3.319 (3.274) 2.108 to 2.199 (2.173)
always-on branch       scan_clk  379   5.779 to 6.016 (5.917) 3.246 to 3.385 (3.324) 2.158 to 2.261 (2.207)
clk_core tree          scan_clk  8472  5.609 to 6.016 (5.854) 3.166 to 3.385 (3.282) 2.101 to 2.261 (2.185)
clk_hit tree           scan_clk  1214  5.441 to 5.572 (5.511) 3.049 to 3.135 (3.085) 2.024 to 2.082 (2.047)
clk_reg tree           scan_clk  91    6.175 to 6.193 (6.187) 3.445 to 3.457 (3.453) 2.299 to 2.308 (2.305)
scan_clk, every tree   scan_clk  9777  5.441 to 6.193 (5.815) 3.049 to 3.457 (3.259) 2.024 to 2.308 (2.169)
====================== ========= ===== ====================== ====================== ======================

Gate enable slack
-----------------

Each regional gate (``sdlclkp_4``) takes its enable from a register of
``pid_clocks`` on the always-on branch. The slack is that of the clock
gating check at the gate's ``GATE`` pin in ``func``, with the 5% derates
(``make gate-enables``, ``scripts/gate_enables.tcl``). In ``shift`` the
gate's ``SCE`` is 1 through ``scan_en`` and ``GCLK`` carries both edges of
``scan_clk`` on every gate.

======= =============================== ===== ========== ========= ========== =========
gate    launch register                 cells setup ss   hold ss   setup ff   hold ff
======= =============================== ===== ========== ========= ========== =========
ingest  ``u_clocks/ingest_enable``      3     6.857 ns   5.286 ns  10.753 ns  1.857 ns
gather  ``u_clocks/gather_enable``      2     7.307 ns   4.832 ns  10.896 ns  1.733 ns
dense   ``u_clocks/dense_enable``       0     7.940 ns   4.240 ns  11.142 ns  1.518 ns
output  ``u_clocks/output_enable``      0     8.145 ns   3.946 ns  11.239 ns  1.404 ns
======= =============================== ===== ========== ========= ========== =========

The cells between register and gate are buffers (``buf_12``) only, and no
enable has a logic gate after its register. The ingest enable, which
crosses the die, passes three repeaters and the gather enable two.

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
func        clk_core  3.662 ns      2.060 ns      1.390 ns
func        clk_hit   2.600 ns      1.440 ns      0.960 ns
func        clk_reg   0.909 ns      0.514 ns      0.351 ns
shift       scan_clk  5.693 ns      3.191 ns      2.126 ns
=========== ========= ============= ============= =============

These are the committed views (``make views``, then
``make release-views``). They leave out the delay of a driver at the clock
port.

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
model. It passes in both modes at ss and ff, with these worst slacks in ns:

====== ============== ===================== =====================
mode   corner         setup                 hold
====== ============== ===================== =====================
func   ss_100C_1v60   0.983 (result_ready)  0.722 (hit0_data[26])
func   ff_n40C_1v95   4.626 (scan_out[4])   0.210 (hit0_data[26])
shift  ss_100C_1v60   14.290 (result_ready) 1.026 (hit0_data[26])
shift  ff_n40C_1v95   17.844 (scan_out[4])  0.332 (hit0_data[26])
====== ============== ===================== =====================

In the block's own timing from ``signoff``, the worst output setup in
``func`` is 1.629 ns at ss and 4.570 ns at ff (``scan_out[4]``), and the
worst output hold 0.996 ns at ss and 0.280 ns at ff (``result_data[40]``).
The block's worst setup of all at ff, 4.431 ns, is at ``result_ready``,
where the top reads at least 4.626 ns. The models read more slack than the
block in two places:

- At inputs, setup and hold read more. The block counts an input from the
  late arrival of its reference register for setup and the early one for
  hold, where a top uses the mean. The model's arcs also lose the spread
  between the early and late arrival of the capturing clock, which the 5%
  derates set.
- At outputs, hold reads more, since the block counts the output's minimum
  budget from the late arrival of its reference register.

A top that reads the models can therefore pass a port that the block
misses. The chip must leave setup and hold margin at the block's inputs and
hold margin at its outputs when timing against the models. The size of that
margin was not measured on this run, since the models were not compared
with the block port by port.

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

These lengths were traced and flushed by ``scripts/scan_flush.sh`` (9,759
flops in 2,882 shift cycles). Chain n runs from ``scan_in[n]`` to
``scan_out[n]``, and a bit shifted in before edge k of ``scan_clk`` appears
on ``scan_out[n]`` after edge k + L - 1, for a chain of length L.
``flow/scan_chains.tcl`` orders each domain's flops in bands 40 um tall from
the south edge up, in alternating directions, and cuts the ``clk_core`` order
into six equal chains, so chain 0 starts in the south.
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

``views/`` holds the LEF and the six models, copied by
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

- The ``clk_core`` tree misses three targets at the slow corner. Its latest
  sink is at 3.899 ns nominal and 4.094 ns with the derates, against the
  3.5 ns insertion target. The derated skew is 0.722 ns against 0.6 ns,
  while the nominal skew of 0.407 ns passes. The latest sink is also above
  the high edge of the plan's band for every nominal arrival at the slow
  corner (2.85 to 3.2 ns). Each miss stands in ``signoff/pending`` with its
  cause.
- The margin that a top must leave when it times against the models was not
  measured on this run (see `Port timing`_).
- SRAM figures are estimates on a typical-only view (see `SRAM views`_).
