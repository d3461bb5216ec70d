Top layout of release 2.0 at 833 ps
===================================

The release 2.0 top is laid out for the 1.2 GHz grade (``FLOW_MODE`` =
``func_1200``) and judged by sign-off at both grades on the one layout. The
outline, pin sides, layers, channels, stage channels 1 and 6 and the clock
trunk are those of 1.0. Until the 2.0 tile lands, every run uses the final
views of the 1.0 tile, copied into ``build/h_top_tile`` and named on the make
command line (``TOP_TILE_LEF``, ``TOP_TILE_LIB``, ``TOP_TILE_FAST_LIB``,
``TOP_TILE_LIB_TT``, ``TOP_TILE_GDS``), so tile paths carry the 1.0 tile's
arcs. Those views were written at 941 ps, and their arcs do not depend on
the period.

Each run below was built in ``build/adair_xtc`` at ``THREADS=6`` on
2026-12-22, and judged with ``signoff run signoff/adair_xtc_1200.toml``
(or ``adair_xtc.toml``) ``--only timing`` (with ``power,ir`` where stated),
``-D tile_views=build/h_top_tile``, out folder ``build/h_top_so/RUN_GRADE``.
The class tables come from ``make top_path_classes
TOP_CLASS_SIGNOFF=build/h_top_so/RUN_GRADE``, which sorts the endpoint
slacks of sign-off's ``sta.tsv`` by path class (func mode, setup at SS and
hold at FF).

Runs
----

A1, synthesis and layout at 833 ps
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

B1, AXI clock matched on extracted wires, spare cells, memory straps
    The ECO stage now shortens the delay chain at the ``s_axi_aclk`` port by
    the number of buffers that brings the two mean arrivals closest at SS
    and FF together, on the flow's extraction (one of eleven removed). Spare
    cells and the memory straps are described below. Sign-off at 833 ps:
    setup +31.8 ps, hold +7.1 ps at FF (``sym_in_data[68]``). The clocks
    came within 3.5 ps at SS and 9.5 ps at FF, ``s_axi_aclk`` now the
    earlier.

C1, pass-through hold buffers sized on extracted wires
    The count of buffers on each pass-through segment, added to the finish
    stage, showed 1,061 hold buffers on the east segment, two a bit, placed
    by the repair at the tree and global route stages. Sign-off had that
    segment at +66.0 ps of hold in B1, so they were sized on estimates far
    from the layout. The ECO stage now takes every hold buffer off the
    three segments before its repair on the extracted wires, which puts
    back only those that the extraction calls for: 393 on the east
    segment. Sign-off at 833 ps: setup +50.6 ps, hold +10.4 ps at FF; the
    east segment kept +62.8 ps of hold.

D1, clock trunk on M6 and M7
    In C1 after global route the tile clock pins split by trunk half, 181.8
    to 182.1 ps for tiles 0 to 3 and 167.5 to 169.1 ps for tiles 4 to 7 at
    SS, against 171.6 to 173.7 ps at the tree stage
    (``reports/7_cts_clocks.rpt`` and ``8_global_route_clocks.rpt``). The
    trunk's seven nets were routed over M1 to M7 in both halves. They are
    now held to M6 and M7 (``TOP_CLOCK_TRUNK_LAYERS``), and in D1 the tile
    pins after global route lie within 173.2 to 176.6 ps at SS and 108.2 to
    110.6 ps at FF (C1: 103.5 to 115.3 ps). On this layout the extraction
    asked for no hold buffer on the east segment at all. D1 is the current
    layout.

    D1 was built and judged after the top's constraints stopped holding
    the tile's cell at a unit derate, so the top's 5% derate now counts on
    paths through the tile views too. A1 to C1 ran with the unit derate.
    The worst path at 833 ps is the raw ``rst_n`` input into the register
    port's state, captured by ``s_axi_aclk``::

        0.024546  u_control.u_axi_port.state_q[0]$_SDFFE_PP0P_/D  rst_n

    The same endpoint had +61.5, +107.5 and +80.1 ps in A1, B1 and C1, so
    its margin moves with the placement of the port's reset logic more than
    with any of the changes above.

Sign-off at 833 ps by path class
--------------------------------

Slacks in ps, func mode, setup at SS and hold at FF. The 1.0 column is the
1.0 layout at 941 ps from its release sign-off, for reference.

===================================== ======= ======= ======= ======= ========
setup at SS                           1.0     A1      B1      C1      D1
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
hold at FF                            1.0     A1      B1      C1      D1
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

D1 at both grades
-----------------

================================= ============== ============== ==============
figure                            1.0 at 941 ps  D1 at 941 ps   D1 at 833 ps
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

The 1.0 cell count is sign-off's own, and D1's that of the SLVT share
check (``make slvt_share CHECK_STAGE=final``), which leaves out taps and
fill.

At 941 ps the D1 run passed every timing check (parasitics, electrical,
corners, slack, clocks, sdc, constrained, exceptions) with power and ir,
``SIGNOFF PARTIAL`` for the checks left out. At 833 ps every check of the
same groups passed but one item of the slack check, the tile's own minimum
period::

    fail min_period/func/SS: -0.065054 ns (at least 0), gen_tile[0].u_tile/clk; 8 of 8 endpoints miss

This is the 1.0 tile's internal limit, which the 2.0 tile must remove. In
A1 to C1 the sdc check at 833 ps also failed on the unit derate of the
tile's cell, which the constraints no longer set::

    fail derate/func: xtc_tile -early, xtc_tile -late: under 5% (depth-based derates need timing.depth_derates)

SLVT plan
---------

No SLVT cell is used at the top. Every class meets at 833 ps with RVT and
LVT alone, and the least margins are the crossing from the register port
into the core (request index and write flag to the response registers and
the coefficient store), the deskew alignment cone, and the ``rst_n`` input
to the core flag and input register valid bits. These are the cones that
get SLVT if the 2.0 tile's views take the margin away, since each is a
handful of gates deep on a single path, so the share would stay far under
1% of the top's cells. ``TOP_VT`` and ``TOP_KIT_VTS`` stay RVT and LVT
until a run shows the need.

Spare cells
-----------

The detail placement stage adds nine groups after its repair, one beside the
register core in the west column and one at each feeder column, each placed
at the centre of its group's cells and legalized with the rest, then held
fixed. A group holds four scan flops, four inverters, four buffers, five
NAND2, five NOR2, one AND2, one OR2 and three tie cells, 27 cells, 243 in
all (1.0% of 24,166). Inputs are tied low and outputs are open. The flops
take ``clk``, because a flop with a tied clock is an unclocked endpoint to
the timer. The chains are stitched before the spares exist, so they stay off
them. Gates and ties are dont_touch, while their tie nets are left free,
because the routing stages read every held net as a pass-through net. The
tree stage no longer removes them as cells that drive nothing. ``make
top_views`` writes ``build/adair_xtc/adair_xtc_spares.txt`` (instance, cell,
group, site) and fails if a spare is on a chain or not fixed::

    PASS spare cells: 243 in 9 groups, none on a scan chain, all fixed

With the spares in place, D1 passed sign-off's structure, equivalence and
RTL checks at the 1.2 GHz configuration (``build/h_top_so/d1_logic``)::

    PASS  structure    7 of 7 items passed, 22 s
    PASS  equiv        6 of 6 items passed, 25 s
    PASS  rtl          6 of 6 items passed, 30 s

The layout checks of the same configuration passed on D1 as well
(``build/h_top_so/d1_layout``, antenna not applicable on the kit)::

    PASS  placement    4 of 4 items passed, 38 s
    PASS  crossings    4 of 4 items passed, 65 s
    PASS  grid         7 of 7 items passed, 148 s
    PASS  routing      6 of 6 items passed, 631 s
    PASS  macros       19 of 19 items passed, 637 s
    PASS  gatesim      24 of 24 items passed, 638 s

Hold and the clocks
-------------------

Hold buffers on the pass-through, counted at the finish stage:

=========== ============== ============== ==============
segment     C1 before the  C1             D1
            ECO change
=========== ============== ============== ==============
west        1              1              5
middle      0              0              0
east        1,061          393            0
=========== ============== ============== ==============

D1 has no hold buffer on the east segment and sign-off gives it +59.8 ps at
FF at 941 ps. The hold uncertainty stays 8 ps and the repair margins are
those of 1.x. ``s_axi_aclk`` is matched at both corners: in D1 it reaches
its registers 5.8 ps before ``clk`` at SS and 10.9 ps before at FF, against
14.0 ps after and 0.8 ps after in 1.0.

Power grid and drop
-------------------

The worst drop of the 1.0 layout sat on deskew SRAM 7 (16.8 mV on VSS),
about 7 mV above the cells around it. The memory grid's M5 straps are now at
1.35 um, half the core pitch, which doubles the M4 to M5 cuts on each SRAM
pin and the stacks to M8. The bump list did not change
(``make top_power_sources``: 57 VDD and 57 VSS pads, 456 points each).

E0 is D1 with the memory straps back at 2.7 um, built and judged at 941 ps
with ``--only power,ir`` (out folder ``build/h_top_so/e0_941``); D1 was then
built again from the same sources and gave a byte-identical DEF.

================================ ============ ========== ==========
run                              power        VDD        VSS
================================ ============ ========== ==========
1.0 at 941 ps (release)          156.2 mW     2.17%      2.39%
E0 at 941 ps, straps at 2.7 um   102.0 mW     2.18%      2.40%
D1 at 941 ps, straps at 1.35 um  102.0 mW     1.73%      1.99%
C1 at 833 ps, straps at 1.35 um  115.4 mW     1.95%      2.24%
D1 at 833 ps, straps at 1.35 um  115.3 mW     1.96%      2.25%
================================ ============ ========== ==========

::

    E0  drop/VSS 2.399 % (at most 2.5), 16.8 mV at u_deskew.gen_fifo[7].u_fifo.u_ram.u_macro (472.468, 24.72)
    D1  drop/VSS 1.9884 % (at most 2.5), 13.9 mV at u_deskew.gen_fifo[7].u_fifo.u_ram.u_macro (472.468, 24.72)

At the same power the denser straps take 2.9 mV (0.41 points) off the worst
point, which stays on the same SRAM.

None of the 2.0 figures is a judgement of the design review's finding G1.
Sign-off took no power for the eight tiles in these runs, whose share in
1.0 was 8 times 6.75 mW from the tile's own run: it adds a hardened block's
power from that block's own run, and none entered here (the configurations
name the tile's GDS in ``build/xtc_tile``, which the 2.0 tile flow is
rewriting). E0 without the tiles' power gave the same worst point as the
1.0 release with it (16.8 mV on VSS), so the tiles' current seems to count
little at that point, but G1 must be judged again on this grid once the
tile's own 1.2 GHz run exists.

Not run
-------

- The 2.0 tile's views, flat timing across the levels, and the IR drop with
  the tiles' power.
- LVS. DRC ran on D1 (``--only drc``, ``build/h_top_so/d1_drc``) and the
  deck found no marker beyond the rules that stock blocks break, on 167 of
  833 windows. The check still failed on its GDS item, because the merged
  GDS holds the 1.0 tile while the configuration names the tile's layout in
  ``build/xtc_tile``::

      fail gds/cells: 1 cells differ between the GDS and the database: xtc_tile is not drawn as in its library
      pass deck ran 258 rules
- The flow still times ``scan_en`` at the functional period, which it misses
  at 833 ps into the tile pins on its own extraction (-73.9 ps in D1 before
  the ECO repair, ``reports/eco_before.rpt``). Sign-off holds ``scan_en`` at
  0 in that mode and met shift mode, but the flow's repair spends buffers on
  a bound that cannot be met.
