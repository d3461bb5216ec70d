Release 3.0 development
=======================

Release 3.0 was built from release 2.1's folded RTL in steps, each judged
on its own development layout before it joined the others. The runs were
made on 2026-12-23, in scratch build folders of their own, with sign-off's
checks named in each table; their figures are development figures, and
the release record gives the release layouts' own. D-T1 is the tile with
the new lane and gates, D-T2 the lighter lane beside it, D-S1 the spare
cells, D-C1 the clock readings and hold, D-P1 the repeaters and the
threshold recovery, and D-O1 the lower tile that followed release run
R-3.0.

Tile lane and clock gates
-------------------------

The breakdown of 2.0 (``power-2.0.rst``) put two thirds of the tile in the
multiply array and the sum and round stages, whose registers toggle with
the data. The lane now sums each neighbor's complex products before its
first register (a 14-bit term for each neighbor, part and lane half), so
the two lanes register 440 bits a cycle instead of 1,056, and every lane
output leaves at the same edge. Every term lies within +/-4,096 and every
product within 12 bits, so the regrouped sums change no bit. Four clock
gates stop registers that reload an unchanged value: the LMS accumulators
(open on reset, a load or an update), the coefficients in use (one cycle
after that), the snapshot and the read-back registers.

==================================  ===========  ==========  ==========
tile, 1.0625 GHz, traffic window    estimate     measured    run
==================================  ===========  ==========  ==========
lane registers                      -1.28 mW     -1.28 mW    D-T1
gated registers                     -0.50 mW     -0.51 mW    D-T1
clock tree                          -0.34 mW     -0.29 mW    D-T1
combinational cells                 0 to -0.1    +0.45 mW    D-T1
tile, 8.757 mW in 2.0               about -2.1   7.074 mW    D-T1
==================================  ===========  ==========  ==========

The combinational rise is the SLVT that the deeper first stage needs: the
stage is -129 ps after the tree at 833 ps, and the repair put 27.9% of the
tile's cells in SLVT (12.9% in 2.0). The flow's SLVT cap went from 20% to
34%, under the level's 35%. On 2.0's outline with the spares fixed the
share is 31.9%, and the tile draws 7.201 mW (run F-3.0).

A lighter split, each coefficient's two products summed before the first
register (200 bits a lane), was built beside it at the same settings (run
D-T2):

============================  ============  ============
figure                        four-product  two-product
============================  ============  ============
power, 1.0625 GHz, window     7.201 mW      7.314 mW
SLVT after global route       31.9%         16.7%
setup at SS, 833 ps           +37.2 ps      +30.2 ps
hold at FF                    +9.7 ps       +10.4 ps
registers after synthesis     2,533         2,709
============================  ============  ============

Its 176 more flops and their tree cost more than its combinational cells
save, so the four-product split stands. The variant passed the bench, the
cycle comparison and equivalence.

Outline and pins
----------------

The smaller netlist gave a tile of 44.496 by 107.460 um, and the top,
whose floorplan follows the tile, came out 10 um narrower and 6 um lower
than 2.0's. The tile's outline is now given as 2.0's (45.792 by 112.860 um,
53% utilization), and its pins stay where 2.0 has them. The pins that the
pin placer sets at the top (symbol inputs, register port, reset, scan)
moved with the new netlist, 505 of them. They now go to 2.0's places from
a table written from 2.0's final DEF (``flow/top/pins_2.0.txt``), and
``make abstract_compare`` finds the top's LEF equal to 2.0's in outline,
pins, pin order and layers.

Tile height
-----------

Release run R-3.0 failed the layout check of the routed tile: 56.5% of
the core against a target of 53% within 3 points. That target was the fill
that the smaller 3.0 netlist gave 2.0's outline (53.3% after scan), not the
specification's 58%, and the tile grew 0.8 points in placement (54.1%) and
2.4 more in the tree and repair. Against 58% the placed tile would have
been 3.9 points under. Of the 118 um2 that the tile gained after
placement, the cones that setup repair rebuilt took 58 um2 and the 486
hold buffers 32 um2; these are on the input registers' data (144, from the
input hold budget) and on scan paths. A hold margin of 5 ps in place of
10 ps left 464 hold buffers and 56.6%, so the margin is not the cause and
stays.

Run D-O1 (2026-12-23, ``build/dev/h108_tile``, ``build/dev/h108_top``)
keeps 2.0's width, so that the tile pitch and the top's outline stay, and
lowers the tile by 4.32 um, two of the top's row pairs, to 45.792 by
108.540 um. The top's north margin takes the 4.32 um, so the tiles stand
where 2.0 has them. The pass-through pins keep 2.0's places from the pin
table, and the registers of the 15 highest bits, now above the tiles'
north edge, stand on the channel's part of the full rows there, stepping
over tap cells.

=============================  ================  ================
tile, flow figures             R-3.0 outline     D-O1
=============================  ================  ================
die                            45.792 x 112.860  45.792 x 108.540
fill after scan                53.3%             55.5%
placed (check's figure)        54.1%             56.3%
routed (check's figure)        56.5%             58.8%
setup before repair, tree      -138.6 ps         -91.3 ps
cones rebuilt, tree            375               78
hold buffers                   486               544
SLVT share after global route  31.9%             20.5%
=============================  ================  ================

The shorter wires of the denser core cut the setup that the tree stage
repairs at 833 ps by a third, so fewer cones were rebuilt and fewer cells
went to SLVT. At the top the ECO stage read +64.3 ps of setup at 833 ps
(48.2 ps before), with no hold repair needed, and set ``s_axi_aclk``
3.3 ps after ``clk`` at SS and 4.2 ps before it at FF (3.7 and 4.6 before).
The top's LEF equals 2.0's (``make abstract_compare``), and ``make checks``
and ``make spare_check`` passed on both levels: flat timing +129.4 / +21.4
ps of setup at SS (941 / 833 ps), +9.3 ps of hold at FF. The top layout
check failed first on the stage registers above the tiles' north edge, since
it took a channel to end there; a channel now reaches the row above the
highest pass-through pin, with bad cases for a register above the channel
and for pins that reach as high. The release record gives the sign-off
figures of these layouts.

Spare cells
-----------

Every later legalization used to move the tile's 188 spares, and the top's
groups held 27 cells. Spares are now fixed once placement legalizes them,
spare flops and tie nets are held after the tree, and the pass-through nets
are traced from ``tx_in_*`` (the same 5,643 nets as the attribute gave).
Each top group holds 34 cells, 306 in all. On one development layout of
each level, with sign-off's placement, routing, clocks and slack checks
(run D-S1):

============================  ============  ============  ============  ============
figure                        tile before   tile after    top before    top after
============================  ============  ============  ============  ============
setup at SS, 833 ps           +30.1 ps      +35.8 ps      +67.2 ps      +83.4 ps
hold at FF                    +10.0 ps      +4.4 ps       +12.7 ps      +12.2 ps
clock skew at SS              14.9 ps       15.9 ps       19.5 ps       15.8 ps
wire length                   106,606 um    106,635 um    456,333 um    456,415 um
spare check failures          378           0             12            0
============================  ============  ============  ============  ============

Clock readings and hold
-----------------------

The flow read 2.0's ``s_axi_aclk`` 10 ps (SS) and 7 ps (FF) closer to
``clk`` than sign-off did. Timing the released 2.0 top with each set of
parasitics traced it to the extraction (run D-C1):

==================================================  ===================
parasitics                                          ``s_axi_aclk`` lag
                                                    behind ``clk``,
                                                    SS / FF
==================================================  ===================
the router's extraction, as the flow used it        +0.3 / -5.9 ps
the open tool's, without via resistance             -2.0 / -5.9 ps
the open tool's, with the kit's via resistances     -9.6 / -13.1 ps
sign-off's own                                      -9.6 / -13.1 ps
==================================================  ===================

Via resistance is 7.6 ps at SS and 7.2 ps at FF of it, mostly on ``clk``.
The top is now extracted by the open tool with the via resistances, and
the last routing stage shortens or resizes the ``s_axi_aclk`` delay chain
on that reading, never leaving it earlier than ``clk`` at SS, because each
buffer adds more delay at SS than at FF. On the development top the flow
read +3.3 / -5.1 ps and sign-off +3.4 / -5.0 ps.

That stage used to repair hold with a margin that padded every endpoint
meeting hold narrowly, which put 241 buffers on 2.0's west pass-through
segment. It now repairs to the hold uncertainty plus 2 ps, and adds none:

========  ========================  ==========================
segment   hold buffers, 2.0 / now   hold at FF, 2.0 / now
========  ========================  ==========================
west      241 / 0                   +29.3 / +5.5 ps
middle    0 / 0                     +127.8 / +134.3 ps
east      0 / 0                     +63.4 / +55.2 ps
========  ========================  ==========================

The top still holds about 3,760 hold buffers, most from the tree stage:
about 1,500 on the symbol input registers, whose hold budget is 0 ps from
the mean arrival, and the rest on SRAM data pins behind their own clock
buffers. They were counted, not reduced.

Pass-through repeaters and threshold recovery
---------------------------------------------

The pass-through repeaters drew 5.85 mW in 2.0, a ``BUFx4`` for each bit
and channel crossed. The middle segment now crosses two channels with an
``INVx2`` pair, and the west and east segments keep their ``BUFx4``
repeaters; a ``BUFx2`` pair on the west drew 792 hold buffers against 530
and broke the pass-through layer check. 2,052 repeaters replace 3,078, and
the repeaters draw 4.02 mW (run D-P1; estimate -0.90 mW, measured -1.83 mW, since
each removed repeater also took the switching of its via stack from M6).

A recovery after routing that moved logic cells up one threshold flavour
wherever 25 ps of setup remained saved 0.10 mW a tile and under 0.01 mW at
the top, and cost the top 25 ps of setup at 833 ps. It was not taken.
