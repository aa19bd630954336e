Logic checks on the placed netlist (dc20)
=========================================

The sign-off's ``size``, ``structure`` and ``crossings`` checks were run on
the placed database of ``dc20`` through a copy of ``signoff/rich_pid.toml``
whose ``files.odb`` names that database, since no final layout exists yet::

    PASS  size         2 of 2 items passed, 13 s
    PASS  structure    6 of 6 items passed, 19 s
    FAIL  crossings    1 of 2 items passed, 36 s
            fail unlisted/func: 1200 crossings with no [[crossing]] entry

The 1,200 crossings fell into ten groups: the ``pid_sync`` inputs (FIFO Gray
pointers, CUT toggles, overflow Gray counts, the FIFO reset handshake and the
register port's request, busy and done), the three reset pins, and five
groups of held data (register read data, request fields, CUT settings and
FIFO words). Each now has a ``[[crossing]]`` entry with its reason in
``signoff/rich_pid.toml``, and the second run passed::

    PASS  crossings    10 of 10 items passed, 36 s
            note: mode shift only shifts scan chains, and was not searched

The check judges structure only. Gray coding, pulse widths and data
stability are left to the bench (runs ``resets_cross`` and ``stale``).

Gate-level simulation
---------------------

The same copy of the configuration ran ``gatesim``: the twelve bench runs of
``da85271`` on the synthesized netlist of ``dc20`` and on the netlist of its
placed database (scan chains stitched, ``scan_en`` and ``scan_mode`` held
low), each from three random starts and from all ones::

    PASS  gatesim      24 of 24 items passed, 1376 s

An earlier run with the bench of ``32909e8`` failed three items: the
workload's windows held fewer than 64 hits under some random seeds (the
interval check between results and seeds then differed by one cycle), and
the idle run required ``scan_out`` to stay low, which a stitched chain does
not. Both were faults of the bench, mended in ``da85271``. The netlists are
of the RTL of ``160671a``, which differs from the present RTL only in the
SEEDS counter.
