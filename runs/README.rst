Runs
====

Each row is one flow run. WNS and TNS are setup figures at ``ss_100C_1v60``
with the ``func`` constraints and 5% derates on placement parasitics, with
ideal clocks before the clock tree and propagated clocks after it. Hold is
the worst hold slack at ``ff_n40C_1v95`` after the tree, and is not timed
before it. In the global route row of ``dc20`` at ``eb3fcc6``, WNS and TNS
are taken on global-route parasitics, and hold was timed only at
``ss_100C_1v60`` (see its record). A record of each run that decided
something is linked in the last column.

======= =========== ================== ========= ========= ======== ============= ====== ================= ===============================
run     commit      stage reached      WNS (ns)  TNS (ns)  hold     overflow      DRC    cell area (um2)   record
======= =========== ================== ========= ========= ======== ============= ====== ================= ===============================
dc20,   before      detailed placement -3.940    -66.257   not run  not measured  no run 817,575           ``placement_r1.rst``
first   b62ba78
r1      160671a     detailed placement -0.136    -0.570    not run  not measured  no run 829,083           ``placement_r1.rst``
dc20    32909e8     detailed placement -0.069    -0.088    not run  32,789        no run 830,967           ``placement_dc20.rst``
cts1    160671a     global route,      -0.068    -0.068    +0.050   not converged no run not measured      ``cts1.rst``
                    stopped
cts2    5064c01     global route,      -0.116    -0.144    +0.050   not measured  no run 852,107           ``cts2.rst``
                    stopped
cts3    c6faca7     global route, not  -0.064    -0.065    +0.051   86,495        no run 851,935           ``cts3.rst``
                    converged
dc20    eb3fcc6     detailed placement -0.330    -1.967    not run  2,995         no run 842,085           ``floorplan_routing.rst``
dc20    eb3fcc6     global route       -0.811    -33.410   not run  0             no run 893,911           ``floorplan_routing.rst``
                    converged,                             at ff
                    detailed routing
                    running
dc20    eb3fcc6     detailed route,    -1.447    not       -0.301   0             0      not measured      ``routing_dc20.rst``
routed              first tree                   measured  at ff
1                   (met2 trunks)
dc20    280bf04     detailed route,    -1.501    not       -0.166   0             0      not measured      ``routing_dc20.rst``
routed                                           measured  at ff
3
dc20    594bd9f     final layout       -0.551    -1.849    +0.026   0             0      821,234           ``signoff_dc20.rst``
final   (tree                                              at ff
        6d45e29)
clean   7759872     final layout,      -1.937    -203.2    +0.029   0             0      829,462           ``signoff_clean.rst``
        (ECO        ``make signoff``                       at ff
        51029cc)    verdict
final   9690eca     final layout,      -0.269    -17.95    +0.010   0             0      833,607           ``signoff_clean.rst``
                    ``signoff``                            at ff
                    verdict
final   95561f4     final layout,      -0.193    -10.53    +0.002   0             0      833,742           ``signoff_clean.rst``
                    ``make signoff``                       at ff
                    verdict
closure c0263d8     global route,      -0.486    -1.608    +0.051   842           no run 869,384           ``closure.rst``
run                 stopped                                at ff
trial   c0263d8     final layout,      +0.137    0         +0.030   0             0      844,700           ``closure.rst``
                    sign-off verdict                       at ff
pilot   4029c83     final layout,      -0.035    -0.035    -0.049   0             0      not measured      ``closure.rst``
                    sign-off groups                        at ff,
                                                           -0.066
                                                           at tt
closure 9f88bbd     final layout,      -0.035    -0.035    -0.049   0             0      850,386           ``closure.rst``
                    ``make signoff``                       at ff,
                    verdict                                -0.066
                                                           at tt
closure dbae00c     last ECO route,    +0.001    0         +0.054   0             330    not measured      ``closure.rst``
                    stopped                                at ff
pilot   99dc1fe     final layout,      +0.075    0         +0.045   0             0      844,220           ``closure.rst``
                    sign-off groups                        at ff
closure 09522f6     final layout,      +0.075    0         +0.045   0             0      844,223           ``closure.rst``
                    signoff FAIL                           at ff
pilot   7a8f183     final layout,      +0.034    0         +0.028   0             0      844,250           ``closure.rst``
                    sign-off groups                        at ff
pilot   f58774c     final layout,      +0.030    0         +0.043   0             0      844,010           ``closure.rst``
                    sign-off groups                        at ff
pilot   2421ea4     final layout,      +0.076    0         +0.045   0             0      844,230           ``closure.rst``
                    sign-off groups                        at ff
pilot   6067fb2     final layout,      +0.080    0         +0.001   0             0      844,047           ``closure.rst``
                    sign-off groups                        at ff
pilot   21dc1cb     final layout,      +0.075    0         -0.065   0             0      844,287           ``closure.rst``
                    sign-off groups                        at ff
                                                           (shift)
closure e035752     last ECO stage,    -0.244    -1.402    no run   0             0      not measured      ``closure.rst``
                    stopped
pilot   ac338bb     final layout,      +0.073    0         -0.009   0             0      849,834           ``closure.rst``
                    sign-off groups                        at ff
closure cc29778     final layout,      -0.159    -0.397    -0.131   0             0      855,674           ``closure.rst``
                    signoff FAIL                           at ff
pilot   ed8c0c5     5_3 tap step,      -6.944    -140.603  -0.064   0             0      not measured      ``closure.rst``
                    stopped                                at ff
pilot   3972979     detailed route     -1.089    -4.912    +0.256   0             0      not measured      ``closure.rst``
                                                           at ss
closure ffa31bb     last ECO stage,    no run    no run    no run   0             0      not measured      ``closure.rst``
                    stopped
pilot   ffa31bb     final layout,      +0.089    0         -0.075   0             0      856,560           ``closure.rst``
                    sign-off groups                        at ff
                                                           (shift)
pilot   903fb01     final layout,      +0.094    0         +0.004   0             0      856,770           ``closure.rst``
                    sign-off groups                        at ff
                                                           (shift)
pilot   951b707     final layout,      +0.093    0         -0.001   0             0      856,990           ``closure.rst``
                    sign-off groups                        at ff
                                                           (shift)
pilot   81d8361     final layout,      +0.092    0         +0.039   0             0      858,050           ``closure.rst``
                    sign-off groups                        at ff
                                                           (shift)
closure 4f80f92     final layout,      +0.070    0         +0.086   0             0      858,517           ``closure.rst``
        resumed at  ``make signoff``
        7305419     verdict
closure d98b4e4     final layout,      +0.070    0         +0.086   0             0      858,517           ``closure.rst``
                    ``make signoff``
                    verdict: PASS
======= =========== ================== ========= ========= ======== ============= ====== ================= ===============================

On the routed rows the DRC column gives the detailed router's violations,
and on the final rows the markers of ``signoff``'s KLayout deck. The final
rows' WNS, TNS and hold are ``signoff``'s ``func`` figures at
``ss_100C_1v60`` and ``ff_n40C_1v95``, and their overflow that of the
run's global route. Each final row's verdict is in its record (``closure.rst``)
(``signoff_dc20.rst``, ``signoff_clean.rst``); ``signoff.csv`` holds the
figures of the last run made with ``--record``. The
closure run's WNS and TNS are those of its placement, and its hold that of
its tree stage. The trial row reuses the routed database of the clean
checkout at ``7759872`` and adds the closure ECO stages; its overflow is
that of that global route. The pilot row gives sign-off's slack, DRC and
LVS groups on its final layout; its other groups that the row does not
show were not all run, and it has no record in ``signoff.csv``. The
"closure dbae00c" row gives the flow's own figures at the start of
``5_4_eco_final`` (its extraction of the routed layout, ``func`` at ss and
ff), and in the DRC column the router's violations after 22 passes of that
stage's ECO route, when the run was stopped. The "pilot 99dc1fe" row is
that run's ``5_3_eco`` database taken through the last ECO stage and
``6_final`` of ``99dc1fe``; it gives sign-off's slack figures, and its
overflow is that of the closure run's global route. "closure 09522f6" is a
clean ``make signoff`` in one piece; the two pilots take its flow's later
tap-step trials (``7a8f183``, ``f58774c``, ``2421ea4``, and ``6067fb2`` and
``21dc1cb`` on branches of their own) from the same ``5_3_eco`` database as "pilot 99dc1fe", and
their DRC column is the router's count. "closure e035752" is a clean
``make signoff`` that stopped in the second antenna round of its last ECO
stage; its WNS and TNS are those of its placement, and its DRC column the
router's count after ``5_3_eco``. "pilot ac338bb" is that run's database
taken on from there through the fixed round and ``6_final``. "closure
cc29778" is a clean ``make signoff`` in one piece; ``signoff.csv`` now
holds its record. "pilot ed8c0c5" (branch ``gr-trunk``) takes that run's
``4_2_cts_repair`` database through its own global route and detailed
routing (six threads) and the ``5_3_eco`` of ``cc29778`` up to the tap
step; its WNS, TNS and hold are that stage's figures on the extracted
routes before any repair, and its DRC column the router's count. "pilot
3972979" adds a design repair on global-route parasitics to it and was
timed on its extracted detailed routes only (hold at ss). "closure ffa31bb" is a
clean ``make signoff`` of the merged flow, stopped after ``5_4_shift``
once its databases were seen to be byte-identical to those of "pilot
ffa31bb", which takes the same flow from "pilot 3972979"'s ``5_2``
database to the final layout and sign-off's groups; "pilot 903fb01",
"pilot 951b707" and "pilot 81d8361" take that flow's ``5_3_eco`` and ``5_4_eco_final``
databases on with their own last stages. Their hold column is the worst
over both modes, in ``shift``. "closure 4f80f92" is a clean ``make
signoff`` of ``4f80f92`` that stopped in ``5_5_eco_electrical`` on a
script error and was resumed in the same build at ``7305419`` from that
stage on; its figures are those of sign-off's record, and its DRC column
the router's count. "closure d98b4e4" is a clean ``make signoff`` of
``d98b4e4`` in one piece, with the same layout (its stage databases match
those of "closure 4f80f92" where both were kept) and SIGNOFF PASS;
``signoff.csv`` holds its record.

Synthesis runs for the choice of ``DENSE_COLUMNS`` are in ``synthesis.rst``.
A bench check of the scheduler's first-slot rule is in ``scheduler_gaps.rst``.
