Tile placement at 941 ps
========================

The tile flow ran from floorplan to detailed placement on the synthesized
netlist of 17,646 cells: floorplan, scan flop swap, bit-sliced register
placement, timing-driven global placement, scan stitch and detailed
placement. Timing is at SS with the functional constraints, 5% derates,
30 ps of setup uncertainty, ideal clocks and placement parasitics. The whole
flow takes about 30 s on 4 threads, and a clean rebuild gives the same DEF
byte for byte.

=================== ==================== ==================== ================
run                 change               WNS / TNS (ps)       notes
=================== ==================== ==================== ================
T1                  first floorplan      +9.5 / 0             pins in plain order
T1a                 pins under their     -21.1 / -52          sum stage is
                    register columns                          almost all cells
T2a                 height rounded to    -13.1 / -13.1
                    2.16 um
T2                  height rounded to    +14.9 / 0            result kept
                    a pair of rows
=================== ==================== ==================== ================

Result (T2)
-----------

============================ ================================================
die                          45.792 x 112.860 um, core 43.632 x 110.700 um (1:2.54)
utilization                  57.8% at the floorplan, 59.5% placed
cells                        18,629 placed (895 buffers from timing-driven placement)
taps                         1,026
scan                         3,148 scan flops, 8 chains of 393 and 394
scripted registers           288, fixed at their bit-sliced sites
setup                        WNS +14.9 ps, TNS 0
hold                         -9.7 ps with ideal clocks, left to the clock-tree stage
============================ ================================================

Worst setup paths::

    lo_q[3] -> lanes[0].u_lane.product_q[0][0][10]           +14.9 ps  partial products
    hi_q[44] -> lanes[1].u_lane.product_q[7][2][10]          +16.1 ps
    lanes[1].u_lane.product_q[3][1][9] -> .sum_q[1][0][13]   +23.2 ps  sum stage

Diagnosis and fixes
-------------------

The first grid had 0.12 um M4 straps, and the grid builder could not reach the
M1 rails beside them, so rails were cut off and the stage stopped on the
supply check. The M4 straps were narrowed to 0.024 um, between the rails.

Moving each lane's pins under its register column cost 30 ps on the E7 sum
stage (T1a), whose delay is a carry chain of about 790 ps of cells and under
3 ps of wire per stage. Placement noise alone moves it by about 20 ps. The
die height was then rounded to a pair of rows rather than 2.16 um, which gave
the placer the spare rows it used for the sum stage (T2).

Checks
------

The floorplan check passed all 8 items on T2 (utilization, aspect, die width,
pin sides, routing layers, taps, scan chains, scripted sites). It fails on
its bad case, a DEF with one output pin on the south edge, on that item
alone. The global placement stage was seen to stop on an SDC object that
matches nothing, on an untimed endpoint and on a rail cut off from the grid.

Not checked at this stage: clock tree, hold, routing, IR drop, shift-mode
timing.
