Runs
====

Each row is one flow run. WNS and TNS are setup figures at ``ss_100C_1v60``
with the ``func`` constraints, 5% derates and ideal clocks on placement
parasitics. Hold is not timed before the clock tree. A record of each run
that decided something is linked in the last column.

======= ========= ================== ========= ========= ======== ============= ====== ================= ===============================
run     commit    stage reached      WNS (ns)  TNS (ns)  hold     overflow      DRC    cell area (um2)   record
======= ========= ================== ========= ========= ======== ============= ====== ================= ===============================
dc20    before    detailed placement -3.940    -66.257   not run  not measured  no run 817,575           ``placement_r1.rst``
        b62ba78
r1      160671a   detailed placement -0.136    -0.570    not run  not measured  no run 829,083           ``placement_r1.rst``
======= ========= ================== ========= ========= ======== ============= ====== ================= ===============================

Synthesis runs for the choice of ``DENSE_COLUMNS`` are in ``synthesis_count.rst``.
