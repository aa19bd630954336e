Cell count by DENSE_COLUMNS
===========================

The first syntheses of the full RTL were run at each allowed value of
``DENSE_COLUMNS`` to set it from the cell count, with the flow's synthesis
settings for speed (``ABC_AREA=1``, an empty ``ADDER_MAP_FILE``,
``SYNTH_ARGS=-noabc``, hierarchical synthesis). ``logic_cells`` is the
synthesized count less buffers and ties, as ``scripts/cell_count.tcl``
prints it.

=============== ====== ============= ========== ============== ======
DENSE_COLUMNS   run    logic cells   flops      cell area um2  commit
=============== ====== ============= ========== ============== ======
20              r1     98,399        9,758      629,329        160671a
24              s24    102,118       9,832      644,404        160671a
28              s28    107,402       9,906      671,464        160671a
32              s32    111,267       9,980      690,869        160671a
=============== ====== ============= ========== ============== ======

No value comes near the planned 37,000 cells. The value nearest it is 20,
which is the one set in ``rtl/rich_pid.sv``. The cell area at 20 columns
(0.63 mm2) is within 15% of the plan's 0.55 mm2, so the excess is mostly in
the count and not in the area. Synthesis for speed maps adders and
multipliers without ABC into many small cells, and a scratch synthesis
outside the flow, with ABC's area mapping, gave about 48,000 cells at 24 columns for the same RTL
(the datapath's stages then reached 12 to 13 ns before placement, against
the 13.333 ns period). Nothing was cut or added to change the count.

At 20 columns the dense occupancy is 63 cycles (see the dense schedule in
``doc/specification.rst``), one cycle under the track period, and the
latency budget grows by nine cycles against 24 columns.
