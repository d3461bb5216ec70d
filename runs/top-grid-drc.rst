Top grid against the DRC deck
=============================

The whole sign-off of the top (run R7 of the top routing) failed DRC with
712 markers of three rules, none of which a stock block has::

    fail rule/M6.W.2: 584 of 'Max. vertical width of M6 : 640nm'
    fail rule/V1.S.3: 42 of 'Min. corner-to-corner spacing between two V1 instances ... : 30nm'
    fail rule/V7.M7.EN.1: 86 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'

Diagnosis
---------

The grid's M5-to-M8 via stacks landed on M6 as a bar as tall as the 1.6 um
M8 strap (1.536 um), against the 0.64 um that M6 allows across. Their V7
arrays had one row more than the V6 arrays below, so the end V7 cut had no M7
around it. Both faults sat on every stack of the die; the deck on a
floorplan-only GDS of the old grid found 3,026 M6.W.2 markers.

V1.S.3 has another cause. Its markers lie on the M1 rails at the grid's own
V1 arrays: the router puts a V1 on the next M2 track 8 nm by 27 nm from the
end cut of the rail's array, 28.2 nm corner to corner against 30.

Fix
---

The M8 straps are 0.6 um wide at a 5 um pitch instead of 1.6 um at 10 um,
and the M5-to-M8 connections take eight rows of cuts, so each landing is
0.6 um tall and the V6 and V7 arrays match. M6 taken under M8 falls from 3.2
to 2.4 um per 10 um, which leaves more tracks for the pass-through.

================================ ======= ======= ==================================
grid                             VDD %   VSS %   markers beyond stock (floorplan)
================================ ======= ======= ==================================
old (1.6 um M8, 20-row stacks)   1.95    2.41    M6.W.2 3,026
1.6 um M8, eight rows            2.61    3.10    none
0.6 um M8, offset 2.5            2.11    1.98    M8.S.8 20 (a repair strap)
0.6 um M8, offset 3.0            2.10    2.45    none
0.6 um M8, offset 0.5 (kept)     2.20    2.42    none
================================ ======= ======= ==================================

The drops are from sign-off's own drop script on the routed layout with only
the grid rebuilt. At offsets of 1.0 to 2.7 um the grid builder added a
0.3 um repair strap in a channel, which broke M8 spacing.

The first rebuild then failed hold at FF by 1.3 ps, ``tx_in_valid`` to
``u_pass_through.stage1_q[512]``: the pass-through input nets were locked,
so the ECO round could not pad them. The ECO round now unlocks the D nets of
the first stage before its repair; their wires keep the M6 and M7 range.

Result
------

=========================== ========================= =========================
item                        before                    after
=========================== ========================= =========================
M6.W.2                      584                       0
V7.M7.EN.1                  86                        0
V1.S.3                      42                        38 (open)
IR drop VDD / VSS           1.95% / 2.41%             2.20% / 2.42%
setup, func SS              +81.9 ps                  +59.7 ps
hold, func FF               +6.1 ps                   +7.9 ps
router violations           0                         0
hold buffers, tree/GR/ECO   2,391 / 1,595 / 212       2,633 / 1,107 / 1,038
=========================== ========================= =========================

V1.S.3 stays open in ``signoff/pending``: thinning the rails' V1 arrays would
push the VSS drop over 2.5%, and a routing keep-out around them is the next
fix. The deck sampled 167 of 833 windows, as sign-off runs it.
