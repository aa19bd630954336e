Closure pass
============

The first full pass ("final 95561f4", ``runs/signoff_clean.rst``) gave
SIGNOFF OPEN with antenna, electrical and slack open, and the project's
clock figures missed at ``ss_100C_1v60``. This record covers the changes
made against each class of miss, the trials that decided them, and the run
of ``make signoff`` from a clean checkout in one piece that followed.

Changes
-------

============================== ============================================ ============================================
class                          cause found                                  change
============================== ============================================ ============================================
setup at ss in ``func``        The hit store's ``extend`` flag selected     ``extend`` selects the valid bit by the
(-0.193 ns, 154 endpoints)     ``bucket_valid`` by the merged bucket, a     registered bucket, equal whenever ``extend``
                               64:1 select (4.92 ns of cells) in series     is true (RTL, ``ef99849``)
                               with the merge path
setup lost between placement   ``setRC.tcl`` gives 65% of the extracted     wire and layer RC fitted to extraction
and routing (1.3 ns)           resistance and 80% of the capacitance        (``flow/wire_rc.tcl``,
                                                                            ``runs/estimates.rst``)
shift hold at tt and ff        no stage timed the shift constraints         shift hold repaired at ss, tt and ff on
                                                                            extracted parasitics (``5_4_eco_final``)
electrical (119 slew and 13    diodes and reroutes after the last design    a last ECO round on parasitics extracted
capacitance pins at ss)        repair, which sized new nets without         after the antenna rounds (``5_4_eco_final``)
                               parasitics
SRAM inputs and read capture   inputs held to 1.5 ns, checks not derated,   inputs to 0.5 ns, setup checks derated,
                               port-1 capture registers far from the macro  capture cells placed by script
                                                                            (``flow/global_place.tcl``)
clock insertion and skew at ss trunk runs on met1 and met2                  tap delays chosen again on the final
                               (``runs/clock_layers.rst``)                  parasitics (``5_4_eco_final``)
============================== ============================================ ============================================

Trials
------

Each trial ran a changed stage on a copy of a database of "final 95561f4"
before the clean run, and each of the first four found a fault that the
clean run would otherwise have met.

- Capture placement from the floorplan of "final 95561f4": the first
  version stacked the cells without regard to tap cells, and detailed
  placement stopped on 608 overlaps (DPL-0033). The cells are now placed
  in the free stretches of the rows and released before legalization. The
  clk_core reach leaves no rows in front of the right part of W1's
  ``dout0`` pins, so those registers lie up to 252 um from their pins, of
  which 189 um lie beyond the rows.
- A shift hold stage after the tree (``4_3_shift_hold``) repaired 148
  endpoints with 375 buffers. Seven of them (8.4 ns) sat on a clk_hit to
  clk_core FIFO crossing, and global-route timing then read -1.86 ns on
  that 10 ns bound and -26.65 ns on a binner path, with 840 of overflow.
  The stage was removed.
- ``set_timing_derate -cell_check -early 0.90`` on the SRAM failed
  ``signoff``'s sdc check (the derate helps), so hold checks keep the
  view's values.
- The last ECO round (``5_4_eco_final``) on the final layout of "final
  95561f4": its shift session found 86 endpoints and inserted 39 buffers;
  its functional repair found 1,478 slew and 176 capacitance violations on
  the extracted parasitics, resized 1,277 cells and inserted 207 buffers,
  and brought its own setup at ss from -0.193 to +0.002 ns. Its routing
  stopped on a pin whose escaped name the retry could not find (DRT-1231);
  the lookup was fixed and not run again before the clean run.

Clean run of the closure flow
-----------------------------

``make signoff`` was started from a clean checkout at ``faa0829``. The
checkout was moved to ``c0263d8`` before stage ``5_1`` began, a commit that
changes only ``flow/global_route.tcl`` (no setup repair on global-route
estimates) and documents, so every stage ran on the inputs of ``c0263d8``.
The run was stopped in ``5_1`` for time and has no final layout.

============================ ===================================== =====================================
figure                       final 95561f4 (clean checkout         closure run (``c0263d8``)
                             ``7759872`` up to ``5_2``)
============================ ===================================== =====================================
logic cells                  98,406                                98,443
setup at placement, ss       -0.330 ns, -1.967 ns TNS (platform    -0.486 ns, -1.608 ns TNS (fitted
                             estimates, ideal clocks)              estimates, ideal clocks)
HPWL after legalization      5,030,236 um                          5,130,496 um
tree balance, ss             3.037 to 3.374 ns                     3.111 to 3.477 ns (fitted clock RC)
setup after the tree, ss     -0.128 ns, -0.142 ns TNS              -0.314 ns, -0.577 ns TNS
global route overflow        0                                     842 (met3 281, met4 458)
global route wirelength      8,282,325 um                          8,767,008 um
``5_1`` run time             344 s                                 stopped after 75 min, in the
                                                                   incremental route that follows the
                                                                   first antenna iteration (6,206
                                                                   diodes)
============================ ===================================== =====================================

The overflow lies in the centre channel and the column gap, on the nets of
the binner, the gather and the hand-over sums. Compared with the first full
pass, the closure placement adds the fixed capture cells in front of the
port-0 pins, which face the centre channel, buffers on the SRAM inputs for
the 0.5 ns limit, and the repairs on the fitted estimates. Three probes, each the closure flow with one of
these undone and run to the tree stage and a plain global route at four
threads (the clean run placed at eight), still overflowed:

=========================================== ======== ================
probe                                       overflow wirelength (um)
=========================================== ======== ================
closure flow (the clean run, eight threads) 842      8,767,008
without the capture placement               866      8,397,279
without the fitted wire and layer RC        828      8,768,119
with the SRAM input limit removed again     888      8,810,513
=========================================== ======== ================

None of the three alone explains the overflow. Not yet probed: the hit
store change, the SRAM setup check derate, and the thread count of the
placement stages, against the first full pass's placement, whose global
route had no overflow. With overflow left, every incremental
route of the antenna iterations runs the congestion iterations again, and
the first one had not ended after an hour. The next run must start from a
routable placement: the capture cells and the SRAM input buffers need room
that the centre channel keeps free for through routes.

Global-route capacity probes
----------------------------

The overflow report of the clean run places it in the crossings of the
channels: where the port-1 channel between rows 2 and 3 meets the channel
beside H (x 777 to 900 um, y 1,800 to 2,050 um) and the column gap
(x 1,400 to 1,680 um), and along the port-0 edge of W2 and W3
(y 1,090 um). Clock nets (``tap_gather_2_far``, ``tap_always_on_0_near``),
which may use only met3 and met4, are among the nets of the first two,
next to the hit store, binner and ``weight_data`` buses, and the overflow
lies on exactly those two layers (met3 281, met4 458), while met1 and met2
were at 32% and 37% use. The cell density in these windows differs little
from the first full pass's (0.25 against 0.23 at the first crossing, 0.31
against 0.24 along the W2 and W3 edge, from the placed databases of both
runs). The layer reductions were the cause to test: two global routes of
the clean run's ``4_2_cts_repair.odb``, four threads each, with only the
reductions changed::

    reductions met1/met2/met3/met4   overflow            wirelength
    0.45 / 0.35 / 0.10 / 0.10        842 (clean run)     8,767,008 um
    0.45 / 0.35 / 0.00 / 0.00        430 (met3 125, met4 304)  8,454,149 um
    0.30 / 0.25 / 0.00 / 0.00        0                   8,191,052 um

With the second set, met1 to met4 are at 27%, 31%, 17% and 15% use, and the
wirelength is 1% below that of the first full pass's route. The flow takes
these reductions for every routing stage (``flow/route_layers.tcl``,
``f87151d``), and the clean run was started again from a clean checkout
at that commit.

Trial layout
------------

Since the clean run could not finish, the closure ECO stages were run on
the routed database of the first full pass (``5_2_detail_route.odb`` of the
clean checkout at ``7759872``, the one that "final 95561f4" also used):
``5_3_eco`` by the scripts of ``8e9ef6b`` (one repair iteration per antenna
round), ``5_4_eco_final`` by those of ``c0263d8``, then fill, GDS, views
and ``signoff`` in a clean clone of ``c0263d8``. This is "trial c0263d8".
It keeps the placement of the first full pass, so it has neither the
capture placement nor the hit store change (its netlist is that of
``7759872``, which sign-off's equivalence check finds equal to the RTL at
``c0263d8``), and its estimates before routing were not the fitted ones.

The last ECO round, from its log::

    figure routed setup_slow_wns_ns -1.058
    figure eco_taps 93, latest before 3.757 ns, target 3.541 ns (slow corner, derated)
    [INFO RSZ-0034] Found 1478 slew violations.
    figure repaired_timing setup_slow_wns_ns 0.024
    figure eco_antenna_round 0 repaired 119
    [INFO ANT-0002] Found 3 net violations.

Its shift session reported hold at ff of +0.005 ns and skipped the repair,
because its test read a scene-less worst slack (4,957,368 ns) instead of
the three corners; ``f1a827f`` fixes that and has not run since.

``signoff`` on the trial, against "final 95561f4":

=================================== ====================== ======================
figure                              final 95561f4          trial c0263d8
=================================== ====================== ======================
verdict                             OPEN, 25 passed        OPEN, 25 passed
setup, func, ss                     -0.193 ns (154 ends)   +0.137 ns
hold, func, ff                      +0.002 ns              +0.030 ns
hold, shift, tt                     -0.064 ns              +0.009 ns
hold, shift, ff                     -0.051 ns              -0.031 ns (42 ends)
slew pins over the limit, ss        119                    6
capacitance pins over, ss           13                     7
nets over the antenna ratio         4                      3
power, tt                           73.27 mW               73.29 mW
clk_core sinks, ss (nominal)        3.031 to 3.657 ns      3.034 to 3.412 ns
clk_core insertion, late, ss        3.840 ns               3.583 ns
clk_core skew, derated, ss          0.908 ns               0.648 ns
clk_hit skew, derated, ss           0.516 ns               0.513 ns
=================================== ====================== ======================

The remaining slew pins are data inputs of W6 (``din0[6]`` at 1.711 ns),
which this placement drives across the bank, and the capacitance pins are
W1's ``dout0``, whose capture registers this placement does not hold near
the macro (on its placed database the floorplan check finds capture
registers up to 1,400 um from their pins). Both are what the capture placement and the 0.5 ns SRAM input limit
of the closure placement address; ``scripts/sram_estimate.tcl`` counts 113
of 531 SRAM inputs over 0.5 ns at ss on the trial, and every read capture
and input estimate is positive (tightest W4 port-1 read capture, +1.270 ns
at ss). Of the clock targets, the nominal insertion and skew now pass at
ss; with the derates the latest sink is 83 ps over and the skew 48 ps over.

Not run on the trial: the floorplan check (its placement predates the
capture placement and fails that check).

Closure flow to the final layout
--------------------------------

With the layer reductions of ``f87151d`` the closure flow was run to a
final layout twice: a pilot, whose faults were fixed as they came, and then
a clean run of ``make signoff`` in one piece.

Pilot ("pilot 4029c83"). ``make signoff`` from a clean checkout at
``f87151d`` was stopped in ``3_3_repair`` when the scan chain stage was
found to give a different database on every run (``runs/determinism.rst``,
fixed in ``5c57b8f``), and started again from a new clean checkout at
``5c57b8f``. That run stopped in ``5_3_eco`` on the placement check after
routing (DPL-0011, ten tie cells, fixed in ``4029c83``). The checkout was
moved to ``4029c83``, which changes only ``flow/eco_route.tcl``, an input of
``5_3`` and ``5_4`` alone, and ``make signoff`` went on from ``5_3``, the
stamps keeping ``synth`` to ``5_2``. It was stopped after ``6_final`` to
leave the machine to the clean run; ``signoff run --only
parasitics,antenna,slack,electrical,corners,clocks``, ``signoff run --only
drc,lvs`` and the project's own scripts were then run on its final layout.

The stage figures of the pilot, from its logs:

================================= ==================================================
stage                             figures
================================= ==================================================
synthesis                         98,443 logic cells (103,201 with buffers and ties)
``3_3_repair`` (1,046 s)          setup at ss on fitted estimates -0.486 ns, TNS
                                  -1.608 ns, ideal clocks
``4_1_cts``, ``4_2_cts_repair``   taps balanced to 3.462 ns (ss, derated); after
                                  repair setup -0.314 ns at ss, hold +0.051 ns at ff
``5_1_global_route`` (174 s)      no overflow (met1 to met4 at 27%, 31%, 17%, 15%),
                                  8,196,303 um; antenna iterations put 8,108 diodes;
                                  setup on global-route estimates -1.617 ns
``5_2_detail_route`` (1,669 s)    0 router violations
``5_3_eco`` (4,018 s)             extracted setup at ss -1.560 ns, -0.757 ns after
                                  design repair; 1,457 cells changed, 2,794 nets
                                  routed again; antenna rounds put 713 and 43
                                  diodes (the first round routed three times for
                                  blocked pins), 2 nets left
``5_4_eco_final`` (3,524 s)       shift hold at tt -0.191 ns, +0.051 ns after 178
                                  cells; func setup at ss +0.069 ns routed, +0.002
                                  ns after repair; taps: latest 4.233 ns before,
                                  2.959 to 3.589 ns after (derated estimate); last
                                  antenna round 102 diodes, 4 nets left
================================= ==================================================

Clean run ("closure 9f88bbd"). ``make signoff`` from a clean checkout of
``9f88bbd``, started after the pilot had passed ``5_2`` and run in one
piece. Its commit differs from ``4029c83`` only in ``scripts/signoff.sh``
(sign-off twelve checks at a time, views three sessions at a time), in
``signoff/pending`` and in records, so every stage had the pilot's inputs.
Every stage database that was compared, ``2_7_scan`` and each from
``3_1_global_place`` to ``6_final``, is byte-identical to the pilot's
(md5), and so
are the LEF, the six Liberty models, the netlists and the SDC views; the
SPEF views differ only in their ``*DATE`` line, and the GDS, of equal size,
only in the date fields of its library and structure headers (361
``BGNSTR`` records and the ``BGNLIB`` record). Its stage times were 2,045 s
for ``5_2``, 4,158 s for ``5_3`` and 3,051 s for ``5_4``, longer than the
pilot's where the two runs shared the machine. ``signoff`` 1.6d gave it
SIGNOFF FAIL: 24 checks passed; placement failed; antenna, slack,
electrical and rebuilt were open on the pending list of ``9f88bbd`` (rebuilt
because that checkout still held the views of trial c0263d8). Its slack,
electrical and antenna items are the pilot's, figure for figure; DRC (3 of
3 items) and LVS (10 of 10) passed, power at tt is 73.20 mW and the static
drop 0.050% on VSS (estimates on the typical-only SRAM model). The
placement failure is the tap rule: 10 cells more than 15 um from a tap,
the worst ``u_hit_store/u_ram/rdata0[2]`` at 20.01 um. The tap cells, locked
since the floorplan, were released by the first ECO legalization together
with the cells that it had locked itself (they are PLACED in
``5_3_eco_routed.odb`` and every database after it), and the antenna rounds
of ``5_3`` then moved taps: ``TAP_TAPCELL_ROW_521_30227`` lies at (618.24,
1428.00) um in ``5_3_eco_routed.odb`` and at (623.30, 1425.28) um in
``5_3_eco.odb``. ``7c735b9`` releases only the cells that the legalization
locked.

The project's own steps of the clean run gave the pilot's figures:
the clock figures and the SRAM estimate fail with the same keys and values
(``clk_core_insertion_late_ns`` 4.558 ns, 59 SRAM inputs over 0.5 ns), and
the gate enables, scan flush (eight chains), four-state reset check,
floorplan check and idle power (5.37%) pass; ``make signoff`` ended with 8
steps passed and 3 failed (sign-off, clock figures, SRAM estimate).
``7c735b9`` was tried once on a copy of the pilot's
``5_2_detail_route.odb``: after one cell was resized and the procedure
legalized it, all 59,971 tap cells were still LOCKED. No flow run has used
it yet. The clean run's sign-off record is in ``runs/signoff.csv``.

Sign-off groups and own scripts on the pilot's final layout:

=================================== ==================================================
item                                pilot 4029c83
=================================== ==================================================
setup, func, ss                     -0.035 ns, one endpoint
                                    (``window_start[1]`` to ``range_start[16]``)
hold, func and shift, tt            -0.066 ns, 15 and 16 endpoints
                                    (``bus_wdata[7]`` to W1 ``din0[7]``)
hold, func and shift, ff            -0.049 ns, 15 and 16 endpoints
                                    (``bus_wdata[17]`` to W0 ``rdata0[4]`` SCD)
hold at ss, setup at tt and ff      met (+0.023, +3.254, +4.254 ns)
slew pins over 1.5 ns, ss           17, worst an antenna diode at 2.143 ns
capacitance pins over, ss           9, worst W1 ``dout0[30]`` 52.56 fF
                                    (limit 27.56)
nets over the antenna ratio         4, worst ``u_gather/_05052_`` on met3, 585.86
parasitics, corners, clocks         passed
DRC, LVS                            passed (``--only drc,lvs``, 1,850 and
                                    2,441 s at two jobs)
clk_core, ss (nominal)              3.026 to 4.341 ns; late 4.558 ns, derated skew
                                    1.631 ns
clk_core skew at tt and ff          0.798 and 0.505 ns nominal (0.978 and 0.624
                                    derated)
clk_hit, ss                         2.316 to 2.772 ns, derated skew 0.633 ns
regional gates from the port, ss    0.606 ns late (limit 0.8)
=================================== ==================================================

Most of these misses come from one place. The latest 102 ``clk_core`` sinks
(4.54 to 4.56 ns derated at ss) are the port-0 capture registers of W0, W1
and W2 with their ``pending0`` flags and ``access_state``, all below
``tap_gather_7``. Its clock path, from sign-off's parasitics::

    tap_gather_7_far/Y  (sky130_fd_sc_hd__clkinv_16)   0.332 ns   15.695
    tap_gather_7_delay/X (sky130_fd_sc_hd__clkbuf_4)  1.296 ns   16.991
    tap_gather_7/Y      (sky130_fd_sc_hd__clkinv_16)   0.257 ns   17.248

The net ``tap_gather_7_far_net`` runs from (1368, 1104) um to the tap at
(1273, 122) um, about 1.1 mm, and in the final layout it holds 1,072 um of
met2 and 711 um of met1, 187 um of met3 and 65 um of met4, and a diode
(``ANTENNA_8531``) that the last antenna round of ``5_4`` added after the
taps had been balanced. The layers came with the first ECO stage: after detailed
routing (``5_2``) the same net (then ``tap_gather_7_far``) held 1,008 um of
met4 and 707 um of met3, and after ``5_3``, which changed its tap and
routed it again, 1,090 um of met2 and 431 um of met1. Nor does global
routing keep clock nets to met3 and met4 as ``set_routing_layers -clock``
asks: in the pilot's ``5_1_global_route.odb`` the 1,463 clock nets have
182,722 um of met1 guides and 111,586 um of met2 guides against 121,329 um
of met3 and 96,399 um of met4 (box lengths, pin access included), and
``tap_gather_5_far`` has 1,074 um of met2 guide. A plain global route of
the pilot's ``4_2_cts_repair.odb`` with the same settings (three threads,
no antenna repair) gives that net 993 um of met4 and 431 um of met3 guide
and only 36 um of met2, and ``tap_gather_7_far`` 1,179 um of met4 and 987
um of met3. In ``5_3_eco_routed.odb``, written after the ECO's incremental
route and before its antenna rounds, ``tap_gather_7_far_net`` already holds
1,090 um of met2 and 432 um of met1 of wire, on guides of 1,131 um of met2
and 494 um of met1. So the full global route keeps these nets on met3 and
met4, and the later routes (the antenna iterations of ``5_1``, the ECO's
incremental route) moved them down. A standalone incremental route, from
the plain global route above with one ``clkbuf_4`` inserted on
``tap_gather_7_far`` ahead of its tap, kept that net on met3 and met4 (947
and 1,006 um of guide), so what makes the ECO session's route differ is
not yet known.
The same registers' late clock is the capture side of the hold misses at
ff (``bus_wdata`` into the ``rdata0`` scan inputs), and the 17 slew pins at ss lie
on two nets of the scan clock ahead of the clock muxes: the input of
``u_clocks/u_hit_mux/scan_delay_hit_04280`` with 14 antenna diodes (2.143
ns), and the input of ``u_clocks/u_core_mux/load_slew4023`` with one
(1.910 ns). W1's ``dout0`` load is the case that the
capture placement could not serve: its port-0 capture registers lie beyond
the rows that the ``clk_core`` reach leaves in front of the macro (see
Trials). These causes are recorded here from the pilot's layout; the
fixes (clock nets kept out of the antenna repair and held to met3 and met4
in every routing step, taps balanced after the last routing change) have
not been made or run.

Trials on the clean run's final layout
--------------------------------------

Each trial below ran one changed step on a copy of a database of "closure
9f88bbd" (``5_4_eco_final.odb``, its last database before fill, or
``5_4_shift.odb``), and decided a change for the next clean run
("closure dbae00c").

Clock trunk layers. One antenna round (``flow/eco_antenna.tcl``, 12
threads) with a step that routes the clock trunk nets again, where a trunk
net is a clock net that drives only buffers, inverters and muxes of the
tree, and one is routed again when it holds over 300 um of met1 and met2 or
has lost its wires in the repair. "rerouted" counts the trunk nets routed
again, and "gather 7" and "gather 5" give the met1 and met2 wire of
``tap_gather_7_far`` and ``tap_gather_5_far``, from the databases:

================================== ============== ================== ================== ======================== ========
trial                              rerouted       gather 7 (um)      gather 5 (um)      antenna nets after       time
================================== ============== ================== ================== ======================== ========
none (the final layout)            --             1,756              1,005              4 at sign-off            --
diodes taken off, incremental      71 (613 diodes 29                 11                 32, of which 28 trunk    10.1 min
route, layers met3 and met4        off)                                                 nets
diodes kept, incremental route     29             1,746 (not routed  1,005              1                        5.2 min
                                                  again)
diodes kept, full global route     29             1,012              1,089              2                        5.9 min
with the clock layers set
diodes kept, global route of the   29             27                 36                 1 (a signal net,         5.7 min
trunk nets alone, met3 and met4                                                         u_ingest1/net3857)
================================== ============== ================== ================== ======================== ========

With the diodes taken off, 28 trunk nets broke the rule on met3 and met4,
nearly all at the input of a tap's delay cell (a ``clkbuf_2`` or
``clkdlybuf4s`` gate at the end of a trunk of up to a millimetre). With
them kept, marking a net for the incremental route by connecting its driver
again did not route it again. The last way, a global route of only those
nets (``grt::add_net_to_route``) with met3 and met4 as the only layers,
then detailed routing, is the one adopted (``flow/clock_layers.tcl``,
``0424abd``). It also took two scan clock nets ahead of the clock
muxes, ``u_clocks/net4016`` and ``u_clocks/u_core_mux/net4015``, from
1,989 and 1,403 um of met1 and met2 to 37 and 50 um. Over all clock nets,
met1 and met2 fell from 75.0 and 77.0 mm to 70.3 and 63.3 mm. The antenna sessions read no timing
data (GRT-0300), so the global router may not know the trunk nets as clock
nets there; why the first ECO route, in a session with timing, moved
``tap_gather_7_far`` down is not known.

W1 read data. A ``buf_4`` beside each ``dout`` pin of an SRAM whose routed
net is longer than 100 um, placed just outside the halo and legalized
(``5_4_shift.odb``): 14 nets of W1 (``dout0[17]`` to ``dout0[31]`` but
``[21]``, 105 to 287 um). Legalization put 13 of the buffers 230 to 260 um
to the left of their pins, at x = 1,927 to 1,961 um beside the capture
registers, and failed on the last (DPL-0036). Below W1 the rows end in a
wedge: ``ROW_0`` (y = 10.88 um) ends at x = 1,893 um and each row above it
2.76 um further, so no row lies within reach of the pins near x = 2,194 um.
Not adopted; the capacitance miss on W1 ``dout0`` stays with the floorplan's
row wedge as its cause.

Typical corner in the ECO sessions. ``flow/eco_setup.tcl`` with slow,
typical and fast loaded, on ``5_4_eco_final.odb`` with the flow's own
extraction: setup -0.035 ns at ss, hold -0.066 ns at tt (TNS -0.434 ns) and
-0.049 ns at ff, the figures that sign-off gave the same layout. The last
repair of ``5_4`` had timed ss and ff only, and it ran before the last
antenna round, which its +0.002 ns setup at ss did not see.

Run-time SRAM view. ``scripts/platform_copies.sh`` now writes 0.5 ns on
each of the seven input groups but the clocks. It was seen to fail on a
copy of the kit's view with the direction of ``csb1`` changed ("6 of 7
input groups limited").

Clean run "closure dbae00c"
---------------------------

``make signoff`` from a clean checkout of ``dbae00c`` (the trunk-layer
step in the antenna rounds, 0.5 ns on every SRAM input but the clocks, the
typical corner in the ECO sessions, a 0.05 ns setup margin in the ECO
repairs, and the tap lock of ``7c735b9``), started at 16:14 and run in one
piece, with nothing else on the machine but the short trials above and one
CI run. Stage figures from its logs:

================================= ==================================================
stage                             figures
================================= ==================================================
synthesis (75 s)                  98,443 logic cells (103,201 with buffers and ties)
``3_3_repair`` (1,175 s)          3,981 buffers in 4,221 nets (3,756 in 4,213 on
                                  "closure 9f88bbd", the difference being the SRAM
                                  inputs); setup at ss on fitted estimates -0.486
                                  ns, TNS -1.608 ns, ideal clocks
``4_1_cts``, ``4_2_cts_repair``   taps balanced to 3.462 ns (ss, derated); after
                                  repair setup -0.314 ns at ss, hold +0.051 ns at ff
``5_1_global_route`` (157 s)      no overflow, 8,205,424 um
``5_2_detail_route`` (2,173 s)    0 router violations
``5_3_eco`` (6,266 s)             extracted setup at ss -1.155 ns, hold at ff +0.001
                                  ns; -0.488 ns after design repair; taps: latest
                                  4.012 ns before, 3.237 to 3.686 ns after (derated
                                  estimate); 1,466 cells changed, 2,856 nets routed
                                  again, the router taking 39 passes to 0
                                  violations (22 on "closure 9f88bbd"); antenna
                                  rounds put 538 and 37 diodes and routed 39 and 2
                                  trunk nets again on met3 and met4; 4 antenna nets
                                  left
``5_4_eco_final`` (stopped)       shift hold at ss, tt and ff -0.523, -0.337 and
                                  -0.240 ns, +0.330, +0.123 and +0.055 ns after 131
                                  cells; func on the routed layout: setup at ss
                                  +0.001 ns, hold +0.123 ns at tt and +0.054 ns at
                                  ff; taps: latest 3.820 ns before, 3.246 to 3.728
                                  ns after, against a target of 3.724 ns (derated
                                  estimate); design repair: 1,034 slew and 87
                                  capacitance violations (30% margins), 931 cells
                                  resized and 120 buffers, setup at ss then -0.144
                                  ns; after timing repair +0.069 ns at ss, hold
                                  +0.129 ns at tt and +0.031 ns at ff; 1,111 cells
                                  changed, 2,732 nets routed again
================================= ==================================================

The ECO route of ``5_4`` did not converge in time. Its router passes ended
with 32,861, 14,448, 12,809, 8,431, 6,852, 5,973, 5,743, 5,013, 4,778,
4,627, 4,013, 3,441, 3,365, 2,659, 2,117, 1,842, 1,383, 2,814, 805, 532, 424
and 330 violations, the later passes taking five to ten minutes each, mostly shorts and spacing on met1 and met2; on "closure
9f88bbd" the same stage, with 1,115 cells changed and 2,793 nets routed
again, reached no violations after 14 passes. The first ECO route of this
run also took 39 passes against 22. The number of changes is about the
same in both runs, so the difference lies in the layout around them; the
changes of this run that touch it are the 225 more buffers that the SRAM
input limit put in ``3_3`` and the trunk nets now on met3 and met4. The
run's router writes its report only at the end. The changed cells of the
first ECO stage lie as they did on "closure 9f88bbd" (nine of the ten 250 um bins
with the most changed cells are the same in both runs, with 44 to 74 cells
each, and 1,149 against 1,129 cells were resized), and the cell area within
40 um of each SRAM differs by 7% or less between the two runs' ``5_2``
databases (138,473 against 139,882 um2 over all nine).

Where the violations lie was then measured on a copy: the functional part
of ``5_4_eco_final`` (the scripts of ``dbae00c``, eight threads) from this
run's ``5_4_shift.odb``, which made the same edits (1,111 cells changed,
2,732 nets routed again), and its ECO route with a report after each pass.
In the report after the second pass, 8,501 of its 11,953 violations
(5,571 of them met1 shorts) lay in one band, x = 1,200 to 2,200 um and y =
1,100 to 1,200 um: the lower edge of the centre channel just above the top
edges of W2 and W3 (y = 1,091 um), where their port-0 pins, capture
registers and input buffers sit. Its bins of 100 um held 75 to 2,620
violations each (2,620 at x = 1,700 um), and no bin outside it more than
125. The nets named most often there are select nets of the gather's
port-0 read logic of W3 (8 to 14 ``nand2``, ``nand3`` and ``o21ai`` loads
with their diodes, all in the band), a net of 79 pins into the scan-enable
inputs of W3's port-0 capture registers, and a ``u_regs`` net of 40 pins,
all without wires in the copy's database before routing: the ECO had
removed them, since one of their cells had changed or moved. Only 61 of the 1,111 changed cells lie in
that band, so the routes that cross it, not the cells changed in it, meet
the congestion. In the band x = 1,200 to 2,100 um, y = 1,100 to 1,200 um
of ``5_4_shift.odb`` the two runs hold about the same cell area (36,319
against 36,369 um2), met2, met3 and met4 wire, but this run has 109.3 mm
of met1 against 102.2 mm and 142 ``load_slew`` buffers against 86. Of
this run's changes, the 0.5 ns limit on the SRAM data and select inputs is
the one that adds such buffers (225 more in ``3_3``), so it is the likely
cause; no run has yet tried the band without them. That band is the next
thing to relieve (room for the input buffers, or fewer of them there),
before the next clean run. The run was stopped at 21:22, after the 22nd
pass of that route (330 violations left), to free the machine for the
pilot below.

The same copy with the design repair's slew and capacitance margins at 10%
in place of 30% (all else as in ``dbae00c``) shows where the churn came
from. With 30% the repair counted 1,034 slew and 87 capacitance violations,
resized 931 cells and added 120 buffers, nearly all on nets already within
their limits; with 10% it counted 8 and 10, resized 2 cells and added 20
buffers. Setup and hold after the timing repair were the same (+0.071
against +0.069 ns at ss, +0.031 ns at ff, +0.129 ns at tt), and only 88
cells changed and 150 nets were routed again, against 1,111 and 2,732. Its
ECO route, stopped after five passes, ended them with 1,698, 191, 145,
59 and 47 violations (the 30% copy: 32,861, 14,448, 12,809 and 8,431 after
its first four), the 47 in the same band. ``flow/eco_final.tcl`` now repairs with 10% margins; no
clean run has used it. The first ECO stage repairs with 20% margins and
counted 1,026 slew violations on this run; it was not tried lower.

The scan clock step of ``5_4``
also read the mean arrival of the ``clk_hit`` scan tree at 6.764 ns
against its target of 5.778 ns (it adds delay only), where ``5_3`` had
brought it from 4.289 to 5.430 ns against 5.577 ns; this was not traced.

In ``5_3_eco.odb`` the trunk net ``tap_gather_7_far`` holds 16 um of met1
and met2 (1,729 um in ``5_3_eco_routed.odb``, before the antenna rounds,
and 86 um after ``5_2``), and ``tap_gather_5_far`` 59 um (1,035 um after
``5_2``); over all clock nets met1 and met2 hold 69.8 and 61.6 mm, against
74.3 and 73.3 mm before the antenna rounds.

Pilot "pilot 99dc1fe"
---------------------

A pilot of the flow at ``99dc1fe`` (10% margins in the last design
repair): ``5_4_eco_final`` and ``6_final`` run from ``5_3_eco.odb`` of
"closure dbae00c" (whose stage inputs up to ``5_3`` differ from
``99dc1fe`` only in comments), at eight routing threads where ``make``
uses twelve, so it is neither a clean run nor in one piece. ``signoff run
--only parasitics,antenna,slack,electrical,corners,clocks,placement`` and
``--only drc,lvs`` (1.6d), each with its own output folder, and the project's clock figures and SRAM estimate were run on its
final layout.

================================= ==================================================
item                              pilot 99dc1fe
================================= ==================================================
``5_4_eco_final`` (1,775 s)       shift hold +0.330, +0.123 and +0.055 ns at ss, tt
                                  and ff after 131 cells; func design repair 8 slew
                                  and 10 capacitance violations, 2 cells resized, 20
                                  buffers; after timing repair setup +0.071 ns at
                                  ss, hold +0.129 ns at tt and +0.031 ns at ff; 88
                                  cells changed, 150 nets routed again, the route at
                                  0 violations after 8 passes; antenna round 67
                                  diodes, 9 trunk nets routed again, 2 nets left
slack, both modes, 3 corners      all met: worst setup +0.075 ns (``func`` at ss),
                                  worst hold +0.045 ns (ff, both modes); only the
                                  pending row fails
placement                         passed but for the pending row (the tap rule now
                                  holds)
electrical                        no slew miss; 8 capacitance pins at every corner
                                  and mode, all SRAM read data: W3 ``dout0[15]``
                                  99.46 fF and seven W1 pins among ``dout0[23]``
                                  to ``[31]``, up to 59.88 fF at ss (limit 27.56
                                  fF)
antenna                           2 nets: ``tap_gather_5_far_net`` (9,629.60 against
                                  8,929.24) and ``tap_always_on_1_far_net``
                                  (9,971.38 against 8,233.72), both on met4 at the
                                  input of a tap's delay cell
parasitics, corners, clocks       passed
DRC, LVS                          passed (``--only drc,lvs``, DRC 3 of 3 items in
                                  1,624 s)
clock figures, ss                 insertion 3.582 ns nominal, 3.761 ns late (limit
                                  3.5); skew 0.440 ns nominal (passes), 0.723 ns
                                  derated (limit 0.6); band high 3.582 ns (plan
                                  3.2); clk_hit skew 0.636 ns derated (limit 0.5);
                                  regional gates 0.606 ns late (limit 0.8)
clock figures, tt and ff          every key passes (tt: insertion 2.153 ns late,
                                  skew 0.401 ns derated; ff: 1.457 and 0.267 ns)
SRAM estimate                     2 of 531 inputs over 0.5 ns at ss (W3 ``din0[5]``
                                  0.959 ns, W2 ``din0[31]`` 0.650 ns), against 59;
                                  tightest read capture at ss +2.131 ns (W1 port 0)
================================= ==================================================

Against "pilot 4029c83" the clock trunk step took the latest clk_core sink
from 4.558 to 3.761 ns (late, ss) and the derated skew from 1.631 to 0.723
ns; the slack misses and the slew misses on the scan clock nets are gone,
and the tap rule holds. Still open: the insertion and skew at ss, the
clk_hit skew, the read data load of W1 and W3, two trunk nets at a delay
cell's small input, and two SRAM inputs. The balance target of the last
ECO stage, 3.724 ns (derated estimate), is set by ``tap_gather_8``, which
has no delay cell and reaches no earlier; each other tap takes the delay
cell that brings it closest to that figure without passing it by more than
5 ps. The W3 pin, ``dout0[15]`` at
(1,994, 1,090) um on the macro's top edge, drives one ``nand2`` (and a
diode) about 20 um away, at (1,989, 1,109) um, over 394 um of wire (194 um
of met1, 161 um of met3, 39 um of met2 and met4): a detour in the crowded
band above W2 and W3 described under "Clean run".

Antenna and detour trials on pilot 99dc1fe
------------------------------------------

Each trial ran one antenna round of the last ECO stage (``eco_antenna.tcl``,
four threads) on a copy of a database of "pilot 99dc1fe"; only its own
figures and ``check_antennas`` were read, and sign-off was not run on the
results.

========================================= ==========================================
trial                                     result
========================================= ==========================================
trunk layers restored before the diodes,  crashed (signal 11 in
one session, on ``5_4_eco_routed.odb``    ``GlobalRouter::addDirtyNet``) when
                                          ``repair_antennas`` connected its first
                                          diode after the global route of the
                                          restore
the same in two sessions (layers, then    layers: 5 trunk nets and 2 SRAM nets
diodes), with the SRAM detour step        routed again, 0 router violations, W3
                                          ``dout0[15]`` from 394 to 36 um of wire;
                                          diodes: 78, and the reroute of the
                                          diodes' nets put ``tap_gather_5_far_net``
                                          and ``tap_always_on_1_far_net`` back on
                                          1,440 and 1,350 um of met1 and met2; one
                                          signal net over the ratio (409.88 against
                                          400)
the diodes session again with the         the same two trunk nets on met1 and met2
libraries and ``func`` constraints read   (1,440 and 1,350 um): reading the
                                          timing did not change the layers that
                                          the diodes' reroute gave them
a second round in the flow's order        22 diodes (37 and 33 on the two nets),
(diodes, then trunk layers and SRAM       both routed again on met3 and met4, 0
detours), on ``5_4_eco_antenna_0.odb``    router violations; ``tap_always_on_1_far_net``
                                          within the ratio, ``tap_gather_5_far_net``
                                          still over it (11,028.51 against
                                          10,841.92, 1,458 um of met4 into a
                                          ``clkbuf_2``); W3 ``dout0[15]`` 36 um;
                                          the W3 ``din0[5]`` net from 638 to 495 um
                                          (a box of 109 um: routed on met3 and
                                          met4, it rises 140 um to cross the band
                                          above W3)
========================================= ==========================================

With diodes the kit's side-area rule allows at most 11,600 times the gate
area, and a ``clkbuf_2`` input (0.213 um2 of gate) at the end of 1,458 um
of met4 is at 11,028. From ``c80b0e6`` the tap step therefore drops a
delay cell from a tap's choices where its input gate would see a partial
side-area ratio over 8,000 on any layer of the run, the last ECO stage has
two antenna rounds, and SRAM nets with a detour are routed again with the
trunk nets.

Tap step trials and pilot "pilot 7a8f183"
-----------------------------------------

The tap step of the last ECO stage was tried alone, in a session of its
own on the ``5_4_shift.odb`` of "pilot 99dc1fe" (``eco_setup.tcl`` and
``eco_clock.tcl``, four threads). Its figures are the ECO's own: slow
corner, 5% derates, extracted parasitics of the routes as they stood.

======================================== ========== ======================
tap step                                 target     tap sinks
======================================== ========== ======================
as on the pilot (``99dc1fe``)            3.724 ns   3.246 to 3.728 ns
trims of ``cts.tcl`` undone and made     3.542 ns   3.202 to 3.546 ns
again (``7a7992a``)
inverter pairs undone as well, no pair   3.370 ns   2.939 to 3.374 ns
as a choice
pairs and delay cells undone, a pair as  3.362 ns   3.080 to 3.363 ns
a choice (``7209c08``)
======================================== ========== ======================

"pilot 7a8f183" took the flow of ``7209c08`` (the last row, with the
antenna and detour steps of ``c80b0e6``) through ``5_4_eco_final`` and
``6_final`` from the ``5_3_eco`` database of "closure dbae00c" at three
routing threads, beside other runs. ``signoff run --only
parasitics,antenna,slack,electrical,corners,clocks,placement`` (1.6d), the
clock figures and the SRAM estimate ran on its final layout; DRC and LVS
did not.

================================= ==================================================
item                              pilot 7a8f183
================================= ==================================================
``5_4_eco_final`` (5,483 s)       setup +0.060 ns at ss and hold +0.062 ns at ff
                                  after the repair; 154 cells changed, 163 nets
                                  routed again; two antenna rounds, 1 net left
                                  after the first, none after the second; 0
                                  router violations
slack, both modes, 3 corners      met: worst setup +0.034 ns, worst hold +0.028 ns
antenna                           0 nets over the ratio (the group failed only on
                                  its pending row, which had nothing under it)
electrical                        no slew miss; 9 capacitance pins at ss, all W1
                                  ``dout0``, worst ``dout0[28]`` 51.32 fF against
                                  27.56 fF; W3 ``dout0[15]`` within its limit
                                  (its net from 394 to 36 um of wire)
clocks                            FAIL: 19 of 9,759 clock pins over 150 ps of
                                  slew at tt, worst 158.94 ps, all on one
                                  ``clkinv_4`` leaf below the trimmed tap
                                  ``tap_output_1``; the leaves had been sized
                                  before the tap step only
clock figures, ss                 insertion 3.509 ns nominal, 3.685 ns late;
                                  skew 0.568 ns nominal, 0.837 ns derated; band
                                  2.942 to 3.509 ns; clk_hit derated skew 0.636 ns
                                  (unchanged); tt and ff pass every key
SRAM estimate                     2 of 531 inputs over 0.5 ns at ss, worst 0.749 ns
                                  (0.959 ns on "pilot 99dc1fe"); tightest read
                                  capture at ss +1.976 ns (W1 port 0)
================================= ==================================================

The latest taps on sign-off's parasitics were those whose delay cell the
tap step had taken out: ``tap_gather_7`` at 3.685 ns (estimated at 3.362 ns
without its ``clkbuf_16``), ``tap_gather_7_split`` at 3.556 ns,
``tap_gather_8`` at 3.553 ns (given a pair). A trial that changes the pins
of a tap's input run is timed on that run's extracted network, which has
no node for the new pin, so the slow edge at the end of a long run is not
seen. From ``f58774c`` the tap step is that of ``7a7992a`` (trims undone
and made again; delay cells and pairs in place are only resized), and the
leaves are sized before and after it. "pilot f58774c" takes that flow
from the same database.
