rich_pid interface
==================

This document gives what is seen at the ports and registers of ``rich_pid``,
in enough detail to verify the block from it. Word formats and the function
are in :doc:`specification`.

Ports
-----

Every budget counts from the mean clock arrival at the port registers. The
minimum delay of every port is 0 ns.

====== ========================== ===== ========== ================================
edge   port                       width clock      budget
====== ========================== ===== ========== ================================
west   ``clk_hit``                1                50 MHz, forwarded with the hits
west   ``hit0_valid``             1     clk_hit    input 8.0 ns
west   ``hit0_data``              32    clk_hit    input 8.0 ns
west   ``hit1_valid``             1     clk_hit    input 8.0 ns
west   ``hit1_data``              32    clk_hit    input 8.0 ns
north  ``clk_core``               1                75 MHz, at the centre of the edge
north  ``seed_valid``             1     clk_core   input 6.0 ns
north  ``seed_data``              48    clk_core   input 6.0 ns
north  ``seed_ready``             1     clk_core   output 6.0 ns
east   ``result_valid``           1     clk_core   output 6.7 ns
east   ``result_data``            48    clk_core   output 6.7 ns
east   ``result_ready``           1     clk_core   input 6.7 ns
south  ``clk_reg``                1                20 MHz
south  ``reg_req``                1     clk_reg    input 20 ns
south  ``reg_write``              1     clk_reg    input 20 ns
south  ``reg_addr``               13    clk_reg    input 20 ns
south  ``reg_wdata``              32    clk_reg    input 20 ns
south  ``reg_ack``                1     clk_reg    output 20 ns
south  ``reg_rdata``              32    clk_reg    output 20 ns
south  ``rst_core_n``             1     async      active low
south  ``rst_hit_n``              1     async      active low
south  ``rst_reg_n``              1     async      active low
south  ``scan_clk``               1                25 MHz, shift only
south  ``scan_mode``              1     static     0 in func, 1 in shift
south  ``scan_en``                1     static     0 in func, 1 in shift
south  ``scan_in``                8     scan_clk   input 20 ns, shift mode
south  ``scan_out``               8     scan_clk   output 20 ns, shift mode
====== ========================== ===== ========== ================================

The three functional clocks are asynchronous to each other, and all three
must run in functional mode. A CUT write waits while ``clk_hit`` is stopped,
and so does every register access after it. All outputs are driven from
registers.

In shift mode every other data port is timed against ``scan_clk`` with 20 ns
each way. In functional mode each scan port is timed against the clock of its
chain (chains 0 to 5 ``clk_core``, 6 ``clk_hit``, 7 ``clk_reg``) with half a
period each way.

Hit links
---------

A hit is taken on each rising edge of ``clk_hit`` at which ``hitN_valid`` is
high. There is no back-pressure. Hits are lost while the link's side is in
reset or waiting for its cut settings, when they fail the cut, and when the
link's FIFO is full. Only hits that pass the cut and are lost to a full FIFO
count in OVERFLOWn.

Seeds
-----

A seed transfer happens on a rising edge of ``clk_core`` at which
``seed_valid`` and ``seed_ready`` are both high. ``seed_ready`` does not depend
on ``seed_valid`` in the same cycle. The requester may raise ``seed_valid`` at
any time and must hold ``seed_data`` stable while ``seed_valid`` is high and
no transfer has happened. ``seed_valid`` may fall again before a transfer. Admission is described in :doc:`specification`.

Results
-------

A result transfer happens on a rising edge of ``clk_core`` at which
``result_valid`` and ``result_ready`` are both high. Once raised,
``result_valid`` and ``result_data`` stay unchanged until the transfer.
``result_data`` is undefined while ``result_valid`` is low.
Results leave in the order in which their seeds were accepted. The result
FIFO holds four results, and admission never accepts a fifth track, so results
are never dropped while ``result_ready`` is low.

Register port
-------------

The port is a four-phase handshake on ``clk_reg``:

1. The requester raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
   ``reg_wdata`` stable.
2. The block performs the access and raises ``reg_ack``. For a read,
   ``reg_rdata`` is valid while ``reg_ack`` is high.
3. The requester drops ``reg_req``.
4. The block drops ``reg_ack``. The next request may then start.

``reg_ack`` rises at the earliest on the second ``clk_reg`` edge after the
edge at which ``reg_req`` is first seen high, and falls within eight ``clk_reg`` cycles after
``reg_req`` is seen low. The inputs are sampled on the first edge at which
``reg_req`` is seen high with the port idle. A request stays pending while
the logic behind it is in reset, and is served once that reset ends. Only one
request is outstanding at a time, so requests never meet on the port.

Register map
------------

Addresses are 32-bit word addresses. An address not listed reads as 0 and
ignores writes. Reserved bits read as 0 and ignore writes.

=================== ============ ======= ==================================================== ===========
address             name         access  fields                                               reset
=================== ============ ======= ==================================================== ===========
``0x0000``          ID           RO      [31:16] 0x5049, [15:8] version 1,                    0x504901xx
                                         [7:0] DENSE_COLUMNS
``0x0001``          WINDOW       RW      [2:0] before, [6:4] after (buckets)                  0x00000011
``0x0002``          CUT0         RW      [4:0] phase_lo, [12:8] phase_hi,                     0x00001F00
                                         [19:16] flag_mask (link 0)
``0x0003``          CUT1         RW      as CUT0, for link 1                                  0x00001F00
``0x0004``          SCALE0       RW      [7:0] scale, [12:8] shift (first requantization)     0x00000001
``0x0005``          SCALE1       RW      as SCALE0, layer 1                                   0x00000001
``0x0006``          SCALE2       RW      as SCALE0, scores                                    0x00000001
``0x0008``          OVERFLOW0    RO      [15:0] hits of link 0 lost to a full FIFO,           0
                                         saturating
``0x0009``          OVERFLOW1    RO      as OVERFLOW0, for link 1                             0
``0x000A``          SEEDS        RO      [15:0] seeds accepted, wrapping                      0
``0x000B``          RESULTS      RO      [15:0] results delivered, wrapping                   0
``0x0010`` + k      RBOUNDk      RW      [20:0] radius bound Rk, k = 0 to 32                  0
``0x0040`` + k      TBOUNDk      RW      [11:0] time bound Tk (signed), k = 0 to 8            0
``0x0800`` + a      H            RO      word ``a`` of the hit store, a = 0 to 511            unknown
``0x1000`` +        Wk           RW      word ``a`` of weight SRAM k,                         unknown
512k + a                                 k = 0 to 7, a = 0 to 511
=================== ============ ======= ==================================================== ===========

After a reset all bounds are 0, so every hit is dropped until the bounds are
loaded. SRAM contents are not cleared by any reset.

Order of accesses
-----------------

Accesses fall in three classes.

- Register accesses answer at once, whatever the pipeline does: reads of
  ID, WINDOW, CUTn, SCALEn, OVERFLOWn, SEEDS, RESULTS, RBOUNDk and TBOUNDk.
  Writes to read-only registers, and accesses to unlisted addresses outside
  H, are register accesses. A read of a register that a write has just
  changed returns the new value.
- A write to CUTn is acknowledged after the link's ``clk_hit`` side has loaded
  the new settings. It applies to hits that arrive after ``reg_ack`` rises.
- Reads and writes of H and Wk, and writes of WINDOW, SCALEn, RBOUNDk and
  TBOUNDk, need an idle pipeline. A write to H is ignored, but it waits for
  the pipeline too. While such an access waits,
  ``seed_ready`` is held low. It is performed once no admitted track is left
  in the reader, binner, gather or dense stage. With one track of 64 hits being
  read and another waiting in the seed register, this takes up to about 210
  ``clk_core`` cycles (2.8 us). It therefore applies to every track admitted after its
  acknowledge and to none admitted before it. Results already in the result
  FIFO are not affected.

A register read of H uses port 1 of H and returns the word as stored. Hits
keep arriving meanwhile, and a word can be overwritten between two reads.

Overflow counts, SEEDS and RESULTS are sampled at the read. OVERFLOWn is
carried from ``clk_hit`` as a Gray count through synchronizers, so it can lag
a lost hit by up to 100 ns.

Resets
------

Each clock domain has its own active-low reset. ``rst_hit_n`` and
``rst_reg_n`` are asserted asynchronously, ``rst_core_n`` is taken in on
``clk_core`` as described below, and all three are released synchronously
inside the block. Every reset must be held low for at
least 400 ns, with every clock running. While a domain is in reset, no port
of that domain accepts a transfer, and each crossing that it takes part in is
blocked on its own side at once. The far side learns of the reset through a
synchronizer and clears its side in its own clock, after any SRAM access that
it has started. Only then are the pointers and toggles that the far side
samples cleared. No asynchronous reset reaches a register of another domain.

``rst_core_n``
   Clears every ``clk_core`` register: WINDOW, CUTn, SCALEn, the bounds, the
   counters SEEDS and RESULTS, both bucket tables and write counts, the tracks
   in flight and the result FIFO. Its assertion is synchronized to
   ``clk_core`` (see :doc:`clocking`), so the logic enters reset on the fourth
   ``clk_core`` edge after the pin falls, at the latest. ``seed_ready`` and
   ``result_valid`` are low from then until after the release. A seed or
   result transferred in the cycles between the pin and that edge is lost
   with the rest of the state.
   SRAM accesses are stopped in the clock cycle before the rest of the logic
   is cleared, so no SRAM word changes except one that a register write in
   progress was writing, which then holds its old or its new value. Both hit
   FIFOs are emptied and the hits that arrive meanwhile are lost. A register
   request is not acknowledged during the reset, and is served after it. After
   the release the CUT settings (now their reset values) are sent to both links
   again, and each link accepts hits once it has loaded them.
   ``seed_ready`` rises within 32 ``clk_core`` cycles of the release.

``rst_hit_n``
   Clears one ``clk_hit`` side of both links: input registers, cut copies,
   FIFO write sides and overflow counters. Hits arriving during the reset are
   lost. The ``clk_core`` side empties the FIFOs (unread hits are lost) and
   then sends the CUT settings again. Each link accepts hits once it has
   loaded them, within 1 us of the release. Stored hits, tracks in flight and
   all ``clk_core`` registers are unaffected.

``rst_reg_n``
   Clears the ``clk_reg`` side of the register port. ``reg_ack`` is low during
   the reset. A request that has already reached ``clk_core`` is completed
   there (a write takes effect), and its acknowledge is discarded. After the
   release the port accepts a new request once ``reg_req`` has been seen low,
   within eight ``clk_reg`` cycles. Nothing else is affected.

All three resets together clear the whole block. A request or seed presented
in the first cycle after a reset ends waits for ``reg_ack`` or
``seed_ready`` as usual.

Scan
----

``scan_mode`` and ``scan_en`` are static: both 0 in functional mode, both 1 in
shift mode. In shift mode ``scan_clk`` clocks every flop and each chain shifts
from ``scan_in[n]`` to ``scan_out[n]``. Before scan insertion, shift mode runs
the functional logic on ``scan_clk``. In functional mode ``scan_out`` is
undefined: it is tied low in the RTL and shows the last flop of each chain
once the chains are stitched. Functional behaviour after shift mode
starts from a reset of all three domains, and the SRAMs must be loaded again.

Register port handshake
-----------------------

``pid_regs`` has a ``clk_reg`` side and a ``clk_core`` side. At the edge at
which the ``clk_reg`` side accepts ``reg_req``, it loads ``reg_write``,
``reg_addr`` and ``reg_wdata`` into holding registers and raises an internal
request level. The ``clk_core`` side sees the request through a two-flop
synchronizer, copies the held fields into its own registers and performs the
access. It answers with two levels through a second synchronizer. Busy is
high from the copy until the request is seen low again, and done is high from
the end of the access until that same point. The read data register in
``clk_core`` changes only at the end of an access, so it is stable while done
is high.

When done is seen, the ``clk_reg`` side loads ``reg_rdata``, raises
``reg_ack`` and drops the internal request. ``reg_ack`` falls at the first
edge at which ``reg_req`` is seen low. A new request is accepted only when
busy and done are both seen low, so the two sides never hold more than one
access between them.

In ``clk_core`` an access runs these steps:

1. The held fields are copied. The clock request of the region that owns the
   address is raised, and so is ``hold_admission`` for an access that needs
   an idle pipeline.
2. Two cycles pass, so that the region's clock runs before any strobe.
3. An access that needs an idle pipeline waits for ``pipeline_idle``. A CUT
   write waits until ``cut_busy`` of its link is low.
4. A register write gives a one-cycle ``bus_write``, and a register read
   samples the OR of the units' read data. An access to Wk, or a read of H,
   holds ``ram_request`` until ``ram_done``. A write to H only waits for the
   pipeline.
5. A CUT write then waits until ``cut_busy`` is low again, that is until the
   link has loaded the new settings.
6. Done is raised and the clock request falls. ``hold_admission`` falls
   only when the request is seen low, which is after ``reg_ack`` has risen,
   so no track is admitted between the access and its acknowledge.

The acknowledge time is counted in ``clk_reg`` edges after the edge that
accepts the request, at the nominal clocks (13.333 ns, 20 ns and 50 ns) and
with no wait for the pipeline. The first column was measured with the
testbench. Each synchronizer can add one edge of its own clock when its
input changes close to a sampling edge. The latest edge counts that edge at
every synchronizer on the path: the request and done synchronizers of every
access, and for a CUT write also the settings toggle into ``clk_hit`` and its
acknowledge back into ``clk_core``. It follows from the cycle counts of the
steps above: the done level rises 5 ``clk_core`` cycles after the first
``clk_core`` edge that samples the request for a register access, 9 for Wk,
10 for a read of H. For a CUT write the settings toggle changes 6 cycles
after that edge, and the done level rises at the third ``clk_core`` edge after
the third ``clk_hit`` edge after the toggle. A write to H, once the pipeline
is idle, takes the steps of a register access.

=============================== ================ ==================
access                          measured         latest
=============================== ================ ==================
register access                 edge 4           edge 5
Wk read or write                edge 5           edge 6
H read                          edge 5           edge 7
CUT write, link idle            edge 6           edge 8
=============================== ================ ==================

An access that waits for the pipeline adds that wait. The wait ends when every
track admitted before ``hold_admission`` has left the dense stage, which can
be the rest of one window, one more window from the seed register and one
dense pass. At 24 columns this is about 200 ``clk_core`` cycles, so the worst
case is about 60 ``clk_reg`` cycles. The longest acknowledge seen in the
testbench runs was 54 ``clk_reg`` cycles, for a weight write during sustained
traffic. A CUT write also waits while its link is in reset or still loading
earlier settings.

Handshake under reset
~~~~~~~~~~~~~~~~~~~~~

The holding registers and the read data register have no reset. A reset of
one side therefore never changes data that the other side is sampling.

With ``rst_reg_n`` alone, the ``clk_reg`` side drops the internal request and
``reg_ack`` at once. A ``clk_core`` side that has already copied the fields
completes the access, so a write takes effect, and then drops busy and done.
The acknowledge is lost. The busy and done synchronizer has no reset, so after
the release the ``clk_reg`` side still sees that an access is being finished,
and a new request waits for it. A request is accepted only after ``reg_req``
has been seen low at one edge since the reset was asserted, during the reset
or after it. A request raised in the first cycle after the release is
therefore served as usual, and a request held high through the reset is not
taken again.

With ``rst_core_n`` alone, ``core_quiesce`` rises one cycle before
``core_rst_n`` falls, and the ``clk_core`` side neither accepts nor completes
an access while ``core_quiesce`` is high. The reset then clears busy and done,
and no acknowledge is given while it lasts. The ``clk_reg`` side keeps its
request up, and after the release the access is performed again from the
start, so a write that the reset cut off is written again. If an acknowledge
was already on its way when the reset began, the ``clk_reg`` side either sees
it, and the access counts as done, or misses it, and the access is repeated.
