Synthesis at each dense width
=============================

Each allowed value of ``DENSE_COLUMNS`` was synthesized from the same RTL
with ``make synth DENSE_COLUMNS=N``, which runs the ORFS synthesis with
``flow/config.mk``: the slang reader, hierarchy kept, ``ABC_AREA = 1``, no
adder map and ``SYNTH_ARGS = -noabc``. Logic cells are the synthesized cells
less buffers and ties, as the sign-off figure ``logic_cells`` counts them.
Each synthesis took 82 to 110 s and under 0.6 GB.

============== ============ ========= ===== =========== ====== ================
DENSE_COLUMNS  synth cells  buffers   ties  logic cells flops  cell area (um2)
============== ============ ========= ===== =========== ====== ================
20             103,151      4,739     13    98,399      9,758  629,329
24             106,983      4,852     13    102,118     9,832  644,404
28             112,419      5,004     13    107,402     9,906  671,464
32             116,333      5,053     13    111,267     9,980  690,869
============== ============ ========= ===== =========== ====== ================

The plan counted about 37,000 cells, and every width gives between 2.7 and
3.0 times that. The value nearest to the plan is 20, which the Makefile now
uses. At 20 columns the dense stage occupies 63 cycles per track, one under
the 64-cycle track period.

Two causes stand out. First, the settings for fast arithmetic split adders
and multipliers into many small cells. With the stock ORFS settings (ABC
speed script and the stock adder map) the same RTL at 20 columns gave 50,115
logic cells and 556,005 um2, so the fast settings double the count for 13%
more area. Second, the RTL itself is larger than planned. At 20 columns the
hierarchy report gives:

=================== ======
module              cells
=================== ======
``pid_dense``       38,352
``pid_hit_store``   22,545
``pid_output``      13,857
``pid_gather``      10,566
``pid_binner``      9,657
``pid_ingest`` (x2) 4,263
``pid_regs``        1,169
=================== ======

The dense array grows by about 1,000 cells per column. The sign-off ``size``
check allows 1.5 times the locked 74,000 cells, which is 111,000 logic cells.
32 columns exceeds it by 267 cells, and the other widths pass.

Only 20 columns was placed. The timing of the other widths was not compared.
