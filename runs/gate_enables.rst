Regional gate enables on final 95561f4
======================================

Each of the four regional gates of ``clk_core`` is a ``sdlclkp_4``
(``u_clocks/u_gate_<region>/u_cell``) fed from the core mux. Its ``GATE``
pin takes the region's enable register in ``pid_clocks``, which is clocked
on the always-on branch and holds the OR of the region's requests, and its
``SCE`` pin takes ``scan_en``. The enable launches at a leaf, with the full
insertion delay, and is captured at the gate's ``CLK`` about 0.55 ns after
the clock edge at the slow corner, so the setup of the clock gating check is
the path at risk.

``scripts/gate_enables.tcl`` finds the gates by cell type and instance
name, walks each enable back through the netlist to its start, and reads
the gating check at ``GATE`` in one session per corner and mode. It fails
(exit status 1) if a gate is missing, an enable does not start at a
register, more than six cells lie between the register and ``GATE``, or a
setup or hold slack is negative in ``func``. In ``shift`` it fails unless
``SCE`` is 1 by case analysis and ``GCLK`` carries both edges of
``scan_clk``. An input that it cannot read, or a driver on the enable or
the gate's clock without parasitics, gives exit status 2.

Results
-------

The four runs read the final layout of "final 95561f4"
(``build/flow/dc20/6_final.odb``) with the parasitics that ``signoff``
extracted for the corner (``build/signoff/rich_pid/parasitics``). All four
passed with 17 PASS lines each. The design has 36 ``sdlclkp`` cells. The
other 32 are the FIFO entry gates of ``clk_hit`` and are not covered here.

Slacks are those of the gating check with the 5% derates and the
specification's uncertainty. Launch and capture are the late arrival at the
register's ``CLK`` and the early arrival at the gate's ``CLK``. In
``shift``, the gated clock is the late arrival of the rising and falling
edge of ``scan_clk`` at ``GCLK`` (period 40 ns).

Ingest gate (``u_clocks/u_gate_ingest/u_cell``):

+-------------------------------------+-----------------------------+-----------------------------+
| figure                              | ss_100C_1v60                | ff_n40C_1v95                |
+=====================================+=============================+=============================+
| launch register                     | ``ingest_enable$_DFF_PN0_`` (``sdfrbp_2``), leaf          |
|                                     | ``tap_always_on_7_leaf_2``                                |
+-------------------------------------+-----------------------------------------------------------+
| cells between register and ``GATE`` | 3 (``wire3560``, ``wire3559``, ``wire3558``, each a       |
|                                     | ``buf_12``)                                               |
+-------------------------------------+-----------------------------+-----------------------------+
| launch, capture (ns)                | 3.401, 0.550                | 1.331, 0.203                |
+-------------------------------------+-----------------------------+-----------------------------+
| setup slack (ns)                    | 6.679                       | 10.573                      |
+-------------------------------------+-----------------------------+-----------------------------+
| hold slack (ns)                     | 5.485                       | 1.974                       |
+-------------------------------------+-----------------------------+-----------------------------+
| ``SCE`` in ``shift``                | 1 from ``scan_en``          | 1 from ``scan_en``          |
+-------------------------------------+-----------------------------+-----------------------------+
| ``GCLK`` in ``shift`` (ns)          | rise 2.394, fall 22.373     | rise 0.871, fall 20.883     |
+-------------------------------------+-----------------------------+-----------------------------+

Gather gate (``u_clocks/u_gate_gather/u_cell``):

+-------------------------------------+-----------------------------+-----------------------------+
| figure                              | ss_100C_1v60                | ff_n40C_1v95                |
+=====================================+=============================+=============================+
| launch register                     | ``gather_enable$_DFF_PN0_`` (``sdfrbp_1``), leaf          |
|                                     | ``tap_always_on_1_leaf_2``                                |
+-------------------------------------+-----------------------------------------------------------+
| cells between register and ``GATE`` | 0                                                         |
+-------------------------------------+-----------------------------+-----------------------------+
| launch, capture (ns)                | 3.264, 0.550                | 1.283, 0.203                |
+-------------------------------------+-----------------------------+-----------------------------+
| setup slack (ns)                    | 8.475                       | 11.338                      |
+-------------------------------------+-----------------------------+-----------------------------+
| hold slack (ns)                     | 3.694                       | 1.338                       |
+-------------------------------------+-----------------------------+-----------------------------+
| ``SCE`` in ``shift``                | 1 from ``scan_en``          | 1 from ``scan_en``          |
+-------------------------------------+-----------------------------+-----------------------------+
| ``GCLK`` in ``shift`` (ns)          | rise 2.391, fall 22.371     | rise 0.869, fall 20.883     |
+-------------------------------------+-----------------------------+-----------------------------+

Dense gate (``u_clocks/u_gate_dense/u_cell``):

+-------------------------------------+-----------------------------+-----------------------------+
| figure                              | ss_100C_1v60                | ff_n40C_1v95                |
+=====================================+=============================+=============================+
| launch register                     | ``dense_enable$_DFF_PN0_`` (``sdfrbp_1``), leaf           |
|                                     | ``tap_always_on_1_leaf_2``                                |
+-------------------------------------+-----------------------------------------------------------+
| cells between register and ``GATE`` | 0                                                         |
+-------------------------------------+-----------------------------+-----------------------------+
| launch, capture (ns)                | 3.264, 0.550                | 1.283, 0.203                |
+-------------------------------------+-----------------------------+-----------------------------+
| setup slack (ns)                    | 8.889                       | 11.468                      |
+-------------------------------------+-----------------------------+-----------------------------+
| hold slack (ns)                     | 3.245                       | 1.186                       |
+-------------------------------------+-----------------------------+-----------------------------+
| ``SCE`` in ``shift``                | 1 from ``scan_en``          | 1 from ``scan_en``          |
+-------------------------------------+-----------------------------+-----------------------------+
| ``GCLK`` in ``shift`` (ns)          | rise 2.391, fall 22.371     | rise 0.869, fall 20.883     |
+-------------------------------------+-----------------------------+-----------------------------+

Output gate (``u_clocks/u_gate_output/u_cell``):

+-------------------------------------+-----------------------------+-----------------------------+
| figure                              | ss_100C_1v60                | ff_n40C_1v95                |
+=====================================+=============================+=============================+
| launch register                     | ``output_enable$_DFF_PN0_`` (``sdfrbp_2``), leaf          |
|                                     | ``tap_always_on_6_leaf_5``                                |
+-------------------------------------+-----------------------------------------------------------+
| cells between register and ``GATE`` | 2 (``load_slew3557``, a ``buf_8``, then ``wire3556``, a   |
|                                     | ``buf_12``)                                               |
+-------------------------------------+-----------------------------+-----------------------------+
| launch, capture (ns)                | 3.367, 0.550                | 1.298, 0.203                |
+-------------------------------------+-----------------------------+-----------------------------+
| setup slack (ns)                    | 8.072                       | 11.187                      |
+-------------------------------------+-----------------------------+-----------------------------+
| hold slack (ns)                     | 4.128                       | 1.471                       |
+-------------------------------------+-----------------------------+-----------------------------+
| ``SCE`` in ``shift``                | 1 from ``scan_en``          | 1 from ``scan_en``          |
+-------------------------------------+-----------------------------+-----------------------------+
| ``GCLK`` in ``shift`` (ns)          | rise 2.395, fall 22.373     | rise 0.871, fall 20.884     |
+-------------------------------------+-----------------------------+-----------------------------+

No enable has a logic gate between its register and ``GATE``. The cells
counted are repeaters that the flow's repair added, so every enable is
registered state plus at most three buffers.

In ``shift`` the gating checks are timed against ``scan_clk`` and reported
only. Their setup slack is 33.246 ns (ingest) to 35.456 ns (dense) at the
slow corner, and their hold slacks equal those of ``func``.

The ingest enable
-----------------

The ingest enable is the longest of the four. From its setup check at
``ss_100C_1v60`` in ``func``::

    Fanout     Cap    Slew   Delay    Time   Description
                      0.17    0.00    3.40 ^ u_clocks/ingest_enable$_DFF_PN0_/CLK (sky130_fd_sc_hd__sdfrbp_2)
         2    0.02    0.27    0.97    4.37 ^ u_clocks/ingest_enable$_DFF_PN0_/Q (sky130_fd_sc_hd__sdfrbp_2)
         2    0.21    0.38    0.46    4.83 ^ u_clocks/u_gate_ingest/wire3560/X (sky130_fd_sc_hd__buf_12)
         1    0.07    0.15    0.49    5.32 ^ u_clocks/u_gate_ingest/wire3559/X (sky130_fd_sc_hd__buf_12)
        12    0.38    0.56    0.42    5.74 ^ u_clocks/u_gate_ingest/wire3558/X (sky130_fd_sc_hd__buf_12)
                      1.18    0.56    6.30 ^ u_clocks/u_gate_ingest/u_cell/GATE (sky130_fd_sc_hd__sdlclkp_4)
                                      6.30   data arrival time
    ...
                      0.12    0.00   13.88 ^ u_clocks/u_gate_ingest/u_cell/CLK (sky130_fd_sc_hd__sdlclkp_4)
                             -0.40   13.48   clock uncertainty
                              0.06   13.54   clock reconvergence pessimism
                             -0.56   12.98   library setup time
                                     12.98   data required time
                                      6.68   slack (MET)

The enable register sits at (876, 1417) um and its gate at (1519, 2511) um,
1.74 mm apart (Manhattan), so the enable crosses the die from the west
strip to the root. The Clocking and resets document, section "Regional
gates and enables", says that this register is placed near the root. That
is not so in this layout, but the path still has 6.68 ns of setup slack.
The last net carries ten antenna diodes (``ANTENNA_6373`` to
``ANTENNA_6383``, as read from the SPEF) and 0.38 pF, so ``GATE`` sees
1.18 ns of slew against the design's 1.5 ns limit.

Runs
----

Each session took 40 to 56 s on 1 thread and 1.9 GB::

    INPUT=build/flow/dc20/6_final.odb CORNER=ss_100C_1v60 MODE=func \
      SPEF=build/signoff/rich_pid/parasitics/ss_100C_1v60.spef \
      openroad -exit -no_init -threads 1 scripts/gate_enables.tcl

with ``CORNER`` set to ``ss_100C_1v60`` and ``ff_n40C_1v95`` and ``MODE``
to ``func`` and ``shift``. The sessions were run directly, not through
``make``. Each failure was seen once on a bad input, at ``ss_100C_1v60``:

================================================= ================================================================ ======
input                                             result                                                           status
================================================= ================================================================ ======
``func`` constraints with a 6.0 ns ``clk_core``   ``FAIL gate_ingest_setup_slack_ns -0.654 not >= 0``              1
``GATE_COUNT=5``                                  ``FAIL regional_gates 4 not == 5``                               1
``DEPTH_MAX=2``                                   ``FAIL gate_ingest_depth 3 not <= 2``                            1
``shift`` constraints with ``scan_en`` held at 0  ``FAIL gate_dense_test_enable_high 0 not == 1``, and likewise    1
                                                  for the other three gates
SPEF without the net of ``GATE`` of the ingest    ``FAIL input`` on drivers without parasitics, naming             2
gate                                              ``u_clocks/u_gate_ingest/wire3558/X``
routed database without ``SPEF``                  ``FAIL input: routed database without SPEF``                     2
``SPEF`` naming a file that does not exist        ``FAIL input: cannot read file spef/missing.spef.``              2
``MODE=scan``                                     ``FAIL input: MODE scan is neither func nor shift``              2
================================================= ================================================================ ======

With ``scan_en`` held at 0 in ``shift``, ``GCLK`` still carries ``scan_clk``
in the timer, because the enable register is not constant, so only the
``SCE`` check catches that input.

Not checked
-----------

The gate enables were not run at ``tt_025C_1v80``. The walk ends at the
first register or macro, so a latch in an enable path would be taken as
registered state. A gate under another name than
``u_clocks/u_gate_<region>/u_cell`` counts among the other clock gates and
fails the gate count. The script does not judge which branch clocks the
enable registers. The launch paths in its logs run through
``trunk_always_on_head`` to the always-on leaves named in the tables.
