Sign-off from a clean checkout
==============================

``make signoff`` (``scripts/signoff.sh``: flow, views, ``signoff run
signoff/rich_pid.toml --record -j 8``, clock figures, scan flush, four-state
reset check, floorplan check, idle power) was run in fresh clones of the
repository outside the working tree, with an empty ``HOME`` and
``NUM_CORES = 8`` (routing stages on 12 threads, as ``flow/route.mk`` pins).
In such a clone ``signoff`` reports ``lock`` as not applicable, since no
locked copy lies beside the checkout to compare with.

Runs
----

1. Clone of ``9d4322d``: synthesis to detailed routing (``5_2``) in 45
   minutes (detailed routing 22 of them). The ECO stage of that commit
   then stopped in its final ``check_placement`` (``DPL-0033``: antenna
   diodes beside two tie cells broke the tie cells' placement padding), so
   ``signoff`` ran on missing
   files. The routed database differs from that of the working tree
   (setup at ``5_2``: -1.259 against -1.578 ns at the slow corner), which
   had been built stage by stage across several commits.
2. The same clone, updated to ``51029cc`` and, before the final stage ran,
   to ``7759872``. Both change only the ECO stage and the final stage, so
   ``make signoff`` took the clone's own ``5_2`` and ran the ECO stage, the
   final stage, the views, ``signoff`` and the project's scripts to their
   verdict (below, "clean 7759872"). Its ECO stage took 35 minutes and
   ``signoff`` 30.
3. A second clone of ``dd3af19`` (a later ECO stage, below), with the
   stage databases up to ``5_2`` copied from the first clone, whose stamps
   match, so that ``make signoff`` began at the ECO stage ("clean
   dd3af19"). Its antenna round ended with router violations.
4. "final 9690eca": the ECO stage of ``9690eca`` is that of ``dd3af19`` up
   to its routed database (``5_3_eco_routed.odb``, same scripts), followed
   by antenna rounds in sessions of their own. Its antenna rounds were run
   by the loop of ``flow/eco.tcl`` on the routed database of run 3, the
   result was put in place as ``5_3_eco.odb`` of that clone with the
   stage's stamp of ``9690eca``, and ``make final signoff-files views``
   and the project's scripts ran there. ``signoff run --record`` ran on
   its final files in the working tree, where the lock is compared. This
   layout is the one that the README's figures come from.
5. A third clone of ``9690eca``, stage databases up to ``5_2`` copied as
   in run 3: ``make signoff`` ran the ECO stage (with the same stop on
   ``tap_gather_12_split/A`` and the same restart), the final stage and
   the views. Its ``6_final.def`` is identical to that of run 4, header
   lines aside, so the layout of "final 9690eca" is what ``9690eca``
   builds. Its ``signoff`` step was stopped for time.
6. "final 95561f4": a fourth clone of ``95561f4`` (reset chain splits
   that take their pins from the net), stage databases up to ``5_2``
   copied as in run 3; ``make signoff`` ran from the ECO stage to its
   verdict. The README's figures come from this run.

Clean 7759872
-------------

The verdict::

    SIGNOFF FAIL rich_pid (not signed off): 24 passed; failed: clocks; open:
    antenna, slack, electrical; not applicable: lock, frozen, rebuilt,
    levels, faults, record

``clocks`` failed only on a stale pending row (``nothing fails under the
pending row rich_pid:clocks: remove the row``): every clock item passed,
which the ECO stage's second balancing had brought about. The tool's own
lines of the open checks::

    OPEN  antenna      0 of 1 items passed
        fail nets: 4 nets break an antenna rule: u_gather/_00618_ on met3 at
        u_gather/_18585_/A (ratio 524.14, at most 400.00), u_gather/_02275_
        on met3 at u_gather/_10393_/A (ratio 594.10, at most 400.00), ...
    OPEN  electrical   7 of 19 items passed
        fail slew/func/ss_100C_1v60: 581 pins over; worst u_hit_store/_32229_/A
        7.213 ns (at most 1.5), ANTENNA_2015/DIODE 7.213 ns (at most 1.5)
        fail capacitance/func/ss_100C_1v60: 87 pins over; worst wire4093/X
        390.9 fF (at most 81.49), wire4092/X 376.3 fF (at most 81.49)
        (tt: 223 and 52 pins, ff: 173 and 40 pins; the same in shift)
    OPEN  slack        40 of 45 items passed
        fail setup/func/ss_100C_1v60: -1.9366 ns (at least 0),
        u_gather/u_weight6/rdata0[24]$_DFFE_PP_/Q to
        u_regs/read_data[24]$_DFFE_PP_/D; 341 of 20009 endpoints miss, by
        203.2 ns in all
        fail recovery/shift/ss_100C_1v60: -0.77539 ns (at least 0), rst_core_n
        to u_hit_store/bucket_age[41]$_DFFE_PN0P_/RESET_B; 65 of 2382
        endpoints miss
        fail hold/shift/ss_100C_1v60: -0.31113 ns (at least 0), hit1_data[2]
        to u_ingest1/input_data[2]$_DFF_P_/D; 37 of 19999 endpoints miss
        (tt -0.200 ns, ff -0.135 ns)

======================================== ===================================
figure                                   value
======================================== ===================================
setup, func, tt and ff                   +3.262, +4.403 ns
hold, func, ss, tt and ff                +0.309, +0.078, +0.029 ns
recovery, func, ss                       +1.516 ns
clk_core port skew, func, ss             0.195 ns (at most 0.5)
scan_clk port skew, shift, ss            0.283 ns (at most 1.2)
clock pin slew, tt                       141.2 ps (at most 150)
power at full load, tt                   73.28 mW
static IR drop                           0.05% (0.893 mV)
standard-cell area, placed cells         829,462 um2, 120,884
DRC markers, LVS, routing                0, passed, 0 opens and shorts
======================================== ===================================

Causes, as read from the reports:

- Setup and electrical: the ECO stage's design repair ran on the extracted
  parasitics, and the nets that it made had none (``EST-0027``). It sized
  them for no wire: the worst path runs through ``u_gather/wire4207``, a
  ``clkbuf_1`` driving 368 fF in 4.99 ns, and its ``wire`` buffers carry the
  capacitance misses. Before that repair, sign-off read 7,070 slew pins and
  764 capacitance pins at the slow corner (``runs/signoff_dc20.rst``).
- Shift recovery: the ECO stage's reset chain splits missed the nets whose
  reset pins have bracketed names (see "Final 9690eca").
- Shift hold at the hit ports: the scan delay brought the ``clk_hit`` tree
  to within 0.05 ns of the ``clk_core`` mean, and the port budget of
  ``shift`` puts the hit inputs at that mean with an input delay of 0.

The project's own scripts on this layout:

======================================= ======================================= ======
script                                  result                                  status
======================================= ======================================= ======
``scripts/clock_figures.tcl``           ss: clk_core 3.031 to 3.607 ns (3.787   FAIL
                                        late), skew 0.576 ns (0.856 derated),
                                        gates 0.608 ns late, clk_hit 2.775 ns,
                                        skew 0.334 ns (0.518 derated); tt and
                                        ff: every target met
``scripts/clock_figures.tcl`` gated     95.5% (8,075 of 8,454)                  PASS
``scripts/idle_power.sh``               4.77 mW idle, 80.99 mW full load,       PASS
                                        5.89%, typical corner, extracted
``scripts/scan_flush.sh``               8 chains flushed in 2,882 cycles        PASS
``scripts/xcheck.sh``                   four-state reset check                  PASS
``make check-floorplan``                floorplan and scan checks               PASS
======================================= ======================================= ======

Clean dd3af19
-------------

``dd3af19`` changed the ECO stage after the record above: clock, delay and
the smallest buffers kept out of the design repair (its new nets have no
parasitics), the reset chain splits after the design repair, and the
``clk_hit`` scan delay stopped 0.5 ns short of the ``clk_core`` mean. The
ECO stage's own timing after its repairs read -0.807 ns of setup at the
slow corner before timing repair (-1.259 ns on the routed input), and every
change routed with 0 violations. In the first antenna round the router then
stopped on a diode beside a tap inverter::

    [ERROR DRT-1231] Pin tap_gather_12_split/A does not have access point

The retry in the same session, after that net's wire was destroyed, began
at 10,331 violations and stayed at 3,411 (3,094 shorts and 317 spacing
violations, most between x 1,700 and 2,200 um and y 1,100 and 1,300 um);
the second round ended there too (``figure router_violations 3411``). A
layout with router violations is no candidate for sign-off, so the ECO
changes of ``dd3af19`` were first taken back. ``9690eca`` brought them
again with each antenna round in a session of its own, which starts over
from its input when the router stops on a pin (run 4).

Final 9690eca
-------------

The antenna rounds on the routed database of run 3::

    figure eco_antenna_round 0 repaired 879
    [ERROR DRT-1231] Pin tap_gather_12_split/A does not have access point
    figure eco_antenna_round 0 attempt 0 blocked 1
    figure eco_antenna_round 0 wires_destroyed_for_blocked_pins 1
    figure router_violations 0
    figure eco_antenna_round 1 repaired 187
    figure router_violations 0

(Two earlier attempts that took out the new diodes within 1 and then 5 um
of the pin's cell, and on its net, stopped on the same pin.) The verdict of
``signoff run signoff/rich_pid.toml --record -j 8`` on the final files, in
the working tree (25 minutes)::

    SIGNOFF OPEN rich_pid (not signed off): 26 passed; open: antenna, slack,
    electrical; not applicable: frozen, rebuilt, levels, faults, record

The tool's own lines of the open checks::

    OPEN  antenna      0 of 1 items passed
        fail nets: 4 nets break an antenna rule: u_regs/_0547_ on met4 at
        u_regs/_1682_/A (ratio 3956.56, at most 3172.40),
        tap_gather_11_far_net on met4 at tap_gather_11_delay3881/A (ratio
        7132.69, at most 7016.56), u_hit_store/u_ram/net4273 on met4 at
        u_hit_store/u_ram/u_macro/din0[18] ...
    OPEN  electrical   11 of 19 items passed
        fail slew/func/ss_100C_1v60: 82 pins over; worst u_hit_store/_37067_/A
        1.994 ns (at most 1.5), u_hit_store/_27742_/A 1.992 ns (at most 1.5)
        fail capacitance/func/ss_100C_1v60: 12 pins over; worst
        u_hit_store/range_start[8]$_DFFE_PN0P_/Q 154.3 fF (at most 115.4)
        fail capacitance/func/tt_025C_1v80: 7 pins over; worst
        u_gather/u_weight1/u_macro/dout0[27] 35.48 fF (at most 27.56)
        (ff: 5 pins; the same in shift)
    OPEN  slack        40 of 45 items passed
        fail setup/func/ss_100C_1v60: -0.26855 ns (at least 0),
        u_hit_store/merge_hit[22]$_DFFE_PN0P_/Q to
        u_hit_store/bucket_start[0][687]$_DFFE_PP_/D; 188 of 20009 endpoints
        miss, by 17.95 ns in all
        fail recovery/shift/ss_100C_1v60: -0.70742 ns (at least 0), rst_core_n
        to u_hit_store/bucket_age[41]$_DFFE_PN0P_/RESET_B; 65 of 2382
        endpoints miss
        fail hold/shift/ss_100C_1v60: -0.085223 ns (at least 0), reg_addr[9]
        to u_regs/held_address[9]$_DFFE_PP_/D; 41 of 19999 endpoints miss
        (tt: -0.071 ns)
        fail hold/shift/ff_n40C_1v95: -0.10175 ns (at least 0),
        u_ingest1/cut_ack_toggle$_SDFFE_PP0P_/Q to
        u_ingest1/u_hit_to_core/stage1[0]$_DFF_PN0_/D; 83 of 19999 endpoints
        miss

======================================== ===================================
figure                                   value
======================================== ===================================
setup, func, tt and ff                   +3.251, +4.399 ns
hold, func, ss, tt and ff                +0.204, +0.029, +0.010 ns
recovery, func, ss                       +1.285 ns
clk_core port skew, func, ss             0.282 ns (at most 0.5)
scan_clk port skew, shift, ss            0.424 ns (at most 1.2)
clock pin slew, tt                       140.7 ps (at most 150)
power at full load, tt                   73.27 mW
static IR drop                           0.05% (0.893 mV)
standard-cell area                       833,607 um2
wire length                              6.54 m (as recorded, 6.54284e+06 um)
DRC markers, LVS, routing                0, passed, 0 opens and shorts
gate-level runs on the final netlist     12 tests, 4 seeds each, passed
======================================== ===================================

Against "clean 7759872" the design repair without weak buffers took setup
at ss from -1.937 to -0.269 ns and the slew misses at ss from 581 to 82
pins. The shift recovery barely moved (-0.775 to -0.707 ns): the ECO stage
counted 54 reset nets split, but the final database holds 19 split
buffers. The other 35 nets, those on the worst path among them, still
drive 13 to 38 reset pins each: the step named the pins for
``get_pins``, which found none of the names with escaped brackets
(``range_end\[9\]`` and the like), so their buffers were never made. Bringing the ``clk_reg`` tree to the
``clk_core`` mean and the ``clk_hit`` tree 0.5 ns short of it traded the
hit inputs' hold miss for smaller ones at the register port inputs and on
a hit-to-core synchronizer input.

The project's own scripts on this layout:

======================================= ======================================= ======
script                                  result                                  status
======================================= ======================================= ======
``scripts/clock_figures.tcl``           ss: clk_core 3.049 to 3.637 ns (3.818   FAIL
                                        late), skew 0.587 ns (0.869 derated),
                                        gates 0.608 ns late, clk_hit 2.776 ns,
                                        skew 0.330 ns (0.514 derated); tt and
                                        ff: every target met
``scripts/clock_figures.tcl`` gated     95.5% (8,075 of 8,454)                  PASS
``scripts/idle_power.sh``               4.77 mW idle, 81.03 mW full load,       PASS
                                        5.89%, typical corner, extracted
``scripts/scan_flush.sh``               8 chains flushed in 2,882 cycles        PASS
``scripts/xcheck.sh``                   four-state reset check                  PASS
``make check-floorplan``                floorplan and scan checks               PASS
======================================= ======================================= ======

Final 95561f4
-------------

The ECO stage split 34 reset nets (``figure eco_reset_nets_split 34, not
split 0``); both antenna rounds routed on their first attempt with 0
violations, and 4 nets stay over the antenna ratio in OpenROAD's own check.
The verdict of ``make signoff``'s ``signoff run --record -j 8``::

    SIGNOFF OPEN rich_pid (not signed off): 25 passed; open: antenna, slack,
    electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

The tool's own lines of the open checks::

    OPEN  antenna      0 of 1 items passed
        fail nets: 4 nets break an antenna rule: u_gather/net1291 on met2 at
        u_gather/_10792_/B1 (ratio 825.45, at most 400.00),
        u_hit_store/u_ram/net1617 on met4 at
        u_hit_store/u_ram/u_macro/din0[2] (ratio 6768.93, at most 6713.76), ...
    OPEN  electrical   9 of 19 items passed
        fail slew/func/ss_100C_1v60: 119 pins over; worst ANTENNA_9888/DIODE
        3.074 ns (at most 1.5), ANTENNA_8711/DIODE 3.074 ns (at most 1.5)
        fail capacitance/func/ss_100C_1v60: 13 pins over; worst
        u_hit_store/range_start[8]$_DFFE_PN0P_/Q 151.9 fF (at most 115.4)
        fail slew/func/tt_025C_1v80: 45 pins over; worst ANTENNA_9888/DIODE
        2.048 ns (at most 1.5)
        fail capacitance/func/tt_025C_1v80: 7 pins over; worst
        u_gather/u_weight1/u_macro/dout0[29] 36.19 fF (at most 27.56)
        (ff: 4 capacitance pins; the same in shift)
    OPEN  slack        42 of 45 items passed
        fail setup/func/ss_100C_1v60: -0.19306 ns (at least 0),
        u_hit_store/merge_hit[22]$_DFFE_PN0P_/Q to
        u_hit_store/bucket_start[1][558]$_DFFE_PP_/D; 154 of 20009 endpoints
        miss, by 10.53 ns in all
        fail hold/shift/tt_025C_1v80: -0.064041 ns (at least 0), scan_in[0]
        to u_regs/bus_wdata[16]$_DFFE_PN0P_/SCD; 2 of 19999 endpoints miss
        fail hold/shift/ff_n40C_1v95: -0.051004 ns (at least 0), scan_in[0]
        to u_regs/bus_wdata[16]$_DFFE_PN0P_/SCD; 37 of 19999 endpoints miss

======================================== ===================================
figure                                   value
======================================== ===================================
setup, func, tt and ff                   +3.258, +4.401 ns
hold, func, ss, tt and ff                +0.170, +0.010, +0.002 ns
recovery, func, ss                       +3.269 ns
recovery, shift, ss                      +1.329 ns
hold, shift, ss                          +0.048 ns
clk_core port skew, func, ss             0.322 ns (at most 0.5)
scan_clk port skew, shift, ss            0.316 ns (at most 1.2)
clock pin slew, tt                       141 ps (at most 150)
power at full load, tt                   73.27 mW
static IR drop                           0.05% (0.893 mV)
standard-cell area                       833,742 um2
reset chain split buffers                34 in the final database
DRC markers, LVS, routing                0, passed, 0 opens and shorts
gate-level runs on the final netlist     12 tests, 4 seeds each, passed
======================================== ===================================

Against "final 9690eca": with the reset chains split, the shift recovery
passes (-0.707 ns before) and so does the shift hold at ss; setup at ss
went from -0.269 to -0.193 ns. The slew misses at ss rose from 82 to 119
pins, the worst on a net that carries antenna diodes, and the clock skew at
ss from 0.587 to 0.626 ns.

The project's own scripts on this layout (clock figures, scan flush and
idle power run beside ``make signoff``'s own steps on the same database;
``make signoff``'s steps gave the same clock figure verdict, and passed
the scan flush, the reset check and the floorplan check):

======================================= ======================================= ======
script                                  result                                  status
======================================= ======================================= ======
``scripts/clock_figures.tcl``           ss: clk_core 3.031 to 3.657 ns (3.840   FAIL
                                        late), skew 0.626 ns (0.908 derated),
                                        gates 0.608 ns late, clk_hit 2.776 ns,
                                        skew 0.333 ns (0.516 derated); tt and
                                        ff: every target met
``scripts/clock_figures.tcl`` gated     95.5% (8,075 of 8,454)                  PASS
``scripts/idle_power.sh``               4.77 mW idle, 81.04 mW full load,       PASS
                                        5.88%, typical corner, extracted
``scripts/scan_flush.sh``               8 chains flushed in 2,882 cycles        PASS
``scripts/xcheck.sh``                   four-state reset check                  PASS
``make check-floorplan``                floorplan and scan checks               PASS
======================================= ======================================= ======
