Integration notes
=================

The chip carries four copies of ``rich_pid``, one per detector quadrant. Each
copy is a hard block with its own clocks, resets and register port. This page
lists what the chip top must provide and what it gets back.

Views
-----

``make views`` writes the hand-off views under ``build/views/``:

================================== ================================================
view                               contents
================================== ================================================
``rich_pid.gds``                   layout, with the SRAM macros' layout merged in
``rich_pid.lef``                   abstract with pins on met1 to met4 and supply
                                   pins on met5
``rich_pid.func.<corner>.lib``     timing model in functional mode, one per corner,
                                   each written in a session with that corner alone
``rich_pid.shift.<corner>.lib``    timing model in shift mode
``rich_pid.v``                     final netlist
``rich_pid.<corner>.spef``         extracted parasitics
``rich_pid.func.sdc``,             constraints by mode
``rich_pid.shift.sdc``
================================== ================================================

The views are not built yet. ``README.md`` says which stages have run.

Supplies
--------

The block has one supply pair, ``vccd1`` and ``vssd1``. The grid uses met4 and
met5, and the block's supply pins are met5 straps for the chip's met5. The
chip's grid must reach each block strap. The static IR-drop limit of 3% per
rail applies to the block alone, so the chip's own drop to the block pins
comes on top and must be budgeted at the chip level.

Clocks
------

``clk_core`` (75 MHz) enters at the centre of the north edge and must be
routed to that pin from the chip's PLL. ``clk_hit`` (50 MHz) comes with the
hit links on the west edge, and ``clk_reg`` (20 MHz) and ``scan_clk``
(25 MHz) on the south edge. The insertion delay of ``clk_core`` inside the
block is at most 3.5 ns, to match the quadrant neighbours.

Port timing
-----------

Port budgets count from the mean clock arrival at the block's port registers,
so the chip top times its side against the block's clock pin plus that
insertion. The budgets are in :doc:`interface`. Every input is driven through
a buffer inside the block and every output comes from a register.

Start-up
--------

1. Run all three clocks.
2. Hold ``rst_core_n``, ``rst_hit_n`` and ``rst_reg_n`` low for at least
   400 ns, then release them in any order.
3. Load the weight SRAMs, the bounds, WINDOW, CUT0, CUT1 and the three SCALE
   registers through the register port. SRAM contents are undefined after
   power-up and after scan shift.
4. Send seeds and hits.

Scan
----

Scan shift mode holds ``scan_mode`` and ``scan_en`` high and clocks every flop
from ``scan_clk`` through eight chains. Chains 0 to 5 hold ``clk_core`` flops,
chain 6 ``clk_hit`` and chain 7 ``clk_reg``. After shift mode the block must be
reset and loaded again.
