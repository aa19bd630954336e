Scheduler first-slot rule (bench, 4741b0d)
==========================================

The Track scheduler section said that a track whose range is found while the
reader is busy, or fewer than ``D`` cycles after the previous track's last
slot, issues its first slot one cycle later than the two bounds. The design
does not do that. In ``pid_hit_store`` the fast take (``take_fast``) fires in
the cycle the range is found only when the reader is idle and ``gap_clear``
is set. Any other track goes to the ready phase, and the slow take
(``take_slow``) fires in the previous track's last slot when ``S >= D``, or
once the hand-over gap plus the track's slots exceed ``D``. Those are the
bounds themselves, so the extra cycle is lost only against the track's own
earliest slot. The rule that fits is

    first slot = max(A + 3 + late, H_prev + 1, H_prev + D - S + 1)

where ``A`` is the edge that accepts the seed and ``late`` is 1 when the
seed is accepted before the previous track's last slot or fewer than
``D - 3`` cycles after it. The section now states this rule. The budget
(145 for a lone track, 146 at the track rate) is unchanged.

The rule was checked with a copy of the bench of ``4741b0d`` that adds one
directed test, not committed: window 0, ``result_ready`` high, two fresh
buckets with ``S_A`` and ``S_B`` hits, and seed B offered ``g`` cycles after
seed A once the hits are stored. Latency is counted in ``clk_core`` edges
from the accepting edge to the edge that raises ``result_valid``, as in the
specification. Both builds passed every bench check of the run, and seed A
always took ``S_A + D + 18`` cycles.

==== ==== ==== ======== ======================== =================
D    S_A  S_B  g        B, measured (cycles)     rule above
==== ==== ==== ======== ======================== =================
63   64   64   11       198                      198
63   64   64   41       168                      168
63   64   64   63       146                      146
63   64   64   64, 65   146, 146                 146, 146
63   64   64   100      146                      146
63   64   64   125      146                      146
63   64   64   126      145                      145
63   64   64   200      145                      145
63   64   1    101      107                      107
63   32   8    51       125                      125
45   64   64   11       180                      180
45   64   64   41       150                      150
45   64   64   63, 100  128, 128                 128, 128
45   64   64   107      128                      128
45   64   64   108      127                      127
45   64   64   125      127                      127
45   64   1    101      71                       71
45   32   8    51       89                       89
==== ==== ==== ======== ======================== =================

The boundary of ``late`` is at ``g = 126`` for ``D = 63`` and ``g = 108``
for ``D = 45`` (the previous track's last slot is at edge 66 for 64 hits),
as the rule gives. Only these two pairs of builds and seeds were run, at
20 and 32 columns. The 24 and 28 column builds were not run, and the
committed bench still measures lone tracks only.
