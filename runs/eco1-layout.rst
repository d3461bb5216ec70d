ECO layout of release 1.1
=========================

The ECO of release 1.1 (``eco/README.rst``) was built by ``make eco_final``
on the top's final 1.0 database (final DEF SHA-256 ``fe583f57...d4788e``),
eight threads, into ``build/adair_xtc_eco1``, and signed off in parts on that
layout (runs E1 to E3 below) before the whole release run
(``runs/release-1.1.rst``). Its stages repeat exactly: a second build into
another folder gave a byte-identical final DEF.

Patch and repair
----------------

Synthesis of the patch module gave 133 cells, 17 of them registers. The route
stage bound its 161 port bits to the database, placed each cell at its
anchors, and ran repair with every 1.0 cell and net held. On wires estimated
from the placement, repair met its 50 ps setup margin on the new paths
only, since the held 1.0 paths read up to 37 ps short on those estimates
(they keep +42.7 ps once extracted). It inserted 113 buffers on 25 nets and
resized 185 cells (112 up, 7 down and 66 to another Vt). The stage then
legalized 246 new cells and routed the 360 nets of the change, and the
router ended with no violation. The lines of the repair and the router are
kept in ``tools/logs/eco-1.1-layout.log``.

The sixteen mask bits run from the register core in the west column to the
feeders of all eight columns, up to 450 um, and took 11 repeaters each at
most. On the extracted wires the worst new path was the hold mask of column
6 (+31.9 ps at SS), which the scripted repair raised to the level of the
worst 1.0 path, +42.7 ps into ``u_register_core.core_flag_q``. The nets
that it changed, 21 of them, were then routed again.

=========================== ========== ======================================
flow timing, extracted      1.0 final  1.1, before the repair stage
=========================== ========== ======================================
setup at SS                 +42.8 ps   +31.9 ps (new path), +42.7 ps (1.0)
hold at FF                  -0.7 ps    +13.6 ps
=========================== ========== ======================================

The 1.0 figure is that of the top's own ECO stage before its repair.

Frozen figures
--------------

Sign-off's frozen check compares the ECO's final DEF with the 1.0 final DEF
(run E3, ``build/so_eco/frozen2``):

::

    PASS  frozen       5 of 5 items passed, 103 s
    figures: cells_added=247 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=448

=============== ========== =========================================================
figure          1.1        goal
=============== ========== =========================================================
cells added     247        at most 280: the patch's 133, about 110 repeaters, 10 more
cells moved     0          0
cells removed   0          0
cells resized   0          none set: every 1.0 cell is held
nets rerouted   448        at most 500: 250 new, about 100 with a changed pin, neighbours
=============== ========== =========================================================

The first build also moved one 1.0 cell by one site: repair nudged it aside
for a buffer although it was held against resizing (finding E2). The 1.0
cells are now also locked while repair runs. An earlier build had read the
core reset at the output of its register, and a 1.0 path to the coefficient
store fell to -10.7 ps in the flow (finding E1).

Sign-off on the ECO layout
--------------------------

Run E1 (``build/so_eco/record``, 2026-12-21) recorded the figures with
``--record`` for bench, size, placement, routing, power and timing. Its power
(102.2 mW) left out the eight tiles' own power, because a run without
``levels`` does not find the tile's run. Run E2 (``build/so_eco/record3``)
recorded bench, power and levels again, after a whole run of the tile on its
GDS as now written without timestamps (SIGNOFF PASS, 28 checks), and gave
156.2 mW (1.0: 156.2 mW). An attempt between the two, before the tile's run,
failed ``levels`` for that reason and recorded nothing useful.

::

    PASS  slack        36 of 36 items passed, 297 s
    figures: ... synth_cells=9685 die_area_um2=81478 core_area_um2=80065 cell_area_um2=3103.9
      wire_length_um=4.5224e+05 period_ns=0.941 setup_slack_ns=0.05776 hold_slack_ns=0.008738

============== ============ ============ ============ ============
slack          1.0 setup    1.1 setup    1.0 hold     1.1 hold
============== ============ ============ ============ ============
func at SS     +58.2 ps     +57.8 ps     +38.7 ps     +38.6 ps
func at TT     +198.5 ps    +198.5 ps    +22.4 ps     +22.4 ps
func at FF     +273.2 ps    +273.1 ps    +8.8 ps      +8.7 ps
shift at SS    +2,287 ps    +2,283 ps    +38.7 ps     +38.6 ps
shift at TT    +2,508 ps    +2,505 ps    +22.4 ps     +22.4 ps
shift at FF    +2,630 ps    +2,627 ps    +8.8 ps      +8.7 ps
============== ============ ============ ============ ============

The 1.0 figures are those of the release run of 1.0 (``runs/release.rst``).
The worst setup path is the 1.0 path from ``rst_n`` to ``core_flag_q`` in
both releases. The new registers hang on two clock leaves of the west
column, which raises the clock slew at TT from 35.5 to 38.1 ps (at
``bypass_mask_q[2]``) and the mean ``clk`` arrival at SS from 334.4 to
335.7 ps. In shift the new registers count as port registers of the scan
chains, and ``bypass_mask_q[2]`` is clocked 9.0 ps after the mean at SS
(1.0: 7.4 ps), against a bound of 200 ps; in func the ``clk`` port registers
stay within 6.8 ps (1.0: 7.1 ps).

Own checks
----------

``make eco_checks`` on the ECO layout: the scan shift passes on 73 chains,
with chain 64 now 464 flops long (the 16 mask registers ahead of
``adapt_q``) and chain 72 98 (``request_subcarrier_q`` ahead of
``request_count_q``); the reset simulation, the layout check and the four
flat timing sessions pass (figures in ``runs/release-1.1.rst``).
``make eco_readback`` reads the ECO's views back: pins, GDS, and the
boundary timing in func and shift at SS and FF all PASS.

Not checked here: DRC, LVS, the drop and equivalence of this layout, which
the release run covers, and the function of the patched netlist in
simulation beyond sign-off's gate simulation.
