Release 3.0 release runs
========================

Run R-3.0b
----------

Release run R-3.0b is one ``make signoff SIGNOFF_FLAGS=--release`` in a
clean clone of commit ``b1c73cc`` ("Release 3.0: power recovery on a
second base of both levels") with an empty build folder, from 15:12 to
17:35 on 2026-12-23. It rebuilt both levels with the digests of run
F-3.0b's layouts (tile DEF ``b6aa6006``, top DEF ``6dea10f6``):

=========================  ================================================================
file                       sha256
=========================  ================================================================
tile ``final.def``         b6aa6006e7763544fcd23cfb7e8dd6d674436ff317d993baac75f75207448ecd
tile ``final.gds``         6783d027e9bc3b280ad2aba35439f107d06a3abf288f47dd3cf48c5684225094
top ``final.def``          6dea10f638dcca6798d8d61f452659d44813efad79e94674d211e7b912ef692d
top ``final.gds``          ae61230cd4e01f2e3ed7afc78d08e54614703a50961eecf7c12ac9ead5e899c1
=========================  ================================================================

Sign-off's verdicts, from the run's log::

    SIGNOFF PASS xtc_tile_1200: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS xtc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS adair_xtc_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS adair_xtc: 31 passed; not applicable: frozen, antenna, rebuilt

Every configuration ran with its power goal (7.50 / 8.47 mW for the tile,
22.35 / 25.24 mW for the top's own cells) and the record check against
``runs/signoff.csv``. One own check failed, the read-back of the top's SS
views (below), so release 3.0 is not signed off, and ``make signoff``
ended with an error.

Own checks
~~~~~~~~~~

All ran in the same ``make signoff`` after the four sign-off runs:

=================================  ==================================================
check                              result
=================================  ==================================================
scan shift                         PASS, 8 tile chains (316 to 317 flops) and 73 top
                                   chains
reset simulation                   PASS, 9 outputs of ``adair_xtc`` known after reset
SLVT share                         PASS, tile 20.5% of 18,960 cells, top 0% of 22,399
tile layout, routed                PASS, 8 items: 58.8% of the core against 58%
                                   (59.2% with the spares), aspect 1:2.44
top layout                         PASS, 7 items
spare check                        PASS, tile 188 cells in 4 groups, top 306 in 9,
                                   0 failing
flat timing                        PASS in func, func_1200 and shift at SS and FF
derate through the tiles           PASS at SS, TT and FF in func and func_1200
cycle comparison                   PASS, 12 of 12 runs equal at every edge
abstract against 2.0's             PASS, outline, pins, pin order and layers
clock balance                      PASS, ``s_axi_aclk`` +3.9 ps at SS, -3.8 ps at FF
                                   (bar 8 ps; Clocks, below)
read-back                          FAIL at the top's SS views in all three modes;
                                   every other view, the pins and both GDS PASS
three further DRC draws of the     PASS, each draw 167 of 833 windows, 3 of 3 items
top (``--seed`` 1 to 3)
=================================  ==================================================

Before and after
----------------

2.0's figures are those of its release run R-2.0b (``release-2.0.rst``)
and, for power and drop in the traffic window, of run P-2.0 on 2.0's
layouts rebuilt to the byte (``make power20_signoff``; ``power-2.0.rst``).
3.0's are R-3.0b's.

Power in the traffic window
~~~~~~~~~~~~~~~~~~~~~~~~~~~

From ``make power_tables`` in the run (``build/power_tables/power.txt``,
written by ``checks/power_breakdown.py`` from sign-off's
``power/instances.tsv`` and figures; baseline ``runs/power-2.0.json``). At
TT on the bench's workload, 2,827 to 8,006 ns at 941 ps and 2,502 to
7,087 ns at 833 ps:

=======================  ==========  ==========  =======  ==========  ==========  =======
level                    2.0, 941    3.0, 941    change   2.0, 833    3.0, 833    change
=======================  ==========  ==========  =======  ==========  ==========  =======
logic                    91.506 mW   74.479 mW   -18.6%   103.339 mW  84.095 mW   -18.6%
eight tiles              70.055 mW   54.976 mW   -21.5%   79.109 mW   62.065 mW   -21.5%
top's own cells          21.451 mW   19.503 mW   -9.1%    24.230 mW   22.030 mW   -9.1%
SRAMs, Liberty           52.812 mW   52.814 mW   +0.0%    59.492 mW   59.494 mW   +0.0%
SRAMs, fixed estimate    30.000 mW   30.000 mW            34.100 mW   34.100 mW
block                    174.318 mW  157.293 mW  -9.8%    196.931 mW  177.689 mW  -9.8%
=======================  ==========  ==========  =======  ==========  ==========  =======

The logic is 81.4% of 2.0's at both grades, against the bar of 90%. The
SRAMs' power is reported and not counted; no SRAM clock gate was added.
The SRAM figures rest on the macros' typical-only Liberty views and on the
specification's fixed estimate, so they are estimates.

By unit, at 941 ps (at 833 ps every unit changes by the same share within
0.1 point):

======================  ======  ======  ========  ========  =======
tile unit               cells   cells   2.0       3.0       change
                        2.0     3.0
======================  ======  ======  ========  ========  =======
multiply array          5,740   6,054   3.929 mW  3.608 mW  -8.2%
sum and round           2,391   1,200   1.808 mW  1.044 mW  -42.3%
clock tree              189     214     1.024 mW  0.737 mW  -28.0%
LMS                     8,860   9,061   0.907 mW  0.630 mW  -30.5%
input registers         403     421     0.541 mW  0.531 mW  -1.8%
coefficient registers   935     970     0.282 mW  0.017 mW  -93.9%
output registers        265     263     0.182 mW  0.209 mW  +15.0%
other                   679     778     0.084 mW  0.096 mW  +14.4%
total                   19,463  18,960  8.757 mW  6.872 mW  -21.5%
======================  ======  ======  ========  ========  =======

========================  =========  =========  ==========  ==========  =======
top unit                  cells 2.0  cells 3.0  2.0         3.0         change
========================  =========  =========  ==========  ==========  =======
pass-through repeaters                          5.848 mW    4.033 mW    -31.0%
deskew                    5,334      5,293      3.918 mW    3.931 mW    +0.3%
pass-through registers    2,189      2,220      3.433 mW    3.470 mW    +1.1%
feeders                   3,605      3,505      2.926 mW    2.901 mW    -0.9%
clock tree                180        171        2.445 mW    2.392 mW    -2.2%
hold buffers                                    1.704 mW    1.434 mW    -15.8%
coefficient store         2,293      2,296      0.695 mW    0.700 mW    +0.7%
register port             1,209      1,210      0.178 mW    0.181 mW    +1.5%
long-wire repeaters                             0.056 mW    0.082 mW    +46%
pilot sequencer                      125        0.014 mW    0.015 mW
other                     1,604      1,655      0.233 mW    0.363 mW
total                     23,739     22,399     21.451 mW   19.503 mW   -9.1%
========================  =========  =========  ==========  ==========  =======

A combinational cell is charged to the registers that its output reaches,
so the multiply array's row holds the lane's first-stage sums in 3.0,
which feed the new ``term_q`` registers; in 2.0 the products were
registered and the sums fell to the sum and round. 2.0's pilot sequencer
row was part of its other row. By kind, for one tile and for the top's
own cells at 941 ps:

=============  ========  ========  ========  ========
kind           tile 2.0  tile 3.0  top 2.0   top 3.0
=============  ========  ========  ========  ========
clock          1.024     0.737     2.445     2.392
sequential     4.061     2.250     6.841     6.842
combinational  3.672     3.885     12.165    10.269
switching      3.532     3.076     10.576    9.702
internal       5.201     3.762     10.869    9.797
leakage        0.024     0.034     0.006     0.005
=============  ========  ========  ========  ========

In mW; the top's switching and internal rows include the SRAMs' Liberty
power, as sign-off's figures do.

Each measure, estimated before its first layout against measured here (one
tile, or the top, at 941 ps in the window):

==  ======================================  ===========  ==================================
id  measure                                 estimate     measured in R-3.0b
==  ======================================  ===========  ==================================
W1  lane sums before the first register     -1.28 mW     W1 and W2 together: sequential
W2  clock gates on unchanged registers      -0.50 mW     -1.811 mW (4.061 to 2.250)
W3  the tile's clock tree                   -0.34 mW     -0.287 mW (1.024 to 0.737)
W4  the tile's combinational cells          0 to -0.1    +0.213 mW (3.672 to 3.885)
W5  pass-through repeaters, INVx2 pairs     -0.90 mW     -1.815 mW (5.848 to 4.033)
W6  top hold repair without padding         -0.1 mW      -0.270 mW of hold buffers; west
                                                         segment 241 to 0 buffers
W7  threshold recovery after routing        -0.05 mW     not adopted (``layout-3.0.rst``)
==  ======================================  ===========  ==================================

The tile's combinational rise is the deeper first stage and its SLVT. On
2.0's outline (R-3.0) it was +0.529 mW and the tile drew 7.201 mW; the
lower tile of run D-O1, whose shorter wires needed less repair and SLVT,
draws 6.872 mW.

Slack of every mode and corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Setup in ps, 2.0 / 3.0, from each run's ``report.json``
(``build/signoff/release_tables.txt``):

==============  =====  ===================  ===================  ===================
configuration   mode   SS, 2.0 / 3.0        TT, 2.0 / 3.0        FF, 2.0 / 3.0
==============  =====  ===================  ===================  ===================
xtc_tile        func   +136.1 / +121.1      +193.6 / +185.0      +226.9 / +219.8
xtc_tile        shift  +2,268.0 / +2,237.9  +2,433.1 / +2,406.6  +2,526.4 / +2,495.8
xtc_tile_1200   func   +30.1 / +26.2        +154.6 / +125.0      +187.9 / +159.8
xtc_tile_1200   shift  +2,268.0 / +2,237.9  +2,433.1 / +2,406.6  +2,526.4 / +2,495.8
adair_xtc       func   +166.8 / +139.6      +258.4 / +251.1      +303.3 / +299.3
adair_xtc       shift  +2,292.4 / +2,257.8  +2,500.5 / +2,465.1  +2,615.7 / +2,580.0
adair_xtc_1200  func   +101.8 / +74.6       +203.4 / +195.9      +248.3 / +244.3
adair_xtc_1200  shift  +2,292.4 / +2,257.8  +2,500.5 / +2,465.1  +2,615.7 / +2,580.0
==============  =====  ===================  ===================  ===================

Hold, 2.0 / 3.0, the same in every mode and at both grades:

==============  ===================  ===================  ===================
level           SS                   TT                   FF
==============  ===================  ===================  ===================
tile            +30.4 / +32.3        +17.7 / +18.0        +10.0 / +8.6
top             +44.4 / +38.1        +24.5 / +19.2        +14.4 / +9.8
==============  ===================  ===================  ===================

Drop, SLVT, cells and area
~~~~~~~~~~~~~~~~~~~~~~~~~~

Static drop of each rail at the workload's power in the traffic window,
against the limits of 0.5% / 2.5% (tile / top) at 941 ps and 0.25% /
2.75% at 833 ps:

===============  ===============  ===============  ===============  ===============
configuration    VDD 2.0          VDD 3.0          VSS 2.0          VSS 3.0
===============  ===============  ===============  ===============  ===============
xtc_tile         0.143%           0.169%           0.172%           0.151%
xtc_tile_1200    0.162%           0.191%           0.194%           0.171%
adair_xtc        1.741%           1.746%           2.002%           2.003%
adair_xtc_1200   1.966%           1.971%           2.260%           2.261%
===============  ===============  ===============  ===============  ===============

=================================  ==================  ==================
figure                             2.0                 3.0
=================================  ==================  ==================
SLVT share, tile / top             12.9% / 0%          20.5% / 0%
cells, tile / top                  19,463 / 23,739     18,960 / 22,399
cell area, tile / top              2,950.7 / 3,062.9   2,749.8 / 2,873.6
                                   um2                 um2
tile outline                       45.792 x 112.860    45.792 x 108.540
                                   um                  um
tile utilization, routed           60.7%               58.8%
hold buffers, tile / top           452 / 4,012         544 / 3,736
pass-through hold buffers, west /  241 / 0 / 0         0 / 0 / 0
middle / east segment
pass-through hold at FF, west /    +29.3 / +127.8 /    +9.8 / +93.7 /
middle / east segment              +63.4 ps            +54.4 ps
=================================  ==================  ==================

The hold buffer counts are the cells named by hold repair in each final
DEF; the pass-through's by segment come from ``make pass_hold_buffers``
(``checks/pass_hold_buffers.py``, which fails on a netlist without the
segments, as the tile's) and their hold from the pass-through site table
that sign-off's timing fills (``adair_xtc_pass_sites.txt``). 2.0's segment
hold is from R-2.0b's site table (``layout-3.0.rst``).

Clocks
~~~~~~

Mean clock arrival at the registers in ps, from sign-off's ``clocks``
check:

==============  ==========  ==================  ==================  ==================
configuration   clock       SS, 2.0 / 3.0       TT, 2.0 / 3.0       FF, 2.0 / 3.0
==============  ==========  ==================  ==================  ==================
xtc_tile        clk         183.0 / 191.5       131.7 / 138.7       103.1 / 109.4
adair_xtc       clk         322.2 / 333.0       240.0 / 248.1       194.2 / 200.9
adair_xtc       s_axi_aclk  312.6 / 336.9       230.0 / 249.1       181.2 / 197.1
==============  ==========  ==================  ==================  ==================

``s_axi_aclk`` arrives 3.9 ps after ``clk`` at SS, 1.0 ps after at TT and
3.8 ps before at FF, within the bar of 8 ps at SS and FF (2.0: 9.7, 10.0
and 13.0 ps before). The flow's own reading of the same layout, on its
extraction with via resistance, was 3.3 ps after at SS and 4.2 ps before
at FF (``layout-3.0.rst``, run D-O1). The 1200 configurations read the
same layouts and give the same arrivals.

``REFUSED`` paths
~~~~~~~~~~~~~~~~~

Setup slack at SS into ``response_error_q`` and ``response_rdata_q[4]``,
whose cone takes ``STATUS.REFUSED``, from sign-off's ``sta.tsv``:

=================  =================  =================  =================
release            941 ps, error /    833 ps, error /    hold at FF, error
                   rdata[4]           rdata[4]           / rdata[4]
=================  =================  =================  =================
2.0                +230.1 / +251.5    +122.1 / +143.5    not compared
2.1 (ECO)          +179.0 / +195.1    +71.0 / +87.1      not compared
3.0                +261.2 / +254.5    +153.2 / +146.5    +60.5 / +56.4
=================  =================  =================  =================

Synthesized with the register core, the paths are 3 to 31 ps better than
2.0's and 59 to 82 ps better than 2.1's, whose ECO wire crossed the west
column.

Read-back
~~~~~~~~~

``make readback`` read each level's LEF, Liberty at SS and FF and GDS back
against its own netlist and parasitics. The pins and GDS of both levels,
every tile view and the top's FF views passed. The top's SS views failed
in ``func``, ``func_1200`` and ``shift``, each on two output groups::

    allowance adair_xtc func SS: the view may fall short by 46.7 ps, the clock spread of 44.7 ps at gen_column[7].u_feeder.pilot_q[0]$_SDFF_PP0_/CLK that its SDC states, plus 2 ps
    FAIL adair_xtc func SS scan_out: 33 of 73 ports differ, such as scan_out[53] setup -46.9 ps in the view, ...
    FAIL adair_xtc func SS sym_out_valid: 8 of 8 ports differ, such as sym_out_valid[2] setup -46.8 ps in the view, ...

The view falls 2.2 ps beyond the stated spread, where 2.0's and R-3.0's
fell 1.6 ps beyond theirs; the 2 ps of the allowance were taken from those
two runs, not derived. The cause is not traced (review row T3), and the
allowance is not widened on this run's figure. At FF the largest shortfall
is within 27.7 ps (spread 25.7 ps).

Run R-3.0c
----------

Run R-3.0c repeats R-3.0b on another machine: one ``make signoff
SIGNOFF_FLAGS=--release`` in a clean clone of ``b1c73cc`` with an empty
build folder, from 02:33 to 04:16 on 2026-12-24. It rebuilt the four
digests in the table above and gave SIGNOFF PASS for ``xtc_tile``,
``xtc_tile_1200``, ``adair_xtc`` and ``adair_xtc_1200`` with their power
goals and the record check. Every figure that both runs report is equal:
the four configurations' power, slack and drop, the clock arrivals, the
pass-through's hold at FF and the read-back's figures. The own checks gave
R-3.0b's results, every one passing (the three further DRC draws with 167
windows each) but the read-back of the top's SS views, which failed again
with R-3.0b's figures, so ``make signoff`` ended with an error::

    FAIL adair_xtc shift SS scan_out: 33 of 73 ports differ, such as scan_out[53] setup -46.9 ps in the view, ...
    FAIL adair_xtc shift SS sym_out_valid: 8 of 8 ports differ, such as sym_out_valid[2] setup -46.8 ps in the view, ...

The miss stands in ``signoff/pending`` under the key ``readback`` until a
release run passes it. R-3.0c's reports give the figures of the
integration notes that R-3.0b's record does not hold:

==========================================  ==========================================================
figure                                      R-3.0c
==========================================  ==========================================================
port registers, top ``func``                1,456 on ``clk``, 97 on ``s_axi_aclk``; tile 248
port registers, ``shift``                   3,601 and 98 in the top, 2,533 in the tile
largest port register offset, top ``clk``   13.8 / 10.2 / 9.0 ps in ``func`` at SS / TT / FF,
                                            14.5 / 11.1 / 9.8 ps in ``shift``
the same, ``s_axi_aclk``                    1.9 / 1.8 / 1.7 ps in both modes
the same, tile ``clk``                      4.2 / 3.5 / 3.6 ps in ``func``, 7.6 / 5.4 / 4.0 ps
                                            in ``shift``
clock skew, top / tile                      23.5 / 13.8 ps
clock spread in the top's SS SDC heads      302.2 to 346.9 ps at
                                            ``gen_column[7].u_feeder.pilot_q[0]`` (``clk``),
                                            318.4 to 360.3 ps (``s_axi_aclk``)
pass-through setup at SS, 941 ps            +164.4 / +387.3 / +213.2 ps (west / middle / east)
pass-through setup at SS, 833 ps            +109.4 / +279.3 / +158.2 ps
flow's reading of ``s_axi_aclk``            3.3 ps after ``clk`` at SS, 4.2 ps before at FF
                                            (``build/adair_xtc/logs/eco.log``)
pass-through buffers by segment             1,026 / 1,539 / 513, none of them hold buffers
                                            (``build/adair_xtc/logs/finish.log``)
flop of ``REFUSED``                         205th of chain 64 (``scan_chains.txt``)
==========================================  ==========================================================

On R-3.0c's build, ``checks/abstract_compare.py`` run by hand on the
tile's LEF against 2.0's finds 2.0's width, pins, pin order and blocked
layers, and fails on the height and on 54 pins (the 52 ``out_*`` pins and
the two supply straps), since the tile is 4.32 um lower. The tile's LEF is
compared with 2.0's by no make target; the top's LEF, which the chip sees,
is (``make abstract_compare``, PASS).

Simulation S-3.0a
-----------------

Simulation S-3.0a drove release 3.0's RTL (``b1c73cc``, the same as at
the record above) with directed stimuli of its own at the ports, to
settle what the documents misstated or left open: the tile over 84 edges
and the top over about 1,800, in the simulator at four threads, and the
model on the same cases. The stimuli were scratch files and are not
committed. What they showed, and what the documents now say:

=====================================  =====================================================
case                                   seen
=====================================  =====================================================
tile read sampled at ``r'-1``          ``coef_out_valid`` stays low, ``coef_out_data``
                                       changes from 0xe45 to 0x36c after ``r'+1``
tile read, no reset                    returned with ``coef_out_valid`` after ``s+2``
read after reset, no snapshot          returns 0
top, 50 idle cycles after reset        ``sym_out_data`` non-zero in 400 of 400
                                       subcarrier-cycles with valid low
top, traffic with common gaps          non-zero in 704 of 704 gap subcarrier-cycles;
                                       ``sym_out_pilot`` 0x0080 with valid low after a
                                       mismatch
window write, ``WSTRB`` 0x7 or 0x3     SLVERR at AXI edge ``h+1``, idle or with ``BUSY``
                                       set, no SRAM access, table entry unchanged
window access that does not wait       SRAM access at ``clk`` edge ``e`` = 1
write waiting alone through a core     ``AWREADY`` and ``WREADY`` high after the first edge
reset                                  that samples ``F`` clear, write taken at the next
read held by ``RREADY``                a waiting read's ``ARREADY`` rises after the
                                       response handshake's edge
load                                   64 of 64 coefficients sampled at ``W+3+9t+j``,
                                       ``BUSY`` falls at ``W+73``
pilot table read                       at E4 for 27 of 27 pilots
``rst_n`` low at an AXI edge, ``F``    the read of ``ID`` accepted two ``clk`` edges
clear                                  before is answered OKAY with its data
``rst_n`` low between AXI edges        SLVERR at the first AXI edge that samples ``F`` set
mismatch at E2                         ``ALIGNED`` falls at E3, ``MISALIGN`` set at E4; a
                                       start-of-frame sampled at E1 is dropped, one at E2
                                       kept
``DUAL_PILOT_COUNT`` write at ``W``    count 0 after ``W+1``, 1 after ``W+2``, a dual
with a dual pilot in every cycle       pilot in every cycle
pilot table read, pilots every cycle   waits more than 60 cycles until the pilots stop;
                                       with the 16-cycle spacing, ``e`` is at most 1
=====================================  =====================================================

One case departs from the model. Where all eight subcarriers carry the
start-of-frame sampled at E2 of a mismatch, the RTL keeps that word in
each FIFO's SRAM rather than passing the last one from its input
register, so the start-of-frame leaves ten edges after it is sampled
where the model gives nine, and every FIFO holds one word, with one cycle
of latency more, until the next restart. The latency stays within the 14
cycles allowed. (Simulation S-3.0b below shows that with valid gaps the
extra cycle ends sooner.) It is listed as open in the README; the RTL is unchanged,
and whether a bench run drives the case was not checked. The model also
reads the pilot table one edge later than the RTL (at E5), so a table
write that the model applies between those edges reaches the pilot in the
model and not in the RTL; the model's register effects take no AXI
cycles, and no bench run was checked for such a write. The locked
testbench's comment on a read cut off by a reset still says that the
interface leaves the read-back data open.

Simulation S-3.0b
-----------------

Simulation S-3.0b drove the RTL of ``8622251`` (release 3.0's RTL, as at
S-3.0a) at the top's ports, in the simulator at eight threads, over about
2,200 edges, with a directed stimulus of its own (a scratch file, not
committed): ``CONTROL.BYPASS`` set, so that each output word is its own
input word, whose sequence number it carries; the eight streams in phase,
aligned and without valid gaps, a start-of-frame every 64 words and a pilot
every 16; on subcarrier 3 alone the pilot flag of the word two cycles
before a start-of-frame set; 30 cycles later valid gaps common to all eight
streams in 20% of the cycles, with no further mismatch, overflow or reset.
Latency below is counted as in the interface's Top-level pipeline (a word
at the inputs in the cycle before E0 and at the outputs in the cycle after
E9 has a latency of 10).

* Before the mismatch the latency was 10. The mismatch entered the deskew
  output register at edge 154 (E2), with the eight start-of-frame words
  (word 128) sampled at that edge; words 126 and 127 were not output.
* Word 128 and the 34 words after it, all without gaps, had a latency of 11.
* The first gap was at edge 189, which sampled no word; word 163, sampled
  at edge 190, and every later word had a latency of 10 until the end of
  the run. The gap did not appear at the outputs (word 162 left
  after edge 198, word 163 after edge 199).
* 1,781 of 1,783 words were output, in order; the two missing ones are
  words 126 and 127 above.

The documents had said that the extra cycle lasts until the next restart.
The interface's Deskew and Top-level pipeline sections, the
specification's pipeline table, the model's README and the README's open
items now say that it lasts until the next cycle in which no subcarrier has
a valid word, or the next restart. The tile testbench's comment on a read
cut off by a reset was brought to its locked text, which says that such a
read still sets ``coef_out_data``. The RTL, constraints, flow, tests and
layouts did not change.

Documents corrected after R-3.0b
--------------------------------

The interface, the model's README and the integration notes were read
against the RTL of ``b1c73cc`` and against R-3.0b's reports, and
simulation S-3.0a settled the cases that reading left open. The RTL,
constraints, flow, tests and layouts did not change. The documents had
said the following, which was false of release 3.0:

* A tile read cut off by a reset left ``coef_out_data`` alone. A read
  sampled one edge before the reset's first edge still sets it.
* The data of a word with its valid bit low was zero. The RTL's data and
  flags are free there, and only the model gives zero.
* Every window access waited for its SRAM. A window write refused for its
  strobes is answered at ``h+1``, also while ``BUSY`` is set.
* A write that waited alone through a core reset was taken one edge later
  than a read. It is taken at the same edge.
* The integration notes gave the figures of development runs on earlier
  layouts (top DEF ``a4ac19e6``, tile DEF ``62acb001``, and ``9a549bd4``
  for the clocks), among them +11.2 ps of pass-through hold at FF where the
  delivered layout has +9.8 ps, 7.201 mW a tile where it draws 6.872 mW,
  and a tile LEF equal to 2.0's where it is 4.32 um lower. They now give
  R-3.0b's figures, and R-3.0c's where R-3.0b's record holds none.

``signoff/pending`` was empty while R-3.0b failed the read-back; it now
lists the miss. The interface also gives the details that decide what is
seen at the ports: the edge of a read's return, the snapshot register's
reset, the edge from which the port is idle, the load's sampling edge, the
pilot table's read edge, a window access's SRAM edge, the SLVERR edge of a
cut-off access, the restart edge of a mismatch and the latency after one
kind of restart, the status flags at a restart, the pilot spacing that
bounds a table access's wait, and the clearing of ``DUAL_PILOT_COUNT``.

Run R-3.0
---------

Run R-3.0 is one ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone
of commit ``e4e8e53`` with an empty build folder, from 08:29 to 10:34 on
2026-12-23. It rebuilt both levels with the digests of the development
layouts (tile DEF ``62acb001``, top DEF ``a4ac19e6``). It failed three
checks, each with its cause below.

===================  =======  ================================================
configuration        verdict  failed
===================  =======  ================================================
``xtc_tile``         PASS     none (28 checks, power goal and record included)
``xtc_tile_1200``    PASS     none (28 checks)
``adair_xtc``        FAIL     record (30 passed, faults and goals included)
``adair_xtc_1200``   FAIL     record (29 passed, goals included)
===================  =======  ================================================

The record check compares every main figure with ``runs/signoff.csv``, the
figures of the power goals too. The tops' goal figure ``own_power_mw`` had
no row, since the rows were written from runs that did not include the
goals. Every other figure of both tops lay within 2% of its row. The rows
are now written from R-3.0's own top reports (commit ``172e794``,
``checks/signoff_rows.py --goal``): 19.556 mW at 1.0625 GHz and 22.090 mW
at 1.2 GHz, against goals of 22.35 and 25.24 mW.

The read-back of the top's views failed at SS in each mode, on the output
groups (``sym_out_*``, ``tx_out_*``, ``scan_out``): the view shows up to
47.8 ps less slack than the top's own timing, and the check allows 45 ps.
That allowance was set from 2.0's spread of 43.2 ps between the early and
the late clock arrival at the register that the output budgets count from.
The 3.0 top's spread is 46.2 ps (312.7 to 358.9 ps at
``u_pass_through.stage1_q[190]``, from the head of
``adair_xtc_func_ss.sdc``), and the difference follows it as in 2.0
(spread plus 1.6 ps). The FF results, the pins, the GDS and all tile
results passed. The allowance is to follow the spread that each view
states, with a review row and its bad case, before the run is repeated.

The layout check of the routed tile failed too: 56.5% of the core against
a target of 53% within 3 points (review row T2). The first text of this
record missed it and said that every other own check had passed; the
make log of the run shows the failure in ``final_check.txt``. The other
own checks passed: scan shift of 8 tile and 73 top chains, the reset
simulation, SLVT share (tile 31.9%, top 0%), the tile's placed layout and
the top's layout, spare check of both levels (188 and 306 cells, 0 failing), flat timing in
every mode at SS and FF of both grades, the derate through the tiles, the
cycle comparison (12 of 12 runs equal at every edge), the top's abstract
against 2.0's, and three further DRC draws of the top (0 markers each, 340
of 833 windows in union).

Power in the traffic window, from ``make power_tables`` in the run:

==================  ===========  ===========  ===========  ===========
figure              1.0625 GHz   2.0          1.2 GHz      2.0
==================  ===========  ===========  ===========  ===========
logic               77.167 mW    91.506 mW    87.113 mW    103.339 mW
eight tiles         57.611 mW    70.055 mW    65.023 mW    79.109 mW
top's own cells     19.556 mW    21.451 mW    22.090 mW    24.230 mW
logic against 2.0   -15.7%                    -15.7%
==================  ===========  ===========  ===========  ===========

These are figures of R-3.0's layouts, on 2.0's tile outline; the lower tile
of R-3.0b draws less (above).
