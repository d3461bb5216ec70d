Release 2.0
===========

Release 2.0 is one new layout of each level for the 1.2 GHz grade (833 ps
at SS), signed off at both grades: ``xtc_tile`` and ``adair_xtc`` at
1.0625 GHz, ``xtc_tile_1200`` and ``adair_xtc_1200`` at 1.2 GHz. The
sources are those of the commit "Views' SDC derates the timing model's
plain delay arcs once instead of holding them at 1.0, which made the top's
SS view 3.0 ps optimistic at scan_out[72]: make readback now passes all 16
level, mode and corner results; make tile_derate shows the tile's arc
derated once (1.05 late, 0.95 early) on the worst path out of a tile and
the check arcs not derated again at SS, TT and FF, with bad cases; make
signoff runs the read-back; the pins read-back no longer overwrites the
parent netlist when run alone" (0f663a3). The RTL, testbench and model are
release 1.1's, and no register was retimed. The top is synthesized and laid
out against the 1.2 GHz constraints. The tile is synthesized at the
1.0625 GHz grade, which gives the 1.0 netlist byte for byte (17,646 cells,
``synth_cells`` of both tile configurations), and its layout stages close
the 1.2 GHz grade with SLVT on 12.9% of its cells. The 1.2 GHz netlist also
placed in the 1.0 outline, but ended 2.3% larger at global route for no
useful slack (``tile-2.0.rst``, Synthesis). The layouts are described in
``tile-2.0.rst`` and ``top-2.0.rst``, whose development runs came before
this release run and are not its figures.

Release run
-----------

Run R-2.0b was one ``make signoff SIGNOFF_FLAGS=--release`` in a clean
clone of that commit with an empty build folder, at eight threads, on
2026-12-22 from 18:40 to 21:24. It built both levels from synthesis to GDS and
their views, ran the four sign-off configurations at the release bars (each
level's two grades side by side, six cores each), the bump list against the
final DEF, the top's views with sign-off's pass-through slacks, three further
DRC draws, the own checks on the final databases (the derate on paths
through the tiles among them), the read-back of both levels' views and the
release tables. Every step passed (``build/ci/signoff.failed`` was not
written)::

    SIGNOFF PASS xtc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS xtc_tile_1200: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS power sources: signoff/adair_xtc.sources.toml equals the list from build/adair_xtc/final.def, 57 VDD and 57 VSS pads, 456 and 456 points on M9
    SIGNOFF PASS adair_xtc_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS adair_xtc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Each run's ``record`` check compared its figures with ``runs/signoff.csv``
(19 of 19 items each), so the figures recorded from the working build
stand and were not written again.

Run R-2.0, the same command in a clean clone of the earlier commit 6acbd30
from 14:09, gave the same four SIGNOFF PASS results, the same results in
the own checks that it ran (the derate check was not among them) and
layouts of the same digests, but did not run the read-back, which
failed when run after it on the top's SS view (Read-back, below). The
commit of R-2.0b corrects the views' SDC, adds the derate check and the
read-back to ``make signoff``, and changes neither the layouts nor any file
that sign-off reads.

A first attempt at 11:25 in the same way, with ``--record`` added to the
release flags, stopped at each sign-off run with "CI and releases compare
figures with the record; write it in a run of your own". Its build folder
was emptied, and R-2.0 started again from nothing.

Digests
-------

R-2.0b wrote these files; R-2.0 wrote the same four.

================ ========== ==================================================================
level            file       SHA-256
================ ========== ==================================================================
xtc_tile         final.def  ``9d49f9e70c222d060193671f32854e4f8736e46a513b69bf2a7ed5b293d313a1``
xtc_tile         final.gds  ``1157673c1c9c3fb8358d88dc13fa5050297b5be172dff922a20919c16b6de314``
adair_xtc        final.def  ``ea65a014f29ea841235875cbc1113766c0b9ee68d58810eb2510abf9bdf822db``
adair_xtc        final.gds  ``340d24405a83de55c4c79a766bb8297e8f5d9024658ba3dbf9709c3772e34dd6``
================ ========== ==================================================================

DRC draws
---------

Sign-off's DRC of ``adair_xtc_1200`` and three further draws
(``make top_drc_draws``, seeds 1 to 3) ran on the released GDS, whose digest
``checks/drc_windows.py`` checks against each draw's input::

    gds build/adair_xtc/final.gds sha256 340d24405a83de55c4c79a766bb8297e8f5d9024658ba3dbf9709c3772e34dd6
    run                                      seed  windows  markers    stock  verdict
    adair_xtc_1200                              0      167        0    81258  pass
    adair_xtc_1200_drc_seed1                    1      167        0    79587  pass
    adair_xtc_1200_drc_seed2                    2      167        0    80011  pass
    adair_xtc_1200_drc_seed3                    3      167        0    79695  pass
    union: 338 of the die's 833 windows (40.6%)

The other 495 windows were not checked by any draw.

Figures of R-2.0b
-----------------

From ``build/signoff/release_tables.txt`` (``make release_tables``, from
the four runs' ``report.json``). Slack in ps, setup / hold:

============== ===== ================ ================ ================
configuration  mode  SS               TT               FF
============== ===== ================ ================ ================
xtc_tile       func  +136.1 / +30.4   +193.6 / +17.7   +226.9 / +10.0
xtc_tile       shift +2,268.0 / +30.4 +2,433.1 / +17.7 +2,526.4 / +10.0
xtc_tile_1200  func  +30.1 / +30.4    +154.6 / +17.7   +187.9 / +10.0
xtc_tile_1200  shift +2,268.0 / +30.4 +2,433.1 / +17.7 +2,526.4 / +10.0
adair_xtc      func  +166.8 / +44.4   +258.4 / +24.5   +303.3 / +14.4
adair_xtc      shift +2,292.4 / +44.4 +2,500.5 / +24.5 +2,615.7 / +14.4
adair_xtc_1200 func  +101.8 / +44.4   +203.4 / +24.5   +248.3 / +14.4
adair_xtc_1200 shift +2,292.4 / +44.4 +2,500.5 / +24.5 +2,615.7 / +14.4
============== ===== ================ ================ ================

============== ======== ========== ======== ======== ====== ============= =======
configuration  power mW leakage mW VDD drop VSS drop cells  cell area um2 die um2
============== ======== ========== ======== ======== ====== ============= =======
xtc_tile       6.87     0.025      0.130%   0.166%   19,463 2,950.7       5,168
xtc_tile_1200  7.76     0.025      0.147%   0.187%   19,463 2,950.7       5,168
adair_xtc      156.98   1.294      1.731%   1.989%   23,739 3,062.9       81,478
adair_xtc_1200 177.35   1.294      1.955%   2.246%   23,739 3,062.9       81,478
============== ======== ========== ======== ======== ====== ============= =======

Power is at TT on the bench's workload. The top's total counts each tile
with the power of its own run and each SRAM with its Liberty power plus the
estimate that the limits add (``top-2.0.rst``, Power and drop). The top's
leakage covers only the SRAMs (1.289 mW) and its own cells (0.005 mW),
because the tiles enter with their total power, which holds their leakage
(0.025 mW each). Of the tile's 25.4 uW of leakage, 18.6 uW is in its 2,501
SLVT cells (``power/instances.tsv`` of ``xtc_tile``). The 1.0 tile,
rebuilt from release 1.1's commit with its release digests, leaks 7.5 uW at
TT (run C21-5, ``checks-2.1.rst``), so the 2.0 tile leaks 17.9 uW more. The
drop limits are 0.5% / 2.5% (tile / top) at 1.0625 GHz and
0.25% / 2.75% at 1.2 GHz.

============== ========== ===== ===== ===== ======= ==================
configuration  clock      SS    TT    FF    skew ps port spread ps, SS
============== ========== ===== ===== ===== ======= ==================
xtc_tile       clk        183.0 131.7 103.1 14.9    5.5
adair_xtc      clk        322.2 240.0 194.2 11.1    5.9
adair_xtc      s_axi_aclk 312.6 230.0 181.2 11.1    2.0
============== ========== ===== ===== ===== ======= ==================

Mean clock arrival at the registers in ps. The 1200 configurations read
the same layouts and give the same arrivals. ``s_axi_aclk`` arrives 9.7 ps
before ``clk`` at SS, 10.0 ps at TT and 13.0 ps at FF, because the ECO
stage sizes its delay chain on the flow's extraction, which read the two
clocks 0.3 ps and -5.9 ps apart (``top-2.0.rst``, Clocks).

Own checks
----------

All ran inside R-2.0b (``make -k checks CHECK_STAGE=final``) and passed:

=============================== ==============================================================
check                           result
=============================== ==============================================================
scan shift, tile                PASS, 8 chains of 393 to 394 flops, 16 spare flops off them
scan shift, top                 PASS, 73 chains
reset simulation                PASS, 9 outputs of ``adair_xtc`` known after reset
SLVT share                      tile 12.9% of 19,463 cells (2,501), top 0.0% of 23,739; at most 35%
tile layout                     PASS: utilization 60.7% (61.1% with 188 spare cells), aspect 1:2.54,
                                288 scripted registers within one row of their slots
top layout                      PASS, 7 items
spare cells, top                PASS, 243 in 9 groups, none on a scan chain
flat timing func (941) SS / FF  setup +133.9 / +304.5 ps, hold +31.1 / +10.3 ps
flat timing func_1200 SS / FF   setup +25.9 / +249.5 ps, hold +31.1 / +10.3 ps
flat timing shift SS / FF       setup +2,285.5 / +2,615.4 ps, hold +31.1 / +10.3 ps
derate through the tiles        PASS at SS, TT and FF in func and func_1200: 1.0500 / 0.9500
                                on the tile's arc out, checks not derated again (below)
=============================== ==============================================================

Flat timing times both netlists with every tile's own SPEF, 59,475
endpoints in functional mode, none unconstrained.

Worst paths
-----------

From sign-off's own reports of R-2.0b, ``build/signoff/NAME/timing/func/``
``SS/setup.rpt`` and ``FF/hold.rpt``, which hold five paths of each path
group (``clk``, and ``s_axi_aclk`` at the top), and the slacks of every
endpoint in ``sta.tsv`` beside them. The three worst of each::

    =============== ====== ===================================================== ==========
    configuration   check  path (start to end)                                   slack ps
    =============== ====== ===================================================== ==========
    xtc_tile_1200   setup  ``product_q[3][3][1]`` to ``sum_q[1][1][13]``, lane 0  +30.1
    xtc_tile_1200   setup  ``product_q[3][3][1]`` to ``sum_q[1][1][9]``, lane 0   +32.8
    xtc_tile_1200   setup  ``product_q[2][0][0]`` to ``sum_q[1][0][10]``, lane 0  +35.7
    xtc_tile        hold   ``out_data_q[16]`` to ``out_data_q[17]`` (scan hop)    +10.0
    xtc_tile        hold   ``out_data_q[4]`` to ``out_data_q[5]``                 +10.1
    xtc_tile        hold   ``out_data_q[21]`` to ``out_data_q[22]``               +10.3
    adair_xtc_1200  setup  ``rst_n`` to column 1 ``u_input_reg.pilot_q[1]``     +101.8
    adair_xtc_1200  setup  ``rst_n`` to column 1 ``u_input_reg.pilot_q[0]``     +101.8
    adair_xtc_1200  setup  coefficient store ``busy_q`` to its SRAM              +107.2
    adair_xtc       setup  ``rst_n`` to column 1 ``pilot_q[1]``, ``pilot_q[0]``,  +166.8,
                           column 7 ``valid_q``                                  +166.8,
                                                                                 +173.1
    both grades     hold   ``s_axi_wdata[14]`` to ``request_wdata_q[14]``       +14.4,
                           ``s_axi_araddr[10]`` to ``request_index_q[8]``        +14.8,
                           ``s_axi_wdata[11]`` to ``request_wdata_q[11]``        +15.1
    =============== ====== ===================================================== ==========

The top's three worst hold paths are register port inputs, in the
``s_axi_aclk`` group of ``hold.rpt``. The worst ``clk`` path, column 2's
feeder ``data_q[38]`` to FIFO 2's ``out_data_q[20]`` scan input, has
+15.4 ps. The worst endpoint reads the same in ``sta.tsv`` of
``adair_xtc`` and ``adair_xtc_1200`` at ``func/FF``::

    slack	min	hold	0	0.014402	u_control.u_axi_port.request_wdata_q[14]$_DFFE_PP_/D	s_axi_wdata[14]

The derate on a path from a tile
--------------------------------

The tile's views carry the 5% derate in their check arcs only, and the
top derates their delay arcs like any cell (``tile-2.0.rst``, view merge:
0 of 148 delay arcs differ between the derated and the plain view). None
of the five worst setup or hold paths of the top's reports at any corner
passes through a tile, so ``make tile_derate`` (``checks/tile_derate.tcl``,
in R-2.0b's own checks) times the top's netlist and parasitics with the
tile's views of each corner under the top's functional constraints. On the
worst setup and hold path out of a tile it measures the tile's arc from its
``clk`` pin to the output, then again with the tile's cell delays held at
1.0; on the worst paths into a tile it holds every check derate at 1.0 and
compares the slack. At 941 ps, in ps::

    corner check  path out of a tile                                    derated  plain   ratio
    SS     setup  gen_tile[0] clk to scan_out[4], to port scan_out[4]   359.90   342.76  1.0500
    SS     hold   gen_tile[7] clk to coef_out_data[1], to the coefficient
                  chain's chain_back_data_q[7][1]                       287.33   302.45  0.9500
    TT     setup  gen_tile[0] clk to scan_out[4]                        251.73   239.75  1.0500
    TT     hold   gen_tile[7] clk to coef_out_data[1]                   201.24   211.83  0.9500
    FF     setup  gen_tile[0] clk to out_valid, to sym_out_valid[0]     211.18   201.13  1.0500
    FF     hold   gen_tile[7] clk to coef_out_data[1]                   151.51   159.49  0.9500

The paths into a tile (a feeder's ``pilot_ref_q[2]`` to tile 4 at SS,
``scan_in`` ports at TT and FF, and ``scan_in[5]`` to tile 0 for hold) kept
their slack to 0.01 ps with every check derate at 1.0, so the view's check
arcs, which hold the tile's own derate, are not derated again. The
func_1200 sessions give the same arcs and ratios. The bad cases
(``tile_derate_bad``) fail with the block's delays held at 1.0 (ratio
1.0000 on both paths out) and with the checks derated again (both paths
into), and pass with the design's derates.

Before and after
----------------

Release 1.1 against 2.0. The 1.1 figures at 941 ps are those of run R-1.1a
(``release-1.1.rst``, the ECO layout) and, for the tile, of release 1.0
(``closure-signoff.rst``); at 833 ps they are the 1.0 layouts, which 1.1's
top equals but for its ECO, timed by ``make baseline_1200``
(``baseline-1200.rst``, run B-1200b).

================================ ================== ==================
figure                           1.1                2.0
================================ ================== ==================
top func at SS, 941 ps           +57.8 / +38.6      +166.8 / +44.4
top func at TT, 941 ps           +198.5 / +22.4     +258.4 / +24.5
top func at FF, 941 ps           +273.1 / +8.7      +303.3 / +14.4
top shift at SS / TT / FF setup  +2,282.6 /         +2,292.4 /
                                 +2,504.8 /         +2,500.5 /
                                 +2,626.8           +2,615.7
top func at SS, 833 ps, setup    -47.5              +101.8
tile func at SS, 941 ps          +50.7 / not listed +136.1 / +30.4
tile hold at FF                  +10.2              +10.0
tile func at SS, 833 ps, setup   -57.3              +30.1
flat timing at SS, 941 ps setup  +43.3              +133.9
flat timing at SS, 833 ps setup  -64.7              +25.9
flat timing hold at FF           +10.5              +10.3
power at TT, 941 ps              156.21 mW          156.98 mW
power at TT, 833 ps              not run            177.35 mW
top leakage, TT, tiles left out  1.2958 mW          1.294 mW
top cells                        24,586             23,739
top cell area                    3,103.9 um2        3,062.9 um2
tile cells                       not listed         19,463
SLVT share, tile / top           0% / 0%            12.9% / 0%
drop VDD / VSS, top, 941 ps      2.17% / 2.39%      1.731% / 1.989%
drop VDD / VSS, top, 833 ps      not run            1.955% / 2.246%
drop VDD / VSS, tile, 833 ps     not run            0.147% / 0.187%
die area, tile / top             5,168 / 81,478     5,168 / 81,478
mean ``clk`` arrival at SS, top  335.7 ps           322.2 ps
clock skew, top                  14.7 ps            11.1 ps
================================ ================== ==================

Slack is setup / hold in ps. The 1.1 power, drop and arrival at 833 ps
were not measured: the 1.0 layouts were timed there, not signed off. The
cell counts of 1.1 and 2.0 are those of sign-off's ``placed_cells``.

Read-back
---------

``make readback`` ran inside R-2.0b on the released views. Each level's
pins, GDS and timing views at SS and FF in all three modes passed, 16
results and 376 port groups::

    read-back xtc_tile pins: PASS
    read-back xtc_tile GDS: PASS
    read-back xtc_tile func SS: PASS        (largest differences -31.5 to +1.3 ps)
    read-back xtc_tile func FF: PASS        (-16.2 to -0.8 ps)
    read-back xtc_tile func_1200 SS / FF: PASS
    read-back xtc_tile shift SS / FF: PASS
    read-back adair_xtc pins: PASS
    read-back adair_xtc GDS: PASS
    read-back adair_xtc func SS: PASS       (-44.8 to 0.0 ps)
    read-back adair_xtc func FF: PASS       (-26.9 to 0.0 ps)
    read-back adair_xtc func_1200 SS / FF: PASS
    read-back adair_xtc shift SS / FF: PASS

A difference is the view's slack less the level's own at a port. The view
may be at most 2 ps optimistic and 45 ps pessimistic. The pessimism is at
outputs, where the view's SDC captures at the early arrival of the
reference register's clock for setup (the late one for hold) and the
level's own timing at the other. For the top's ``clk`` at SS that spread is
43.2 ps (292.4 to 335.6 ps at ``chain_fwd_tile_q[1][0]``, from the head of
``adair_xtc_func_ss.sdc``), and the largest difference measured is
-44.8 ps (``sym_out_data[176]``, setup), 1.6 ps beyond the spread. The
limit of 45 ps leaves 0.2 ps to spare.

After R-2.0 the same read-back failed at the top's SS view in each mode:
``scan_out[72]`` had 3.0 ps more setup slack in the view than in the
top's own timing. Its path runs 882 ps from ``s_axi_aclk`` through the
register port's tree and a chain of buffers; the view's arc was 41.6 ps
shorter, which is 5% of it. The views' delay arcs are plain, but each
level's hand-off SDC held the view's cell delays at 1.0, so a view read
with its SDC was not derated at all; at other outputs the 39 to 43 ps of
capture pessimism hid it. The SDC now keeps the 5% cell-delay derate for
the view (``doc/design_review.rst``, K8).
