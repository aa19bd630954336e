Design review
=============

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it. Each finding below shows a failing case,
the fix taken into :doc:`specification`, :doc:`interface` or
:doc:`clocking`, and the bench run or flow run that covers it. Bench runs are
named by their plusargs (``+test=NAME``) in ``tb/rich_pid_tb.sv``. The
column "status" gives the last result and the commit it was run at, or says
that it has not run yet. The bench results are from
``make test`` (``signoff run --only lock,design,bench,mutants,coverage``) on
a clean checkout of commit ``7e97b4d``.

First review
------------

==== =============================================== ======== =============================================== ============================ ===============
id   failing case                                    severity fix                                             covered by                   status
==== =============================================== ======== =============================================== ============================ ===============
R1   Buckets of 64 ticks, 64 window hits in four     serious  One ring and bucket table per link, each in its bench ``ring``, ``workload`` passed, 7e97b4d
     buckets: reading an extra bucket at each end             own half of H; windows of whole buckets; reads
     costs 96 cycles per track (170 cycles of                 equal window hits
     latency), or loses 16 hits under a 64-read cap
R2   A 64-hit track hands over at h, a 4-hit track   serious  The scheduler issues a track's first slot only  bench ``short``              passed, 7e97b4d
     at h + 4 overwrites the activations that                 when its hand-over falls at least D cycles
     layer 1 reads until h + 46                               after the previous one
R3   31 radius and 7 time thresholds leave open end  serious  33 radius and 9 time bounds, closed bins, hits  bench ``bounds``             passed, 7e97b4d
     bins: no hit is ever dropped                             outside dropped
R4   An empty window sends nothing: the credit never serious  Every read slot carries a keep flag, the last   bench ``empty``              passed, 7e97b4d
     returns, or old sums are scored again                    slot the end marker, and an empty window sends
                                                              one empty slot; status flags it
R5   An enable registered from the hand-over opens   serious  Each enable is raised from an upstream token    bench ``gates``,             passed, 7e97b4d
     the dense region one cycle late; a register              two edges ahead; the ingest enable covers       ``workload``
     read of H while idle never gets a clock                  register accesses
R6   A dense-weight write waiting only for a gather  serious  Weight, scale and table accesses wait for an    bench ``writes``             passed, 7e97b4d
     boundary lands while the previous track still            empty pipeline with admission held off, and
     reads the upper half                                     apply to tracks admitted after the acknowledge
R7   A clk_reg reset clears the core side of a port  serious  A reset blocks its own side at once; the far    bench ``resets_alone``,      passed, 7e97b4d
     0 write inside the macro's setup window                  side clears in its own clock after any started  ``resets_cross``
                                                              SRAM access
R8   Input clkbuf_8, mux2_4 and a root clkbuf_16     serious  Port buffer into one mux2_8 that drives the     gate arrival at every        met, final  
     reach the gates in 0.92 to 1.01 ns                       four gates directly: 0.61 to 0.70 ns derated    corner, first clock tree
R9   The south of the west strip is 3.1 mm from the  serious  1.25 to 1.5 mm trunk stages on double-width     insertion and skew of every  missed, closure
     pin (3.95 ns); a 2.4 to 3.0 ns band gives                met4, no sink beyond 3.0 mm, a band of 2.85 to  clk_core sink, first clock
     0.78 ns of skew with OCV                                 3.2 ns (0.35 ns, see :doc:`clocking`)           tree                         09522f6
R10  H with pins on both vertical edges needs        minor    West strip about 810 um, east about 610 um,     first floorplan and          met, dc20   
     803 um against a 740 um strip; 40 um halos fill          column gap 80 um, halos 10 um                   ``make check-floorplan``
     the 60 um column gap
R11  20 columns need ceil(1184/20) = 60 cycles, not  minor    Four lanes of DENSE_COLUMNS/4 multipliers with  schedule table of the model, passed, 7e97b4d
     61; eight lanes fit only 24 and 32                       layer 2 behind layer 1: 63, 54, 45 and 45       bench ``workload``
                                                              cycles at 20, 24, 28 and 32 columns             ``workload``
==== =============================================== ======== =============================================== ============================ ===============

R10 was checked by ``scripts/check_floorplan.tcl`` on the placed database of
``dc20`` at ``eb3fcc6``, whose floorplan was widened for routing: the west
strip is 850 um, the column gap 120 um in every row, each macro has at least
83 um of channel on its pin edges and no cell lies in a 10 um halo.

R8 and R9 were measured by ``scripts/clock_figures.tcl``. On the clock tree
of ``dc20`` at ``eb3fcc6`` with placement parasitics the gates are reached
in 0.624 ns at the slow corner, so R8 holds, and every ``clk_core`` sink lies
between 2.873 and 3.236 ns with a derated skew of 0.614 ns. With extracted
parasitics on the routed layout (fourth routed tree, ``6d45e29``) the
latest sink arrived at 3.785 ns: two taps fed through the narrow channels
beside the hit store and above W4 came 0.2 to 0.4 ns after the rest
(``runs/routing_dc20.rst``). On the final layout "final 95561f4", whose
ECO stage chose every tap's delay cell again on the extracted routes, the
gates are reached in 0.608 ns (late) at the slow corner, so R8 holds, and
the ``clk_core`` sinks lie between 3.031 and 3.657 ns (0.626 ns of skew,
0.908 ns derated), so R9 is still missed: the latest taps have no delay
cell left to take out (``runs/signoff_clean.rst``). On "trial c0263d8", whose
last ECO round chose the tap delays again on parasitics extracted after the
antenna rounds, the sinks lie between 3.034 and 3.412 ns (0.378 ns of skew),
so the nominal insertion and skew are met, but with the derates the
insertion is 3.583 ns and the skew 0.648 ns, and R9 is still missed. Its
latest taps are fed by trunk runs that global routing put partly on met1
and met2 (``runs/clock_layers.rst``). On "pilot 4029c83", the closure
flow's own layout, the sinks lie between 3.026 and 3.432 ns except 102
port-0 capture registers of W0 to W2, which arrive at up to 4.341 ns
(4.558 ns derated): the trunk net into their tap runs 1.8 mm on met1 and
met2 and took an antenna diode after the last balancing
(``runs/closure.rst``). R9 is missed there by more than on the trial. The tree differs from the plan: its
trunk is built of ``clkinv_16`` stages at default width on met3 and met4,
because a ``clkbuf_16`` stage took twice the delay at the slow corner and
double-width trunks did not route in the column gap below the root
(``runs/cts1.rst`` to ``runs/cts3.rst``, ``doc/clock_tree.rst``). On the clean run "closure 09522f6" (the flow of ``99dc1fe``,
whose antenna rounds keep the trunks on met3 and met4) the sinks lie
between 3.143 and 3.582 ns (0.440 ns of skew; 3.761 ns of late insertion
and 0.723 ns of derated skew), so R9 is still missed: the last ECO stage
balances every tap to 3.724 ns (derated estimate), the fastest that
``tap_gather_8`` reaches (``runs/closure.rst``).

The R9 fix was checked once more while the clocking was written down. With
the derates counted on the unshared 2.2 to 2.55 ns of each path, a 0.4 ns
band gives 0.64 ns of skew, so the band was narrowed to 0.35 ns.

Second review
-------------

A second set of cases was worked through the plan after the first fixes. Each
of them held for the plan and is fixed in the specification.

==== =============================================== ======== =============================================== ============================ ===============
id   failing case                                    severity fix                                             covered by                   status
==== =============================================== ======== =============================================== ============================ ===============
R12  After a quiet gap of a full 4,096-tick turn on  serious  An always-on age tick every 1,024 cycles; a     bench ``stale``              passed, 7e97b4d
     one link, a seed of the same time reads that             bucket entry is invalid 2,048 to 3,072 cycles
     link's old hits as current, since ring pointer           after its last hit
     and hit time advance only with hits
R13  An asynchronous clk_core reset clears SRAM      serious  clk_core reset synchronized on both edges;      bench ``resets_alone``       met, pilot 4029c83
     address flops while chip select and write                ``core_quiesce`` stops SRAM accesses a cycle    (read-back); recovery and
     enable are still active: a second word is                before the rest clears; gate enables reset      removal timing of the
     written                                                  synchronously                                   reset flops
R14  rst_hit_n clears the FIFO write pointer at      serious  The write pointer and toggles are held until    bench ``resets_cross``       passed, 7e97b4d
     once; the core side sees the pointer move                the core side confirms that it has blocked
     before it learns of the reset and reads an               the crossing
     old entry as a new hit
R15  With 21 hits arriving on link 1 while link 0's  serious  The stale flag also compares each link's write  bench ``stale``              passed, 7e97b4d
     32 window hits are read, ten of link 1's window          count with its range start after the link's
     hits are overwritten before they are read,               last read
     without a stale flag
R16  After one domain's reset the clk_hit cut copy   serious  clk_core sends the CUT settings again after     bench ``stale``              passed, 7e97b4d
     and the CUT register differ until software               either reset, and the link accepts hits only
     writes it again                                          once they are loaded
R17  An empty window after a 40-hit track hands the  serious  An empty track hands over zero sums, so it is   bench ``empty``              passed, 7e97b4d
     40-hit sums to the dense stage                           scored from momentum and biases alone
==== =============================================== ======== =============================================== ============================ ===============

RTL simulation clears all flops in one instant and has no synchronizer jitter,
so the bench alone cannot show R13 and R14. Their structure is held by the
crossings check of the sign-off (no asynchronous reset reaches a register of
another domain), which passed with ten entries on the placed netlist of run
``dc20`` (``runs/logic_dc20.rst``). Their timing rests on the recovery and
removal checks. On "trial c0263d8" sign-off reads, as the worst of its
reports, recovery +3.608 ns at ss and removal +0.226 ns at ff in ``func``,
and recovery +1.351 ns at ss in ``shift``. On "pilot 4029c83" its slack
group reads recovery +3.794 ns at ss and removal +0.100 ns at ff in
``func``, and recovery +1.552 ns at ss in ``shift``. On the clean run
"closure 09522f6" its reports read recovery +3.704 ns at ss and removal
+0.096 ns at ff in ``func``; the ``shift`` reports print no recovery path
among their worst paths. In ``shift`` the reset pins reach every
flop through the bypass under the 10 ns bound and removal is not timed
(``set_false_path -hold`` from the reset pins, :doc:`constraints`).

Review of the first full pass
-----------------------------

The first full pass ("final 95561f4", ``runs/signoff_clean.rst``) was read
as a whole, from the committed files and records, before the closure work.
Each finding below names the run or record that answers it
(``runs/closure.rst``). "trial c0263d8" is the layout of that record: the
routed database of the first full pass, then both ECO stages of the closure
flow. "pilot 4029c83" is the closure flow's own layout, from synthesis on,
in the same record (section "Closure flow to the final layout").
"closure dbae00c" is the next clean run, stopped in its last ECO stage, and
"pilot 99dc1fe" that run's ``5_3_eco`` database taken to a final layout by
the flow of ``99dc1fe`` (sections "Clean run" and "Pilot"). "closure
09522f6" is the clean run of that flow in one piece, and "pilot f58774c"
the same ``5_3_eco`` database taken through a later flow (sections of the
same names). "pilot ac338bb" is the clean run at ``e035752``, which
stopped in the last antenna round of its last ECO stage, taken on from
there to a final layout (section "Clean run closure e035752 and pilot
ac338bb"). "closure cc29778" is the clean run of ``cc29778`` in one piece,
and "pilot ed8c0c5" that run's ``4_2_cts_repair`` database taken through
the trunk reroute of global routing and detailed routing (sections of the
same names). "pilot ffa31bb" is the merged flow of ``ffa31bb`` from the
``5_2`` database of "pilot 3972979" to a final layout, and "pilot 81d8361"
the flow of ``81d8361`` from its ``5_3_eco`` database (sections of the same
names). Release 1.0 is the layout of "closure 09522f6".

==== ======================================== ======== ======================================== =========================== ==============================
id   failing case                             severity fix                                      covered by                  status
==== ======================================== ======== ======================================== =========================== ==============================
F1   Shift mode is never timed or repaired by serious  5_4_eco_final repairs hold under the     signoff slack in shift at   met on release 1.0 (closure
     the flow: shift hold fails at tt and ff           shift SDC at ss, tt and ff with 0.1 ns   ss, tt and ff               09522f6, worst hold +0.045 ns
     on scan_in[0] into u_regs/bus_wdata[16],          of margin, after its clock steps                                     at ff); on pilot ffa31bb the
     a clk_core register, and the pending row          (flow/eco_taps.tcl) and before its                                   last stage's taps, chosen
     blamed the clk_reg tree                           functional repair, once the scan clock                               after its shift repair, moved
                                                       delays are in (a stage after the tree                                clk_core 0.16 ns later and
                                                       put 8.4 ns on a FIFO crossing and was                                shift hold failed by 0.075 ns
                                                       removed); both SDCs are in every stage                               at ff; from 903fb01 the taps
                                                       stamp                                                                run first, and with 0.1 ns of
                                                                                                                            margin (81d8361) pilot 81d8361
                                                                                                                            meets hold in both modes at
                                                                                                                            every corner (+0.039 ns,
                                                                                                                            shift, ff)
                                                                                                                            on closure 4f80f92 (resumed at
                                                                                                                            7305419, trims before the
                                                                                                                            shift repair) hold met in both
                                                                                                                            modes at every corner, worst
                                                                                                                            +0.086 ns (record)
F2   Antenna diodes go in after the last      serious  5_4_eco_final repairs slew, capacitance, signoff electrical and      open: on closure 09522f6 no
     design and timing repair: the worst slew          setup and hold on parasitics extracted   antenna                     slew miss, trunks on met3 and
     at ss (3.074 ns) is on a scan net with            after the antenna rounds, and chooses                                met4 with their diodes; 2
     44 diodes behind a buffer 1.8 mm away,            the tap delays on the same parasitics;                               antenna nets at a delay cell's
     and clock nets got diodes                         from dbae00c each antenna round routes                               small input and 8 read data
                                                       the clock trunk nets that left met3 and                              pins over their capacitance
                                                       met4 again on those layers alone, with                               limit remain; on pilot f58774c
                                                       their diodes (flow/clock_layers.tcl);                                (c80b0e6 steps) 0 antenna nets
                                                       from c80b0e6 a tap delay cell is not                                 and 8 W1 pins; on pilot
                                                       chosen where its input gate would break                              ac338bb (read buffer rows,
                                                       the side-area rule, SRAM nets with a                                 e035752) 0 antenna nets; on
                                                       detour are routed again, and the last                                closure cc29778 (clean run of
                                                       ECO stage has two antenna rounds; from                               cc29778) 1 antenna net at a
                                                       3972979 slew and capacitance are                                     tap delay cell that the last
                                                       repaired on global-route parasitics in                               ECO stage added, and 124 slew
                                                       5_1, and from 951b707 the stage                                      and 35 capacitance pins over
                                                       5_5_eco_electrical buffers at its driver                             at ss on nets that cross a
                                                       every net left over a limit after the                                macro or the band above W4
                                                       antenna rounds                                                       (runs/closure.rst); on pilot
                                                                                                                            ffa31bb (global-route repair,
                                                                                                                            3972979) 0 antenna nets, 47
                                                                                                                            slew and 2 capacitance pins at
                                                                                                                            ss; the electrical stage 5_5
                                                                                                                            (951b707) leaves one net on
                                                                                                                            pilot 81d8361 (34 pins, 1.560
                                                                                                                            ns against 1.5 ns), with 0
                                                                                                                            antenna nets
                                                                                                                            on closure 4f80f92 the
                                                                                                                            repeater round (7305419) took
                                                                                                                            the 33 diodes off that net and
                                                                                                                            put a buffer halfway along it;
                                                                                                                            signoff electrical and antenna
                                                                                                                            pass (1 diode given back)
F3   The SRAM timing basis is kind: inputs    serious  Inputs held to 0.5 ns through the        scripts/sram_estimate.tcl,  open: on closure 09522f6 2
     held to 1.5 ns against the view's 0.5             run-time view, written out on every      make check-floorplan        SRAM inputs over 0.5 ns (59 on
     ns, no derate on the macro's checks,              input but the clocks from dbae00c; setup                             pilot 4029c83), W1 dout0 up to
     port-1 capture registers far from their           checks derated by 10%; the capture cells                             59.88 fF (no row within reach
     macros (W1 dout0 36 fF)                           of both ports placed in front of their                               of W1's port-0 pins), tightest
                                                       pins by script; from aa86798 read buffer                             read capture estimate +2.131
                                                       rows in front of the pins that the                                   ns at ss; with the read buffer
                                                       clk_core reach leaves uncovered carry                                rows no W1 pin over its limit
                                                       each such pin's first capture cell                                   on pilot ac338bb (W2 dout0[6]
                                                       (flow/macros.tcl, flow/global_place.tcl)                             33.38 fF at tt); W3 dout0[15]
                                                                                                                            within its limit on pilot
                                                                                                                            f58774c; on closure cc29778 0
                                                                                                                            SRAM inputs over 0.5 ns (worst
                                                                                                                            0.385 ns)
                                                                                                                            on closure 4f80f92 0 SRAM
                                                                                                                            inputs over 0.5 ns (worst
                                                                                                                            0.404 ns), tightest read
                                                                                                                            capture estimate +4.185 ns at
                                                                                                                            ss, signoff electrical passes
F4   The routed layout loses about 1.3 ns of  serious  Wire and layer RC fitted to extraction   runs/estimates.rst,         open: no overflow (f87151d);
     setup against placement, which the ECO            for every estimate (flow/wire_rc.tcl);   runs/clock_layers.rst       on closure dbae00c setup at ss
     wins back with moves that damage slew             global-route reductions that leave no                                -1.155 ns before the first ECO
     and antennas                                      overflow (flow/route_layers.tcl); clock                              against -0.314 ns after the
                                                       trunk nets with met1 or met2 guides                                  tree; sign-off setup +0.075 ns
                                                       routed again on met3 and met4 in 5_1                                 on closure 09522f6; on closure
                                                       (ed8c0c5); design repair on global-route                             cc29778 the late taps were
                                                       parasitics (3972979)                                                 traced to trunk runs on met1
                                                                                                                            and met2 or detoured, put
                                                                                                                            there by global routing and
                                                                                                                            its antenna repair; pilot
                                                                                                                            ed8c0c5 reroutes them in
                                                                                                                            global routing (ECO target
                                                                                                                            3.926 to 3.738 ns); setup
                                                                                                                            -0.159 ns at sign-off on
                                                                                                                            closure cc29778, on a read
                                                                                                                            data net along the band above
                                                                                                                            W4; the design repair on
                                                                                                                            global-route parasitics
                                                                                                                            (3972979, merged in 16e1556)
                                                                                                                            took setup before any ECO from
                                                                                                                            -7.179 to -1.089 ns, and
                                                                                                                            sign-off setup is +0.092 ns on
                                                                                                                            pilot 81d8361
                                                                                                                            sign-off setup +0.070 ns on
                                                                                                                            closure 4f80f92
F5   Pending rows and README claims do not    minor    One row per failing key of the own       signoff/pending, README     met, this commit
     match the records: nominal against                scripts, with the script's figure and a
     derated clock figures, row keys unlike            cause that a record shows; README
     the script's, a capacitance figure in no          figures name their run
     record, a cause that was not traced
F6   Hold at ff is +0.002 ns and clock        minor    Stages shown to repeat byte for byte at  runs/determinism.rst        met, 2d34d10; the clean run
     arrivals move by about 50 ps between              12 and 1 threads; the kit, the SDC                                   closure 09522f6 repeated every
     runs                                              helper and the tool version joined the                               figure of pilot 99dc1fe
                                                       stamps; the 50 ps came from ECO script                               (runs/determinism.rst,
                                                       changes                                                              runs/closure.rst)
==== ======================================== ======== ======================================== =========================== ==============================

