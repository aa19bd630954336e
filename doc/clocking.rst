Clocking and resets
===================

``rich_pid`` has three functional clocks, asynchronous to each other, and a
scan shift clock.

========== ========== ==================== =============================================
clock      period     uncertainty          target
                      (setup, hold)
========== ========== ==================== =============================================
clk_core   13.333 ns  0.4 ns, 0.05 ns      insertion at most 3.5 ns and skew at most
                                           0.6 ns over every flop and SRAM clock pin,
                                           each regional gate reached within 0.8 ns
clk_hit    20.0 ns    0.6 ns, 0.05 ns      insertion at most 3.0 ns, skew at most 0.5 ns
clk_reg    50.0 ns    1.5 ns, 0.05 ns
scan_clk   40.0 ns    0.5 ns, 0.05 ns      shift mode only
========== ========== ==================== =============================================

Insertion, skew and gate arrival are measured from propagated arrivals at
every corner, and the slow corner binds.

clk_core root
-------------

``clk_core`` enters at the centre of the north edge. The root is the port's
input buffer (``clk_core_buffer``, a ``clkbuf_8`` added by the flow) and one
scan clock mux (``u_clocks.u_core_mux``, a ``mux2_8``). The mux output drives
the four regional gates (``sdlclkp_4``) and the always-on branch directly, and
all of them are placed within about 100 um of the pin.

At the slow corner the buffer takes 0.20 to 0.23 ns and the mux 0.36 to
0.44 ns into 50 to 80 fF. With the 5% late derate each gate's clock pin is
reached in 0.61 to 0.70 ns, against the 0.8 ns target. A separate root buffer
between the mux and the gates would add about 0.3 ns and miss it.

Trunks and leaf trees
---------------------

The tree as built is described in :doc:`clock_tree`. It differs from the
plan below: the trunk is made of ``clkinv_16`` stages at default width, since
a ``clkbuf_16`` stage took about twice the delay at the slow corner, and
``clk_hit`` enters through a ``clkbuf_16`` beside its pin. The band of 2.85 to
3.2 ns is kept.

Each gate and the always-on branch drive a planned trunk of ``clkbuf_16``
repeaters every 1.25 to 1.5 mm on double-width met4 (about 0.47 ns per mm at
the slow corner), with met3 for horizontal runs, to tap points in their
regions. The clock tree builder then builds only the leaf trees below the
taps. No ``clk_core`` sink lies more than 3.0 mm (Manhattan) from the pin, and
the macro clock pins are turned toward the trunk.

The worst sink then sees

    0.65 (root) + 0.3 (gate) + 1.3 (trunk) + 0.8 (leaf tree) = 3.05 ns,

and the trunks are balanced so that every sink lies between 2.85 and 3.2 ns
at the slow corner. This leaves 0.3 ns under the insertion target.

The common path ends at the mux output (0.65 ns), so 2.2 to 2.55 ns of each
path is not shared. Skew is counted between a late arrival and an early one,
each with its 5% derate on the unshared part, which adds
0.05 x (2.55 + 2.2) = 0.24 ns to the spread of the band. A band of 0.35 ns
therefore gives at most 0.59 ns of skew against the 0.6 ns target, where a
0.4 ns band would give 0.64 ns.

A stock tree from the pin reaches the south corners of the die over 3.7 mm
and misses both targets.

Regional gates and enables
--------------------------

The four regions and their enables are listed in :doc:`specification`. Each
enable is a flop on the always-on branch, launched at a leaf with the full
insertion delay and captured early at its gate. The budget for the enable
path at the slow corner is

    13.333 - 0.4 - (3.2 x 1.05 - 0.61 x 0.95) - 0.6 = 9.5 ns

for the flop's clock-to-output, up to six gates and up to 3 mm of wire. The
gate's setup time at the slow corner is 0.42 to 0.6 ns, and 0.6 ns is used.
This leaves about 4.5 ns of margin. The ingest enable is launched in the west
strip and crosses half the die to the root, so its flop is placed near the
root.

In shift mode ``scan_en`` holds every gate open through its ``SCE`` pin.

clk_hit and clk_reg
-------------------

``clk_hit`` enters on the west edge beside the hit pins and clocks only the
FIFO write sides, the cut copies and the overflow counters. The FIFO storage
is written through one clock gate per entry. ``clk_reg`` enters on the south
edge and clocks the register port's ``clk_reg`` side, which is placed in the
south-west corner, away from every ``clk_core`` sink.

Crossings
---------

===================================== ===================================================
crossing                              scheme
===================================== ===================================================
hit FIFO pointers, both directions    Gray pointers through ``pid_sync``, data qualified
                                      by the pointers
CUT settings, clk_core to clk_hit     held data with a toggle request through ``pid_sync``
overflow counts, clk_hit to clk_core  Gray counts through ``pid_sync``
register port, both directions        four-phase request and acknowledge through
                                      ``pid_sync``, address, data and read data
                                      qualified
reset handshakes                      levels through ``pid_sync``
asynchronous reset pins               ``pid_reset_sync`` in each domain
===================================== ===================================================

Every crossing is bounded with a maximum delay (see :doc:`constraints`), so
that the bits of a Gray pointer and the data they qualify arrive in order.

Resets
------

``rst_hit_n`` and ``rst_reg_n`` are asserted asynchronously and released
synchronously by ``pid_reset_sync``. ``rst_core_n`` is synchronized on
assertion and on release. The ``clk_core`` sequence first raises ``core_quiesce``, which turns
off every SRAM chip select, and one cycle later asserts ``core_rst_n``, which
is the asynchronous reset of the ``clk_core`` flops. Both are flop outputs, so
the SRAM pins and the gate enables change only synchronously to the clock,
and their reset paths are timed as recovery and removal checks. In scan mode
every reset synchronizer is bypassed.
