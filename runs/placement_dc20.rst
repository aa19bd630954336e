Placement with the dense array fenced east (dc20)
=================================================

``dc20`` places the RTL of ``160671a`` with the flow of ``32909e8`` at
``DENSE_COLUMNS`` = 20, from synthesis to detailed placement, and times it
at ``ss_100C_1v60`` with ideal clocks. It replaces ``r1``, in which the MAC
array spread along the centre channel and the column gap of the bank.

Changes against r1
------------------

- The dense array and the output are fenced into the east strip during
  global placement, and timing-driven weighting is off. Global placement
  took 54 s instead of 34 minutes. The fence is removed before repair,
  because the detailed placer stopped on it.
- Probe and ``lpflow`` cells are excluded from repair. ``r1`` held 30
  ``probe_p_*`` cells whose output pin is on met5, which stopped global
  routing with ``GRT-0029``.
- Rows are trimmed in both south corners, so that no ``clk_core`` sink lies
  more than 3.0 mm from the ``clk_core`` pin. The farthest sink moved from
  3,147 um to 2,875 um. Hard placement blockages there made global placement
  diverge (``GPL-0307``).

Results
-------

=========================== ========= =========
figure                      r1        dc20
=========================== ========= =========
WNS (ns)                    -0.136    -0.069
TNS (ns)                    -0.570    -0.088
placed cells                161,789   161,096
cell area (um2)             829,083   830,967
utilization (%)             48.9      48.9
farthest clk_core sink (um) 3,147     2,875
=========================== ========= =========

The five worst paths::

    -0.069  seed_valid -> u_hit_store/seed_count[15]
    -0.019  seed_valid -> u_hit_store/seed_count[14]
    +0.077  u_dense/accumulator[0][20] -> u_dense/hidden_product[0][27]
    +0.125  result_ready -> u_output/backlog[0][43]
    +0.132  result_ready -> u_output/backlog[0][40]

The two failing paths are the 16-bit SEEDS counter, which increments in the
cycle of a seed transfer, right behind the 6.0 ns input budget of
``seed_valid``. Counting from a registered copy of the transfer fixes it in
the RTL.

Congestion
----------

A three-iteration global route on met1 to met4 overflows by 32,789 with only
26% of the resources used. 73% of the overflow lies over W3 and W5 and in
the centre channel between them, where the 512 sum wires of the
accumulators and the port-1 weight words leave the bank for the MAC array in
the east strip. 5% lies at macro pin edges, so the macro orientations hold.
The channel widths are not confirmed: the centre channel or its exit into
the east strip has to widen before detailed routing.

``make check-floorplan`` passes on the placed database. It was seen to fail
on a scratch database with W1 turned to MX (five failures), on a settings
file with a utilization of 0.50, and on a missing input.

Not checked: hold, the fast corner, shift-mode timing, and where the capture
registers landed against their macros.
