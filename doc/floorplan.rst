rich_pid floorplan
==================

``rich_pid`` is placed flat in one rectangle, 1.2 times as wide as it is
tall. Nine ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros take 80% of the cell
and macro area at the floorplan. The eight weight SRAMs form a bank of two
columns by four rows in the middle of the core, the hit store SRAM sits in
the west strip, and the standard cells fill the channels around them and the
east strip. The scripts
are ``flow/floorplan.tcl``, ``flow/macros.tcl``, ``flow/pins.tcl``,
``flow/pdn.tcl``, ``flow/taps.tcl``, ``flow/clock_root.tcl`` and
``flow/scan.tcl``, with their settings in ``flow/settings.tcl``. The figures
below come from run ``dc20`` at ``eb3fcc6`` (``DENSE_COLUMNS`` = 20), unless a
section names an earlier run.

Outline
-------

The core area is the synthesized standard-cell area plus the macro area,
divided by the starting utilization of 42%. The first floorplan started at
46%, and its global route did not converge (see Congestion). The wider
centre channel and column gap take the difference. The height is rounded to
whole rows (2.72 um) and the width to whole sites (0.46 um). The die adds
four rows above and below the core and 24 sites on each side, which keeps
the pins clear of the rows.

================================== =============================
quantity                           ``dc20`` at ``eb3fcc6``
================================== =============================
standard-cell area, synthesized    629,190 um2
macro area, 9 x 683.10 x 416.54    2,560,846 um2
core area at 42%                   7,595,754 um2
core                               3,018.98 x 2,516.00 um
die                                3,041.06 x 2,537.76 um
core origin                        (11.04, 10.88) um
================================== =============================

The outline followed the synthesized area until RTL freeze, declared at
``af61b71``. It is now fixed at the figures above, a die area of
7,717,480 um2. ``flow/floorplan.tcl`` still derives it from the netlist, so
an ECO netlist with another cell area would move it, and must not be taken
through that stage.

SRAM pins
---------

The macro LEF puts every signal pin on an edge. In the unrotated view:

========= ===================================================== ======
edge      pins                                                  port
========= ===================================================== ======
left      ``clk0``, ``csb0``, ``web0``, ``addr0`` (met3)        0
bottom    ``din0``, ``dout0``, ``wmask0``, ``addr0`` (met4)     0
top       ``dout1``, ``clk1``, ``addr1`` (met4)                 1
right     ``csb1``, ``addr1`` (met3)                            1
========= ===================================================== ======

Note that ``addr1[8:7]`` also sit on the bottom edge. ``clk0`` lies on the
left edge 41.7 um above the lower corner, and ``clk1`` on the top edge 29 um
from the right corner. The supplies ``vccd1`` and ``vssd1`` are vertical met4
stripes near each side edge with met3 rings. Met1 to met4 are obstructed over
the macro, so no signal can cross one.

Weight bank
-----------

``flow/macros.tcl`` finds the macros by name and places the bank from the
core edges:

- The west column starts 850 um from the west core edge, and the east column
  follows after a gap of 120 um for the gather clock trunk and the broadcast
  buses. The east strip keeps the rest of the width (682.8 um).
- The centre channel between rows 1 and 2 is 360 um for the accumulators and
  the hand-over hold registers. The four other channels (south edge, rows 0
  to 1, rows 2 to 3, north edge) each take a quarter of the height that is
  left (122.5 um).
- Each origin goes onto the site and row grid, and the macro is then moved by
  up to three rows so that its top edge lies as close as possible to 0.8 um
  above a multiple of 6.9 um. Such top edges left no global-routing overflow
  at the macro edge, where offsets of 2.5 and 3.6 um did.

===== =========== ============================== ================== ==================
macro orientation instance                       lower left (um)    port 0 faces
===== =========== ============================== ================== ==================
W0    MY          ``u_gather/u_weight0/u_macro`` (861.12, 136.00)   south edge channel
W1    R0          ``u_gather/u_weight1/u_macro`` (1664.28, 136.00)  south edge channel
W2    R180        ``u_gather/u_weight2/u_macro`` (861.12, 674.56)   centre channel
W3    MX          ``u_gather/u_weight3/u_macro`` (1664.28, 674.56)  centre channel
W4    MY          ``u_gather/u_weight4/u_macro`` (861.12, 1447.04)  centre channel
W5    R0          ``u_gather/u_weight5/u_macro`` (1664.28, 1447.04) centre channel
W6    R180        ``u_gather/u_weight6/u_macro`` (861.12, 1985.60)  north edge channel
W7    MX          ``u_gather/u_weight7/u_macro`` (1664.28, 1985.60) north edge channel
H     MY          ``u_hit_store/u_ram/u_macro``  (94.30, 1447.04)   ingest, below H
===== =========== ============================== ================== ==================

The orientations follow from the pin edges:

- Rows are mirrored in pairs about the centre channel. W4 and W5 keep port 0
  at the bottom, and W2 and W3 are flipped about the horizontal axis, so port
  0 of W2 to W5 faces the centre channel, where the accumulators add the 256
  captured bits of each slot.
- Port 1 of W0 to W3 faces the channel between rows 0 and 1, and port 1 of
  W4 to W7 the channel between rows 2 and 3. These channels carry the port-1
  capture registers and the weight words on their way to the MAC array.
- The west column is mirrored about the vertical axis (MY, or R180 where the
  row is also flipped), so its ``clk0`` edge faces the gap, as does the left
  edge of the east column. Every ``clk0`` lies on the gap, 41.7 um from the
  macro corner that faces the nearer horizontal channel.
- ``clk1`` lies on the port-1 edge near the outer corner: towards the east
  strip for W1, W3, W5 and W7, and towards the channel beside H for W0, W2,
  W4 and W6. The port-1 clock must therefore reach both sides of the bank.

The hit store H is centred in the west strip, level with W4 and W5, and
mirrored about the vertical axis. Its port 1 (``dout1`` on the top edge)
faces the hit store control and the binner to the north, next to the seed
pins. Its port 0 (``din0`` on the bottom edge, ``clk0`` and ``addr0`` on the
east edge) faces the ingest logic below it and the bank. No ``clk_core``
sink may lie more than 3.0 mm (Manhattan) from the ``clk_core`` pin, and the
south corners of the core are 4.0 mm from it, so H sits above the south-west
corner and the corners are kept empty (see below).

Channels
--------

Every macro edge carries pins, so every edge faces a channel of at least
60 um. Each macro has a 10 um halo in which no row is kept.

=================================== ========= =================
channel                             width     rows, after halos
=================================== ========= =================
south edge to W0 and W1             125.1 um  115.1 um
rows 0 to 1 (port 1)                122.0 um  102.0 um
rows 1 to 2 (centre, port 0)        355.9 um  335.9 um
rows 2 to 3 (port 1)                122.0 um  102.0 um
W6 and W7 to the north edge         124.7 um  114.7 um
column gap                          120.1 um  100.1 um
west edge to H                      83.3 um   73.3 um
H to the west column                83.7 um   63.7 um
east strip                          682.6 um  672.6 um
=================================== ========= =================

The widths differ a little from the settings because each macro is moved
onto the row grid and by the top-edge rule above. H has pins on both
vertical edges and needs 683.1 um plus two channels of 60 um, and the west
strip of 850 um leaves it about 83 um on each side. A row shorter than
14 um beside a macro would get no tap, so ``cut_rows`` removes it.

Two kinds of guide steer the placer:

- The dense array (``u_dense``) and the output unit (``u_output``) are fenced
  into the east strip, from x = 2357.2 um to the core edge and from
  y = 1147.3 um to the top, except for the hand-over hold registers (see
  below). Without the fence the placer spread the MAC array through the bank
  channels, next to the port-1 capture registers, and its nets crossed the
  middle rows of the bank (run 1 below). The lower edge keeps the far corner
  of the strip 2.9 mm from the ``clk_core`` pin. The fence serves global
  placement only and is removed before repair. It holds 50,165 cells.
- Rows are trimmed in the two south corners wherever a cell would lie more
  than 2.9 mm from the ``clk_core`` pin, which leaves triangles of about
  1,140 um on each side empty (740 rows trimmed). Rows rather than blockages
  are removed, because the global placer also takes hard blockages off the
  free area of the fence and then diverges (GPL-0307).
- Read buffer rows (from ``aa86798``): where the trim leaves a ``dout`` pin
  with no row in front of it, up to three rows are added in front of the
  pin, from the end of the trimmed rows to 10 um past the last such pin.
  They hold only the first capture cell of each such pin (see "Capture
  registers"); before global placement the rest of their sites get fixed
  fillers (from ``8d3523b``), so that no other cell is placed or legalized
  there, except in six free sites on each side of each first cell (from
  ``e035752``), which take diodes and small repair buffers but no register
  (20 sites or more). Hard placement blockages, tried first, stopped detailed placement:
  its own check counts every cell under a hard blockage as outside the rows
  (DPL-0004). Six rows are added, three under W1 from x = 1,999.6 to
  2,203.9 um for its ``dout0[17]`` to ``dout0[31]`` and three under W0 from
  x = 1,004.6 to 1,036.8 um for its ``dout0[30]`` and ``dout0[31]``.
- Soft blockages cover the column gap and the two channels beside H, which
  carry the gather trunk, the broadcast buses and the port pins of H.

Hand-over hold registers
------------------------

At the end of a track the gather hands its 32 sums of 16 bits to the dense
stage. The requantizer takes the first five channels straight from the
hand-over, and the hold registers (``u_dense/sum_hold``, 432 flops) load the
other 27 and shift five channels a cycle toward it. Inside the fence the hold
registers drew all 512 accumulator bits across the east half of the centre
channel, and its horizontal routes overflowed (see Congestion). They are
therefore taken out of the fence and placed beside the accumulators, so that
only the first five channels cross into the strip, once from the hand-over
and once from the head of the shift chain.

``flow/macros.tcl`` releases every ``u_dense`` instance whose name begins
with ``sum_hold``. It then walks back from their inputs for up to three
levels and releases each combinational ``u_dense`` driver whose net has only
released loads. This releases 2,044 cells. In the placed database the hold registers have a
median x of 2,074 um, beside the accumulators (2,114 um) and about 280 um
west of the fence.

Pins
----

Pins are placed by ``flow/pins.tcl``, by edge, on the layers of the sky130
routing directions: met2 on the north and south edges and met3 on the west
and east edges. No pin is above met4.

====== ====================================== ===========================================
edge   ports                                  position
====== ====================================== ===========================================
west   ``clk_hit``, ``hit0_*``, ``hit1_*``    460 um below the bottom of H to 40 um above
                                              it, ``clk_hit`` in the middle
north  ``clk_core``                           centre of the edge
north  ``seed_valid``, ``seed_data``,         5% to 42% of the width, over the hit store
       ``seed_ready``                         and the binner
east   ``result_*``                           55% to 90% of the height, beside the output
south  ``clk_reg``, ``reg_*``                 30% to 47% of the width
south  ``rst_*``, ``scan_*``                  53% to 66% of the width
====== ====================================== ===========================================

Clock root
----------

``flow/clock_root.tcl`` inserts ``clk_core_buffer`` (``clkbuf_8``) on the
``clk_core`` input net. The buffer, the core scan mux
``u_clocks/u_core_mux/u_cell`` and the four regional gates
``u_clocks/u_gate_*/u_cell`` are placed on free sites just below the pin and
fixed, between 15 and 46 um from it against the limit of 100 um. Each gate is
thus reached from the port through two cells. The trunks and the leaf trees
are built at clock tree synthesis.

Power grid
----------

The grid uses met1 rails, met4 straps and met5 straps, with the met5 straps
as block pins for the chip's met5. The met5 straps cross every macro and
connect to its met4 ``vccd1`` and ``vssd1`` stripes. The core's met4 straps
stop at the macro halos.

====== ======== ======== ==========================================
layer  width    pitch    use
====== ======== ======== ==========================================
met1   0.48 um  2.72 um  rails along the rows
met4   1.6 um   27.2 um  vertical straps, each net every 27.2 um
met5   3.2 um   54.4 um  horizontal straps and block pins
====== ======== ======== ==========================================

The met4 pitch is set by the channels, not by the drop. The narrowest rows
beside a macro are 63.7 um wide, and a pitch of 27.2 um crosses every such
row with at least one strap of each net. The drop itself is small. At 6 mW
for each SRAM and an assumed 40 mW for the standard cells, the block draws
about 52 mA, which is about 7 mA per mm2 of core. A met1 rail carries the
current of a strip 2.72 um tall and at most 27.2 um long to its strap, and
its own drop stays far below a millivolt. The met5 mesh is fed along every
strap at the block pins. Both are far below the limit of 3% of 1.8 V
(54 mV) on each rail. The static drop is measured at sign-off.

Rows and taps
-------------

``sky130_fd_sc_hd__tapvpwrvgnd_1`` taps are placed by ``tapcell`` with a
distance of 14 um, inside the kit's 15 um rule (59,971 taps). Rows inside a
macro halo are removed first, and no row shorter than 14 um remains.

Scan
----

After the clock root is fixed, ``scan_replace`` turns every flop into its
scan twin, and the scan enable of each is tied to ``scan_en``. After global
placement ``flow/scan_chains.tcl`` stitches the chains by location, in bands
40 um tall that alternate direction:

- each flop belongs to ``clk_core``, ``clk_hit`` or ``clk_reg``, found by
  tracing its clock pin back through gates, muxes and buffers to a port;
- chains 0 to 5 share the ``clk_core`` flops equally, chain 6 takes the
  ``clk_hit`` flops and chain 7 the ``clk_reg`` flops;
- a flop whose output feeds only the D pin of another flop of its domain is
  kept directly ahead of that flop, so that a synchronizer's first stage keeps
  a single load and no chain ends on it;
- ``scan_out`` is taken off its tie cell and joined to the last flop.

Placement
---------

Global placement runs at a target density of 0.35 without timing-driven
weighting. The low density leaves routing room in the centre channel, where
the gather logic and the hold registers sit (see Congestion). The
chains are then stitched, ports get ``buf_4`` buffers, ``repair_design``
fixes slew, capacitance and fanout with the mode pins freed from case
analysis, and ``repair_timing`` repairs setup at the slow corner. The
detailed placer then legalizes the result. Probe and ``lpflow`` cells are
excluded from every repair, since the probe cells carry metal on every layer
and stop global routing (GRT-0029).

Timing is judged at ``ss_100C_1v60`` with the ``func`` constraints, 5%
derates (10% on the SRAM), the clock uncertainty of the constraints, scan
flops and clock gates in, ideal clocks and placement parasitics. Congestion
is taken from a global route on met1 to met4 with three rip-up iterations,
which reports the overflow that remains and where it lies.

The placements of ``dc20`` show how the guides above came about. Runs 1 to 4
used the first floorplan (46%, density 0.55), and run 5 is ``dc20`` at
``eb3fcc6`` on the present one:

=== =================================================== ========= ========= ========== ===========
run change                                              WNS (ns)  TNS (ns)  overflow   far sink
=== =================================================== ========= ========= ========== ===========
1   timing-driven global placement, no guides           -3.940    -66.257   36,753     2,953 um
2   east strip fence, plain global placement,           -0.113    -0.952    not routed 3,012 um
    ``repair_timing``
3   fence removed before repair, no probe cells         -0.033    -0.033    22,147     3,147 um
4   south corners emptied, south pins moved inward      -0.069    -0.088    32,789     2,875 um
5   floorplan at 42%, hold registers released,          -0.330    -1.967    2,995      2,822 um
    density 0.35
=== =================================================== ========= ========= ========== ===========

Run 1 placed the first RTL, whose worst path was the binner's bound
read-back through a chain of more than 20 gates, which the RTL has since
registered. Runs 2 to 4 placed the RTL of ``160671a``, and run 5 that of
``eb3fcc6``, whose seed counter counts from a registered accept. "Far sink"
is the ``clk_core`` flop or SRAM farthest from the ``clk_core`` pin
(Manhattan, limit 3.0 mm). In run 1 the timing-driven global placement took
34 minutes, most of it in its own repair passes. Without it global placement
takes about one minute, and the repair stage 14 to 16 minutes.

Run 5 is the current database, with 166,966 cells, 842,085 um2 of standard
cells and 44.8% utilization. Its worst path runs from
``u_hit_store/window_start[0]`` to ``u_hit_store/range_start[17]``
(-0.330 ns). Its farthest sink is the capture register
``u_gather/u_weight1/rdata0[9]``. The picture ``runs/placed.png`` shows run 4
and has not been redrawn for the present floorplan. It is coloured by unit:
ingest dark blue, hit store light blue, binner green, gather red, dense
orange, output purple and register port brown.

Congestion
----------

Global routing of the first floorplan did not converge. The three-iteration
route of run 4 overflowed by 32,789, and a 30-iteration route after the clock
tree (run ``cts3``) still by 86,495. Most of the overflow lay in the east half
of the centre channel and spread horizontally over W3 and W5. With the wider
channels, the hold registers still fenced and a density of 0.40, the
overflowing gcells there (x = 1,850 to 2,360 um, y = 1,091 to 1,447 um) were
2,183, almost all horizontal. Their net lists held 17,885 entries of the gather's own logic,
10,543 of ``handover_sums`` and 1,332 of ``u_gather/port0_bytes``.

Three-iteration global routes of the unrepaired global placement on the
present floorplan, with the layer adjustments of the global route stage
(0.45, 0.35, 0.1 and 0.1 on met1 to met4), gave this overflow:

====================== ============ ============
hold registers         density 0.55 density 0.40
====================== ============ ============
in the east fence      26,116       20,333
released               12,434       9,498
====================== ============ ============

At a density of 0.35 with the hold registers released the overflow was
5,211, which set the present guides. Padding the gather cells by four sites
on each side took off only about 2,000 at 0.55, and routability-driven global
placement at 0.40 left 6,838.

The global route of run ``dc20`` at ``eb3fcc6`` converged with no overflow
after 23 of its 30 iterations:

====== ==========
layer  usage
====== ==========
met1   31.00%
met2   34.39%
met3   24.45%
met4   21.29%
total  28.36%
====== ==========

The congestion maps and the probe placements are in the run record
"Floorplan for routing (dc20 at eb3fcc6)".

Capture registers
-----------------

The read data of a weight SRAM is valid only half a cycle before the
capturing edge, and the specification captures it at each macro. Before
global placement, ``flow/global_place.tcl`` places each ``dout`` pin's
capture cells (the hold mux, two ``nand2`` cells, and the register
``rdata0`` or ``rdata1``) in the free stretch of a row clear of the halo
that lies nearest the pin, and keeps them fixed until detailed placement
legalizes them with the rest. This covers both ports of all nine macros,
1,728 cells. The rows that the clk_core reach leaves end at x = 2,005 um in
front of W1's port 0, so the registers of its pins to the east of that
point lie along the row, up to 252 um from their pins (189 um of it beyond
the rows) on the trial placement of ``runs/closure.rst``. On the clean run
"closure 09522f6" those pins drove up to 59.88 fF against the macro's
27.56 fF limit.

From ``aa86798`` the first cell of each such pin's cone (a ``nand2_1`` of
the hold mux) goes into the read buffer row in front of its pin instead,
fixed, marked dont-touch so that no repair resizes it into a tap cell, and
the rest of the cone to the nearest other row as before. The ``nand2_1``
then drives the long run to the rest of its cone, and the pin drives only
a few microns. No register goes into those rows, so every ``clk_core`` sink
stays within the reach. On the placement trial of ``runs/closure.rst`` the
18 first cells lie at most 12.1 um from their pins.

Before this, in ``dc20`` at ``eb3fcc6``, nothing held the capture registers:
those of port 1 of W0, W2, W4 and W6 lay a median of 715 to 862 um east of
their macros, drawn toward the MAC array, and on "final 95561f4" W1's
``dout0`` drove 36 fF against its 27.56 fF limit.

Checks
------

``make check-floorplan`` runs ``scripts/check_floorplan.tcl`` on the
floorplan database, the placed database and ``flow/settings.tcl``. It prints
each figure and exits non-zero on any miss, or on an input that it cannot
read:

- utilization at the floorplan within one point of 42%, a 1.2 to 1 core,
  and at most 52% once placed;
- the orientation of each SRAM, every ``clk0`` on the column gap, the 120 um
  gap and the row order of the bank;
- every read capture register within 80 um of its ``dout`` pin, or of the
  nearest row in front of it where the rows do not reach the pin (read
  buffer rows do not count);
- every ``dout`` pin with a read buffer row in front of it has a load within
  30 um, and no register lies in a read buffer row (both seen to fail on a
  scratch copy of a placed trial database with a first cell moved 243 um
  away and a register moved into a read buffer row);
- at least 60 um of channel on every edge of every SRAM, no row inside a
  10 um halo and, once the cells are legalized, no cell either, every macro
  on the site and row grid, no row under 14 um;
- every signal pin on its edge, no signal pin or wire above met4, supply pins
  on met5, and ``clk_core`` at the centre of the north edge;
- eight chains from ``scan_in`` to ``scan_out`` that hold every scan flop,
  none ending on a first synchronizer stage;
- the six clock root cells fixed within 100 um of the ``clk_core`` pin.

Every check passes on ``dc20`` at ``eb3fcc6``, with 42.00% utilization at the floorplan and
44.80% once placed. The narrowest channel of each bank macro is the 120.1 um
column gap, except for W4, whose west side faces H across 83.7 um. H has
83.3 um on its west side.

Scan flush
----------

``signoff`` does not trace the scan chains, so ``scripts/scan_flush.sh``
flushes them in a shift-mode simulation of the placed netlist. It reads a
placed database (by default ``build/flow/dc20/3_4_detail_place.odb``), and
``scripts/scan_netlist.tcl`` writes its netlist without supply pins and
traces each chain from ``scan_in[n]`` to ``scan_out[n]`` through the ``SCD``
pins, counting the flops and any inverters on the way. Verilator then builds
``tb/rich_pid_scan_tb.sv`` with the netlist, the kit's functional cell models
(``FUNCTIONAL``, ``UNIT_DELAY`` empty) and a copy of the SRAM model with its
messages off. The kit's ``sdlclkp`` model is the latch and AND gate of the
real cell, so the regional gates are simulated as built.

The bench holds ``scan_mode`` and ``scan_en`` high, the three functional
clocks low and every reset pin high, and runs ``scan_clk`` at 40 ns. Every
chain receives its own 32-bit LFSR sequence for twice the longest chain plus
64 cycles. A chain of length L passes when the bit driven before edge k is
seen on ``scan_out[n]`` after edge k + L - 1 for the whole run, so the
compared stream is longer than the chain and both continuity and length are
proven. On a miss the bench searches for the length at which the stream does
emerge and prints it. The script exits non-zero on any failed chain, on a
missing tool or file, on a failed build and on a simulation that times out.
An optional second argument gives a netlist to simulate in place of the one
written from the database.

Results on the final netlist of the clean run "closure d98b4e4" (2,882
shift cycles):

===== ========== ====== ========== ======
chain clock      length inversions result
===== ========== ====== ========== ======
0     clk_core   1409   0          pass
1     clk_core   1409   0          pass
2     clk_core   1409   0          pass
3     clk_core   1409   0          pass
4     clk_core   1409   0          pass
5     clk_core   1409   0          pass
6     clk_hit    1214   0          pass
7     clk_reg    91     0          pass
===== ========== ====== ========== ======

The lengths equal those reported by ``flow/scan_chains.tcl`` and together
hold all 9,759 scan flops. A run takes about 2.5 minutes on three threads,
most of it in Verilator's translation and the C++ build at ``-O0``, and the
simulation itself about 3 seconds. With the ``SCD`` pin of the 600th flop of
chain 3 tied low in a copy of the netlist, chain 3 failed with 773 of 1475
bits wrong and no length at which the pattern emerges, and the script exited
with 1.

Note that Verilator is two-state, so unknown values are not seen. The same
bench run by hand in Icarus, which is four-state, also passed every chain on
``dc20`` but took about 5 minutes. The cell models have no delays, and the
placed netlist has no clock tree yet. A netlist after clock tree synthesis
has buffers on the clock paths and can have hold buffers on the shift paths,
so it must be flushed again.
