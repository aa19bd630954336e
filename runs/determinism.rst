Stage determinism
=================

The clock tree (``4_1_cts``), its repair (``4_2_cts_repair``) and global
routing (``5_1_global_route``) were each run twice from the same input
database at the flow's own thread count, to find out whether a stage can
give a different database from the same inputs. Every run gave the same
database, byte for byte, as the run before it and as the clean-checkout run
at ``7759872``. The clock arrivals that moved by about 50 ps between final
layouts moved because the ECO stage's scripts changed between those
layouts, not because a stage varies from run to run.

Runs
----

The inputs were the placed, clock tree and repaired databases of "final
95561f4". Those files were made by the clean-checkout run at ``7759872``:
the run of ``95561f4`` took every stage database up to detailed routing
over from it, with matching stamps, so make did not run those stages again
(record "Sign-off from a clean checkout", section Runs). Between
``7759872`` and ``95561f4`` the flow scripts, constraints and Makefile
change only in the ECO stage (``flow/eco.tcl``, ``flow/eco_clock.tcl``,
``flow/eco_antenna.tcl``) and the Makefile's picture rule, so
``flow/cts.tcl``, ``flow/cts_repair.tcl``,
``flow/global_route.tcl``, ``flow/setup.tcl``, ``flow/settings.tcl`` and the
``func`` constraints are the same in both.

Each stage was run as ``flow/route.mk`` runs it, from the repository root
with the Makefile's environment (``FLOW_HOME``, ``PDK_ROOT``,
``PLATFORM_DIR``, ``SLOW_LIB``, ``FAST_LIB``, ``FUNC_SDC``, and ``SRAM_LEF``
and ``SRAM_LIB`` at the run's platform copies)::

    INPUT=... OUTPUT=... RUN_DIR=... openroad -exit -no_init -threads 12 flow/cts.tcl

One more run of each stage at ``-threads 1`` served as a control for the
thread count. The scripts were those of ``9f6e801``, except that for the later
runs ``flow/settings.tcl`` held one more variable, which none of these
scripts reads, and the ``func`` constraints one changed comment line.
The runs at one thread for the repair and global routing were made from an
export of ``9f6e801`` (``git archive``). Outputs were compared with
``md5sum`` and with ``scripts/compare_db.tcl``, which compares two databases
instance by instance (master, location, orientation, status) and net by net
(type, pins, wire entries, route guides, special wiring) and fails on any
difference. It was seen to fail on the clock tree database against the
repaired one (240 differences) and on a missing database.

Results
-------

"Same" means byte-identical to the database of the ``7759872`` run.

================== ================ ========= ========= ========== ====================
stage              input            run 1     run 2     one thread elapsed, 12 threads
================== ================ ========= ========= ========== ====================
4_1_cts            3_4_detail_place same      same      same       98 s
4_2_cts_repair     4_1_cts          same      same      same       52 to 56 s
5_1_global_route   4_2_cts_repair   same      same      same       353 to 389 s
================== ================ ========= ========= ========== ====================

The runs at one thread took 129, 73 and 655 s. The logs are identical,
apart from the path of the SRAM LEF, the thread count and the global
router's runtime line (``GRT-0303``). Every run
and the reference read::

    figure balance after 3.037 to 3.374
    figure after setup_slow_wns_ns -0.128
    figure after hold_fast_wns_ns 0.051
    figure wns_ns -0.329
    figure tns_ns -2.029
    figure hold_wns_ns 0.319

with no global routing overflow. ``scripts/compare_db.tcl`` found no
difference between the two clock tree runs (168,442 instances and 109,111
nets) or between the global routes at one and at 12 threads (179,841
instances and 109,173 nets).

Since no two runs differed, there was no cause to trace. In the scripts,
the orders of dicts and lists in ``flow/cts.tcl`` follow the database's
order, and its arrays are only looked up by key. None of the three stages
reads the time, a random number or a file other than its input, the LEF,
Liberty and constraints named in the environment and the platform's
``setRC.tcl``. The ``func`` constraints also source the sign-off tool's
``sdc.tcl``. OpenDB writes no date into a database, so equal inputs are
seen as equal bytes.

Earlier runs
------------

Between the clean-checkout run at ``7759872`` and "final 95561f4", no stage
whose scripts are unchanged gave different figures. Stages ``2_1`` to
``5_2`` were run once, and both runs hold the same databases and logs. The
placement report (``flow/report.tcl``), whose rule follows file dates
rather than stamps, ran again in "final 95561f4" on the same placed
database, and its figures are equal. Only ``5_3_eco``, ``6_final`` and the
clock figures of the final layout differ, and six commits in between
changed the ECO stage's scripts, from ``46bf3f2`` to ``95561f4``.

The ECO logs agree up to the second balancing of the taps::

    figure eco_taps_retimed 76, clk_core tap sinks 3.187 to 3.578 ns

and part from the changed steps on:

============================ ================ ================
ECO figure                   7759872          95561f4
============================ ================ ================
clk_hit scan delay cells     2                1
reset nets split             54               34
changed cells                2,939            2,967
rerouted nets                5,733            5,771
============================ ================ ================

On the final layouts the clock figures at ``ss_100C_1v60`` moved by about
50 ps:

================================ ========== ==========
figure (ns)                      7759872    95561f4
================================ ========== ==========
clk_core insertion, latest sink  3.607      3.657
clk_core skew                    0.576      0.626
clk_core skew, derated           0.856      0.908
always-on branch, latest sink    3.452      3.657
ingest branch, latest sink       3.607      3.612
================================ ========== ==========

``scripts/compare_db.tcl`` on the two final databases failed with 23,464
differences: 6,462 instances present in one only, 2,793 changed and 10,908
nets with other wires. The later ECO renumbers its antenna diodes after
each antenna round (11,778 after the last), so many diodes count here
under other names. A one-off query in the same manner over the clock
nets found 405 of the 1,430 routed differently, seven trunk and tap nets
with a different number of antenna diodes, and one scan delay cell fewer
ahead of the ``clk_hit`` mux. The ECO stage itself repeats. Runs 4 and 5 of
"Sign-off from a clean checkout", which ran the ECO scripts of ``9690eca``
from the same routed database, hold byte-identical ``5_3_eco_routed.odb``,
``5_3_eco.odb`` and ``6_final.odb``.

The sentence in "Clock tree", section Results, that the routes after the
balancing move the latest sinks "by some 50 ps from run to run" therefore
compares layouts made by different ECO scripts.

Changes
-------

No pin is needed for these stages to repeat, and their result does not
depend on the thread count. The stamps, however, did not cover everything
that the stages read. The kit's LEF and Liberty, ``setRC.tcl``, the sign-off
tool's ``sdc.tcl`` and the OpenROAD version could change while every stamp
stayed the same, and make then kept databases that a fresh checkout would
not rebuild alike. The Makefile now lists them as ``KIT_FILES`` and the
OpenROAD version in every stage stamp. The sentence on run-to-run movement
in "Clock tree" was corrected: the two layouts come from different ECO
scripts, which route 405 of the 1,430 clock nets differently, and run again
with the same scripts the ECO stage gives the same layout.

Scan chain stage
----------------

The clean run at ``f87151d`` rebuilt every stage after the sign-off tool's
``sdc.tcl`` changed (a ``KIT_FILES`` input). Its scan insertion and global placement
(``2_7_scan.odb``, ``3_1_global_place.odb``) were byte-identical to that of the run at
``faa0829``, but its scan chain database (``3_2_scan_chains.odb``) was not,
and a third run of ``flow/scan_chains.tcl`` on the same placed database
gave a third database. The script walked the scan flops as the names of a
Tcl array keyed by object handles: the order of those names follows the
hash of the handles' text, which holds the run's memory addresses, and
units of flops that tie on band and location kept that order through the
stable sort. Since ``5c57b8f`` the flops are walked in the database's own
order; three runs of the stage on that placed database then gave one
database (md5 ``a15053a5...``), with the same chain lengths (1,409 flops in
each of chains 0 to 5, 1,214 in chain 6 and 91 in chain 7). No other flow
script iterates over an array's names; its dicts keep the order of
insertion.

Pilot and clean run
-------------------

The clean run "closure 9f88bbd" and "pilot 4029c83" (``runs/closure.rst``)
ran every stage with the same inputs at the flow's thread counts (eight for
placement, twelve from the clock tree on), in separate checkouts and partly
at the same time. Their databases were compared with ``md5sum``:
``2_7_scan`` and every stage from ``3_1_global_place`` to ``6_final``,
detailed routing and both ECO stages included, are byte-identical. The
views are too, except for the SPEF files' ``*DATE`` line; the GDS files
are of equal size and differ only in the date fields of their ``BGNLIB``
and 361 ``BGNSTR`` records (a record-by-record comparison).

Clean run against pilot at other thread counts
----------------------------------------------

The clean run "closure 09522f6" (twelve routing threads) and "pilot
99dc1fe" (the same flow's last ECO stage at eight routing threads, from
the ``5_3_eco`` database of the clean run "closure dbae00c") were compared
with ``md5sum``: ``5_3_eco.odb`` of "closure 09522f6" equals that of
"closure dbae00c", and its ``6_final.odb`` equals the pilot's, although the
last ECO stage ran at twelve threads in one and eight in the other. The
GDS files differ; they were not compared record by record.

Not checked
-----------

Stages ``2_1`` to ``2_6`` were not compared on their own, only through
``2_7``. Runs at other thread counts were made only for ``4_1`` to ``5_1``
(above). The cause of the 205 ps move of the latest always-on
sink was not traced beyond the changed routes and diodes listed above.
