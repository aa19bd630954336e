First placements (dc20 and r1)
==============================

Both runs take ``DENSE_COLUMNS`` = 20 from synthesis through detailed
placement with ``make place`` and time the placed database at
``ss_100C_1v60`` with the ``func`` constraints, 5% derates, 0.4 ns setup
uncertainty, scan flops and clock gates in, and ideal clocks. The floorplan
was the same in both: die 2,906 x 2,426 um, 46.0% utilization at the
floorplan, the macros as in ``doc/floorplan.rst``.

dc20
----

The first placement missed the period by 3.94 ns. Three groups of paths
failed:

========================================================== ========= =========
group                                                      endpoints WNS (ns)
========================================================== ========= =========
``u_regs/bus_address[*]`` to ``u_regs/read_data[*]``       21        -3.940
``u_dense/sum_hold[*][*]`` to ``u_dense/requant_product``  12        -1.123
``u_dense/capture_cycle[*]`` to ``u_dense/product[*][*]``  29        -0.864
========================================================== ========= =========

The worst path left the register port's address register, crossed to the
binner, ran through a chain of 22 ``a21oi``/``o21ai`` cells and came back to
the register port (16.4 ns of arrival). The bound read-back was written as a
loop of ``if`` statements over 42 registers, which synthesis kept as a
priority chain. The two dense paths were the first requantization multiply
behind its ReLU select, and the MAC multiply behind a 7 ns operand select
decoded from the schedule cycle.

Fixes in ``160671a``:

- The binner reads a bound by its index and registers the read data beside
  the bounds. The register port samples it two cycles after setting the
  address and masks it outside the bound addresses.
- The dense unit selects each multiplier's activation in the cycle of the
  port-1 read and carries it beside the read, so the capture feeds the
  multiplier directly. The first requantizer starts one cycle earlier, so
  that its multiply has a cycle of its own.

r1
--

``r1`` placed the RTL of ``160671a``. Ten endpoints still fail:

=========================================================== ========= =========
group                                                       endpoints WNS (ns)
=========================================================== ========= =========
``u_gather/handover`` to ``u_dense/requant_product[*][*]``  3         -0.136
``u_dense/scale1[*]`` to ``u_dense/hidden_product[*][*]``   6         -0.092
``seed_valid`` to ``u_hit_store/seed_count[*]``             1         -0.008
=========================================================== ========= =========

====================== ========== ==========
figure                 dc20       r1
====================== ========== ==========
WNS (ns)               -3.940     -0.136
TNS (ns)               -66.257    -0.570
failing endpoints      62         10
placed cells           162,654    161,789
cell area (um2)        817,575    829,083
utilization (%)        48.7       48.9
gated clk_core flops   95.5%      95.5%
====================== ========== ==========

The worst path of ``r1`` starts at the single ``handover`` flop of the gather,
which now selects the first requantizer's input directly. It is buffered
four times before it reaches the multiplexers. Duplicating it, or starting
the requantizer from a registered copy of the sums, is the next change.

Not run or not measured: hold (no clock tree yet), the congestion report
(the report's global route stopped at ``GRT-0029`` on a repair buffer's pin
in ``r1``), and every later stage.
