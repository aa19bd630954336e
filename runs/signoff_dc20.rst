Sign-off of dc20
================

The final database of ``dc20`` (placement of ``eb3fcc6``, clock tree of
``6d45e29``, ECO stage of ``594bd9f``, fill and GDS by ``flow/finish.tcl``)
was copied to ``build/flow/final`` by ``make signoff-files`` and judged by
``signoff run signoff/rich_pid.toml -j 8`` (``signoff`` 1.6d) in both modes
at every corner. The run took 33 minutes. Its verdict::

    SIGNOFF FAIL rich_pid (not signed off): 25 passed; failed: antenna, slack,
    clocks, electrical, record; not applicable: frozen, rebuilt, levels, faults

``record`` failed only because the run was made without ``--record``. A
second run of the same files with ``--record`` (30 minutes on 12 jobs)
gave the same verdict without it and wrote ``runs/signoff.csv``::

    SIGNOFF FAIL rich_pid (not signed off): 25 passed; failed: antenna, slack,
    clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

Passed
------

Function (lock, design, bench, coverage, mutants, gatesim on the final
netlist, equiv, rtl, size, structure, crossings), layout (placement, grid,
routing, macros, drc, lvs), power and IR, parasitics, corners, the
constraints checks (sdc, constrained, exceptions) and the goals.

========================================= ====================
figure                                    value
========================================= ====================
die                                       3,041.06 x 2,537.76 um
standard-cell area                        821,234 um2
placed cells (signoff's count)            120,313
router violations, DRC markers            0, 0
wire length, met1 to met4                 6,551,837 um
power at full load, typical corner        73.18 mW (63.07 mW SRAM)
static IR drop                            0.05% (0.893 mV)
hold, func, at ss, tt and ff              +0.308, +0.088, +0.026 ns
setup, func, at tt and ff                 +3.297, +4.359 ns
========================================= ====================

The power and the IR drop rest on the typical-only SRAM model and the
6 mW a macro of the limits, so they are estimates. The grid is fed at its
46 met5 pin shapes of each net, as the block is.

Failed
------

The tool's own lines::

    FAIL  antenna      0 of 1 items passed
        fail nets: 13 nets break an antenna rule: score_sums[20] on met2 at
        u_dense/product[1][71]$_DFFE_PP_/SCD (ratio 686.66, at most 400.00),
        weight_address[6] on met3 at u_gather/u_weight6/u_macro/addr1[6]
        (ratio 520.53, at most 400.00), ...
    FAIL  electrical   7 of 19 items passed
        fail slew/func/ss_100C_1v60: 7070 pins over; worst u_regs/_1567_/A3
        10.91 ns (at most 1.5)
        fail capacitance/func/ss_100C_1v60: 764 pins over; worst
        u_binner/_13622_/Y 386.1 fF (at most 115.4)
        fail slew/func/ff_n40C_1v95: 780 pins over; worst
        u_gather/u_weight6/u_macro/addr1[7] 4.063 ns (at most 1.5)
        (the same in the shift mode, and at tt: 982 and 94 pins)
    FAIL  slack        37 of 45 items passed
        fail setup/func/ss_100C_1v60: -0.55112 ns, u_hit_store/window_start[3]
        to u_hit_store/range_start[16]; 16 of 20008 endpoints miss
        fail recovery/shift/ss_100C_1v60: -0.69824 ns, rst_core_n to
        u_hit_store/bucket_age[40]/RESET_B; 65 of 2382 endpoints miss
        fail hold/shift/ss_100C_1v60: -1.6204 ns, u_regs/held_wdata[15] to
        u_regs/bus_wdata[15]; 89 of 19999 endpoints miss (also at tt and ff)
        fail output_hold/shift/ss_100C_1v60: -0.99796 ns, u_regs/reg_rdata[11]
        to reg_rdata[11]; 34 of 91 endpoints miss (also at tt and ff)
    FAIL  clocks       11 of 16 items passed
        fail port_skew/func/ss_100C_1v60/clk_core: 0.57184 ns (at most 0.5)
        fail slew/func/tt_025C_1v80: 213.2 ps (at most 150),
        u_binner/time_bound[12]/CLK; 541 of 9759 pins over
        fail port_skew/shift/ss_100C_1v60/scan_clk: 2.1467 ns (at most 1.2)

Causes, as far as they were read:

- Slew and capacitance: the nets were repaired on placement estimates, and
  the extracted routes with the maximum wire rules load them far more.
  The worst pins sit on long nets of the register port and the binner,
  and on the SRAM address pins driven from across the bank. A
  ``repair_design`` in the ECO stage ran (1,033 cells changed), but its
  antenna round then stopped the router on a pin left without access
  (``DRT-1231``), so it was not kept.
- Setup in ``func``: the hit store's window-to-range path, which the
  sizing-only repair of the ECO stage took to -0.256 ns on its own
  estimates. Hold in ``func`` passes at every corner.
- Shift mode: registers of ``clk_reg`` and of the core reach each other
  through ``scan_clk`` with their functional trees, whose insertion
  differs by up to 2.1 ns, so hold between the register port's request
  registers and their core copies fails, as does the reset recovery of the
  hit store's bucket table, whose reset runs through a long chain of
  ``buf_16`` repeaters (twenty on the routed clock-tree database).
- Clocks: the tree misses its own balance on the routed layout
  (``doc/clock_tree.rst``), and the leaves of ``clkinv_2`` and ``clkinv_4``
  give clock pin slews up to 213 ps at the typical corner.
- Antenna: 13 nets remain after one round of diodes in the ECO stage,
  several on SRAM address pins.

The project's own scripts
-------------------------

======================================= ======================================= ======
script                                  result                                  status
======================================= ======================================= ======
``scripts/clock_figures.tcl``           ss: clk_core 2.869 to 3.780 ns, skew    FAIL
                                        0.912 ns (1.190 derated), gates 0.608
                                        ns, clk_hit 2.775 ns, 0.510 ns derated;
                                        ff: every target met
``scripts/clock_figures.tcl`` gated     95.5% (8,075 of 8,454)                  PASS
``scripts/idle_power.sh``               4.73 mW idle, 80.30 mW full load,       PASS
                                        5.89%, typical corner, extracted
``scripts/scan_flush.sh``               8 chains flushed in 2,882 cycles        PASS
``scripts/xcheck.sh``                   passed in CI at ``64d1ccf``             PASS
``make check-floorplan``                42.00% at the floorplan, 44.80% placed  PASS
======================================= ======================================= ======

Not done
--------

``make signoff`` from a clean checkout was started, but its flow step
failed in the ECO stage while the stage was being fixed, and the last
attempt was stopped for time before ``signoff run``. The hand-off views
were built from this database by ``make views`` (about five minutes with
two sessions at a time) and were not read back by any check. The clock pin
slews are judged by ``signoff``'s clocks check only.
