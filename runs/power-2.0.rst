Power of release 2.0 in the traffic window
==========================================

Release 2.0's layouts were measured at TT in the workload's traffic window,
the time from the first symbol in to the last symbol out that the workload
run prints (``workload_from_ns``, ``workload_to_ns``). This is the baseline
of release 3.0's power bar. The figures of earlier records average the whole
run, whose first third is the bench's set-up with no symbol traffic, so they
are lower.

``make power20_signoff`` exports the tree of release 2.1's commit, which
builds 2.0's layouts to the byte, into ``build/power20/src`` and checks the
four final layout digests of run R-2.0b (tile DEF ``9d49f9e7``, tile GDS
``1157673c``, top DEF ``ea65a014``, top GDS ``340d2440``). It then runs
2.0's four configurations for their power alone, each from a configuration
that includes 2.0's own and adds the window. A run of power alone ends
PARTIAL, and the top counts a tile's power only from a passing run of its
own, so each top run is given its tile run's figure. ``make power20_tables``
turns sign-off's instance tables (``power/instances.tsv``) and figures into
the tables below (``checks/power_breakdown.py``) and their JSON form in
``build/power20/power.json``. That file is committed as
``runs/power-2.0.json``, against which ``make power_tables`` compares the
layouts of this tree. The runs were made on 2026-12-23 in the working build (run
P-2.0).

Window and bars
---------------

=====================  ==================  ==================
figure                 1.0625 GHz          1.2 GHz
=====================  ==================  ==================
window                 2,827 to 8,006 ns   2,502 to 7,087 ns
tile ``power_mw``      8.757 mW            9.889 mW
logic                  91.506 mW           103.339 mW
eight tiles            70.055 mW           79.109 mW
top's own cells        21.451 mW           24.230 mW
SRAMs, Liberty         52.812 mW           59.492 mW
SRAMs, fixed estimate  30.000 mW           34.100 mW
block                  174.318 mW          196.931 mW
bar: logic at most     82.355 mW           93.005 mW
=====================  ==================  ==================

The logic is eight times the tile's ``power_mw`` plus the top's
``power_mw`` less its ``macro_power_mw``. The SRAMs' Liberty power is read
from the top's instance table; the fixed estimate is the limits' per-instance
figure. Neither counts toward the bar.

By kind
-------

The top's clock, sequential and combinational figures hold its own cells
only. Its switching, internal and leakage figures include the SRAMs' Liberty
power, which the script takes off by kind.

=============  ==========  ==========  ==========  ==========
kind           tile, 1.06  top, 1.06   tile, 1.2   top, 1.2
=============  ==========  ==========  ==========  ==========
clock          1.024       2.445       1.156       2.762
sequential     4.061       6.841       4.587       7.727
combinational  3.672       12.165      4.145       13.741
switching      3.532       10.576      3.989       11.947
internal       5.201       10.869      5.875       12.277
leakage        0.024       0.006       0.024       0.006
=============  ==========  ==========  ==========  ==========

By unit
-------

Registers are assigned by their hierarchical names. A combinational cell is
charged to the units of the registers that its output reaches before the
next register, shared equally, since those registers' next state is what it
toggles for. The clock tree is every buffer and gate traced back from a
clock pin. At the top, hold buffers and the pass-through repeaters are kept
in their own rows, even inside a unit's cone.

=====================  ======  ========  =======  =====
tile unit              cells   mW, 1.06  mW, 1.2  share
=====================  ======  ========  =======  =====
multiply array         5,740   3.929     4.437    44.9%
sum and round          2,391   1.808     2.042    20.7%
clock tree             189     1.024     1.156    11.7%
LMS                    8,860   0.907     1.023    10.4%
input registers        403     0.541     0.611    6.2%
coefficient registers  935     0.282     0.319    3.2%
output registers       265     0.182     0.206    2.1%
other                  679     0.084     0.094    1.0%
total                  19,463  8.757     9.889
=====================  ======  ========  =======  =====

======================  ======  ========  =======  =====
top unit                cells   mW, 1.06  mW, 1.2  share
======================  ======  ========  =======  =====
pass-through repeaters          5.848     6.606    27.3%
deskew                  5,334   3.918     4.425    18.3%
pass-through registers  2,189   3.433     3.878    16.0%
feeders                 3,605   2.926     3.305    13.6%
clock tree              180     2.445     2.762    11.4%
hold buffers                    1.704     1.924    7.9%
coefficient store       2,293   0.695     0.785    3.2%
register port           1,209   0.178     0.201    0.8%
long-wire repeaters             0.056     0.064    0.3%
other                   1,604   0.233     0.263    1.1%
total                   23,739  21.451    24.230
======================  ======  ========  =======  =====

The hold buffers, pass-through repeaters and long-wire repeaters together
are 7,195 cells. The pilot sequencer's own cells draw 0.014 mW; its table
is an SRAM.

Reading
-------

The eight tiles are 77% of the logic, and in each tile the multiply array
and the sum and round stages are two thirds. Their registers toggle with the
data in every cycle of traffic: the lane registered 384 bits of products in
its first stage, of which the sum keeps 60. At the top the pass-through
repeaters are the largest item, 3,078 ``BUFx4`` cells, one for each bit and
channel crossed, and they carry new data in every cycle. Valid-
based gating saves nothing here, since every input is valid in the window.

Plan of measures
----------------

Each measure was estimated from the instance tables above before its first
layout was run. The estimates are at 1.0625 GHz in the traffic window; the
measured figures of each measure's own development layout follow, and the
release record gives them again on the release layouts.

==  ==============================================  ==============  ====================
id  measure                                         estimate        first layout
==  ==============================================  ==============  ====================
W1  lane: the neighbours' complex products summed   -1.28 mW a      -1.28 mW a tile
    before the first register, 440 registered bits  tile
    in the two lanes in place of 1,056, same
    latency
W2  clock gates on registers that reload an         -0.50 mW a      -0.51 mW a tile
    unchanged value (LMS accumulators,              tile
    coefficients in use, snapshot, read-back)
W3  the tile's clock tree, 615 fewer registers      -0.34 mW a      -0.29 mW a tile
                                                    tile
W4  the tile's combinational cells                  0 to -0.1 mW    +0.45 mW a tile, the
                                                    a tile          deeper first stage's
                                                                    SLVT
W5  pass-through repeaters: an INVx2 pair across    -0.90 mW        -1.83 mW
    channels 2 and 4 of the middle segment, 2,052
    repeaters for 3,078
W6  hold repair of the top's last stage to the      -0.1 mW         no hold buffer added
    hold uncertainty plus 2 ps, not to a padded                     by the stage (454
    margin                                                          before)
W7  threshold recovery after routing (cells moved   -0.05 mW a      -0.10 mW a tile, under
    up one flavour where 25 ps of setup remain)     tile            0.01 mW at the top;
                                                                    not adopted, since it
                                                                    cost the top 25 ps
==  ==============================================  ==============  ====================

The SRAM clocks are not gated. Their Liberty power is not counted, and the
pilot table and coefficient store are read or written in most cycles of the
window. The pass-through is never gated.
