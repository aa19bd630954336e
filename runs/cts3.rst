Third clock tree (cts3)
=======================

``cts3`` starts from the same placed database as ``cts2`` and keeps its
trunk and leaves. Only the balancing of the ``clk_core`` taps and the
``clk_hit`` tree change in ``flow/cts.tcl``. The clock tree and its repair
were run with 4 threads, and the clock figures at the three corners.
Global routing was not run.

Cause
-----

In ``cts2`` the early taps were padded with chains of ``clkbuf_4`` stages,
stepped by the delay per stage that the previous round had measured. A
single ``clkbuf_4`` ahead of a tap inverter adds 0.375 ns, but in a chain
every stage but the last drives only the small input of the next one, and
the measured step ranged from 0.2 to 0.35 ns. The taps ended between 3.18
and 3.57 ns for an aim of 3.298 ns. One tap (``tap_gather_19``) was also 92 ps later than any other
before balancing, because its tap inverter drove 0.46 pF.

The ``clk_hit`` pin drove the hit mux over about 760 um of wire, which gave
the mux a 0.44 ns input slew and cost 1.19 ns before the first tree buffer.
The builder's trees to the FIFO entry gates and to the other registers were
balanced separately, and the registers behind the gates were about 0.4 ns
later.

Fix
---

A tap within 0.1 ns of the latest, with eight leaves or more, gets a second
tap inverter for the far half of its leaves, and each half is then balanced
alone. Every earlier tap gets one delay cell or inverter pair, chosen from
delays measured on this design with a ``clkinv_16`` load. Taps still more
than 50 ps early try a ``clkinv_8`` as tap inverter, as far inverter and as
both, and keep the best. Leaves whose first sink is more than 0.28 ns early
get the next smaller inverter. The clock tree document gives the details.

A ``clkbuf_16`` is placed beside the ``clk_hit`` pin before the builder
runs, and the builder's register branch gets a ``clkbuf_4`` ahead of it to
meet the gate branch. The obsolete ``-balance_levels`` option (``CTS-0132``)
is dropped. The list of macros that trunk cells must avoid is now built
once instead of for every cell, and the ``4_1_cts`` stage took 135 s, where
it took 480 s in ``cts2``.

From the log of ``4_1_cts``::

    figure balance before 2.130 to 3.298
    figure balance round 1 taps split 9
    figure balance target 3.194
    figure balance taps padded 76, with a pair 10
    figure balance taps trimmed 36 of 44
    figure hit_branch clkbuf_regs_0_/A 2.165 2.276 pad sky130_fd_sc_hd__clkbuf_4
    figure hit_branch clkbuf_0_hit_clk/A 2.576 2.684 pad none
    figure balance after 2.885 to 3.209

From the slow-corner clock figures::

    PASS clk_core_insertion_late_ns 3.369 <= 3.500
    PASS clk_core_skew_derated_ns 0.574 <= 0.600
    FAIL clk_core_band_high_ns 3.209 not <= 3.200
    PASS clk_hit_insertion_max_ns 2.667 <= 3.000
    PASS clk_hit_skew_derated_ns 0.460 <= 0.500

Before and after
----------------

============================================ =============== ===============
figure                                       cts2            cts3
============================================ =============== ===============
clk_core insertion at ss, min to max (ns)    3.063, 3.574    2.885, 3.209
clk_core insertion at ss, late (ns)          3.753           3.369
clk_core skew at ss, plain and derated (ns)  0.511, 0.789    0.323, 0.574
clk_core skew at tt, plain and derated (ns)  0.336, 0.498    0.214, 0.361
clk_core skew at ff, plain and derated (ns)  0.264, 0.376    0.176, 0.279
gate arrival at ss, late (ns)                0.620           0.620
clk_hit at ss, insertion max and skew (ns)   3.062, 0.519    2.667, 0.283
clk_hit skew at ss, derated (ns)             0.684           0.460
slow setup WNS, TNS after repair (ns)        -0.116, -0.144  -0.064, -0.065
slow hold WNS after repair (ns)              +0.321          +0.355
fast hold WNS after repair (ns)              +0.050          +0.051
standard-cell area after repair (um2)        852,107         851,935
============================================ =============== ===============

The area is the design area less the nine SRAMs. Every ``clk_core`` and
``clk_hit`` target is now met at all three corners. The band's upper edge is
missed by 9 ps at the slow corner, so ``make clock-figures`` still exits
with 1. The remaining setup miss is a data path from the gather region to
the dense region, launched at 3.321 ns and captured at 2.947 ns with
derates.

Not checked
-----------

Global routing, extraction, detailed routing and the slew limit at the
clock pins were not run on this tree. The figures rest on placement
parasitics, and the derated ``clk_core`` skew has 26 ps of margin.

Global route on cts3
--------------------

A global route of the repaired database was run with the layer settings of
``flow/global_route.tcl`` but without its ``pin_access`` step (which had not
finished after an hour on ``cts2``), 30 congestion iterations and
``-allow_congestion``. It took 41 minutes and did not converge::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            718823        358873           49.93%             8 /  2 / 25206
    met2            740220        432784           58.47%             1 /  8 / 39392
    met3            789252        307298           38.94%             9 /  2 / 14055
    met4            502892        142413           28.32%             2 /  4 / 7842
    Total          2751187       1241368           45.12%            20 / 16 / 86495

Timing on the congested global routes reads -25.96 ns of setup slack, which
reflects the detours and says nothing yet about the design. The overflow lies
where the placement of ``dc20`` already showed it: the centre channel of the
bank, whose sums and port-1 words leave for the MAC array in the east strip.
The channel and its exit have to widen, or the data crossing it has to
shrink, before routing can converge. The script was a scratch copy and is
not committed, so this result is not reproducible from the repository.
