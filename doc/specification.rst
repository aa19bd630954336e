rich_pid specification
======================

``rich_pid`` is the particle-ID classifier of one detector quadrant of the RICH
trigger chip. It receives photon hits on two links, keeps them in a
time-bucketed ring buffer, and for each track seed reads the hits of the seed's
time window. Each hit is binned by squared radius from the predicted ring centre
and by time residual. The bin selects a 32-channel INT8 weight vector that is
added into 32 accumulators, which forms a first layer shared over azimuth and
summed around the ring. Two INT8 dense layers then score four hypotheses
(e, pi, K, p), and the result port returns the four scores with the best one.

The block is built in sky130hd (``sky130_fd_sc_hd``) with nine
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros, at a 75 MHz core clock, and is
implemented flat as one level. The port list, register map, protocols and reset
behaviour are in :doc:`interface`. Physical and clocking details are in
:doc:`floorplan` and :doc:`clocking`.

Status
------

The RTL is frozen at commit ``af61b71``, and the outline is fixed with it.
The die is 3,041.06 x 2,537.76 um (7,717,480 um2) and the core
3,018.98 x 2,516.00 um, at 42% utilization (:doc:`floorplan`). Any later
change to the RTL is made as an ECO.

Size
----

The requirements estimated about 37,000 cells. ``DENSE_COLUMNS`` is 20, the
allowed value nearest that estimate, and the planned size is corrected to
the measured count at that value: 98,400 logic cells with the project's
arithmetic mapping (``runs/synthesis.rst``). Nothing is padded or cut to
reach either figure. Every allowed value gives 98,000 to 111,000 logic
cells, since synthesis for speed splits adders and multipliers into small
cells.

Names
-----

============================ ==============================================
item                         name
============================ ==============================================
level and top module         ``rich_pid``
clocks                       ``clk_core``, ``clk_hit``, ``clk_reg``, ``scan_clk``
modes                        ``func``, ``shift``
corners                      ``ss_100C_1v60`` (setup, hold), ``ff_n40C_1v95``
                             (hold), ``tt_025C_1v80`` (power, IR drop)
size parameter               ``DENSE_COLUMNS``, a multiple of 4 from 20 to 32
bench figures                ``FIGURE track_interval_cycles N``,
                             ``FIGURE latency_cycles N``
============================ ==============================================

Units
-----

=================== ================== =========== =============================================
unit                module             clock       function
=================== ================== =========== =============================================
hit ingest (x2)     ``pid_ingest``     clk_hit,    input register, time-window cut, overflow
                                       clk_core    counter, 16-entry asynchronous FIFO
merge and hit store ``pid_hit_store``  clk_core    merge, rings in H, bucket tables, bucket
                                                   ageing, track admission and scheduler,
                                                   window reader
binner              ``pid_binner``     clk_core    squared radius, time residual, bin index
gather              ``pid_gather``     clk_core    weight bank W0 to W7, capture registers,
                                                   32 accumulators
dense scoring       ``pid_dense``      clk_core    requantizer, activation and hidden
                                                   registers, MAC array, dense sequencer
output              ``pid_output``     clk_core    score requantization, argmax, result FIFO
register port       ``pid_regs``       clk_reg,    handshake into clk_core, address decode,
                                       clk_core    status registers, access arbitration
clocks and resets   ``pid_clocks``     all         clock muxes, regional gates and enables,
                                                   reset synchronizers
=================== ================== =========== =============================================

Wrappers: ``pid_sram_512x32`` (the SRAM macro), ``pid_clock_gate``
(``sky130_fd_sc_hd__sdlclkp_4``), ``pid_clock_mux``
(``sky130_fd_sc_hd__mux2_8``), ``pid_sync`` (two-flop synchronizer) and
``pid_reset_sync`` (asynchronous assertion, synchronous release).

Instance names are fixed, since the flow scripts and constraints find objects
through them:

================================== ===========================================
instance                           contents
================================== ===========================================
``u_ingest0``, ``u_ingest1``       ``pid_ingest`` of link 0 and link 1
``u_hit_store``                    ``pid_hit_store``, with H as ``u_ram``
``u_binner``                       ``pid_binner``
``u_gather``                       ``pid_gather``, with W0 to W7 as
                                   ``u_weight0`` to ``u_weight7``
``u_dense``                        ``pid_dense``
``u_output``                       ``pid_output``
``u_regs``                         ``pid_regs``
``u_clocks``                       ``pid_clocks``: ``u_core_mux``,
                                   ``u_hit_mux``, ``u_reg_mux``,
                                   ``u_gate_ingest``, ``u_gate_gather``,
                                   ``u_gate_dense``, ``u_gate_output``,
                                   ``u_core_reset``, ``u_hit_reset``,
                                   ``u_reg_reset``
================================== ===========================================

Inside each wrapper the kit cell or macro is ``u_cell`` (clock gate and clock
mux) or ``u_macro`` (SRAM).

Word formats
------------

============ ================================================================
word         fields, most significant first
============ ================================================================
hit (32)     flags[31:28], time[27:16], y[15:8], x[7:0]
seed (48)    momentum[47:40], time[39:28], centre y[27:18], centre x[17:8],
             track[7:0]
result (48)  status[47:42], best[41:40], score p[39:32], score K[31:24],
             score pi[23:16], score e[15:8], track[7:0]
============ ================================================================

Pixel coordinates ``x`` and ``y`` are unsigned pixels. The seed's centre is
unsigned 8.2 fixed point (quarter pixels). Times are 12-bit counts of the hit
time tick, which is one 20 ns period of ``clk_hit``. The time wraps every 4,096
ticks (81.92 us). ``best`` is 0 for e, 1 for pi, 2 for K and 3 for p. Scores
are signed INT8.

=========== ============================================================
status bit  meaning
=========== ============================================================
0           empty: no hit was read for the window
1           no hit kept: every read hit was dropped, or the window was empty
2           truncated: the window held more than 64 hits, and the first 64
            in reading order were used
3           stale: a hit of the window was overwritten in its ring before it
            was read, or the window reached back beyond the ring
4           score clamp: at least one score lay outside -128 to 127 before
            clamping
5           hidden clamp: at least one layer-1 output lay above 127 before
            clamping
=========== ============================================================

Hit ingest
----------

Each link has its own ``pid_ingest``. A hit is taken from ``hitN_data`` in
every ``clk_hit`` cycle where ``hitN_valid`` is high. The links have no
back-pressure.

The time-window cut keeps a hit when its phase ``time[4:0]`` lies in
``[phase_lo, phase_hi]`` (inclusive, unsigned) and ``flags & flag_mask`` is
zero. Both come from the link's CUT register. A hit that fails the cut is
discarded silently.

A kept hit is written into a 16-entry asynchronous FIFO with Gray-coded
pointers. A kept hit that finds the FIFO full is lost and counts in the
link's overflow counter, which is 16 bits wide and saturates at 65,535.

The FIFO storage is written through one clock gate per entry, since the
``clk_hit`` domain has no regional gate.

A link delivers its hits in time order. A hit that arrives out of order is
stored, but may start its bucket again (see `Bucket tables`_).

Merge and rings
---------------

The merge takes at most one hit per ``clk_core`` cycle from the two FIFOs, in
round-robin order when both hold hits (the link that was not served last goes
first). A hit of link ``l`` is written on port 0 of H at address
``{l, wp_l[7:0]}``, where ``wp_l`` is the link's 12-bit write count, which then
increases by one. Each link thus has a 256-entry ring in its own half of H.

With both links at the full 50 MHz the input rate (100 Mhit/s) is above the
merge rate (75 Mhit/s), and the FIFOs overflow. At rates below 75 Mhit/s in
total nothing is lost.

Bucket tables
-------------

Each link has a 64-entry bucket table, indexed by the bucket ``time[11:6]``
(64 ticks, 1.28 us). Each entry holds a valid bit, a 2-bit age, ``start`` (the
write count of the bucket's first hit) and ``end`` (the write count after its
last hit).

When a hit of bucket ``b`` is written with write count ``w``:

- if ``b`` equals the bucket of the link's previous written hit and entry
  ``b`` is valid, ``end`` becomes ``w + 1`` and the age is cleared;
- otherwise entry ``b`` becomes valid with ``start = w``, ``end = w + 1`` and
  age 0.

An always-on counter in ``clk_core`` produces an age tick every 1,024 cycles.
At each tick every valid entry's age increases by one, and an entry whose age
reaches 3 is made invalid. An entry is therefore kept for at least 2,048 and
less than 3,072 ``clk_core`` cycles (27.3 to 41.0 us) after its last hit,
whether or not other hits arrive. This is well under one 4,096-tick turn of
the hit time (81.92 us), so a bucket entry is never taken for a bucket of the
next turn after a quiet period. Seeds arrive a few microseconds after their
photons, so no live entry is aged out.

Track admission
---------------

A seed is accepted in a cycle where ``seed_valid`` and ``seed_ready`` are both
high. ``seed_ready`` is registered and is high when all of the following
hold:

- ``clk_core`` logic is out of reset;
- the seed register is free;
- fewer than four tracks are admitted and not yet taken from the result FIFO
  (credits);
- no register access that needs an idle pipeline is waiting
  (see :doc:`interface`).

The configuration in force for a track is the one at the cycle of its
acceptance.

Window lookup
-------------

The seed's bucket is ``bs = seed time[11:6]``. The window is the buckets
``bs - before`` to ``bs + after`` (modulo 64), in that order, with
``before`` and ``after`` from the WINDOW register.

The lookup is made in the two cycles after the seed is accepted. Hits
written later are not read for that track, even while its seed still waits
for the reader.

For each link the lookup finds the first and the last valid entry of the
window, in window order. If none is valid the link contributes no hit.
Otherwise the link's range starts at the first entry's ``start`` and ends at
the last entry's ``end``, and holds ``n_l = (end - start) mod 4096`` hits.

If out-of-order hits leave the last entry's end before the first entry's
start, the range wraps, counts as more than 64 hits, and the truncation rule
below applies.

Hits are read in this order: link 0's range from its start, then link 1's
range from its start. At most 64 hits are read. If ``n_0 + n_1`` exceeds 64,
link 0 gives ``min(n_0, 64)`` and link 1 the rest, and the truncated flag is
set.

The stale flag is set when, for a link with ``n_l > 0``, its write count at the
end of that link's reads (or at the lookup, if the link gives no read because
of truncation) is more than 256 past the range's start, that is
``(wp_l - start) mod 4096 > 256``. Any overwritten entry of the range is
then flagged. The flag can also be set for a range whose overwritten entries
were all read in time.

Track scheduler
---------------

The reader issues one read slot per cycle on port 1 of H. A track with ``L``
hits to read (0 to 64) has ``S = max(L, 1)`` slots: its hits, or one empty
slot for an empty window. The last slot carries the track's end marker, so the
hand-over of a track falls at its last slot.

A track's first slot is issued no earlier than the cycle after the previous
track's last slot, and no earlier than ``H_prev + D - S + 1``, where ``H_prev``
is the cycle of the previous track's last slot and ``D`` is the dense
occupancy (see `Dense schedule`_). Successive hand-overs are thus at least
``D`` cycles apart, and a short track never overwrites the activation register
of the track in dense scoring. A lone track issues its first slot three
cycles after the edge that accepts its seed. A track accepted before the
previous track's last slot, or fewer than ``D - 3`` cycles after it, issues
its first slot four cycles after that edge instead. The two bounds above still
apply. Back-to-back tracks of 64 hits never wait, since ``D`` is at most 64.
No unit stalls inside a track.

The reader does not issue slots while a register read of H holds port 1.

Binner
------

Every slot passes the binner with a keep flag. For a hit with pixel ``x``,
``y`` and time ``t``, and the seed's centre ``cx``, ``cy`` (8.2) and time
``ts``:

- ``dx = 4*x - cx`` and ``dy = 4*y - cy``, signed (11 bits);
- ``r2 = dx*dx + dy*dy``, unsigned 21 bits, in sixteenths of a pixel squared;
- ``dt = (t - ts) mod 4096``, taken as a signed 12-bit value (-2048 to 2047).

The radius bounds ``R0`` to ``R32`` (21 bits, unsigned) and the time bounds
``T0`` to ``T8`` (12 bits, signed) come from the bound registers. The hit is
kept when ``R0 <= r2 < R32`` and ``T0 <= dt < T8``. Then:

- ``rbin`` is the number of ``k`` in 1 to 31 with ``r2 >= Rk`` (0 to 31);
- ``tbin`` is the number of ``k`` in 1 to 7 with ``dt >= Tk`` (0 to 7);
- the index is ``i = 8*rbin + tbin`` (0 to 255).

Software loads bounds that do not decrease, and with increasing bounds this
gives 32 by 8 closed bins. The counting rule defines the index in every
case. A hit below the first
bound or at or above the last is dropped. The empty slot of an empty window is
never kept.

Gather and accumulation
-----------------------

Weight SRAM ``Wk`` (k = 0 to 7) holds the first-layer weights in its lower
half: address ``i`` holds the INT8 weights of channels ``4k`` to ``4k+3``,
channel ``4k+j`` in bits ``[8j+7:8j]``.

For each slot all eight macros are read on port 0 at address ``{0, i}``. The
read data is captured at each macro, and 32 accumulators of 16 bits add the
32 weights. A dropped slot adds zero. The first slot of a track sets the
accumulators instead of adding. The sums wrap modulo 2^16 (64 hits of INT8
need 14 bits, so no wrap occurs in use).

At the end marker the 32 sums are handed to the dense stage. A track with no
kept hit, including an empty window, hands over 32 zero sums, and is then
scored from its momentum and the biases alone.

First requantization
--------------------

The activation vector ``a`` has 34 entries of 7 bits unsigned:

- ``a[c] = q(sum[c], scale0, shift0)`` for c = 0 to 31;
- ``a[32] = momentum[7:1]``;
- ``a[33] = 64``, the bias input.

with ``q(v, scale, shift) = min(127, floor(max(v, 0) * scale / 2^shift))``,
where ``scale`` is the 8-bit unsigned scale and ``shift`` the 5-bit shift of
the SCALE register of that layer.

Dense layers
------------

Layer 1 has 32 outputs over the 34 inputs (33 activations and the bias input):
``u[o] = sum over i of W1[o][i] * a[i]`` (i = 0 to 33) and
``h[o] = q(u[o], scale1, shift1)``. The hidden vector gets ``h[32] = 64``, the
bias input of layer 2.

Layer 2 has 4 outputs over 33 inputs: ``s[c] = sum over j of W2[c][j] * h[j]``
(j = 0 to 32).

Weights are signed INT8. A bias is thus an INT8 weight on the constant input
64, with a range of -8,192 to 8,128 in steps of 64. The sums are held in 24
bits. Their largest magnitude is 34 x 128 x 127 = 552,704, which needs 21
bits, so they never wrap.

Scores and best hypothesis
--------------------------

``score[c] = clamp(floor(s[c] * scale2 / 2^shift2), -128, 127)`` with the
8-bit unsigned ``scale2`` and 5-bit ``shift2`` of SCALE2. The best hypothesis
is the ``c`` with the largest ``s[c]``, and the lowest ``c`` among equal sums.

Dense schedule
--------------

The MAC array has four output lanes of ``Q = DENSE_COLUMNS / 4`` multipliers.
In each dense cycle one address is read on port 1 of all eight weight SRAMs,
giving 32 bytes. Byte ``b`` comes from macro ``W(b div 4)``, bits
``[8(b mod 4)+7 : 8(b mod 4)]``. Lane ``l`` (0 to 3) multiplier ``m``
(0 to Q-1) uses byte ``b = 8l + m``, so a lane reads only ``W(2l)`` and
``W(2l+1)``. Bytes with ``m >= Q`` are not used.

Layer 1 runs 8 groups ``g`` of 4 outputs (lane ``l`` computes output
``4g + l``), each over ``C1 = ceil(34 / Q)`` cycles. In cycle ``c`` of group
``g`` the address is ``256 + g*C1 + c`` and multiplier ``m`` of lane ``l``
holds ``W1[4g+l][cQ+m]`` for input ``i = cQ + m``. Inputs above 33 have zero
activation, and their weights are ignored.

Layer 2 runs once over ``C2 = ceil(33 / Q)`` cycles right behind layer 1,
lane ``l`` computing ``s[l]``. In cycle ``c`` the address is
``256 + 8*C1 + c`` and multiplier ``m`` holds ``W2[l][cQ+m]``. Inputs above
32 are zero.

The dense occupancy ``D = 8*C1 + C2`` is the number of port-1 reads of a
track:

============== ===== ===== ===== ===== ===========================
DENSE_COLUMNS  Q     C1    C2    D     dense words (256 to ...)
============== ===== ===== ===== ===== ===========================
20             5     7     7     63    256 to 318
24             6     6     6     54    256 to 309
28             7     5     5     45    256 to 300
32             8     5     5     45    256 to 300
============== ===== ===== ===== ===== ===========================

Every value fits the 64-cycle track period. The bias input takes one slot of
each layer-1 group and of layer 2. Layer 1 always has a free slot for it, and
layer 2 has one except at 32 columns, where the bias adds a fifth layer-2
cycle (45 cycles against 44 without it). The words above the dense words are free for
software.

Layer 2 of a track is issued after its own layer 1, so the last group's
pipeline drain is hidden under layer 2. At 32 columns layer-2 cycle 3 reads
``h[28]`` to ``h[31]`` in the cycle after they are written, with no spare
cycle. A track's layer-2 drain overlaps the
next track's layer 1. The hidden register of a track is read by layer 2
before the next track's first group completes.

Latency and throughput
----------------------

The latency of a track is counted in ``clk_core`` edges, from the edge that
accepts the seed to the edge that raises ``result_valid``. The budget holds
for a seed that the reader can take when its lookup ends. A seed accepted
while an earlier track is being read waits in the seed register, and that
wait adds to its latency. The budget at 64 window hits and 20 columns:

==================================================== ======
step                                                 cycles
==================================================== ======
seed register, window lookup, first read and capture 5 (6)
binner pipeline                                      5
remaining 63 hits                                    63
weight read, capture and accumulate to hand-over     3
requantize, layers 1 and 2 with drain (D + 4)        67
scores, argmax and result register                   2
total (requirement: 150)                             145 (146)
==================================================== ======

The first step takes 6 cycles for a track that issues its first slot one
cycle late (see `Track scheduler`_), so the total is 145 or 146 cycles at 20
columns: 145 for a lone track, 146 for tracks whose seeds are offered every
64 cycles, the track rate. At 24 columns the dense step takes 58 cycles and
the total is 136 or 137. The bench measures lone tracks only: 145 cycles at
20 columns (run ``workload``).

Back-to-back tracks of 64 window hits are accepted and scored one every 64
cycles, with one hit per cycle into the accumulators. The gather of track
``n+1`` overlaps the dense scoring of track ``n``.

Clock regions
-------------

The ``clk_core`` logic is split into four gated regions and an always-on
branch. Each enable is a register on the always-on branch with at most six
gates after it, raised from a token earlier in the pipeline at least one cycle
before the region's first needed edge, and dropped only after its last.

============ ==================== =============================================== ================================================
region       gate                 contents                                        enable raised by
============ ==================== =============================================== ================================================
ingest       ``u_gate_ingest``    FIFO read sides, merge, H and its read capture, FIFO not empty, a seed in the seed register or
                                  bucket tables, scheduler and reader, binner     in flight to the binner's end, a pending access
                                  with its bound registers, WINDOW and CUT        to H or to a register of the region, the age
                                  registers                                       tick
gather       ``u_gate_gather``    W0 to W7 (both ports), their capture registers, a slot issued by the reader or in flight, dense
                                  accumulators                                    weight reads in flight, a pending weight access
dense        ``u_gate_dense``     requantizer, activation and hidden registers,   a track's end marker issued by the reader, until
                                  MAC array, dense sequencer, SCALE0 and SCALE1   its layer 2 completes, a pending SCALE access
output       ``u_gate_output``    score requantization, argmax, result FIFO,      the last layer-2 issue of a track, until the
                                  SCALE2                                          FIFO is empty, a pending SCALE2 access
always-on    none                 enable registers, synchronizers, reset
                                  sequencing, seed register and admission,
                                  credits, age counter, register-port core side
============ ==================== =============================================== ================================================

At least 90% of the ``clk_core`` flops are behind a regional gate.

Scan
----

Every flop is a scan flop. Scan insertion after synthesis builds eight chains
(``scan_in[7:0]`` to ``scan_out[7:0]``), stitched by location within each
clock domain: chains 0 to 5 hold ``clk_core`` flops, chain 6 ``clk_hit`` and
chain 7 ``clk_reg``. No chain ends on a synchronizer's first stage. In the RTL
the scan ports exist and ``scan_out`` is tied low.

In shift mode (``scan_mode`` and ``scan_en`` high) each functional clock is
replaced by ``scan_clk`` through its clock mux, every clock gate is open, and
every reset synchronizer is bypassed. SRAM contents are lost in shift mode,
and the weights must be loaded again afterwards.

Unit interfaces
---------------

Signals between units are named from the point of view of the unit that
drives them. Clocks and resets come from ``pid_clocks``:

==================== =========================================================
signal               meaning
==================== =========================================================
``core_clk``         always-on ``clk_core`` branch (after the scan mux)
``ingest_clk``       gated clock of the ingest region, and likewise
                     ``gather_clk``, ``dense_clk``, ``output_clk``
``hit_clk``          ``clk_hit`` after its scan mux
``reg_clk``          ``clk_reg`` after its scan mux
``core_rst_n``       ``clk_core`` reset, asserted and released synchronously to
                     ``core_clk``, used as the asynchronous reset of every
                     ``clk_core`` flop
``core_quiesce``     high from one cycle before ``core_rst_n`` falls until it
                     rises; forces every SRAM chip select inactive
``hit_rst_n``        ``clk_hit`` reset, asynchronous assertion, synchronous release
``reg_rst_n``        ``clk_reg`` reset, asynchronous assertion, synchronous release
==================== =========================================================

Each unit raises a clock request for a region as a combinational function of
``clk_core`` registers of any region or of the always-on branch. ``pid_clocks`` registers
each region's OR of requests on ``core_clk`` into the enable register. A
request that is high in the cycle before ``core_clk`` edge ``t`` opens the
region's clock from edge ``t+1`` on, so a token must be raised at least two
edges ahead of the first region edge that needs it. In shift mode every gate is
open.

The register bus runs from ``pid_regs`` in ``clk_core``:

==================== =========================================================
signal               meaning
==================== =========================================================
``bus_write``        one-cycle write strobe for a register of a unit
``bus_address``      13-bit address, stable for the whole access
``bus_wdata``        32-bit write data
``bus_rdata_*``      each unit's read data for ``bus_address``, combinational,
                     zero for addresses it does not own; ``pid_regs`` ORs them
``ram_request``      an SRAM access (H or Wk) granted to the owning unit,
                     held until ``ram_done``
``ram_write``        write, else read
``ram_done``         one-cycle strobe from the owning unit, with ``ram_rdata``
``hold_admission``   an access that needs an idle pipeline is waiting or in
                     progress, held until its acknowledge has been given
``pipeline_idle``    from ``pid_hit_store``: no admitted track is left in the
                     reader, binner, gather or dense stage, and ``seed_ready``
                     is low, so no seed can be accepted in the cycle of the
                     grant
``cut_busy[1:0]``    from each ``pid_ingest``: a CUT write is not yet loaded
==================== =========================================================

A bus write strobe reaches the owning unit's register in a cycle where its
region's clock runs: ``pid_regs`` raises the region's clock request for an
access two cycles before the strobe and holds it until the access ends.

The slot stream runs from ``pid_hit_store`` through ``pid_binner`` to
``pid_gather``, one slot per cycle at most:

==================== =========================================================
signal               meaning
==================== =========================================================
``slot_valid``       a slot in this cycle
``slot_first``       first slot of a track; the track's seed is valid with it
``slot_end``         last slot of a track; the hit store's status bits (empty,
                     truncated, stale) are valid with it
``slot_hit_valid``   the slot carries a hit (0 for the empty slot)
``slot_hit``         the hit word read from H (hit store to binner)
``slot_keep``        the hit is kept (binner to gather)
``slot_index``       the 8-bit bin index (binner to gather)
==================== =========================================================

The seed (track number, momentum) and the status travel with the stream so
that the gather can pass them on at the hand-over. ``pid_gather`` hands the 32
sums, the track number, the momentum and status bits 0 to 3 to ``pid_dense``
with a one-cycle ``handover`` strobe. ``pid_dense`` reads the weight bank's
port 1 through ``pid_gather`` (address out, captured data back), and gives
``pid_output`` the four layer-2 sums with track number and status bits 0 to 3
and 5, with a one-cycle ``scores_valid`` strobe. It pulses ``track_done``
together with ``scores_valid``. Its ``scores_pending`` is high from a track's
last layer-2 read until ``scores_valid`` and is the output region's early
token. The hit store's ``end_issued`` (an end slot leaving the reader) is the
dense region's early token, at least two cycles ahead of the hand-over.
``pid_output`` pulses ``result_taken`` at each result transfer.

Hit FIFO resets
---------------

Each ``pid_ingest`` runs a level handshake between its two sides, carried
through ``pid_sync`` in both directions. The ``clk_hit`` side sends a request
flag, and the ``clk_core`` side sends a reset flag and an acknowledge flag.
Each flag is a register bit, never a decoded state.

``hit_rst_n`` sets the request at once, and the ``clk_hit`` side stops taking
hits. The ``clk_core`` side sees the request, stops reading, clears its read
pointer and CUT request toggle, and raises the acknowledge. The ``clk_hit``
side then clears its write pointer, its CUT acknowledge toggle and, after its
own reset only, the overflow counter, and drops the request. The ``clk_core``
side drops the acknowledge and sends the CUT register again. The ``clk_hit``
side takes hits once it has loaded the settings.

``core_rst_n`` sets the reset flag, and the ``clk_core`` side is blocked while
it is in reset. The ``clk_hit`` side sees the flag, stops taking hits, marks
its CUT copy as not loaded and raises the request. The sequence then continues
as above once ``core_rst_n`` has been released. With both resets asserted
each side waits for the other, and the sequence runs after both releases, in
either order.

The write pointer, the overflow counter and the CUT acknowledge toggle have no
asynchronous reset. The read pointer and the CUT request toggle are the
exception to the rule that every ``clk_core`` register is cleared by
``core_rst_n``. These registers are sampled by the other side, so each is held
through its own reset and cleared by the handshake once the other side has
blocked. Every flag that changes together with a pointer is acted on only
after it has been seen in two successive cycles, so that every bit of the
pointer has passed its synchronizer first.

The time from a release to hits being accepted again is counted to the first
``clk_hit`` edge at which a hit on the link is taken into the FIFO. It is
given for the internal reset and for the reset pin, where the release
synchronizer adds two ``clk_hit`` cycles or three ``clk_core`` cycles.

============== ============== ===========
release        worst case     from pin
============== ============== ===========
``hit_rst_n``  227 ns         267 ns
``core_rst_n`` 287 ns         327 ns
both           287 ns         327 ns
============== ============== ===========

After a ``hit_rst_n`` release the ``clk_hit`` side needs four cycles (80 ns)
to see the acknowledge twice and drop the request. The ``clk_core`` side
needs five cycles (66.7 ns) to see the drop twice and send the CUT settings,
and the ``clk_hit`` side four cycles (80 ns) to load them. A ``core_rst_n``
release adds three ``clk_core`` cycles (40 ns) before the acknowledge is
raised, and the acknowledge takes five ``clk_hit`` cycles (100 ns) instead of
four because the ``clk_hit`` side is already out of reset. The far side of a
reset has blocked its own side within five cycles of its clock, well inside
the 400 ns minimum reset length, and every figure above is within the 1 us
that :doc:`interface` allows.
