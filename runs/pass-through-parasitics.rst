Pass-through parasitics: flow against sign-off
==============================================

The stage channels 1 and 6 were chosen from the flow's extraction of run
C16 (+204.7 ps least segment slack), while sign-off reads +160.8 ps on the
released layout. The 44 ps gap is as large as the lead of channels 1 and 6
over 1 and 5 (C15, +150.7 ps), so the choice was checked on sign-off's own
figures.

Method
------

Sign-off extracts in the open tool from the layout's DEF, with the kit's
RC rule file and cut resistances set on each via layer (17.2 ohm for V1 to
V3, 11.8 for V4 and V5, 8.2 for V6 and V7, 6.3 for V8 and V9). The same
extraction, run by hand on ``build/adair_xtc/final.def``, wrote a SPEF equal
to sign-off's ``build/signoff/adair_xtc/parasitics/SS.spef`` in every line
but the date, so it was also run on the final DEFs of C15 and C16
(``build/pt/v15`` and ``build/pt/v16``). Those two read the tile abstract
that was current when they were built (the same file as
``build/xtc_tile/placed/xtc_tile.lef``), because with the present one about
200 nets to the tiles' pins did not start at a pin and the SPEF could not be
read.

Each SPEF was then timed on its layout's netlist at SS in a session set up
as sign-off's functional session (``make timing_paths`` settings, with the
same libraries, constraints and propagated clocks), and the worst bit of
each segment was taken. On the released layout this session gives exactly
sign-off's figures (+172.9, +295.5 and +160.8 ps). The scratch scripts and
SPEFs are in ``build/h_timing/pt`` (2026-12-21).

Segment slacks
--------------

====================== ====================== =========== =========== =========== ==========
layout (channels)      parasitics             west pin to stage 1 to  stage 2 to  least
                                              stage 1     stage 2     east pin
====================== ====================== =========== =========== =========== ==========
C15 (1 and 5)          flow                   +212.6      +372.7      +151.4      +151.4
C15 (1 and 5)          sign-off's extraction  +200.6      +362.4      +157.6      +157.6
C16 (1 and 6)          flow                   +211.0      +317.8      +204.9      +204.9
C16 (1 and 6)          sign-off's extraction  +201.8      +314.7      +208.3      +201.8
release 1.0 (1 and 6)  flow (hand-off SPEF)   +182.5      +307.6      +162.0      +162.0
release 1.0 (1 and 6)  sign-off's own SPEF    +172.9      +295.5      +160.8      +160.8
release 1.0 (1 and 6)  sign-off's rules,      +175.4      +304.0      +162.7      +162.7
                       no cut resistance
====================== ====================== =========== =========== =========== ==========

Slacks are in ps at SS with the 5% derates. The C rows differ from the
closure record's by up to 0.8 ps, because that record's sessions counted
the macros' clock pins into the mean clock arrival.

On one layout the two extractions differ by 1 to 12 ps on a segment, and
by 1.2 to 6.2 ps on the east segment. The gap is in the layout, not in the
extraction: the east segment lost 47.5 ps between C16 and the release with
sign-off's extraction on both.

Cause
-----

On the release layout 510 of the 513 stage 2 registers drive the east
segment through a hold buffer (597 buffers, two on 88 bits), and C16 has
none. Run W16, with the same channels on the stock clock tree, has none
either, and T16, the first layout with the specified clock trunk, has them
on 510 bits. The worst bit of the release (``tx_out_data[4]``) shows the
cost in the sign-off session (delay and arrival in ps)::

    97.5  453.9 v u_pass_through.stage2_q[4]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
    51.3  505.2 v hold13095/Y (BUFx4_ASAP7_75t_R)
   118.0  623.2 ^ _09704_/Y (INVx1_ASAP7_75t_R)
    14.3  637.5 ^ tx_out_data[4] (out)

where the same bit in C16 has no buffer, and its inverter drives 12.1 fF
instead of 17.3 fF in 95.4 ps (arrival 560.9 ps, slack +232.3 ps). The
east segment has +69.0 ps of hold at FF with these buffers in, so
sign-off's hold would likely be met without most of them, though that was
not timed. Which estimate made the repair add them after the clock trunk
was not traced.

Wires of the east segment
-------------------------

On the released layout the flow's hand-off SPEF and sign-off's agree on
the nets of the east segment (512 bits traced from each stage 2 output
through its buffers to the pin):

================================ ============ ============ ==============
nets                             flow         sign-off     difference
================================ ============ ============ ==============
512 port nets, total C           4,126.6 fF   3,918.3 fF   -5.0%
512 port nets, total R           455.7 kohm   458.2 kohm   +0.5%
1,109 register and buffer nets,  305.4 fF     246.8 fF     -19.2%
total C
1,109 register and buffer nets,  206.2 kohm   213.2 kohm   +3.4%
total R
================================ ============ ============ ==============

The flow's extraction carries via resistance too. Without the cut
resistances sign-off's rules give 29 ohm on a short net instead of 192, so
most of a short net's resistance is in its vias, and the flow's values are
within 4% of sign-off's. Sign-off's coupling capacitance on the short nets
is higher (110.4 fF against 6.2 fF in all) and its ground capacitance
lower, at a smaller total.

========================== ========= ========= ========= ========= =========
net of ``tx_out_data[4]``  C flow    C sign-   R flow    R sign-   R, no
                           fF        off fF    ohm       off ohm   cuts ohm
========================== ========= ========= ========= ========= =========
register output            0.53      0.44      257.7     267.4     42.6
hold buffer output         0.31      0.24      182.6     188.7     27.8
inverter to the pin        12.98     13.30     931.8     938.8     803.6
========================== ========= ========= ========= ========= =========

Result
------

On sign-off's extraction and timing, channels 1 and 6 still beat 1 and 5
on the layouts that made the choice: +201.8 ps against +157.6 ps least
slack, a lead of 44.2 ps where the flow gave 54.0 ps. The choice stands on
those figures.

No layout with stage 2 in channel 5 exists on the clock trunk and the
present ECO, so the release itself can't be compared. A firm answer needs
the top built again with the second stage channel at 5 into a folder of its
own and sign-off's slack check run on it. The east segment of C15 was
already the least one without hold buffers, so if they appear there as well
it would lose more than channel 6 does.

Not run
-------

No 1 and 5 layout of the release was built, and the hold repair's reason
for the buffers on the east segment was not found. The C rows with sign-off's
extraction read the tile's timing view of their day, and the flow rows the
present one, which gave the same figures for C16 with either.
