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
