Clock latency of final 95561f4
==============================

These are the hand-off latencies of ``rich_pid``: the clock arrival at each
regional gate and at the sinks of each region of ``clk_core``, and the
latency of the ``clk_hit`` and ``clk_reg`` trees, in both sign-off modes and
at the three corners. Every figure comes from the final layout of "final
95561f4" (``build/flow/dc20/6_final.odb``) with the parasitics that
``signoff`` extracted from that layout for each corner
(``build/signoff/rich_pid/parasitics/CORNER.spef``).

A figure is the nominal propagated rise arrival in ns, without the 5% OCV
derates, from the clock port to the gate's ``CLK`` pin or to the sink. The
sinks are every flop clock pin and every SRAM ``clk0`` and ``clk1`` below
the gate, the always-on branch or the clock mux of the tree. A region is
given as earliest to latest sink, with the mean sink in parentheses. The
SRAM pin loads come from the macro's typical view at every corner.

Functional mode
---------------

==================== ======== ==== ====================== ====================== ======================
point                clock    pins ss_100C_1v60           tt_025C_1v80           ff_n40C_1v95
==================== ======== ==== ====================== ====================== ======================
gate dense (CLK)     clk_core 1    0.579                  0.317                  0.214
gate gather (CLK)    clk_core 1    0.579                  0.317                  0.214
gate ingest (CLK)    clk_core 1    0.579                  0.317                  0.214
gate output (CLK)    clk_core 1    0.579                  0.317                  0.214
region dense         clk_core 1653 3.031 to 3.419 (3.301) 1.715 to 1.957 (1.865) 1.159 to 1.316 (1.257)
region gather        clk_core 1127 3.176 to 3.433 (3.332) 1.788 to 1.953 (1.882) 1.202 to 1.320 (1.272)
region ingest        clk_core 4954 3.133 to 3.612 (3.352) 1.771 to 2.060 (1.901) 1.198 to 1.376 (1.289)
region output        clk_core 359  3.160 to 3.369 (3.303) 1.776 to 1.902 (1.863) 1.189 to 1.280 (1.253)
always-on branch     clk_core 379  3.109 to 3.657 (3.303) 1.801 to 2.086 (1.894) 1.220 to 1.383 (1.282)
clk_core tree        clk_core 8472 3.031 to 3.657 (3.335) 1.715 to 2.086 (1.889) 1.159 to 1.383 (1.279)
clk_hit tree         clk_hit  1214 2.443 to 2.776 (2.659) 1.381 to 1.537 (1.472) 0.924 to 1.021 (0.980)
clk_reg tree         clk_reg  91   1.168 to 1.199 (1.186) 0.653 to 0.674 (0.665) 0.438 to 0.452 (0.446)
==================== ======== ==== ====================== ====================== ======================

The ``clk_core`` figures are those of the Results section of the clock tree
document, which were read with the script's own extraction of the same
layout, so the two sets of parasitics agree on these paths. The judgement
of the functional figures is unchanged: at ``ss_100C_1v60`` the session
exits with 1 on the six misses listed there, and the other two corners
meet every target.

Shift mode
----------

In ``shift`` every clock mux passes ``scan_clk`` and every gate is held
open, so all rows are ``scan_clk`` arrivals. These figures are reported and
not judged.

==================== ======== ==== ====================== ====================== ======================
point                clock    pins ss_100C_1v60           tt_025C_1v80           ff_n40C_1v95
==================== ======== ==== ====================== ====================== ======================
gate dense (CLK)     scan_clk 1    1.820                  1.035                  0.679
gate gather (CLK)    scan_clk 1    1.820                  1.035                  0.679
gate ingest (CLK)    scan_clk 1    1.819                  1.034                  0.679
gate output (CLK)    scan_clk 1    1.819                  1.034                  0.679
region dense         scan_clk 1653 4.272 to 4.660 (4.542) 2.433 to 2.675 (2.582) 1.624 to 1.781 (1.722)
region gather        scan_clk 1127 4.417 to 4.673 (4.572) 2.505 to 2.670 (2.599) 1.667 to 1.784 (1.737)
region ingest        scan_clk 4954 4.373 to 4.852 (4.592) 2.488 to 2.777 (2.618) 1.662 to 1.841 (1.753)
region output        scan_clk 359  4.400 to 4.610 (4.543) 2.494 to 2.619 (2.580) 1.654 to 1.745 (1.718)
always-on branch     scan_clk 379  4.349 to 4.898 (4.544) 2.519 to 2.804 (2.612) 1.685 to 1.848 (1.747)
clk_core tree        scan_clk 8472 4.272 to 4.898 (4.576) 2.433 to 2.804 (2.607) 1.624 to 1.848 (1.743)
clk_hit tree         scan_clk 1214 4.404 to 4.737 (4.619) 2.496 to 2.652 (2.587) 1.638 to 1.735 (1.694)
clk_reg tree         scan_clk 91   4.604 to 4.635 (4.622) 2.570 to 2.590 (2.582) 1.706 to 1.720 (1.714)
every tree           scan_clk 9777 4.272 to 4.898 (4.581) 2.433 to 2.804 (2.604) 1.624 to 1.848 (1.737)
==================== ======== ==== ====================== ====================== ======================

The gates see ``scan_clk`` 1.24 ns later than ``clk_core`` at the slow
corner. ``scan_clk`` reaches the core mux through its port buffer and a
``buf_16`` repeater that drives 31 pins and 0.39 pF, so the mux input sees
0.57 ns of slew and the mux takes 0.82 to 0.90 ns, against 0.31 to 0.34 ns
from ``clk_core``. From the gating check of the dense gate at
``ss_100C_1v60`` in ``shift``::

     1    0.01    0.11    0.08    0.08 ^ scan_clk (in)
     2    0.14    0.26    0.34    0.42 ^ input119/X (sky130_fd_sc_hd__buf_12)
    31    0.39    0.57    0.58    1.00 ^ u_clocks/u_core_mux/wire3710/X (sky130_fd_sc_hd__buf_16)
     5    0.03    0.14    0.90    1.91 ^ u_clocks/u_core_mux/u_cell/X (sky130_fd_sc_hd__mux2_8)

In ``shift`` the means of the ``clk_hit`` and ``clk_reg`` trees lie within
0.05 ns of the ``clk_core`` mean at every corner. The ``clk_hit`` mean is
set mostly by the 1,024 FIFO entry flops behind their clock gates, which
arrive later than its other 190 registers.

Runs
----

Each table row comes from one ``scripts/clock_figures.tcl`` session per
corner and mode, 1 thread, about 50 s and 1.9 GB each::

    INPUT=build/flow/dc20/6_final.odb CORNER=ss_100C_1v60 MODE=shift \
      SPEF=build/signoff/rich_pid/parasitics/ss_100C_1v60.spef \
      TABLE=clock_latency_shift_ss_100C_1v60.rst \
      openroad -exit -no_init -threads 1 scripts/clock_figures.tcl

The script writes the table of its session to ``TABLE`` (by default next to
the database) and prints each row as a ``figure latency_*`` line. The six
tables were merged by hand into the two above. Without ``SPEF`` the script
extracts the routed database itself, as before. The sessions were run
directly, not through ``make clock-figures``.

A session fails with exit status 2 if any clock pin in its table has no
arrival, since the table would then be incomplete. In ``func`` this is the
check ``table_pins_without_arrival``, which exits with 1 like the other
targets. Each failure was seen on a bad input:

========================================== ========================================================= ======
input                                      result                                                    status
========================================== ========================================================= ======
``shift`` constraints, ``clk_reg`` mux     ``FAIL input: 91 clock pins without arrival in shift``    2
disabled by ``set_disable_timing``
``func`` constraints, the same mux         ``FAIL table_pins_without_arrival 91.000 not <= 0.000``   1
disabled
``SPEF`` naming a file that does not exist ``FAIL input: cannot read file spef/missing.spef.``       2
``MODE=scan``                              ``FAIL input: MODE scan is neither func nor shift``       2
========================================== ========================================================= ======

Not checked
-----------

The 32 FIFO entry gates of ``clk_hit`` have no row of their own, and their
flops count in the ``clk_hit`` tree. The tables give rise arrivals only. The sign-off parasitics
were extracted from ``signoff``'s own copy of the final database, which is
not byte-identical to ``6_final.odb``; the annotation check of the script
found no driver without parasitics at any corner.
