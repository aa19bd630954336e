rich_pid floorplan
==================

``rich_pid`` is placed flat in one rectangle, 1.2 times as wide as it is
tall. Nine ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros take 80% of the
placed area. The eight weight SRAMs form a bank of two columns by four rows
in the middle of the core, the hit store SRAM sits in the west strip, and the
standard cells fill the channels around them. The figures below come from the
run ``dc20`` (``DENSE_COLUMNS`` = 20), built with ``make place``. Its scripts
are ``flow/floorplan.tcl``, ``flow/macros.tcl``, ``flow/pins.tcl``,
``flow/pdn.tcl``, ``flow/taps.tcl``, ``flow/clock_root.tcl`` and
``flow/scan.tcl``, with their settings in ``flow/settings.tcl``.

Outline
-------

The core area is the synthesized standard-cell area plus the macro area,
divided by the starting utilization of 46%. The height is rounded to whole
rows (2.72 um) and the width to whole sites (0.46 um). The die adds a margin
of four rows above and below and 24 sites left and right, which leaves room
for the pins outside the rows.

=================================== ======================
quantity                            run ``dc20``
=================================== ======================
standard-cell area (synthesized)    627,805 um2
macro area (9 x 683.10 x 416.54)    2,560,846 um2
core area at 46%                    6,931,850 um2
core                                2,882.82 x 2,404.48 um
die                                 2,904.90 x 2,426.24 um
core origin                         (11.04, 10.88) um
=================================== ======================

The outline follows the synthesized area, so a new synthesis changes it until
the outline is fixed at RTL freeze.

SRAM pins
---------

The macro LEF places every signal pin on an edge:

=========== ============================== =================================
edge (R0)   pins                           port
=========== ============================== =================================
left        ``clk0``, ``csb0``, ``web0``,   port 0
            ``addr0[8:0]`` (met3)
bottom      ``din0``, ``dout0``,            port 0, with ``addr1[8:7]``
            ``wmask0``, ``addr0`` (met4)
top         ``dout1``, ``clk1``,            port 1
            ``addr1`` (met4)
right       ``csb1``, ``addr1`` (met3)      port 1
=========== ============================== =================================

``clk0`` lies on the left edge 41.7 um above the bottom corner, and ``clk1``
on the top edge 29 um from the right corner. The supplies ``vccd1`` and
``vssd1`` are vertical met4 stripes 5 um inside each side edge, with met3
rings. Met1 to met3 are obstructed over the whole macro and met4 over most of
it, so only met5 crosses a macro.

Weight bank
-----------

The bank is placed by ``flow/macros.tcl`` from the core edges:

- The west column starts 810 um from the core's west edge. The east column
  follows after a gap of 80 um, which carries the gather clock trunk and the
  broadcast buses. The east strip keeps the rest of the width.
- The four rows share the height left over by the macros. The centre channel
  between rows 1 and 2 is 200 um wide for the accumulators, and the four
  other channels (south edge, between rows 0 and 1, between rows 2 and 3,
  north edge) take a quarter each of what remains.
- Each origin is put on the site and row grid, and each macro is then moved
  by up to three rows so that its top edge lies as close as possible to
  0.8 um above a multiple of 6.9 um. Such a top edge left no global-routing
  overflow at the macro edge, where offsets of 2.5 and 3.6 um did.

=========== ======== ========== ===================== =====================
macro       instance orientation lower left (um)      port 0 faces
=========== ======== ========== ===================== =====================
W0          ``u_gather/u_weight0/u_macro`` MY  (821.10, 136.00)   south edge channel
W1          ``u_gather/u_weight1/u_macro`` R0  (1584.24, 136.00)  south edge channel
W2          ``u_gather/u_weight2/u_macro`` R180 (821.10, 688.16)  centre channel
W3          ``u_gather/u_weight3/u_macro`` MX  (1584.24, 688.16)  centre channel
W4          ``u_gather/u_weight4/u_macro`` MY  (821.10, 1316.48)  centre channel
W5          ``u_gather/u_weight5/u_macro`` R0  (1584.24, 1316.48) centre channel
W6          ``u_gather/u_weight6/u_macro`` R180 (821.10, 1868.64) north edge channel
W7          ``u_gather/u_weight7/u_macro`` MX  (1584.24, 1868.64) north edge channel
H           ``u_hit_store/u_ram/u_macro``  MY  (74.52, 1316.48)   ingest, below H
=========== ======== ========== ===================== =====================

The orientations follow from the pin edges:

- Rows are mirrored in pairs about the centre channel. W4 and W5 keep port 0
  at the bottom, and W2 and W3 are flipped about the horizontal axis so that
  their port 0 faces up. Port 0 of W2 to W5 then faces the centre channel,
  where the accumulators add the 256 captured bits of every slot.
- Port 1 of W0 and W1 and of W2 and W3 faces the channel between them, and
  likewise for W4 to W7. These two channels carry the dense capture registers
  and the port-1 data towards the MAC array in the east strip.
- The west column is mirrored about the vertical axis (MY, or R180 where the
  row is also flipped). Its left edge, with ``clk0``, then faces the gap, as
  does the left edge of the east column. Every ``clk0`` thus lies within 5 um
  of the column gap, 41.7 um from the macro corner nearest the centre channel
  or the die edge.
- ``clk1`` lies on the port-1 edge near the outer corner of each macro: the
  east strip for W1, W3, W5 and W7, and the channel beside H for W0, W2, W4
  and W6. The port-1 trunk must reach both sides of the bank.

The hit store H is centred in the west strip, level with W4 and W5, and
mirrored about the vertical axis. Its port 1 (``dout1`` on the top edge)
faces the hit store control and the binner in the north-west, next to the
seed pins, and its port 0 (``din0`` on the bottom edge, ``clk0`` and
``addr0`` on the east edge) faces the ingest logic below it and the bank.
H sits above the south-west corner because no ``clk_core`` sink may lie more
than 3.0 mm (Manhattan) from the ``clk_core`` pin, and the corner lies
3.8 mm from it.

Channels
--------

Every macro edge carries pins, so every edge faces a channel of at least
60 um. The halo around each macro is 10 um, in which no row is kept.

================================== ======== ===============
channel                            width    rows (after halos)
================================== ======== ===============
south edge to W0 and W1            125.1 um 105.1 um
W0/W1 to W2/W3 (port 1)            135.6 um 115.6 um
W2/W3 to W4/W5 (centre, port 0)    211.8 um 191.8 um
W4/W5 to W6/W7 (port 1)            135.6 um 115.6 um
W6/W7 to north edge                130.2 um 110.2 um
column gap                         80.0 um  60.0 um
west edge to H                     63.5 um  43.5 um
H to the west column               63.5 um  43.5 um
east strip                         626.5 um 616.5 um
================================== ======== ===============

The west strip is 810 um because H has pins on both vertical edges and needs
683.1 um plus two channels of 60 um. A row shorter than 14 um beside a macro
would get no tap, so ``cut_rows`` removes it.

Pins
----

Pins are placed by ``flow/pins.tcl``, by edge, with the layers of the sky130
routing directions: met2 on the north and south edges, met3 on the west and
east edges. No pin is above met4.

====== ===================================== ===========================================
edge   ports                                 position
====== ===================================== ===========================================
west   ``clk_hit``, ``hit0_*``, ``hit1_*``   from 460 um below H to 40 um above its bottom
                                             edge, ``clk_hit`` in the middle
north  ``clk_core``                          centre of the edge
north  ``seed_valid``, ``seed_data``,         5% to 42% of the width, over the hit store
       ``seed_ready``                        and the binner
east   ``result_*``                          55% to 90% of the height, beside the output
south  ``clk_reg``, ``reg_*``                5% to 35% of the width, in the clk_reg corner
south  ``rst_*``, ``scan_*``                 40% to 60% of the width
====== ===================================== ===========================================

Clock root
----------

``flow/clock_root.tcl`` inserts ``clk_core_buffer`` (``clkbuf_8``) on the
``clk_core`` input net and places it, the core scan mux
``u_clocks/u_core_mux/u_cell`` and the four regional gates
``u_clocks/u_gate_*/u_cell`` on free sites just below the pin. They are fixed
there, within 50 um of the pin against the limit of 100 um, so that each gate
is reached from the port through two cells only. The trunks and leaf trees are
built at clock tree synthesis.

Power grid
----------

The grid uses met1 rails, met4 straps and met5 straps, with the met5 straps
as block pins for the chip's met5. Met5 straps cross every macro and connect
to its met4 ``vccd1`` and ``vssd1`` stripes. The core's met4 straps stop at
the macro halos.

====== ========== ======== ====================================
layer  width      pitch    use
====== ========== ======== ====================================
met1   0.48 um    2.72 um  rails along the rows
met4   1.6 um     27.2 um  vertical straps, each net every 27.2 um
met5   3.2 um     54.4 um  horizontal straps and block pins
====== ========== ======== ====================================

The met4 pitch is set by the channels, not by the drop. The narrowest rows
beside a macro are 43.5 um wide, and a pitch of 27.2 um puts at least one
strap of each net across every such row. The drop itself is small. At 6 mW
for each SRAM and an estimated 40 mW for the standard cells, the block draws
about 52 mA. Spread over the core this is under 3 uA per row per 100 um, so
the met1 rail between two straps (0.26 ohm/um, at most 27.2 um to the next
strap of its net) drops well under 1 mV, and the met5 mesh, fed along every
strap, adds a few millivolts at most. Both are far below the limit of 3% of
1.8 V (54 mV) on each rail. The static drop is measured at sign-off.

Rows and taps
-------------

``sky130_fd_sc_hd__tapvpwrvgnd_1`` taps are placed by ``tapcell`` with a
distance of 14 um, inside the kit's 15 um rule. Rows inside a macro halo are
removed first, and no row shorter than 14 um remains.

Scan
----

After the clock root is fixed, ``scan_replace`` turns every flop into its
scan twin and the scan enable of each is tied to ``scan_en``. After global
placement ``flow/scan_chains.tcl`` stitches the chains by location, in bands
40 um tall that alternate direction:

- each flop is assigned to ``clk_core``, ``clk_hit`` or ``clk_reg`` by
  tracing its clock pin back through gates, muxes and buffers to a port;
- chains 0 to 5 share the ``clk_core`` flops equally, chain 6 takes the
  ``clk_hit`` flops and chain 7 the ``clk_reg`` flops;
- a flop whose output feeds only the D pin of another flop of its domain is
  kept directly ahead of that flop, so that a synchronizer's first stage keeps
  its single load and no chain ends on it;
- ``scan_out`` is taken off its tie cell and connected to the last flop.

Placement
---------

Global placement is timing driven, at a target density of 0.55. The chains
are then stitched, ports get buffers, ``repair_design`` fixes slew,
capacitance and fanout, and the detailed placer legalizes the result.

Checks
------

``make check-floorplan`` runs ``scripts/check_floorplan.tcl`` on the
floorplan and the placed database and on ``flow/settings.tcl``. It holds them
to the floorplan and scan targets and exits non-zero on any miss or on an
input that it cannot read:

- utilization at the floorplan within one point of 46%, a 1.2 to 1 core,
  and at most 56% once placed;
- the orientation of each SRAM, every ``clk0`` facing the column gap, the
  80 um gap and the row order of the bank;
- at least 60 um of channel on every edge of every SRAM, no cell in a 10 um
  halo, every macro on the site and row grid, no row under 14 um;
- every signal pin on its edge, no signal pin or wire above met4, supply
  pins on met5, and ``clk_core`` at the centre of the north edge;
- eight chains from ``scan_in`` to ``scan_out`` that cover every scan flop,
  none ending on a first synchronizer stage;
- the six clock root cells fixed within 100 um of the ``clk_core`` pin.
