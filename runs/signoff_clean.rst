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
   minutes (detailed routing 22 of them). The ECO stage of that commit then stopped in its final
   ``check_placement`` (``DPL-0033``: antenna diodes beside two tie cells
   broke the tie cells' placement padding), so ``signoff`` ran on missing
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
- Shift recovery: the ECO stage split each reset chain stage's reset pins
  behind a buffer of their own, but the design repair, which ran after the
  splits, removed 52 of the 54 buffers.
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
changes of ``dd3af19`` were taken back, and the flow at ``HEAD`` is that of
"clean 7759872" again. A retry of a failed detailed route must start from
a database written before the attempt, in a session of its own.
