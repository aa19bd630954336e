Parasitic estimates against extraction
======================================

Setup at ``ss_100C_1v60`` in ``func`` reads well on placement and global
route estimates and about a nanosecond worse once the detailed routes are
extracted. This record finds where the difference comes from, on the
databases of run final 95561f4. Each stage was timed in an OpenSTA session
of its own with the committed ``func`` SDC (``::clock_tree_built`` set from
the tree on), the 5% derates and 10% on the SRAM, the slow Liberty and the
platform's ``setRC.tcl``. The detailed-route database was extracted with
OpenRCX, the kit's maximum rules and the via resistances of
``flow/extract.tcl``.

Stage by stage
--------------

============================ ========================= ========= ========== =========
database                     parasitics                WNS (ns)  TNS (ns)   failing
============================ ========================= ========= ========== =========
detailed placement           placement, ideal clocks   -0.330    -1.967     13
clock tree repair            placement                 -0.128    -0.142     2
global route                 global route              -0.329    -2.029     21
detailed route               extraction                -1.259    -131.633   506
final                        sign-off's SPEF           -0.193    -10.526    154
============================ ========================= ========= ========== =========

The extraction figure is the same as the one the ECO stage prints on entry
(``figure routed setup_slow_wns_ns -1.259``), and the final one is the same
as sign-off's. The global-route and detailed-route databases hold the same
cells, so the same 20 paths (the worst at extraction, all in the hit store's
window lookup) were timed with each kind of parasitics on that one netlist.
Means over the 20 paths, in ns:

========================== ======== ======== ======== ======== ======
parasitics                 slack    launch   capture  cell     wire
========================== ======== ======== ======== ======== ======
placement                  +1.411   3.505    3.142    10.503   0.096
global route               +0.077   3.853    3.141    11.471   0.144
extraction                 -1.025   4.039    3.036    12.062   0.314
========================== ======== ======== ======== ======== ======

Of the 2.44 ns lost from placement estimates to extraction, 1.56 ns is cell
delay, 0.22 ns wire delay, 0.53 ns a later launch clock and 0.11 ns an
earlier capture clock.

Cause
-----

The loss is explained by wire resistance and capacitance per um that the
platform's values put too low, first in the data paths' cell delays (load
and slew) and then in the clock tree. Detours and fanout add less.

Per-layer values were fitted by least squares to 35,545 signal nets of the
detailed route (5,710 mm), using each net's extracted capacitance and its
resistance less its vias against its routed length on each layer. The same
fit on the final layout with sign-off's SPEF agrees within 2%, and the
resistances agree with the ``RESOVER`` entries of the maximum rules
(1.66 ohm/um on met1 and met2, 0.232 on met3 and met4).

======== =================== ================ ================== ================ ============
layer    ``setRC.tcl`` R     extraction R     ``setRC.tcl`` C    extraction C     routed share
         (ohm/um)            (ohm/um)         (fF/um)            (fF/um)
======== =================== ================ ================== ================ ============
met1     0.893               1.70             0.172              0.189            30%
met2     0.893               1.68             0.136              0.171            33%
met3     0.157               0.235            0.215              0.228            24%
met4     0.157               0.235            0.148              0.185            13%
======== =================== ================ ================== ================ ============

Placement estimates put every signal wire on met1 and every clock wire on
met3. Summed over the nets of the routed netlist, they carry 80% of the
extracted capacitance and 65% of the resistance, and on nets routed longer
than 300 um 74% and 70%. Routed length is 1.11 times the Steiner length of
the placement estimate on signal nets, 1.19 times on those over 300 um,
and only 1.05 times in the centre channel. The largest detours are
hit-store and binner nets of 500 to 600 um HPWL routed at 1.7 to 2.3 mm.

The clock nets are not held to met3 and met4. Of 336 mm of routed clock
wire, 23.6% is on met1 and 21.9% on met2, and the global route guides
already have it there: a fresh ``global_route`` of the clock-tree database
with ``set_routing_layers -clock met3-met4`` (the block then reads clock
layers 4 and 5) still put 180 mm of clock guides on met1 and 112 mm on
met2. The router prints no clock layer line, and why the range is not
applied was not found. The worst paths launch from the always-on tap 2::

    tap_always_on_2_near  HPWL 643 um, routed met1 934, met2 340, met3 138, met4 103 um
    tree estimate         135 ohm, 138 fF
    extraction            2,297 ohm, 298 fF
    tap_always_on_2_far/A  wire 0.4638 ns, slew 0.9056 ns

Its sinks (``window_start``, ``track_phase``, ``credits`` and others of the
hit store) are clocked 0.56 ns later on extraction than with the tree's
estimates. Over all ``clk_core`` sinks the difference between estimate
and extraction has a standard deviation of 77 ps.

Global route estimates use the layer values, so they come closer. They
still give nets routed over 300 um only 72% of their extracted resistance
and 91% of their capacitance, while short nets, whose length is counted
in gcells, get a median of 1.47 times their extracted capacitance.

Corrected values
----------------

``flow/wire_rc.tcl`` is sourced after ``setRC.tcl``. It sets the fitted
layer values of the table above for global route estimates, the via
resistances of the extraction, and for placement estimates a least-squares
fit to the Steiner length: 1.16 ohm/um and 0.227 fF/um on signal nets, and
0.54 ohm/um and 0.201 fF/um on clock nets. The clock values are low in
resistance because the long clock nets lie mostly on met3 and met4.

================================ ========= ========== ========= ============ ============
parasitics                       WNS (ns)  TNS (ns)   failing   error, mean  error, worst
================================ ========= ========== ========= ============ ============
global route, ``setRC.tcl``      -0.329    -2.029     21        +1.101       +1.451
global route, ``wire_rc.tcl``    -1.426    -649.860   1,513     -0.065       -0.314
placement, ``setRC.tcl``         +0.535    0.000      0         +2.436       +2.935
placement, ``wire_rc.tcl``       -1.421    -80.357    220       +0.726       +1.338
extraction                       -1.259    -131.633   506
================================ ========= ========== ========= ============ ============

All rows are on the cells of the routed netlist, with propagated clocks.
The error is the estimated slack less the extracted one on the same 20
paths, in ns. With the corrected values, global route estimates of those
paths are within 65 ps on average but not within tens of ps on each path
(122 ps mean absolute error). Design-wide they become pessimistic, because
short nets are overstated (their capacitance now has a median of 1.65
times the extracted value, against 1.02 on nets over 300 um) and the clock
insertion reads 216 ps late on average. A second set fitted to the global
route lengths themselves (met1 1.42 ohm/um and 0.158 fF/um) gave a TNS of
-106.5 ns and 594 failing endpoints, but was 481 ps optimistic on the 20
paths, and was not kept. Placement estimates cannot show the clock runs
on met1 and met2, so they stay optimistic on these paths.

Hit store worst path
--------------------

On the final layout (sign-off's SPEF, reproduced in an own session) the
worst path runs from ``u_hit_store/merge_hit[22]`` to
``u_hit_store/bucket_start[1][558]``, with a slack of -0.193 ns. Launch is at
3.650 ns and capture at 3.293 ns, so 0.357 ns of skew works against it,
partly won back by 0.140 ns of pessimism removal.

================ ============ ======== ======== ====== ========= ======== ===============
stage            cell         cell     wire     fanout load (fF) slew     location (um)
                              (ns)     (ns)                      (ns)
================ ============ ======== ======== ====== ========= ======== ===============
merge_hit[22]    sdfrbp_2     1.229    0.009    4      80.5      0.401    519, 1082
wire1629         buf_12       0.498    0.358    7      374.8     0.720    527, 1435
_19397_          nand2_2      1.179    0.029    9      135.5     1.098    498, 2009
_31596_          buf_2        1.215    0.006    13     123.9     0.940    386, 2017
_33406_          o22ai_1      0.438    0.000    1      4.3       0.185    417, 2025
_33408_          o21ai_0      0.574    0.001    1      8.3       0.522    405, 2025
_33412_          a41oi_1      0.761    0.001    1      17.3      0.601    381, 2023
_33452_          o41ai_4      0.752    0.000    1      4.1       0.360    366, 1987
rebuffer3982     buf_4        0.440    0.010    3      39.6      0.188    371, 1992
load_slew589     buf_4        0.280    0.000    1      14.3      0.086    441, 1932
wire588          buf_6        0.520    0.320    1      245.6     0.944    442, 1876
wire587          buf_6        0.550    0.000    6      43.8      0.160    442, 1435
load_slew586     buf_4        0.420    0.000    3      59.4      0.269    395, 1421
_33740_          buf_2        0.670    0.000    10     72.8      0.559    368, 1419
_33902_          nand2_1      0.920    0.000    6      51.8      0.837    333, 1421
_33903_          clkbuf_1     0.880    0.000    10     53.4      0.596    256, 1350
_33914_          o21ai_0      0.550    0.000    1      3.7       0.318    172, 1356
================ ============ ======== ======== ====== ========= ======== ===============

The slew is at the next pin. The data path is 11.88 ns of cells and
0.73 ns of wire. By the cells' structure and their nets, the logic is
the merge stage's ``extend`` flag in
``pid_hit_store``: the bucket bits ``merge_hit[27:22]`` select
``bucket_valid[link][merge_bucket]`` through a 64-to-1 multiplexer
(``_19397_`` to ``_33452_``), and ``extend`` then gates the load enable of
all 768 ``bucket_start`` registers of the link through a buffer tree
(``_33740_`` to ``_33914_``).

The bucket table is split across the hit store SRAM (94, 1447 to 777,
1864). The 32 ``merge_hit`` registers sit below it around (521, 1101), with
both links' ``bucket_start`` registers (1,536 cells, y from 1107 to 1436),
while ``bucket_valid`` (128 cells, centre 456, 2021) and ``bucket_end``
(1,536 cells, centre 442, 2211) sit above it. The path crosses the macro
north to the multiplexer and south again, about 985 um and 950 um of
Manhattan distance, which costs the two long wires (0.68 ns) and the
buffers that drive them.

The limit is the depth of decode and selection behind a wide fanout, with
the trip across the SRAM on top. The fix at the cause is in the RTL: each
link keeps a copy of the valid flag and age of its previous bucket, set on
a write and aged with ``age_tick`` exactly as the table entry is, so that
``extend`` becomes a 6-bit compare of ``merge_bucket`` with
``previous_bucket`` and that flag. The behaviour is unchanged. It removes
the decode and multiplexer stages (4.92 ns) and the crossing north, for a
compare of about 1 ns, so the path should gain about 4 ns. This figure is
an estimate from the report above and was not run. Keeping all the bucket
registers on one side of the macro would gain less, about the 0.68 ns of
wire and part of the 2.2 ns of buffers.

Tool lines
----------

::

    read_liberty sky130_fd_sc_hd__ss_100C_1v60.lib, sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
    read_db; read_sdc constraints/rich_pid.func.sdc; source setRC.tcl [; source flow/wire_rc.tcl]
    estimate_parasitics -placement | -global_routing -spef_file ...
    extract_parasitics -ext_model_file rules.openrcx.sky130A.max.calibre; read_spef
    report_checks -path_delay max -path_group clk_core -group_path_count 20 -format json

Not checked
-----------

Only the slow corner in ``func`` was compared. The 20 paths were timed by
start register and end pin, so a stage may report a different path between
them. Per-layer values for li1 and met5 were not fitted, since signals do
not use them. The clock layer range was not fixed, and no flow run used
``flow/wire_rc.tcl``. The RTL change was not written or simulated.
