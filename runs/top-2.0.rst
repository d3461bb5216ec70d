Top layout of release 2.0
=========================

The release 2.0 top is synthesized and laid out for the 1.2 GHz grade
(``FLOW_MODE`` = ``func_1200``) and judged by sign-off at both grades on the
one layout. The outline, pin sides, layers, channels, stage channels 1 and 6
and the clock trunk are those of 1.0. The 2.0 changes are a delay chain at
the ``s_axi_aclk`` port sized again on extracted wires in the ECO stage,
pass-through hold buffers taken off and put back by the ECO stage's repair,
the clock trunk held to M6 and M7, M5 memory straps at half the core pitch
and nine groups of spare cells.

The released top is the one that release run R-2.0b built from synthesis
in a clean clone of the release commit (``make signoff
SIGNOFF_FLAGS=--release``, ``release-2.0.rst``). Its figures below come from
that run's sign-off output (``build/signoff/adair_xtc*``), its flow logs and
reports (``build/adair_xtc/logs``, ``build/adair_xtc/reports``) and its make
targets. The runs TA1 to TE0 further down are development runs, which
chose the changes. They ran on the 1.0 tile's views copied by hand, without
the tiles' power, in scratch folders that no make target rebuilds, and
none of their figures is a figure of the release.

Released top
------------

Size
~~~~

======================================== ==================================
figure                                   R-2.0b
======================================== ==================================
synthesized cells (``synth_cells``)      9,645
placed cells (``placed_cells``)          23,739: 21,949 RVT, 1,790 LVT,
                                         no SLVT
spare cells                              243 in 9 groups, 1.0%
cell area                                3,062.9 um2
die                                      489.888 x 166.320 um, 81,478 um2
wire length                              453,497 um
router violations after the ECO          0
DRC markers beyond a stock block's       0 in each of four draws
                                         (338 of 833 windows)
======================================== ==================================

The Vt counts are those of the SLVT share check (``make checks``,
``build/adair_xtc/checks/slvt_share.txt``), which leaves out taps and fill,
and the spare cells those of ``make top_views``
(``build/adair_xtc/adair_xtc_spares.txt``).

Timing
~~~~~~

Slack in ps, setup / hold, from ``report.json`` of both configurations
(``make release_tables``). The two grades differ only in the functional
period, so shift mode and hold are the same at both:

============== ===== ================ ================ ================
configuration  mode  SS               TT               FF
============== ===== ================ ================ ================
adair_xtc      func  +166.8 / +44.4   +258.4 / +24.5   +303.3 / +14.4
adair_xtc      shift +2,292.4 / +44.4 +2,500.5 / +24.5 +2,615.7 / +14.4
adair_xtc_1200 func  +101.8 / +44.4   +203.4 / +24.5   +248.3 / +14.4
adair_xtc_1200 shift +2,292.4 / +44.4 +2,500.5 / +24.5 +2,615.7 / +14.4
============== ===== ================ ================ ================

The worst setup path at both grades is the raw ``rst_n`` input to column
1's input register, and the worst hold path at FF is an AXI write data
input, in the ``s_axi_aclk`` group of sign-off's ``hold.rpt``. From
``timing/func/SS/sta.tsv`` of ``adair_xtc_1200`` and
``timing/func/FF/sta.tsv`` of both configurations::

    slack	max	setup	0	0.101791	gen_column[1].u_input_reg.pilot_q[1]$_SDFF_PP0_/D	rst_n
    slack	min	hold	0	0.014402	u_control.u_axi_port.request_wdata_q[14]$_DFFE_PP_/D	s_axi_wdata[14]

By path class, in func mode (``make top_path_classes`` with
``TOP_CLASS_SIGNOFF`` set to each of R-2.0b's two sign-off folders). Hold
is the same at both grades:

===================================== ======== ======== ========
class                                 setup SS setup SS hold FF
                                      941 ps   833 ps
===================================== ======== ======== ========
``clk`` register to register          +215.2   +107.2   +15.4
deskew alignment                      +215.5   +107.5   +20.3
into the tiles                        +270.2   +162.2   +59.5
out of the tiles                      +444.4   +336.4   +53.1
core reset (``rst_n``)                +166.8   +101.8   +27.2
symbol inputs                         +269.7   +204.7   +16.1
symbol outputs                        +238.9   +178.9   +61.8
pass-through, west pin to stage 1     +176.8   +121.8   +29.3
pass-through, stage 1 to stage 2      +305.0   +197.0   +127.8
pass-through, stage 2 to east pin     +205.0   +150.0   +63.4
register port inputs                  +535.7   +416.7   +14.4
register port outputs                 +668.8   +549.8   +65.3
``s_axi_aclk`` register to register   +1592.7  +1376.7  +17.8
between the clocks                    +216.8   +108.8   +33.5
scan ports                            +206.5   +146.5   +19.1
===================================== ======== ======== ========

Flat timing across both levels (``make checks``) gave setup +133.9 ps at
941 ps and +25.9 ps at 833 ps at SS, and hold +10.3 ps at FF.

Clocks
~~~~~~

``s_axi_aclk`` reaches its registers before ``clk`` at every corner. Mean
arrivals at the registers in ps, from sign-off's clock check
(``clock_arrival_*`` in ``report.json``, the same at both grades):

================= ======== ======== ========
clock             SS       TT       FF
================= ======== ======== ========
``clk``           322.2    240.0    194.2
``s_axi_aclk``    312.6    230.0    181.2
lead              9.7      10.0     13.0
================= ======== ======== ========

In 1.0 the AXI clock came 14.0 ps after ``clk`` at SS and 0.8 ps after at
FF. The tree stage sets the delay chain at the ``s_axi_aclk`` port on
estimated wires until the two means match at SS. The ECO stage then
shortens the chain by the number of buffers that brings the means closest
at SS and FF together, on the flow's extraction of the routed top. The
chain moves in whole buffers and the two corners' differences do not agree,
so no count matches both. In R-2.0b the ECO stage's log
(``build/adair_xtc/logs/eco.log``) reads::

    s_axi_aclk after clk by 0.3 ps at SS and -5.9 ps at FF, 1 of 10 delay buffers removed

Sign-off's extraction of the final layout puts ``s_axi_aclk`` 9.7 ps
earlier than ``clk`` at SS and 13.0 ps earlier at FF, so the AXI clock's
lead in sign-off is about 10 ps (SS) and 7 ps (FF) larger than the flow
read at that stage. The figures were taken before the ECO stage's
repair, fill and routing, and that gap was not traced further. The lead is
well inside the 25 ps allowed between the clock pins and the 55 ps and
33 ps of uncertainty on paths between the clocks, and the paths between
the clocks keep +108.8 ps of setup at 833 ps and +33.5 ps of hold.

Pass-through hold
~~~~~~~~~~~~~~~~~

The finish stage counts the buffers of each pass-through segment
(``build/adair_xtc/logs/finish.log``)::

    pass-through west segment: 513 bits, 1267 buffers, 241 of them hold buffers
    pass-through middle segment: 513 bits, 2565 buffers, 0 of them hold buffers
    pass-through east segment: 513 bits, 513 buffers, 0 of them hold buffers

No hold buffer stood on the three segments when the ECO stage began, since
its log reports that it took 0 off them. The 241 on the west segment are
put in by the ECO stage's own repair on the extracted wires. That stage
opens the input net of each stage 1 register for a hold buffer
(``flow/top/eco.tcl``), because hold into stage 1 rests on the skew between
clock leaves alone. Its repair found no hold violation against its 10 ps
margin (``TOP_ECO_HOLD_MARGIN``), with the worst hold at +11.7 ps on the
flow's extraction. It then padded 693 endpoints that it rated as meeting
hold too narrowly for coupling and variation, inserting 567 hold buffers
and resizing 46 cells for 0.1% of the area, after which the worst hold read
+14.2 ps (``tools/logs/top-2.0-eco.log``). The router's repair does this
padding whenever its hold margin is not set just under zero.

The west segment therefore keeps more hold than any bound asks for: +28.7 ps
at FF in the views' timing of the final layout (``make top_views``,
``build/adair_xtc/reports/pass_through_ff.txt``) and +29.3 ps in sign-off's
(``build/adair_xtc/adair_xtc_pass_sites.txt``, from ``adair_xtc_1200``),
against 8 ps of hold uncertainty. Its setup at 833 ps is +121.8 ps at SS.
The buffers cost no slack that matters, and they were left in. A run with
the padding turned off was not made.

Power and drop
~~~~~~~~~~~~~~

Power on the workload at TT, from ``report.json`` and
``power/instances.tsv`` of each configuration. Sign-off counts each tile
with its own run's power (``xtc_tile`` and ``xtc_tile_1200``) and each SRAM
with its Liberty power plus the estimate that the limits add to every
instance (``power.macro_mw``):

======================================= ============ ============
part                                    941 ps       833 ps
======================================= ============ ============
the top's own cells                     19.22 mW     21.71 mW
eight tiles, from their own runs        54.97 mW     62.07 mW
SRAMs, Liberty                          52.79 mW     59.47 mW
SRAMs, estimate added by the limits     30.00 mW     34.10 mW
total (``power_mw``)                    156.98 mW    177.35 mW
leakage (``leakage_power_mw``)          1.294 mW     1.294 mW
======================================= ============ ============

``macro_power_mw`` (137.76 mW and 155.64 mW) is the sum of the tiles and
SRAMs. The leakage figure covers the SRAMs' Liberty leakage (1.289 mW) and
the top's own cells (0.005 mW). It leaves out the tiles, whose 0.025 mW
each (0.20 mW for eight) is inside the power of their own runs.

================= ======== ======== =======================================
grade, rail       limit    drop     worst point
================= ======== ======== =======================================
941 ps, VDD       2.5%     1.731%   12.1 mV at deskew SRAM 4
941 ps, VSS       2.5%     1.989%   13.9 mV at deskew SRAM 7
833 ps, VDD       2.75%    1.955%   13.7 mV at deskew SRAM 4
833 ps, VSS       2.75%    2.246%   15.7 mV at deskew SRAM 7
================= ======== ======== =======================================

With the tiles' power counted, the drop at 1.2 GHz stays 0.50 points under
the top's 2.75% share, which answers the design review's finding G1 on the
released layout.

SLVT plan
~~~~~~~~~

No SLVT cell is used at the top. Every class meets at 833 ps with RVT and
LVT alone. The least margins are the ``rst_n`` input to the input
registers, the crossing from the register port into the core and the deskew
alignment cone. These are the cones that would get SLVT if a change took
the margin away, and each is a handful of gates deep on a single path, so
the share would stay far under 1% of the top's cells. ``TOP_VT`` and
``TOP_KIT_VTS`` stay RVT and LVT until a run shows the need.

Spare cells
~~~~~~~~~~~

The detail placement stage adds nine groups after its repair, one beside the
register core in the west column and one at each feeder column, each placed
at the centre of its group's cells and legalized with the rest, then held
fixed. A group holds four scan flops, four inverters, four buffers, five
NAND2, five NOR2, one AND2, one OR2 and three tie cells, 27 cells, 243 in
all (1.0% of 23,739). Inputs are tied low and outputs are open. The flops
take ``clk``, because a flop with a tied clock is an unclocked endpoint to
the timer. The chains are stitched before the spares exist, so they stay off
them. Gates and ties are dont_touch, while their tie nets are left free,
because the routing stages read every held net as a pass-through net. The
tree stage does not remove them as cells that drive nothing. ``make
top_views`` writes ``build/adair_xtc/adair_xtc_spares.txt`` (instance, cell,
group, site) and fails if a spare is on a chain or not fixed. In R-2.0b it
passed with 243 cells in 9 groups, and every check of sign-off passed with
the spares in place.

Against the last development run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

TD1 was built on the 1.0 tile's views and judged without the tiles' power,
so none of its figures carries over to the release:

===================================== ================ ================
figure                                TD1              R-2.0b
===================================== ================ ================
placed cells                          24,166           23,739
setup at SS, func, 833 ps             +24.5 ps         +101.8 ps
setup at SS, func, 941 ps             +89.5 ps         +166.8 ps
hold at FF, func                      +12.7 ps         +14.4 ps
``s_axi_aclk`` before ``clk``, SS/FF  5.8 / 10.9 ps    9.7 / 13.0 ps
hold buffers, west / middle / east    5 / 0 / 0        241 / 0 / 0
power at 941 ps                       102.0 mW         156.98 mW
power at 833 ps                       115.3 mW         177.35 mW
VSS drop at 833 ps                    2.25%            2.246%
===================================== ================ ================

TD1's power leaves out the eight tiles, which sign-off could not take from
a tile run at the time. R-2.0b's counts them.

Development runs
----------------

Until the 2.0 tile landed, every development run used the final views of
the 1.0 tile, copied into ``build/h_top_tile`` and named on the make command
line (``TOP_TILE_LEF``, ``TOP_TILE_LIB``, ``TOP_TILE_FAST_LIB``,
``TOP_TILE_LIB_TT``, ``TOP_TILE_GDS``), so tile paths carry the 1.0 tile's
arcs. Those views were written at 941 ps, and their arcs do not depend on
the period. Each run was built in ``build/adair_xtc`` at ``THREADS=6`` on
2026-12-22, and judged with ``signoff run signoff/adair_xtc_1200.toml`` (or
``adair_xtc.toml``) ``--only timing`` (with ``power,ir`` where stated),
``-D tile_views=build/h_top_tile``, out folder ``build/h_top_so/RUN_GRADE``.
The class tables come from ``make top_path_classes
TOP_CLASS_SIGNOFF=build/h_top_so/RUN_GRADE``. These runs were first named
A1 to E0. They now carry a T in front, because B1 and D1 already name runs
of the bump pattern and of the 1.1 ECO's DRC draws.

TA1, synthesis and layout at 833 ps
    Synthesis of the 1.1 sources at 833 ps, then the 1.x flow unchanged.
    Synthesis met its own estimate with 8 ps to spare (9,645 cells). At
    placement the only failing paths were ``scan_en`` to its register and
    tile pins (-105.9 ps), which the flow times at the functional period
    and sign-off holds at 0 in that mode. Sign-off at 833 ps: setup +17.7 ps,
    hold +13.2 ps at FF. The worst path crossed the clocks::

        0.017690  u_control.u_register_core.response_rdata_q[8]$_DFFE_PP_/D
                  u_control.u_axi_port.request_index_q[0]$_SDFFE_PP0P_/QN

    ``s_axi_aclk`` reached its registers 21.8 ps after ``clk`` at SS and
    5.3 ps after at FF. The tree stage had matched the two on estimated
    wires, where the long ``clk`` trunk comes out about 30 ps later than
    extracted, while the short AXI tree hardly moves.

TB1, AXI clock matched on extracted wires, spare cells, memory straps
    The ECO stage now shortens the delay chain at the ``s_axi_aclk`` port by
    the number of buffers that brings the two mean arrivals closest at SS
    and FF together, on the flow's extraction (one of eleven removed). Spare
    cells and the memory straps are described under Released top and
    below. Sign-off at 833 ps:
    setup +31.8 ps, hold +7.1 ps at FF (``sym_in_data[68]``). The clocks
    came within 3.5 ps at SS and 9.5 ps at FF, ``s_axi_aclk`` now the
    earlier.

TC1, pass-through hold buffers sized on extracted wires
    The count of buffers on each pass-through segment, added to the finish
    stage, showed 1,061 hold buffers on the east segment, two a bit, placed
    by the repair at the tree and global route stages. Sign-off had that
    segment at +66.0 ps of hold in TB1, so they were sized on estimates far
    from the layout. The ECO stage now takes every hold buffer off the
    three segments before its repair on the extracted wires, which puts
    back only those that the extraction calls for: 393 on the east
    segment. Sign-off at 833 ps: setup +50.6 ps, hold +10.4 ps at FF; the
    east segment kept +62.8 ps of hold.

TD1, clock trunk on M6 and M7
    In TC1 after global route the tile clock pins split by trunk half, 181.8
    to 182.1 ps for tiles 0 to 3 and 167.5 to 169.1 ps for tiles 4 to 7 at
    SS, against 171.6 to 173.7 ps at the tree stage
    (``reports/7_cts_clocks.rpt`` and ``8_global_route_clocks.rpt``). The
    trunk's seven nets were routed over M1 to M7 in both halves. They are
    now held to M6 and M7 (``TOP_CLOCK_TRUNK_LAYERS``), and in TD1 the tile
    pins after global route lie within 173.2 to 176.6 ps at SS and 108.2 to
    110.6 ps at FF (TC1: 103.5 to 115.3 ps). On this layout the extraction
    asked for no hold buffer on the east segment at all. TD1 was the last
    development run before the 2.0 tile's views existed.

    TD1 was built and judged after the top's constraints stopped holding
    the tile's cell at a unit derate, so the top's 5% derate now counts on
    paths through the tile views too. TA1 to TC1 ran with the unit derate.
    The worst path at 833 ps is the raw ``rst_n`` input into the register
    port's state, captured by ``s_axi_aclk``::

        0.024546  u_control.u_axi_port.state_q[0]$_SDFFE_PP0P_/D  rst_n

    The same endpoint had +61.5, +107.5 and +80.1 ps in TA1, TB1 and TC1, so
    its margin moves with the placement of the port's reset logic more than
    with any of the changes above.

Sign-off at 833 ps by path class
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Slacks in ps, func mode, setup at SS and hold at FF. The 1.0 column is the
1.0 layout at 941 ps from its release sign-off, for reference.

===================================== ======= ======= ======= ======= ========
setup at SS                           1.0     TA1     TB1     TC1     TD1
                                      941 ps  833 ps  833 ps  833 ps  833 ps
===================================== ======= ======= ======= ======= ========
``clk`` register to register          +132.1  +65.9   +65.0   +56.8   +46.6
deskew alignment                      +60.5   +42.3   +47.2   +50.6   +36.2
into the tiles                        +194.3  +109.2  +99.6   +87.4   +91.3
core reset (``rst_n``)                +58.2   +50.2   +64.7   +52.7   +24.5
symbol inputs                         +275.5  +181.9  +216.5  +215.0  +207.0
symbol outputs                        +214.1  +171.6  +174.3  +171.9  +152.2
pass-through, west pin to stage 1     +172.9  +91.0   +122.8  +118.0  +105.6
pass-through, stage 1 to stage 2      +295.5  +167.8  +162.5  +171.8  +204.3
pass-through, stage 2 to east pin     +160.8  +138.6  +103.5  +136.3  +138.5
register port inputs                  +471.8  +453.8  +481.3  +467.4  +319.9
register port outputs                 +729.2  +614.5  +611.8  +606.9  +601.8
``s_axi_aclk`` register to register   +1562.0 +1333.8 +1324.6 +1318.4 +1463.6
between the clocks                    +110.8  +17.7   +31.8   +70.2   +43.9
===================================== ======= ======= ======= ======= ========

===================================== ======= ======= ======= ======= ========
hold at FF                            1.0     TA1     TB1     TC1     TD1
===================================== ======= ======= ======= ======= ========
``clk`` register to register          +13.5   +13.2   +13.4   +13.3   +12.7
symbol inputs                         +8.8    +14.8   +7.1    +12.3   +18.9
pass-through, west pin to stage 1     +12.7   +31.7   +15.3   +15.3   +21.3
pass-through, stage 2 to east pin     +69.0   +56.2   +66.0   +62.8   +59.8
register port inputs                  +14.3   +13.6   +14.1   +14.1   +14.6
between the clocks                    +40.0   +49.4   +41.8   +39.3   +31.8
scan ports                            +16.9   +24.2   +10.0   +10.4   +18.8
===================================== ======= ======= ======= ======= ========

Every class meets at 833 ps on the 1.0 tile's views in every run. The
deskew alignment path, which the plan put at about -48 ps, came to between
+36 and +51 ps, and the ``rst_n`` path to ``core_flag_q`` (about -7 ps in
the plan) to between +45.8 and +76.8 ps, because synthesis and every repair
now aim at 833 ps, where the 1.0 layout was built for 941 ps and kept what
that period left it.

TD1 at both grades
~~~~~~~~~~~~~~~~~~

================================= ============== ============== ==============
figure                            1.0 at 941 ps  TD1 at 941 ps  TD1 at 833 ps
================================= ============== ============== ==============
worst setup, func SS              +58.2 ps       +89.5 ps       +24.5 ps
worst hold, func FF               +8.8 ps        +12.7 ps       +12.7 ps
``clk`` mean arrival, SS / FF     334.4 / 201.7  334.3 / 201.4  334.3 / 201.4
``s_axi_aclk`` mean, SS / FF      348.4 / 202.4  328.5 / 190.5  328.5 / 190.5
placed cells                      24,339         24,166         24,166
SLVT share                        0%             0%             0%
die area                          81,478 um2     81,478 um2     81,478 um2
router violations after the ECO   0              0              0
================================= ============== ============== ==============

The 1.0 cell count is sign-off's own, and TD1's that of the SLVT share
check (``make slvt_share CHECK_STAGE=final``), which leaves out taps and
fill.

At 941 ps the TD1 run passed every timing check (parasitics, electrical,
corners, slack, clocks, sdc, constrained, exceptions) with power and ir,
``SIGNOFF PARTIAL`` for the checks left out. At 833 ps every check of the
same groups passed but one item of the slack check, the tile's own minimum
period::

    fail min_period/func/SS: -0.065054 ns (at least 0), gen_tile[0].u_tile/clk; 8 of 8 endpoints miss

This is the 1.0 tile's internal limit, which the 2.0 tile must remove. In
TA1 to TC1 the sdc check at 833 ps also failed on the unit derate of the
tile's cell, which the constraints no longer set::

    fail derate/func: xtc_tile -early, xtc_tile -late: under 5% (depth-based derates need timing.depth_derates)

Hold and the clocks
~~~~~~~~~~~~~~~~~~~

Hold buffers on the pass-through, counted at the finish stage:

=========== =============== =============== ==============
segment     TC1 before the  TC1             TD1
            ECO change
=========== =============== =============== ==============
west        1               1               5
middle      0               0               0
east        1,061           393             0
=========== =============== =============== ==============

TD1 has no hold buffer on the east segment and sign-off gave it +59.8 ps at
FF at 941 ps. The hold uncertainty stays 8 ps and the repair margins are
those of 1.x. In TD1 ``s_axi_aclk`` reached its registers 5.8 ps before
``clk`` at SS and 10.9 ps before at FF, against 14.0 ps and 0.8 ps after in
1.0. The released top differs on both counts (Released top, Clocks and
Pass-through hold).

Power grid and drop
~~~~~~~~~~~~~~~~~~~

The worst drop of the 1.0 layout sat on deskew SRAM 7 (16.8 mV on VSS),
about 7 mV above the cells around it. The memory grid's M5 straps are now at
1.35 um, half the core pitch, which doubles the M4 to M5 cuts on each SRAM
pin and the stacks to M8. The bump list did not change
(``make top_power_sources``: 57 VDD and 57 VSS pads, 456 points each).

TE0 is TD1 with the memory straps back at 2.7 um, built and judged at 941 ps
with ``--only power,ir`` (out folder ``build/h_top_so/e0_941``); TD1 was then
built again from the same sources and gave a byte-identical DEF.

================================ ============ ========== ==========
run                              power        VDD        VSS
================================ ============ ========== ==========
1.0 at 941 ps (release)          156.2 mW     2.17%      2.39%
TE0 at 941 ps, straps at 2.7 um   102.0 mW     2.18%      2.40%
TD1 at 941 ps, straps at 1.35 um  102.0 mW     1.73%      1.99%
TC1 at 833 ps, straps at 1.35 um  115.4 mW     1.95%      2.24%
TD1 at 833 ps, straps at 1.35 um  115.3 mW     1.96%      2.25%
================================ ============ ========== ==========

::

    TE0  drop/VSS 2.399 % (at most 2.5), 16.8 mV at u_deskew.gen_fifo[7].u_fifo.u_ram.u_macro (472.468, 24.72)
    TD1  drop/VSS 1.9884 % (at most 2.5), 13.9 mV at u_deskew.gen_fifo[7].u_fifo.u_ram.u_macro (472.468, 24.72)

At the same power the denser straps take 2.9 mV (0.41 points) off the worst
point, which stays on the same SRAM.

None of these development figures is a judgement of the design review's
finding G1. Sign-off took no power for the eight tiles in these runs, whose
share in 1.0 was 8 times 6.75 mW from the tile's own run: it adds a hardened
block's power from that block's own run, and none entered here (the
configurations named the tile's GDS in ``build/xtc_tile``, which the 2.0
tile flow was rewriting). TE0 without the tiles' power gave the same worst
point as the 1.0 release with it (16.8 mV on VSS). The released top counts
the tiles' power, and its drop answers G1 (Released top, Power and drop).

Left out of the development runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The 2.0 tile's views, flat timing across the levels and the IR drop with
  the tiles' power. R-2.0b ran all three on the released layouts.
- LVS, which passed in R-2.0b. DRC ran on TD1 (``--only drc``,
  ``build/h_top_so/d1_drc``) and the deck found no marker beyond the rules
  that stock blocks break, on 167 of 833 windows. The check still failed on
  its GDS item, because the merged GDS held the 1.0 tile while the
  configuration named the tile's layout in ``build/xtc_tile``::

      fail gds/cells: 1 cells differ between the GDS and the database: xtc_tile is not drawn as in its library
      pass deck ran 258 rules
- The flow then timed ``scan_en`` at the functional period, which it missed
  at 833 ps into the tile pins on its own extraction (-73.9 ps in TD1 before
  the ECO repair, ``reports/eco_before.rpt``). The layout flows now time
  ``scan_en`` from the clock edge, and in R-2.0b the same report had no
  failing path (worst setup +65.2 ps, worst hold +11.1 ps).
