Clock tree
==========

The ``clk_core`` tree of ``rich_pid`` is planned by script down to the leaf
cells. Below each regional gate, and below the always-on branch, every sink
is reached through the same six inverter stages, and near taps are then
delayed to match the far ones. The clock tree builder is used only for
``clk_hit`` and ``clk_reg``. The scripts are ``flow/cts.tcl`` (trunk, leaf
inverters and tap balancing) and ``flow/cts_repair.tcl`` (timing repair on
the built tree), and ``scripts/clock_figures.tcl`` measures the result. The
figures below come from the run ``cts3``, which starts from the same placed
database as ``cts2``.

Root
----

The root is placed by ``flow/clock_root.tcl`` and is described in
:doc:`floorplan`. The core mux ``u_clocks/u_core_mux/u_cell`` drives the four
regional gates and the head buffer of the always-on branch. Each gate drives
only the fanout inverter of its own branch.

Taps
----

``flow/cts.tcl`` finds the gates and the core mux by instance name and takes
the sinks of each branch from the placed database: every flop clock pin and
every SRAM ``clk0`` and ``clk1`` on the gate's output net, or on the mux
output for the always-on branch. The sinks of a branch are halved across the
middle of the longer side of their bounding box until each part holds at
most 200 sinks within 350 um. A part of fewer than 20 sinks joins the part
with the nearest centroid, and each remaining part gets a tap at its
centroid.

Each SRAM clock pin is then moved to the tap that holds most of the
registers on its read data (``dout0`` for ``clk0``, ``dout1`` for ``clk1``),
so that a macro and its capture registers share one tap.

========== ======= ====== ============== =============
branch     sinks   taps   sinks per tap  sectors
========== ======= ====== ============== =============
ingest     4,954   40     30 to 196      7
gather     1,127   21     19 to 115      5
dense      1,653   18     27 to 176      3
output     359     3      81 to 152      1
always-on  378     6      25 to 186      2
========== ======= ====== ============== =============

Stages
------

A ``clkbuf_16`` at the slow corner takes 0.475 ns into 0.18 pF, and a
``clkinv_16`` about 0.3 ns into the same load, because it has no inner
stage. The wire resistance of a 1.5 mm run adds only about 30 ps, so each
stage delay is set by the capacitance that it drives. The trunk is therefore
built from ``clkinv_16`` stages, each driving at most about 0.4 pF, and every
path has an even number of inversions.

===== ==================================== ===================== ===========
stage cell and place                       drives                delay (ns)
===== ==================================== ===================== ===========
head  ``clkbuf_16`` beside the core mux,   the fanout inverter
      always-on branch only
fan   ``clkinv_16`` beside the gate        the sector inverters  0.17
sect  ``clkinv_16`` beside the gate, one   the near inverters of 0.22, 0.25
      per sector                           its sector
near  ``clkinv_16``, a quarter of the      the far inverter      0.33, 0.33
      channel path from the gate to the
      tap
far   ``clkinv_16``, at 0.6 of the path    the tap inverter      0.31, 0.34
tap   ``clkinv_16`` at the tap centroid    the leaf inverters    0.26, 0.26
leaf  ``clkinv_4`` at the centroid of at   the flop clock pins   0.28, 0.26
      most 20 flops within 60 um
===== ==================================== ===================== ===========

The delays are those of ``cts2`` at the slow corner on the paths to the
farthest output tap and to the farthest always-on tap (2.7 mm from the
gate). The trunk of ``cts3`` is the same. In a trial with taps of up to 250 sinks a tap inverter took 0.51 ns,
which set the limit of 200 sinks.

A sector holds the taps of one branch that lie within 30 degrees of each
other, as seen from the gate, up to six taps. Only the 18 sector runs leave
the root area, where the first version had 40.

Every SRAM clock pin gets a ``clkinv_2`` leaf of its own beside the pin,
because the pin often lies away from the registers of its tap, and a leaf
that joined it to them spanned up to 830 um and was 0.5 ns late. A group of
fewer than six flops joins the nearest leaf only if that leaf is within
60 um, and otherwise gets a leaf of its own.

The channel path is a shortest path from the gate through the channels,
found by a breadth-first search over cells of 20 um that are clear of every
macro and its halo. The near and far inverters were first placed on the
straight line from the gate to the tap. Wherever that line crossed a macro,
the router took the run around it, and on the routed database of ``dc20``
such runs were up to 2.5 times their straight length (0.74 pF on one
far-to-tap run, with 2.8 ns of slew), so that some taps arrived up to 6.6 ns
after the clock edge at the slow corner. Along the channel path every run
is a straight or L-shaped route through free channels, as the placement
estimates assume.

Clock nets are routed on met3 and met4 only, whose resistance the
placement estimates use (``set_wire_rc -clock -layer met3``). On met2 a
1 mm run has about six times the resistance. The trunk carries no
non-default rule. With the platform's met3 values a 1.5 mm run has about
235 ohm and 0.32 pF, which adds about 40 ps at the default width. The
double-width rule stopped global routing near the root in ``cts1``. In a
trial on ``dc20`` with the rule on met3 and met4, global routing dropped it
from 31 trunk nets in the column gap below the root and had not converged
after 99 iterations.

The path to the latest sink in ``cts3``, a flop on the always-on branch,
shows the stages with a delay cell ahead of the tap inverter:

================================= ============ ==============
point                             arrival (ns) stage (ns)
================================= ============ ==============
core mux ``X``                    0.590        0.590
head ``clkbuf_16``                0.874        0.284
fan, sector, near, far outputs    1.806        0.932
``clkdlybuf4s25_2`` delay cell    2.551        0.745
tap inverter                      2.940        0.389
leaf inverter, flop ``CLK``       3.209        0.269
================================= ============ ==============

Balancing
---------

After the trunks and leaves are built and legalized, the sinks are timed at
the slow corner with placement parasitics and without derates. Each tap is
judged by its latest sink, and the latest tap sets the aim. Before any
change the taps of ``cts3`` lie between 2.130 and 3.298 ns.

A tap within 0.1 ns of the latest one whose tap inverter drives at least
eight leaves is split. A second ``clkinv_16`` (``tap_<branch>_<n>_split``)
is placed at the centroid of the far half of its leaves and fed from the
same far inverter. Each half comes in 0.05 to 0.1 ns earlier and is then
balanced with its own sinks. Two rounds split 2 and 9 taps and bring the
aim down to 3.194 ns. A third round finds no tap left to split.

Each earlier tap then gets one delay cell, or one pair of inverters, between
its far inverter and its tap inverter. The choice is the entry below whose
delay is nearest to the gap, among those that pass the aim by at most 5 ps.
The delays were measured on the taps of ``cts3`` before balancing. Because
the cell always drives one ``clkinv_16`` beside it, each delay held to
within 10 ps from tap to tap. The ``clkbuf_4`` chains of ``cts2`` added 0.2
to 0.35 ns a stage, depending on the slew at their input.

=============================================== ===========
delay cell                                      delay (ns)
=============================================== ===========
``clkinv_8`` then ``clkinv_16``                 0.176
``clkinv_4`` then ``clkinv_8``                  0.189
``clkbuf_16``                                   0.228
``clkbuf_8``                                    0.269
``clkbuf_4``                                    0.375
``clkbuf_2``                                    0.483
``clkdlybuf4s18_2``                             0.595
``clkdlybuf4s15_2``                             0.655
``clkdlybuf4s25_2``                             0.769
``clkbuf_1``                                    0.902
``clkdlybuf4s18_1``                             0.950
``clkdlybuf4s25_1``                             1.123
``clkdlybuf4s50_2``                             1.190
``clkdlybuf4s50_1``                             1.377
=============================================== ===========

In a trial that also had pairs with a ``clkinv_1`` or ``clkinv_2`` input
stage, taps ended up to 38 ps past the aim after legalization, so these
pairs are not used. The delay cells are legalized before the next step
because legalization alone moved the latest taps by up to 20 ps.

A tap that is still more than 50 ps early tries a ``clkinv_8`` as tap
inverter, as far inverter, and as both, one trial per timing update. It
keeps the choice that lands nearest the aim without passing it by more than
5 ps, or none. A trim adds 0.04 to 0.24 ns depending on the leaf load, so it
is chosen by measurement. The far inverter of a split tap drives both halves
and is not trimmed. Near inverters are never trimmed, because each one loads
the sector net of the other taps in its sector. A trial that also trimmed
near inverters left taps up to 37 ps past the aim.

Last, a leaf inverter whose first sink is more than 0.28 ns before the
latest sink gets the next smaller cell (``clkinv_2`` for ``clkinv_4``,
``clkinv_1`` for ``clkinv_2``), for up to two rounds. A leaf whose last sink
then becomes the latest is restored.

From the log of ``4_1_cts`` in ``cts3``::

    figure balance before 2.130 to 3.298
    figure balance round 0 taps split 2
    figure balance round 1 taps split 9
    figure balance target 3.194
    figure balance taps trimmed 36 of 44
    figure balance after 2.885 to 3.209

clk_hit and clk_reg
-------------------

``clock_tree_synthesis`` is given the ``clk_hit`` and ``clk_reg`` mux
outputs and the 32 FIFO entry clocks of ``u_ingest0`` and ``u_ingest1``. The
builder uses ``clkbuf_4``, ``clkbuf_8`` and ``clkbuf_16``, clusters of 20
sinks within 60 um and no non-default rule.

Global placement puts the hit mux (``u_clocks/u_hit_mux/u_cell``) beside the
FIFO write sides, about 760 um east of the ``clk_hit`` pin. Before the
builder runs, a ``clkbuf_16`` (``clk_hit_buffer``) is placed beside the pin
to drive that run. Without it, at the slow corner the port took 0.37 ns into
0.10 pF and the mux 0.82 ns with a 0.44 ns input slew. With it, the buffer
takes 0.32 ns and the mux 0.43 ns.

The builder balances the tree to the 32 entry gates and the tree to the
190 other ``clk_hit`` registers separately. The entry flops sit behind the
gate and two more buffer levels and arrive about 0.4 ns after the other
registers. After the ``clk_core`` balancing, each branch of the hit mux
output is timed, and every branch but the latest gets the single cell from
the table above that leaves the smallest spread over all ``clk_hit`` sinks.
In ``cts3`` the register branch (2.165 to 2.276 ns) gets a ``clkbuf_4``
ahead of the builder's ``clkbuf_regs_0_``, against 2.576 to 2.684 ns on the
gate branch.

Second balancing on the routed tree
-----------------------------------

The taps were balanced on placement estimates, and on the first routed
layout the extracted runs put two taps 0.3 to 0.5 ns after the rest. The ECO
stage (``flow/eco.tcl``, clock part in ``flow/eco_clock.tcl``) therefore
works on the tree again, with the parasitics extracted from the detailed
routes, before any other repair:

- Leaves. A leaf inverter or buffer whose clock pins see more than 0.23 ns
  of slew at the slow corner takes the next size, for up to two rounds.
  ``signoff`` limits the clock pin slew to 150 ps at the typical corner,
  and the slow corner is about 1.75 times slower there (the tree's mean
  arrival, 3.21 against 1.82 ns on the first final layout).
- Taps. For every tap the delay ahead of its tap inverter is tried in
  place: no cell, or each of twelve ``clkbuf`` and ``clkdlybuf4s`` cells;
  a tap that has a cell tries the others in its place, and a tap whose
  delay is an inverter pair keeps it and may add a cell. A cell is not a choice where its input gate would see a partial
  side-area ratio over 8,000 on any layer of the run that ends at it (from
  ``c80b0e6``; two such runs broke the antenna rule at a ``clkbuf_2`` and
  a ``clkbuf_1`` on "pilot 99dc1fe"), unless the allowed choices leave the
  tap more than 0.3 ns before the target (from ``f505d64``: on "pilot
  2421ea4" the barred ``tap_always_on_1`` came 0.66 ns early and failed
  the port skew of ``clk_core``); its run then gets diodes in the antenna
  rounds. The target is the latest arrival
  that any tap reaches at its fastest, and each tap takes the choice that
  comes nearest to the target without passing it by more than 5 ps.
- Leaves again (from ``9b6e242``). The leaf sizing runs once more after
  the taps: on "pilot 7a8f183" a ``clkinv_4`` leaf below the trimmed
  ``tap_output_1`` gave 158.94 ps at its 19 clock pins at tt, against 150
  ps.
- ``clk_hit`` branch delays (from ``788d365``). Each ``clk_hit_delay`` cell
  that ``flow/cts.tcl`` put on an early branch of the hit mux output is
  chosen again, by swap alone among the tap delay cells, as the one that
  leaves the smallest spread of late arrivals over all ``clk_hit`` sinks on
  the extracted network ("pilot 21dc1cb": derated skew at ss 0.636 to
  0.343 ns).
- Scan clock. In ``shift`` mode ``scan_clk`` reaches the ``clk_reg`` tree
  about 2.1 ns and the ``clk_hit`` tree about 0.6 ns before the ``clk_core``
  tree at the slow corner, which failed the hold of the register port's
  request registers to their core copies and the port skew of ``scan_clk``.
  Delay cells on the scan input (``A1``) of the ``clk_reg`` and ``clk_hit``
  muxes, which only ``shift`` mode uses, bring the mean arrival of the
  ``clk_reg`` tree to that of ``clk_core`` and the ``clk_hit`` tree to
  0.5 ns short of it: brought to within 0.05 ns of the mean, the hit
  inputs' hold in ``shift`` (input delay 0 at the mean arrival) failed by
  up to 0.31 ns at the slow corner. The functional clocks keep their
  trees.

Two changes to the tap step were tried and taken out again
(``runs/closure.rst``). Undoing the trims of ``flow/cts.tcl`` before the
trials and trimming again after them (``7a7992a``) took the ECO's estimate
of the balance target from 3.724 to 3.542 ns; taking out every delay cell
and pair as well (``7209c08``) took it to 3.362 ns. On the final layouts
sign-off's parasitics gave 3.813 ns ("pilot f58774c") and 3.685 ns
("pilot 7a8f183") of late insertion and 0.841 and 0.837 ns of derated
skew, against 3.761 and 0.723 ns on "closure 09522f6": the taps that lost
or gained a delay cell on a long input run came up to 0.44 ns after their
estimate, since the run's extracted network has no node for the new pin
and the slow edge at its end is not seen (median error of the other taps
12 ps). The tap step is therefore that of ``c80b0e6`` again, with the
leaves sized before and after it (``2421ea4``).

Two further steps were piloted on branches of their own
(``runs/closure.rst``); the first is not in the flow. Undoing the trims only on the taps that
set the target (``6067fb2``) took the target from 3.724 to 3.542 ns on the
ECO's estimate, but sign-off measured 3.769 ns of late insertion: per tap,
a swapped delay cell was timed to within 0.05 ns, while the 14 taps whose
cell was added or taken out came a median 0.155 ns and up to 0.345 ns
after their estimate. A swap-only step on that pilot's routed database
found a floor of 3.715 ns, set by ``tap_gather_7`` and its inverter pair.
Choosing the ``clk_hit`` branch delay again by swap on the extracted
parasitics (``21dc1cb``) took the ``clk_hit`` derated skew at ss from
0.636 to 0.343 ns; that pilot's ``shift`` hold missed because its start
database had its scan clock delays set for the old branch. This step is in
the flow since ``788d365``: it runs in ``5_3_eco`` and ``5_4_eco_final``
after the taps and before the scan clock delays (``flow/eco_clock.tcl``).
On the clean run "closure cc29778" it swapped ``clk_hit_delay4604`` from
``clkbuf_2`` to ``clkdlybuf4s25_2`` in ``5_3_eco`` (spread 0.405 to 0.158
ns on its estimate), and ``scripts/clock_figures.tcl`` read a derated
``clk_hit`` skew of 0.341 ns at ss, which passes.

The late taps of the routed layouts come from their trunk routes rather
than from the balancing (``runs/closure.rst``, "pilot ed8c0c5"). On the
detailed routes of "closure cc29778" most taps land within 0.1 ns of their
placement estimate, but seven land after 3.75 ns at ss, up to 4.871 ns
(``tap_always_on_4``): their near or far runs lie partly on met1 and met2,
where the global route and its antenna repair put them although clock
nets are given met3 and met4, or take a detour of up to four times their
box in the crowded column gap below the root. The ECO then balances every
tap to the latest that such a tap can reach (3.926 ns). Routing those 35
trunk nets again alone on met3 and met4 at the end of global routing
(``ed8c0c5``, in the flow since ``16e1556``) left one tap after 3.75 ns
(3.845 ns) and took the ECO's target to 3.738 ns on that pilot.

In the last ECO stage the taps' delay cells are chosen by swap alone
(``022f90d``): on "closure cc29778" that stage added a cell ahead of
``tap_gather_13`` on a long run, and the tap came 0.51 ns after its
estimate. From ``903fb01`` the clock steps of that stage run in a session
of their own (``flow/eco_taps.tcl``) before the shift hold repair, whose
paths they move. A swap still routes the run again, since the delay cells'
pins differ in shape: on "pilot ffa31bb" the first ECO stage's swap on
``tap_gather_5`` took its far run from 1,353 to 1,826 um (its ECO route
put 583 um on met1 and met2, which the antenna round's trunk reroute took
back to met3 and met4 by a longer way), the tap came 0.19 ns after its
estimate, and the last stage's target rose from 3.783 to 3.943 ns, which
the always-on taps with their slowest delay cell (3.43 ns) do not reach.

The ECO's own figures are on its timing (slow corner, 5% derates, before
the changed nets are routed again); ``scripts/clock_figures.tcl`` measures
the result on the final layout.

Targets
-------

``scripts/clock_figures.tcl`` reads a database with the ``func`` constraints
and propagated clocks at one corner, with extracted parasitics on a routed
database and placement parasitics before routing. It prints each figure and
a PASS or FAIL line, and exits with 1 on any miss and 2 on an input that it
cannot read. ``make clock-figures`` runs it at ``ss_100C_1v60``,
``tt_025C_1v80`` and ``ff_n40C_1v95``, one session per corner.

=============================== ============================================ =========
figure                          definition                                   target
=============================== ============================================ =========
clk_core insertion              latest nominal arrival over every flop       3.5 ns
                                clock pin and SRAM ``clk0`` and ``clk1``
clk_core skew                   latest minus earliest nominal arrival        0.6 ns
clk_core skew, derated          latest late arrival minus earliest early     0.6 ns
                                arrival, less the difference of late and
                                early at the core mux output
band (slow corner only)         every nominal arrival                        2.85 to
                                                                             3.2 ns
gate arrival                    late arrival at each gate's ``CLK``          0.8 ns
clk_hit insertion               latest nominal arrival                       3.0 ns
clk_hit skew                    nominal, and derated as for clk_core         0.5 ns
sinks without tree              flop or SRAM clock pins that the walks from  0
                                the three clock muxes do not reach
=============================== ============================================ =========

The region latencies are the earliest and latest nominal arrivals of the
sinks behind each gate and on the always-on branch.

Results
-------

The figures are from the final database of "final 95561f4"
(``runs/signoff_clean.rst``: tree of a clean checkout's own ``4_1_cts``,
second balancing in the ECO stage of ``95561f4``), with parasitics
extracted from the detailed routes by the kit's maximum, nominal and
minimum rules at the slow, typical and fast corner. The SRAM timing rests
on its typical view at every corner, so its figures are estimates. These
are also the hand-off latencies of each gate and region.

=============================== ============== ============== ==============
figure                          ss_100C_1v60   tt_025C_1v80   ff_n40C_1v95
=============================== ============== ============== ==============
clk_core insertion, min (ns)    3.031          1.715          1.159
clk_core insertion, max (ns)    3.657          2.086          1.383
clk_core insertion, late (ns)   3.840          2.191          1.453
clk_core skew (ns)              0.626          0.371          0.224
clk_core skew, derated (ns)     0.908          0.532          0.331
gate arrival (ns)               0.579          0.317          0.214
gate arrival, late (ns)         0.608          0.333          0.225
ingest region (ns)              3.133 to 3.612 1.771 to 2.060 1.198 to 1.376
gather region (ns)              3.176 to 3.433 1.788 to 1.953 1.202 to 1.320
dense region (ns)               3.031 to 3.419 1.715 to 1.957 1.159 to 1.316
output region (ns)              3.160 to 3.369 1.776 to 1.902 1.189 to 1.280
always-on branch (ns)           3.109 to 3.657 1.801 to 2.086 1.220 to 1.383
clk_hit insertion, min (ns)     2.443          1.381          0.924
clk_hit insertion, max (ns)     2.776          1.537          1.021
clk_hit skew (ns)               0.333          0.156          0.097
clk_hit skew, derated (ns)      0.516          0.259          0.166
flops behind a regional gate    95.5%          95.5%          95.5%
=============================== ============== ============== ==============

Every target is met at the typical and fast corners. At the slow corner
the ``clk_core`` insertion (3.657 ns, 3.840 ns late), the skew (0.626 ns,
0.908 ns derated), the plan's band edge and the derated ``clk_hit`` skew
(by 16 ps) are missed. The gates, the gated fraction and the ``clk_hit``
insertion are met everywhere. Before the second balancing, on the final
layout of ``dc20`` (tree of ``6d45e29``, ECO stage of ``594bd9f``), the slow
corner read 2.869 to 3.780 ns (0.912 ns of skew, 1.190 ns derated) with two
detouring taps 0.3 to 0.5 ns late. In the ECO's own timing the second
balancing put every tap sink between 3.187 and 3.578 ns (derated); on the
final layout the latest sink is 3.657 ns nominal. The difference was not
traced; the tap and pad nets are routed again after the balancing, and the
antenna rounds add diodes to some of them. With the same balancing, the
final layout of ``9690eca`` read 3.049 to 3.637 ns (0.587 ns of skew) and
that of ``7759872`` 3.031 to 3.607 ns. These layouts come from different
ECO scripts, which route 405 of the 1,430 clock nets differently. Run again
with the same scripts, each stage gives the same database
(``runs/determinism.rst``).

``signoff``'s clock checks pass on this layout: port skew 0.322 ns for
``clk_core`` at the slow corner (at most 0.5), 0.316 ns for ``scan_clk`` in
``shift`` (at most 1.2), and a clock pin slew of 141 ps at the typical
corner (at most 150).

Third balancing on the final routes
-----------------------------------

``5_4_eco_final`` chooses every tap's delay cell once more, on parasitics
extracted after the antenna rounds of ``5_3_eco``, with the same rule as
the second balancing. On "trial c0263d8" (``runs/closure.rst``) it found
the latest tap at 3.757 ns and aimed at 3.541 ns (slow corner, derated).
On the final layout the ``clk_core`` sinks then lie between 3.034 and
3.412 ns at the slow corner (0.378 ns of skew), so the nominal insertion
and skew are met, while the late insertion (3.583 ns) and the derated skew
(0.648 ns) still miss. The antenna round that ends the stage reroutes some
tap nets after the choice. The latest taps are fed by trunk runs that
global routing put partly on met1 and met2 (``runs/clock_layers.rst``).

Trims on the final routes
-------------------------

Since ``4f80f92`` the last ECO stage no longer swaps the delay cells that
``5_3_eco`` chose, since a swap changes the cell's input pin and the router
then takes the tap's far run again, away from the extracted network that
the choice was made on. Instead each tap that ends more than 20 ps before
the latest tap gets up to three trim cells between its delay cell and its
tap inverter (``flow/eco_trim.tcl``), each the tap delay cell that brings
it nearest the latest tap without passing it by more than 5 ps; only the
short net between the two is routed again. On "closure 4f80f92"
(``runs/closure.rst``) the stage found the latest tap at 3.968 ns (slow
corner, late derate), trimmed 89 taps with 129 cells, and put the tap
sinks between 3.669 and 3.972 ns on its estimate; the always-on taps went
from 3.43 ns to 3.97 ns. Sign-off's clocks group passed (port skew within
0.5 ns), and the clock figures at ss read 3.492 to 3.899 ns nominal
(0.407 ns of skew), 4.094 ns late and 0.722 ns of derated skew: the
skew is met nominally, while insertion and the derated skew still miss,
since the trims bring every tap up to the latest one rather than the
latest one down.

Open items
----------

- The tree misses insertion and the derated skew at the slow corner. The
  latest taps have no delay cell left to take out; a shorter insertion
  needs faster runs to them (a repeater in the centre channel, or trunks
  of lower resistance). The trims of the last stage (above) give every
  tap the late edge of the latest one; the first ECO stage's swaps still
  route the far runs again, which set that edge 0.185 ns after its target
  on "closure 4f80f92".
- The ``clk_hit`` tree was not balanced again on the routed layout.
- The slew at the clock pins against the 1.5 ns limit is judged only by
  ``signoff``'s own slew check.
