The 1.0 layout at the 1.2 GHz grade
===================================

Before the first layout of release 2.0, the layouts of release 1.0 were
timed at the constraints of the 1.2 GHz grade (``clk`` 833 ps and
``s_axi_aclk`` 1,666 ps at SS), to list what each path class has to
recover. The layouts are those of the commit "Release 1.1, signed off from
this commit: the ECO's sources and reference netlist built by make", made
by that commit's own flow. The constraints, the sign-off configurations of
the 1.2 GHz grade (``xtc_tile_1200``, ``adair_xtc_1200``), their limits and
designs, and the flat timing script are those of this tree.

How it was made
---------------

``make baseline_1200`` in ``checks/baseline.mk`` does every step in
``build/baseline``, at three threads. Two runs were made on 2026-12-22:

======== =============================================== ============ ==========================================
run      targets                                         time         constraints
======== =============================================== ============ ==========================================
B-1200a  ``baseline_layouts`` (with ``BASELINE_SEED``),  03:32-04:14  the top set the tile's derate to 1.0
         ``baseline_signoff``, ``baseline_flat``,
         ``baseline_classes``, one by one
B-1200b  ``baseline_1200``                               04:15-04:49  the top derates the tile's view as any
                                                                      cell
======== =============================================== ============ ==========================================

``BASELINE_SEED`` named the build folder of release run R-1.1b, which
B-1200b reused. ``make baseline_classes_1062`` with
``BASELINE_RELEASE_SIGNOFF`` set to R-1.1b's sign-off folder lists the same
classes from that run's sign-off at 941 ps
(``build/baseline/path_classes_1062.txt``, 04:00). The figures below are
B-1200b's (``build/baseline/path_classes.txt``). B-1200a's listing is kept
as ``build/baseline/path_classes_b1200a.txt``, and it differs only in the
top's output hold items, which the last section explains.

``baseline_layouts`` exports the release commit with ``git archive`` into
``build/baseline/src`` and copies the release run's build folders of both
levels into its ``build`` once. The stage stamps of that flow hold the
content of every input and the release's settings, eight threads included,
so the old make is given ``THREADS=8`` and finds every stage current. A
stamp input that differs stops the target before make runs. The constraints
of this tree are laid over the old tree only after its make, because the
old stages stamp their constraint files, and a new constraint file would
have rebuilt the layouts. The final DEF and GDS of both levels then have
release 1.1's digests, which ``checks/baseline.mk`` holds::

    build/xtc_tile/final.def: OK
    build/xtc_tile/final.gds: OK
    build/adair_xtc/final.def: OK
    build/adair_xtc/final.gds: OK

``baseline_overlay`` copies ``constraints/*.sdc``, the two configurations
of the grade, ``signoff/adair_xtc.sources.toml``, the grade's limits and
``designs/*_1200.json`` over the old tree, and checks that every path that
the two configurations name resolves inside it::

    PASS files: signoff/xtc_tile_1200.toml, 7 paths resolve under build/baseline/src
    PASS files: signoff/adair_xtc_1200.toml, 16 paths resolve under build/baseline/src

Sign-off ran ``--only timing`` in the old tree, with ``--out`` in
``build/baseline/signoff/xtc_tile_1200`` and ``.../adair_xtc_1200``. Flat
timing ran ``checks/flat_timing.tcl`` on the old tree's routed netlists and
SPEF with ``constraints/adair_xtc.func_1200.sdc``, as the flat timing check
runs it, into ``build/baseline/flat``.

``checks/path_classes.py`` reads sign-off's timing table of each session
(``timing/MODE/CORNER/sta.tsv``, one row for every endpoint with its worst
path), sorts the rows into the classes below by the clock of each end, and
cross-checks the worst slack against ``report.json`` and ``setup.rpt``.
Flat timing gives five paths a path group (``func_1200_ss.setup``), so its
classes are sparse. The listing is ``build/baseline/path_classes.txt``.

=============== ====================================================== ==============
class           paths                                                  loss at 833 ps
=============== ====================================================== ==============
``clk``         register to register in ``clk``, tiles and SRAMs       108 ps
                included
input           input ports on ``clk`` (symbols, ``rst_n``, scan)      65 ps
output          output ports on ``clk``                                60 ps
pass-through    ``tx_in_*`` to stage 1, stage 2 to ``tx_out_*``        55 ps
axi port        ports on ``s_axi_aclk``                                119 ps
``s_axi_aclk``  register to register in ``s_axi_aclk``                 216 ps
crossing        between the two clocks, one ``clk`` period             108 ps
=============== ====================================================== ==============

The tile's ports have budgets of their own, so the tile's input and output
classes lose 45 and 39 ps on their worst paths, which are scan ports.

Deficits by class
-----------------

Only the functional mode at SS misses. Every class of every other session
(func at TT and FF, shift at SS, TT and FF, flat at FF) has positive slack.
Slack in ps at SS, worst endpoint of each class:

=============== ========== ========== ========== ========== ==========
class           tile 941   tile 833   top 941    top 833    flat 833
=============== ========== ========== ========== ========== ==========
``clk``         +50.7      **-57.3**  +60.5      **-47.5**  **-64.7**
input           +163.8     +118.8     +58.2      **-6.8**   +39.4
output          +120.0     +81.0      +166.5     +106.5     not listed
pass-through    none       none       +160.8     +105.8     not listed
axi port        none       none       +471.8     +352.8     not listed
``s_axi_aclk``  none       none       +1,562.0   +1,346.0   not listed
crossing        none       none       +110.8     +2.8       +34.9
=============== ========== ========== ========== ========== ==========

The 941 ps columns are R-1.1b's sign-off. The worst path of every class
lost exactly its share in the table above, to 0.1 ps. Flat timing lists
five paths a path group, and at SS the eight tiles' multiply paths fill the
``clk`` group, so its input and crossing paths are those of the
``s_axi_aclk`` group (``rst_n`` and ``core_flag_q`` into the register
port), and the other classes are not listed. Failing endpoints and their
sum at SS:

============================== ============ ==================
session                        endpoints    total negative
============================== ============ ==================
``xtc_tile_1200`` func SS      286 of 6,304 -5,893 ps
``adair_xtc_1200`` func SS     13 of 9,486  -211 ps
flat func_1200 SS              not counted  -63,751 ps
============================== ============ ==================

Against the estimates
---------------------

======================================= =========== ========== ========== =========
path                                    1.0 (941)   estimate   measured   off by
======================================= =========== ========== ========== =========
tile multiply array                     +50.7       -57        -57.3      0.3
tile LMS partial products               +52.9       -55        -55.1      0.1
deskew alignment, south strip           +60.5       -48        -47.5      0.5
``rst_n`` to ``core_flag_q``            +58.2       -7         -6.8       0.2
flat timing across the levels           +43.3       -65        -64.7      0.3
======================================= =========== ========== ========== =========

Every estimate holds to half a picosecond. Two items were not among them.

The tile's timing view sets a minimum period of 898 ps on its clock pin,
and sign-off's top session fails it at every tile::

    fail min_period/func/SS: -0.065054 ns (at least 0), gen_tile[0].u_tile/clk; 8 of 8 endpoints miss, by 0.5204 ns in all

That is the tile's own register-to-register limit seen through the view
(the tile's sign-off misses by 57.3 ps, the view by 65.1 ps), so it closes
with the tile's multiply and LMS paths.

The crossing from the AXI request register to the coefficient store keeps
only 2.8 ps, the largest loss of a class that the plan did not list::

    path adair_xtc_1200 func SS crossing 1: 2.8 ps, u_control.u_axi_port.request_write_q$_SDFFE_PP0P_/QN to u_control.u_coef_store.u_store.u_macro/ce_in

It rests on the SRAM's typical-only view with its 10% derate, so it is an
estimate.

Worst paths
-----------

From ``build/baseline/path_classes.txt``::

    path xtc_tile_1200 func SS clk 1: -57.3 ps, hi_q[44]$_DFF_P_/QN to lanes[1].u_lane.product_q[7][1][10]$_DFF_P_/D
    path xtc_tile_1200 func SS clk 2: -55.1 ps, u_lms.neighbor_5_q[6]$_DFF_P_/QN to u_lms.partial_6_q[2][1][12]$_DFF_P_/D
    path xtc_tile_1200 func SS clk 3: -53.1 ps, lo_q[39]$_DFF_P_/QN to lanes[1].u_lane.product_q[3][3][10]$_DFF_P_/D
    path adair_xtc_1200 func SS clk 1: -47.5 ps, u_deskew.gen_fifo[6].u_fifo.out_pilot_q[1]$_SDFF_PP0_/QN to u_deskew.gen_fifo[1].u_fifo.write_pointer_q[5]$_SDFF_PP0_/D
    path adair_xtc_1200 func SS clk 2: -37.2 ps, u_deskew.gen_fifo[6].u_fifo.out_pilot_q[1]$_SDFF_PP0_/QN to u_deskew.gen_fifo[0].u_fifo.write_pointer_q[5]$_SDFF_PP0_/D
    path adair_xtc_1200 func SS clk 3: -34.4 ps, u_deskew.gen_fifo[6].u_fifo.out_pilot_q[1]$_SDFF_PP0_/QN to u_deskew.gen_fifo[1].u_fifo.write_pointer_q[4]$_SDFF_PP0_/D
    path adair_xtc_1200 func SS input 1: -6.8 ps, rst_n to u_control.u_register_core.core_flag_q$_SDFF_PP1_/D
    path adair_xtc_1200 func SS input 2: 33.2 ps, rst_n to u_control.u_axi_port.request_valid_q$_SDFF_PP0_/D
    path flat func_1200 SS clk 1: -64.7 ps, gen_tile[0].u_tile/hi_q[44]$_DFF_P_ to gen_tile[0].u_tile/lanes[1].u_lane.product_q[7][1][10]$_DFF_P_
    path flat func_1200 SS clk 2: -64.7 ps, gen_tile[1].u_tile/hi_q[44]$_DFF_P_ to gen_tile[1].u_tile/lanes[1].u_lane.product_q[7][1][10]$_DFF_P_

Sign-off's table of func at SS (``timing/func/SS/sta.tsv``) shows that at
the top the thirteen failing endpoints are ``core_flag_q`` and the write
and read pointers of the deskew FIFOs, fed from other FIFOs' flags across
the south strip. In the tile they are the lanes' products and sums and the
LMS's partial products, deltas and accumulators.

Hold and the tile's derate
--------------------------

Hold does not depend on the period, and it keeps its 1.0 figures: +10.2 ps
in the tile and +8.8 ps at the top at FF, +31.0 ps flat at SS and +10.5 ps
flat at FF. Nothing has to be recovered there.

The 1.0 tile views carry the tile's 5% derate in their check arcs only.
The view writer leaves it out of the delay arcs: written again from the 1.0
tile's final database at SS with and without the derate, the two views
differ in all 384 check arcs and in none of the 148 delay arcs (the view
merge's count, ``flow/common/lib_merge.py``). At B-1200a the top's
constraints set the derate of the tile's cell to 1.0, so paths leaving a
tile carried no derate at all, and sign-off's sdc check refused it in both
modes::

    fail derate/func: xtc_tile -early, xtc_tile -late: under 5% (depth-based derates need timing.depth_derates)
    fail derate/shift: xtc_tile -early, xtc_tile -late: under 5% (depth-based derates need timing.depth_derates)

By B-1200b the constraints derate the tile's view at the top like any cell,
so the derate counts once on both kinds of arc, and the sdc check passes
(``PASS  sdc  21 of 21 items passed``). No setup figure above changed
between the two runs, because no class's worst path leaves a tile at the
top. Only the top's output hold moved, from +145.1 ps on the pass-through
to +141.4 ps on ``gen_tile[0].u_tile/out_data[12]`` at SS.

To recover
----------

The tile's multiply and LMS paths carry the largest deficit. They miss by
57.3 ps in the tile's own sign-off, by 64.7 ps in flat timing and by
65.1 ps as the tile view's minimum period at the top, so at least 65.1 ps
must be recovered on them, judged by the larger two figures. The top must
recover 47.5 ps on the deskew's alignment path and 6.8 ps on ``rst_n`` to
``core_flag_q``, and the crossing into the coefficient store has 2.8 ps
left, which the new layout must not lose.

What was not checked
--------------------

Sign-off's table gives one path an endpoint, its worst, so a class whose
path ends at an endpoint that another class's path already dominates is
listed by its worst visible endpoint only. Flat timing reports five paths
a path group, and notes in the listing name each class with fewer than
three paths there. The shift mode is the same at both grades and is not
compared. Only timing was run; the other checks of sign-off were not run on
the old layouts at the new grade.
