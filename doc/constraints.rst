Timing constraints
==================

``rich_pid`` is timed in two modes, each with its own SDC file under
``constraints/``. ``rich_pid.func.sdc`` times functional operation with the
three asynchronous clocks, and ``rich_pid.shift.sdc`` times scan shift with
``scan_clk`` alone. Each file stands alone, because the flow copies the SDC
into its results folder before reading it. The files name ports and library
cells only, never an inner pin or a module, so that they read the same on the
hierarchical flow netlist and on the flat layout that sign-off reads.

Clocks
------

Every clock is created on its own port. The functional clocks pass a scan
clock mux (``u_clocks.u_core_mux``, ``u_hit_mux`` and ``u_reg_mux``), and the
``clk_core`` branches then pass the four regional gates
(``sky130_fd_sc_hd__sdlclkp_4``). ``clk_hit`` also passes one gate for each
FIFO entry inside ``u_ingest0`` and ``u_ingest1``. The timer propagates each
clock through the muxes and gates, so no generated clock is needed.

========== ====== ========= ================ ================
clock      mode   period    setup            hold
                            uncertainty      uncertainty
========== ====== ========= ================ ================
clk_core   func   13.333 ns 0.4 ns           0.05 ns
clk_hit    func   20.0 ns   0.6 ns           0.05 ns
clk_reg    func   50.0 ns   1.5 ns           0.05 ns
scan_clk   shift  40.0 ns   0.5 ns           0.05 ns
========== ====== ========= ================ ================

The uncertainty is the same before and after the clock tree is built.

Modes
-----

``scan_mode`` and ``scan_en`` are static pins, so each mode holds them by case
analysis.

========== ============= =========== ====================================================
mode       ``scan_mode`` ``scan_en`` effect
========== ============= =========== ====================================================
func       0             0           each mux passes its functional clock, every gate
                                     follows its registered enable, the reset
                                     synchronizers drive the domain resets
shift      1             1           every mux passes ``scan_clk``, every gate is held
                                     open, each raw reset pin drives its domain's flops
========== ============= =========== ====================================================

In shift mode ``scan_clk`` reaches every register through the three muxes.
The functional clocks are not defined there, and ``scan_clk`` is not defined in
functional mode.

Port budgets
------------

A budget counts from the mean clock arrival at the port registers. Each file
sources ``/opt/signoff/sdc.tcl`` after the clocks, case analysis, drive, load
and derates, and takes the clock reference from ``at_mean_arrival``. Before
the tree this gives ``-clock`` alone. Once ``::clock_tree_built`` is 1, it
adds the ``-reference_pin`` of the register nearest the mean arrival at each
corner, so the insertion delay is not charged to the port. The time left
inside the block is the period less the budget and the setup uncertainty.

=============================================== ======== ======== ========== =========
ports                                           mode     clock    budget     inside
=============================================== ======== ======== ========== =========
``hit0_*``, ``hit1_*`` (in)                     func     clk_hit  8.0 ns     11.4 ns
``seed_valid``, ``seed_data`` (in)              func     clk_core 6.0 ns     6.933 ns
``seed_ready`` (out)                            func     clk_core 6.0 ns     6.933 ns
``result_ready`` (in)                           func     clk_core 6.7 ns     6.233 ns
``result_valid``, ``result_data`` (out)         func     clk_core 6.7 ns     6.233 ns
``reg_req``, ``reg_write``, ``reg_addr``,       func     clk_reg  20.0 ns    28.5 ns
``reg_wdata`` (in), ``reg_ack``,
``reg_rdata`` (out)
``scan_in[5:0]``, ``scan_out[5:0]``             func     clk_core 6.667 ns   6.266 ns
``scan_in[6]``, ``scan_out[6]``                 func     clk_hit  10.0 ns    9.4 ns
``scan_in[7]``, ``scan_out[7]``                 func     clk_reg  25.0 ns    23.5 ns
``scan_in``, ``scan_out``                       shift    scan_clk 20.0 ns    19.5 ns
every other data port                           shift    scan_clk 20.0 ns    19.5 ns
=============================================== ======== ======== ========== =========

Every minimum delay is 0 ns. The specification gives budgets for the scan
ports in shift mode and for the data ports in functional mode only. The two
other groups in the table are this project's choice, because a stitched chain
reaches the scan ports in functional mode, and the data ports still reach
registers during shift. A scan port in functional mode is timed at half a
period of the clock of its chain (chains 0 to 5 on ``clk_core``, chain 6 on
``clk_hit`` and chain 7 on ``clk_reg``), and the tester drives and strobes the
data ports on ``scan_clk`` with the scan budget. Both groups need
``[[timing.port]]`` entries in ``signoff/rich_pid.toml``.

Drive, load and limits
----------------------

Every input, clocks included, is driven by ``sky130_fd_sc_hd__buf_2``, and
every output carries 20 fF. Cells and nets are derated by 5% early and late.
The SRAM has only a typical view, so its cell delays are derated by 10% each
way, and its setup checks by 10% late (``set_timing_derate -cell_check -late
1.10``), through ``get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8``. Its
hold checks keep the view's values.

The design carries a maximum transition of 1.5 ns, the limit of the standard
cells. The SRAM Liberty sets 0.04 ns on its address and mask pins, which no
cell can drive, so the flow reads a run-time copy of the view in which those
pins, and every other input of the macro except its clocks, are held to
0.5 ns, the view's default for its inputs. The address and mask pins are
listed for sign-off, and ``scripts/sram_estimate.tcl`` reports every input
against 0.5 ns:

==================================== ====================================================
pins                                 reason
==================================== ====================================================
``u_gather*u_weight*u_macro/addr0``  port 0 address, 0.04 ns in Liberty, held to 0.5 ns
``u_gather*u_weight*u_macro/addr1``  port 1 address, 0.04 ns in Liberty, held to 0.5 ns
``u_gather*u_weight*u_macro/wmask0`` port 0 write mask, 0.04 ns in Liberty, held to 0.5 ns
``u_hit_store*u_ram*u_macro/addr0``  as for the weight bank
``u_hit_store*u_ram*u_macro/addr1``  as for the weight bank
``u_hit_store*u_ram*u_macro/wmask0`` as for the weight bank
==================================== ====================================================

The wildcard between the instance names matches the dot of the flattened
netlist and the slash of a hierarchical one.

Exceptions
----------

The only exceptions are case analysis on the scan pins and bounds on the
asynchronous paths. There is no multicycle path, no false path inside one
clock, no clock group and no disabled arc.

Every path between two functional clocks and every path from a raw reset pin
has a maximum delay of 10 ns with ``-ignore_clock_latency``, and its hold
check is removed. For a Gray pointer the bound must be below the source
period, so that the receiver never sees bits of two successive values. For
data or a count qualified by a synchronized flag, the bound must be below the
destination period, because the flag reaches the receiving logic one full
destination period after its first stage captures it. The faster clock at
each crossing is ``clk_core`` (13.333 ns), so 10 ns (the sign-off limit
``max_delay_ns``) meets both rules with 3.3 ns to spare.

======================================== ===== ===================================================
exception                                mode  reason
======================================== ===== ===================================================
case 0 on ``scan_mode``                  func  static pin, selects the functional clocks and the
                                               reset synchronizers
case 0 on ``scan_en``                    func  static pin, lets each gate follow its enable
case 1 on ``scan_mode``                  shift static pin, selects ``scan_clk`` and the reset
                                               bypass
case 1 on ``scan_en``                    shift static pin, holds every gate open
10 ns, no hold, clk_hit to clk_core      func  FIFO pointers, overflow counts, cut
and back                                       acknowledges and reset handshakes through
                                               ``pid_sync``, FIFO words and cut settings
                                               qualified by them
10 ns, no hold, clk_reg to clk_core      func  register request, busy and done flags through
and back                                       ``pid_sync``, address, data and read data held
                                               under them
10 ns, no hold, from ``rst_core_n``,     func  raw resets into ``pid_reset_sync``
``rst_hit_n``, ``rst_reg_n``
10 ns, no hold, from the reset pins      shift raw resets through the bypass to every flop
                                               of their domain
======================================== ===== ===================================================

The hold checks removed are those between asynchronous clocks and from
unclocked reset pins, which have no meaningful hold relation. The crossing
structure (one source into each first stage, qualified data behind a listed
synchronizer) is checked by the sign-off crossing check against the
``[[crossing]]`` entries. That check does not judge Gray coding or data
stability, so those must be covered by the testbench.

Use in the flow
---------------

The flow reads ``rich_pid.func.sdc`` before the tree, with ideal clocks. After
clock tree synthesis it sets ``::clock_tree_built`` to 1 and reads the file
again before timing repair, which propagates every clock and moves the port
budgets onto reference pins. Note that ``scan_mode`` selects the clock ahead of
every reference pin, and the flow's metric reports can then run without end.
``SKIP_REPORT_METRICS = 1`` avoids that. ``clk_core_buffer``, which the flow
adds on the ``clk_core`` input, is not named in the SDC.

``rich_pid.shift.sdc`` is read in sessions of its own, since one session
holds one set of constraints. Both files are inputs of every stage's stamp.
Hold is repaired with these margins over the limits that sign-off applies:

============================== ====== ========================= ==========
stage                          mode   corners                   margin
============================== ====== ========================= ==========
``4_2_cts_repair``             func   ss, ff                    0.05 ns
``5_3_eco``                    func   ss, ff                    0.03 ns
``5_4_eco_final``, after taps  shift  ss, tt, ff                0.1 ns
``5_4_eco_final``, last part   func   ss, ff                    0.06 ns
============================== ====== ========================= ==========

The routed stages time on parasitics extracted from their input, so the
margin there covers only the routes of the cells that they add, and in the
last stage also the antenna rounds after it: on "pilot ac338bb" its repair
at 0.03 ns left +0.036 ns at ff, and sign-off read -0.009 ns after the
rounds had added 15 diodes and routed their nets again. The shift repair
runs after the last stage's clock steps and before its functional repair,
antenna rounds and the electrical stage ``5_5_eco_electrical``; with 0.05
ns it left +0.004 ns at ff on "pilot 903fb01" and -0.0015 ns on "pilot
951b707" (``runs/closure.rst``), hence 0.1 ns. Shift hold
is repaired only on the routed layout, after the ECO has brought the scan
clock of the ``clk_reg`` and ``clk_hit`` trees to that of ``clk_core``.
Before that the trees reach their flops up to 2.1 ns apart in shift, and a
repair there put 8.4 ns of delay cells on a FIFO crossing whose ``D`` path
shift mode also times.

Checks
------

Each mode is checked on a synthesized netlist, loaded in OpenROAD with the
slow and fast standard-cell Liberty and the SRAM's typical view, and with
``signoff run signoff/rich_pid.toml --early``. The expected outcome is that
every register clock pin is reached by one clock in each mode, and
that the sign-off checks ``sdc``, ``constrained`` and ``exceptions`` pass.

OpenSTA's own ``check_setup`` still lists the first stage of
``u_clocks.u_core_reset`` as an unconstrained endpoint in both modes, and in
shift mode also the ``core_quiesce`` flop, whose input then follows
``rst_core_n`` through the bypass. Their only arrival is the reset pin, which
has no input delay, and ``set_max_delay`` bounds it without giving it a clock.
The sign-off count of unconstrained endpoints takes these paths as timed, so a
flow gate on unconstrained endpoints must count paths bounded by
``set_max_delay`` as timed.
