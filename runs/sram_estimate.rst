SRAM timing estimate (final 95561f4)
====================================

The nine ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros have a typical Liberty
view only (1.8 V, 25 C). Sign-off reads that view at every corner, with the
SDC's 10% on the macro's delays. Read data leaves on the falling edge of the
macro clock (0.383 to 0.529 ns in the view) and is captured on the next
rising edge, so every read port has half a period. This run scales the macro
to the slow and fast corners by the standard cells' own delay ratio and
reports the read capture, input setup and input hold of each macro. Every
figure in this record is an estimate on that scaled view.

The run used ``scripts/sram_estimate.tcl`` on the final database of
final 95561f4, with sign-off's extracted parasitics of that layout and the
``func`` SDC as it stood at 95561f4. One OpenROAD session was run for each
corner, with 4 threads, and each took about a minute.

Scaling
-------

The ratio is the mean of corner delay over typical delay (``tt_025C_1v80``)
for eleven arcs of the kit's standard-cell Liberty, rise and fall, at input
slews of 0.05 and 0.15 ns and loads of 5 and 20 fF. The same points are read
at both corners, 88 in all. A slower input slew was left out, because at
0.3 ns the largest inverters have a delay near zero or below at the fast
corner.

=========================== ================ ================
arc                         ``ss_100C_1v60`` ``ff_n40C_1v95``
=========================== ================ ================
``dfxtp_1`` CLK to Q        1.917            0.650
``dfxtp_2`` CLK to Q        1.933            0.645
``dfxtp_4`` CLK to Q        1.930            0.643
``buf_1`` A to X            1.681            0.693
``buf_2`` A to X            1.714            0.697
``buf_4`` A to X            1.672            0.700
``buf_8`` A to X            1.635            0.696
``inv_1`` A to Y            1.523            0.723
``inv_2`` A to Y            1.547            0.697
``inv_4`` A to Y            1.549            0.665
``inv_8`` A to Y            1.582            0.618
mean of 88 points           1.6984           0.6752
least and greatest point    1.290 to 2.248   0.151 to 0.833
=========================== ================ ================

The macro's delays and its setup and hold checks are derated by the ratio
times the SDC's 10% for a typical-only view, that is 1.10 times the ratio
late and 0.90 times the ratio early. In OpenSTA ``set_timing_derate
-cell_check`` on the library cell scales the setup checks through ``-late``
and the hold checks through ``-early``. The view's hold values are negative,
so the early factor makes them stricter at the fast corner.

========================== =============== ================ ================
value (ns)                 view            ``ss_100C_1v60`` ``ff_n40C_1v95``
========================== =============== ================ ================
late factor                                1.8682           0.7427
early factor                               1.5286           0.6077
clock to ``dout``, late    0.383 to 0.529  0.716 to 0.988   0.284 to 0.393
clock to ``dout``, early   0.383 to 0.529  0.585 to 0.809   0.233 to 0.321
setup check                0.103           0.1924           0.0765
hold check                 -0.056          -0.0856          -0.0340
========================== =============== ================ ================

Paths
-----

A read capture is every path from a macro clock through its ``dout`` bus to
a register data pin, each port on its own. Input setup and hold are timed at
``addr0``, ``din0``, ``wmask0``, ``csb0`` and ``web0`` (port 0, which writes
and reads) and at ``addr1`` and ``csb1`` (port 1, which only reads, so it has
no write setup). Every read set reached 32 registers. An input with no timed
path must be constant, and the script checks that it is: ``wmask0`` on every
weight macro (4 pins), three ``addr1`` bits on every weight macro and five
port 0 pins of H are tied.

Results
-------

``Wk`` is ``u_gather/u_weightk/u_macro`` and H is
``u_hit_store/u_ram/u_macro``. Slack is in ns, setup at ``ss_100C_1v60`` and
hold at both corners.

===== ========= ========= ========= ========= ======== ======== ======== ========
macro read      read      port 0    port 1    port 0   port 1   port 0   port 1
      capture,  capture,  input     input     hold,    hold,    hold,    hold,
      port 0    port 1    setup     setup     ss       ss       ff       ff
===== ========= ========= ========= ========= ======== ======== ======== ========
W0    +2.428    +1.902    +6.692    +8.111    +1.009   +2.251   +0.278   +0.749
W1    +2.287    +3.846    +6.050    +8.629    +1.072   +1.425   +0.287   +0.428
W2    +2.943    +1.479    +6.725    +7.957    +1.236   +2.675   +0.360   +0.910
W3    +3.371    +4.124    +7.657    +8.521    +1.181   +1.104   +0.324   +0.299
W4    +2.765    +1.463    +7.401    +8.283    +1.341   +2.367   +0.403   +0.798
W5    +3.201    +3.810    +6.860    +8.614    +1.245   +1.285   +0.336   +0.373
W6    +3.979    +1.640    +6.611    +8.473    +1.464   +2.369   +0.464   +0.799
W7    +3.454    +3.731    +6.415    +8.684    +1.438   +1.386   +0.428   +0.416
H     +4.394    +2.263    +7.667    +7.752    +1.101   +1.616   +0.326   +0.496
===== ========= ========= ========= ========= ======== ======== ======== ========

The read captures hold at the fast corner with at least +6.793 ns (H, port 0),
since a path launched on the falling edge is checked for hold against the
rising edge half a period earlier.

Every estimate is positive. The closest are the port 1 read captures of W4,
W2, W6 and W0. No region or guide holds the read capture registers beside
their macros ("rich_pid floorplan", section Capture registers). On W4 the
read data passes eight repeaters, and the capture register is clocked from
another tap than the macro (``tap_gather_17`` against ``tap_gather_4``),
0.405 ns earlier::

    10.241 v u_gather/u_weight4/u_macro/clk1 (sky130_sram_2kbyte_1rw1r_32x512_8)
    11.003 v u_gather/u_weight4/u_macro/dout1[25] (sky130_sram_2kbyte_1rw1r_32x512_8)
    11.258 v wire4204/X (sky130_fd_sc_hd__buf_4)
    ...
    13.238 v u_gather/u_weight4/wire2028/X (sky130_fd_sc_hd__buf_6)
    13.975 ^ u_gather/u_weight4/_229_/Y (sky130_fd_sc_hd__nand2_1)
    14.314 v u_gather/u_weight4/rdata1[25]$_DFFE_PP_/D (sky130_fd_sc_hd__sdfxtp_1)
    16.502 ^ u_gather/u_weight4/rdata1[25]$_DFFE_PP_/CLK (sky130_fd_sc_hd__sdfxtp_1)
    -0.461   15.777   library setup time
     1.463   slack (MET)

The worst figure of each kind, first on the typical view with the SDC's 10%
(the basis of sign-off's own figures, from a copy of the script with the
scale left out) and then on the scaled view:

=============================== ======== ============ ========= =====
figure                          corner   typical, 10% estimate  macro
=============================== ======== ============ ========= =====
read capture, port 0            ss       +2.699       +2.287    W1
read capture, port 1            ss       +1.776       +1.463    W4
port 0 input setup              ss       +6.139       +6.050    W1
port 1 input setup              ss       +7.842       +7.752    H
port 0 input hold               ss       +0.980       +1.009    W0
port 1 input hold               ss       +1.074       +1.104    W3
port 0 input hold               ff       +0.300       +0.278    W0
port 1 input hold               ff       +0.321       +0.299    W3
read capture hold, port 0       ff       +6.909       +6.793    H
read capture hold, port 1       ff       +6.967       +6.850    W5
=============================== ======== ============ ========= =====

The typical-view figures equal sign-off's at the three endpoints compared
(W4 ``rdata1[25]`` +1.776, W0 ``din0[17]`` hold +0.980 and H ``rdata0[31]``
+4.736 ns). A copy of the script with the ratio of the flops alone (1.927 at the slow
corner) gives +1.361 ns for the W4 port 1 read capture, the worst figure.

Input transitions
-----------------

The view sets ``default_max_transition : 0.5`` (ns) for its pins, and its
``addr0``, ``addr1`` and ``wmask0`` buses carry 0.04 ns of their own. Its
delay and check tables end at 0.04 ns of input slew. At ``ss_100C_1v60``
120 of the 531 macro input pins are over 0.5 ns, with 1.667 ns at W6
``din0[6]`` the worst. Three are also over the SDC's 1.5 ns: W6 ``din0[6]``
(1.667), W6 ``csb1`` (1.573) and W6 ``din0[19]`` (1.546). No clock pin is
over. At ``ff_n40C_1v95`` 11 pins are over, with 0.800 ns the worst.

===== ============================================================== ==========
macro pins over 0.5 ns at ``ss_100C_1v60``                           worst (ns)
===== ============================================================== ==========
W0    ``addr0[7:0]``, ``csb1``, ``din0`` bits 2, 4, 10 to 16,        1.158
      19 to 23, 26 to 31
W1    ``addr0[7:0]``, ``din0`` bits 5, 8                             1.439
W2    ``addr0[1:0]``, ``csb0``, ``csb1``, ``din0[10]``               1.494
W3    ``addr0[1:0]``, ``csb0``, ``din0`` bits 10, 23                 1.075
W4    ``addr0[5]``, ``csb0``, ``din0`` bits 1, 7, 12 to 22           0.678
W5    ``addr0[5]``, ``csb0``, ``din0`` bits 15, 23                   0.778
W6    ``addr0[7:0]``, ``addr1[4:2]``, ``csb1``, ``din0`` bits        1.667
      6, 16 to 31
W7    ``addr0[7:0]``, ``addr1`` bits 2, 3, 5, ``din0[16]``           0.698
H     ``addr0`` bits 0, 1, 8, ``addr1[5]``, ``csb0``, ``csb1``,      1.141
      ``din0`` bits 3, 23, 26, 27, 28
===== ============================================================== ==========

At ``ff_n40C_1v95`` the pins over 0.5 ns are H ``din0[27]``, W0
``din0[4]``, W1 ``din0[8]``, W2 ``csb0``, W6 ``csb1`` and W6 ``din0`` bits 6,
19, 22, 26, 28 and 29.

What the figures rest on
------------------------

- The macro is assumed to slow down and speed up like the standard cells.
  The kit's other macro views (``sram_1rw1r_32_256_8_sky130`` at SS, TT and
  FF) are all at 1.8 V and 25 C and differ by about 10% in process alone
  (clock to ``dout`` 0.494, 0.449 and 0.404 ns at the smallest load), so
  they say nothing of 1.60 V or 100 C.
- The view's tables are flat in input slew and end at 0.04 ns, so the
  scaled checks and delays do not grow with the slews in the table above.
- The ratio reads every arc at the same slew and load at both corners.
- The SDC's 10% is kept on top of the ratio.

Only the ``func`` mode was run, at the slow and fast corners. Shift mode,
the typical corner and the macro clocks' pulse width and period checks were
not estimated.

Runs
----

Each corner::

    INPUT=<final database> SPEF=<sign-off's extracted SPEF of the corner> \
      CORNER=ss_100C_1v60 SDC=<func SDC at 95561f4> \
      openroad -exit -no_init -threads 4 scripts/sram_estimate.tcl

From the ``ss_100C_1v60`` log::

    ratio ss_100C_1v60 to tt_025C_1v80: mean 1.6984, least 1.290, greatest 2.248, over 88 points (input slew 0.05/0.15 ns, load 0.005/0.02 pF, rise and fall)
    names made plain: 320
    macro scale at ss_100C_1v60: late 1.8682, early 1.5286 (ratio 1.6984 times 1.10 and 0.90)
    macro scale on u_gather/u_weight0/u_macro clk0 to dout0[0]: 0.4629 ns in the view, 0.8649 ns scaled
    estimate ss_100C_1v60 u_gather/u_weight4/u_macro read1_setup slack 1.463 ns, 32 endpoints, worst at u_gather/u_weight4/rdata1[25]$_DFFE_PP_/D, clk1 to dout1 0.762 ns
    transition ss_100C_1v60: 120 of 531 macro input pins over 0.5 ns, worst 1.667 ns

From the ``ff_n40C_1v95`` log::

    ratio ff_n40C_1v95 to tt_025C_1v80: mean 0.6752, least 0.151, greatest 0.833, over 88 points (input slew 0.05/0.15 ns, load 0.005/0.02 pF, rise and fall)
    macro scale at ff_n40C_1v95: late 0.7427, early 0.6077 (ratio 0.6752 times 1.10 and 0.90)
    estimate ff_n40C_1v95 u_gather/u_weight0/u_macro input0_hold slack 0.278 ns, 43 endpoints, worst at u_gather/u_weight0/u_macro/din0[17], check -0.0340 ns, 4 tied

The final database writes the slash of names under a kept module as ``\/``,
and the SPEF names them with a plain slash. The script makes the 320 such
names plain in its own session. Before that, the SPEF reader reported more
than a thousand unknown nets and instances.

The script exits non-zero when a path set is empty, a slack or a delay
cannot be read, the clock-to-``dout`` delay of one read path does not grow
by exactly the late factor, a scaled check differs from the view times the
factor, an
input without a timed path is not constant, a macro pin's net has no
extracted parasitics, or a Liberty table or input file cannot be read. It
was seen to fail on an SDC with a false path added through W3 ``dout1``
(``read1_setup: no constrained path`` and the same for hold, exit 1), on a
SPEF cut after its first 4,132 nets (``1088 of 1107 macro signal pins have
no extracted net``, exit 1) and on an empty SPEF (exit 1).
