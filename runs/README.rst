Runs
====

Each run that decided something has a record beside this table, failed runs
included. Timing is at SS with 5% derates unless a column says otherwise;
"est" marks a flow's own estimate, other slacks are the sign-off command's
with its own extraction. ``runs/signoff.csv`` holds the figures of the last
recorded sign-off runs, which the sign-off command compares.

=====  ====================  ==================  =========  ==========  ==========  ==============  =====================
level  run                   stage reached       WNS ps     TNS ps      hold ps     overflow / DRC  cell area um2
=====  ====================  ==================  =========  ==========  ==========  ==============  =====================
both   first synthesis       netlist             est +5     est -2,308  not read    - / -           2,554 tile, 1,466 top
tile   T1a (tile placement)  detailed placement  -21.1      -52         not read    - / -           not read
tile   T2 (tile placement)   detailed placement  +14.9      0           -9.7 ideal  - / -           2,873
top    P0 (top placement)    detailed placement  -113.3     -795.8      not read    - / -           not read
top    P1 (top placement)    detailed placement  +47.9      0           -6.4 ideal  - / -           2,135
top    P2d (top placement)   detailed placement  -63.1      -1,758      not read    - / -           not read
top    P2 (top placement)    detailed placement  +9.2       0           -6.6 ideal  - / -           2,533
tile   R1 (tile routing)     detailed route      est +35.8  0           est +10.0   0 / 160 router  2,981
tile   R2 (tile routing)     final check, fail   est +27.8  0           est +10.1   0 / 0           2,982
tile   R3 (tile routing)     sign-off slack      +47.7      0           +10.2       0 / 0           2,927
tile   R5 (tile routing)     whole sign-off      +41.4      0           +9.6        0 / 0           2,951
tile   R7 (tile routing)     whole sign-off      +40.1      0           +8.8        0 / 0           2,924
top    R1 (top routing)      detailed route      est +23.2  0           est +5.5    0 / stopped     about 2,350
top    R2 (top routing)      views               +93.2      0           +4.0        0 / 0 router    about 2,600
top    R5 (top routing)      views               +64.9      0           +7.6        0 / 0 router    3,139
top    R6 (top routing)      whole sign-off      +68.7      0           met         0 / 3 rules     not read
top    R7 (top routing)      whole sign-off      +81.9      0           +6.1        0 / 712 deck    2,999
tile   tile sign-off         whole sign-off      +40.1      0           +8.8        0 / 0           2,924
top    grid fix, sign-off    whole sign-off      +59.7      0           +7.9        0 / 38 deck     3,018
top    C15 (closure)         flow extraction     est +151   not read    not read    0 / -           not read
top    C16 (closure)         flow extraction     est +205   not read    not read    0 / -           not read
top    C06 (closure)         flow extraction     est +166   not read    not read    0 / -           not read
top    V16 (closure)         ECO, stopped        not read   not read    not read    0 / 2 layer     not read
top    V16b (closure)        detailed route,     not read   not read    not read    0 / 674 layer   not read
                             stopped
top    W16 (closure)         sign-off DRC        not read   not read    not read    0 / 0 deck      not read
top    V16c (trunk)          sign-off slack      +29.3      0           +7.8        0 / -           not read
top    T16 (trunk)           sign-off slack      +59.8      0           +6.6        0 / -           not read
tile   S-T1 (closure)        whole sign-off,     not read   not read    not read    - / -           not read
                             stopped
tile   S-T2 (closure)        whole sign-off      +50.7      0           +10.2       0 / 0 deck      2,939
top    S-A1 (closure)        sign-off slack;     +50.7      0           +9.4        0 / -           not read
                             whole run stopped
top    S-A2 (closure)        whole sign-off      +58.2      0           +8.8        0 / 0 deck      3,075
both   release 1.0           make signoff,       +50.7 /    0           +10.2 /     0 / 0 deck      2,939 / 3,075
                             --release           +58.2                  +8.8
top    B1 (bump pattern)     sign-off drop only  not read   not read    not read    - / -           not read
top    B2 (bump pattern)     sign-off drop only  not read   not read    not read    - / -           not read
eco    ECO flow (1.1)        extracted, before   +31.9 est  0 est       +13.6 est   - / 0 route     not read
                             its repair
eco    E1 (ECO)              sign-off timing,    +57.8      0           +8.7        0 / -           3,104
                             recorded
eco    E2 (ECO)              sign-off power,     not read   not read    not read    - / -           not read
                             recorded
eco    E3 (ECO)              sign-off frozen     not read   not read    not read    - / -           not read
eco    D1 to D3 (ECO)        sign-off DRC only,  not read   not read    not read    - / 0 deck      not read
                             three more draws
all    R-1.1a                make signoff,       +50.7 /    0           +10.2 /     0 / 0 deck      2,939 / 3,075 /
                             --release; ECO      +58.2 /                +8.8 /                      3,104
                             steps at the        +57.8                  +8.7
                             release commit
all    R-1.1b                make signoff,       +50.7 /    0           +10.2 /     0 / 0 deck      2,939 / 3,075 /
                             --release, clean    +58.2 /                +8.8 /                      3,104
                                                 +57.8                  +8.7
top    TA1 (top 2.0)         sign-off timing,    +17.7      0           +13.2       - / 0 router    not read
                             833 ps
top    TB1 (top 2.0)         sign-off timing,    +31.8      0           +7.1        - / 0 router    not read
                             833 ps
top    TC1 (top 2.0)         sign-off timing,    +50.6      0           +10.4       - / 0 router    not read
                             power and drop,
                             833 ps
top    TD1 (top 2.0)         sign-off timing,    +24.5 /    0           +12.7 /     - / 0 router    not read
                             power and drop,     +89.5                  +12.7
                             833 and 941 ps
both   B-1200a, B-1200b      sign-off timing     -57.3 /    -5,893 /    +10.2 /     - / -           not read
       (1.0 layouts at       tile / top, flat    -47.5 /    -211 /      +8.8 /
       1.2 GHz)              timing, 833 ps      -64.7      -63,751     +10.5
tile   S1 (tile 2.0)         sign-off timing     +33.4      0           +10.1       0 / 0 router    2,985
                             and drop, 833 ps;
                             drop failed
tile   S4 (tile 2.0)         sign-off timing,    +35.4 /    0           +9.6 /      0 / 0 router    2,967
                             logic and drop,     +135.8                 +9.6
                             833 and 941 ps
tile   S5 (tile 2.0)         sign-off timing     +30.1 /    0           +10.0 /     0 / 0 router    2,951
                             and drop, 833 ps;   +136.1                 +10.0
                             timing, 941 ps
both   R-2.0                 make signoff,       +136.1 /    0           +10.0 /     0 / 0 deck      2,951 / 3,063
                             --release, clean;   +30.1 /                 +14.4
                             941 / 833 ps        +166.8 /
                                                 +101.8
both   R-2.0b                make signoff,       +136.1 /    0           +10.0 /     0 / 0 deck      2,951 / 3,063
                             --release, clean,   +30.1 /                 +14.4
                             with read-back;     +166.8 /
                             941 / 833 ps        +101.8
top    W-E1062, W-E1200      whole sign-off of   +166.0 /    0           +14.4       0 / 0 deck      3,063
       (ECO 2.1)             the ECO, 941 /      +71.0
                             833 ps
both   R-2.1                 make signoff,       +166.0 /    0           +14.4       0 / 0 deck      2,951 / 3,063
                             --release, clean;   +71.0
                             941 / 833 ps
both   C21-1, C21-4 (2.1     make handoff at     not read    not read    not read    - / -           not read
       checks)               two commits, and
                             views against
                             R-2.0b's
tile   C21-2 (2.1 checks)    sign-off timing at  +30.1       0           +10.0       - / -           not read
                             the derived
                             budgets, 833 ps
top    C21-3 (2.1 checks)    sign-off bench,     not read    not read    not read    - / -           not read
                             2.0 bench on 2.1
                             RTL, failed
tile   C21-5 (2.1 checks)    sign-off power of   not read    not read    not read    - / -           not read
                             the 1.0 tile,
                             941 ps
both   P-2.0 (power          sign-off power of   not read    not read    not read    - / -           not read
       baseline)             the 2.0 layouts in
                             the traffic window
tile   D-T1, D-T2 (3.0)      sign-off power,     +33.5 /    0           +10.7 /     0 / 0 router    not read
                             slack, bench; lane  +30.2                  +10.4
                             and its variant
both   D-S1 (3.0 spares)     sign-off            +35.8 /    0           +4.4 /      0 / 0 router    not read
                             placement,          +83.4                  +12.2
                             routing, clocks,
                             slack, 833 ps
top    D-C1 (3.0 clocks)     sign-off slack,     +51.3      0           +5.5        - / 0 router    not read
                             clocks, 833 ps
both   D-P1 (3.0             sign-off power,     +27.8 /    0           +10.0 /     - / 0 router    not read
       repeaters)            slack, 833 ps       +21.9                  +12.4
both   F-3.0 (3.0 figures)   sign-off bench,     +125.6 /    0           +9.7 /      0 / 0 router    2,750 / 2,874
                             size, placement,    +37.2 /                 +2.5
                             routing, power,     +146.6 /
                             slack; 941 / 833    +48.5
                             ps
both   R-3.0                 make signoff,       +125.6 /    0           +9.7 /      0 / 0 deck      2,750 / 2,874
                             --release, clean;   +37.2 /                 +2.5
                             failed (record,     +146.6 /
                             read-back, tile     +48.5
                             layout)
both   D-O1 (3.0 tile        make layouts,       not read    not read    not read    - / 0 router    not read
       height)               checks, spare
                             check, abstract
both   F-3.0b (3.0 lower     sign-off size,      +121.1 /    0           +8.6        - / 0 router    2,750 / see
       tile)                 placement,          +26.2                                               release-3.0
                             routing, power,
                             slack; --record
both   R-3.0b                make signoff,       +121.1 /    0           +8.6 /      0 / 0 deck      2,750 / 2,874
                             --release, clean;   +26.2 /                 +9.8
                             failed (top's SS    +139.6 /
                             read-back)          +74.6
both   R-3.0c (repeat of     make signoff,       +121.1 /    0           +8.6 /      0 / 0 deck      2,750 / 2,874
       R-3.0b)               --release, clean;   +26.2 /                 +9.8
                             failed (top's SS    +139.6 /
                             read-back)          +74.6
-      S-3.0a (RTL at the    directed            not read    not read    not read    - / -           not read
       ports)                simulation
-      S-3.0b (latency       directed            not read    not read    not read    - / -           not read
       after a restart)      simulation
=====  ====================  ==================  =========  ==========  ==========  ==============  =====================

The C runs' figure is the least of the three pass-through segments' slacks
from the flow's extraction. The V runs were stopped by the pass-through
layer check (shapes off M6 and M7 beyond a pin's reach). Hold is at FF from
the closure on. The runs TA1 to TD1 and S1 to S5 of release 2.0 are
development runs, made in scratch folders that no make target rebuilds
(``build/h_top_so``, ``build/h_tile_*``) and on the 1.0 tile's views at
the top. Release 2.0's figures are those of R-2.0b. TA1 to TD1 were first
named A1 to D1, which B1 (bump pattern) and D1 (the 1.1 ECO's draws)
already named.

W-E1062 and W-E1200 were first dated 2026-12-23 from 23:20, which is later
than commit ``d928406``, the commit that holds their rows in
``runs/signoff.csv``. Their sign-off folders in the working build show that
they started on 2026-12-22 at 23:20 and ended at 00:31 (W-E1062) and 00:17
(W-E1200) on 2026-12-23, before that commit. The C21 runs were made after
release 2.1, in scratch folders, on R-2.1's build folder and on release
1.1's commit (``checks-2.1.rst``).

R-3.0, R-3.0b, R-3.0c, S-3.0a, S-3.0b and F-3.0b are recorded in
``release-3.0.rst``, D-O1 in ``layout-3.0.rst``. F-3.0b ran the checks that give the record's figures on
the lower tile's layouts with ``--record``; its tops were given the tile
runs' power as the macro power of ``xtc_tile``, since a partial tile run
is not counted.

P-2.0 is ``make power20_signoff`` on 2.0's layouts rebuilt from 2.1's tree
(``power-2.0.rst``). F-3.0 is the four configurations of 3.0 run for the
checks that give ``runs/signoff.csv``'s figures, on the layouts that
``make`` builds (``build/try/f_*`` of the working build, 2026-12-23); the
slacks are the tile's and the top's at 941 and 833 ps. Those runs end
PARTIAL, so a top counts no tile power: its ``power_mw`` row adds eight
times the tile run's (``checks/signoff_rows.py --tiles``).

Records
-------

=============================== =============================================================================
record                          what it decided
=============================== =============================================================================
``synthesis-first-count.rst``   cell counts of both levels, ``LANES`` = 2, Vt flavours
``tile-placement.rst``          tile floorplan, grid and pin order; placed at 941 ps
``top-placement.rst``           top floorplan; the register port's raw reset path moved
``tile-routing.rst``            tile grid vias, hold padding, port buffers, IR drop; signed-off layout
``top-routing.rst``             macro on the track grid, constant nets, hold padding, IR drop, DRC
``tile-signoff.rst``            the tile's whole sign-off: SIGNOFF PASS, recorded
``own-checks.rst``              scan, reset, SLVT, top layout and flat timing on the final layouts
``top-grid-drc.rst``            the top's grid via stacks against the DRC deck
``top-signoff.rst``             the top's whole sign-off: SIGNOFF OPEN on DRC, recorded
``top-closure.rst``             M2 rails against V1.S.3, stage channels from extraction, scan hop buffers
``top-clock-trunk.rst``         the specified clock trunk against the stock tree
``closure-signoff.rst``         both levels' whole sign-off after the closure, recorded
``readback.rst``                the hand-off views read back against the layouts
``release.rst``                 release 1.0: make signoff at the release bars from a clean checkout
``timing-paths.rst``            the three worst paths of each signed level, mode and corner
``pass-through-parasitics.rst`` pass-through wires, flow against sign-off; channels 1 and 6 stand
``top-checks.rst``              own checks of the top's pins, layers, chains and bumps, its floorplan in CI
``tile-checks.rst``             scripted sites by the slice plan, flat timing's endpoints, placed tile proved
``bump-pattern.rst``            the top's drop on a 50 um square grid a rail, over the limit in both phases
``eco1-bench.rst``              release 1.1's testbench and models: new run, coverage, mutants, faults
``eco1-layout.rst``             release 1.1's ECO on the 1.0 top: patch, repair, frozen figures, slack
``release-1.1.rst``             release 1.1: make signoff at the release bars, with three more DRC draws
``top-2.0.rst``                 the released 2.0 top from R-2.0b, and the development runs before it
``baseline-1200.rst``           the 1.0 layouts at the 1.2 GHz grade: deficits by path class and session
``tile-2.0.rst``                the 2.0 tile: 1.0 netlist, SLVT plan, spare cells, edge straps, development runs
``release-2.0.rst``             release 2.0: make signoff at the release bars from a clean checkout, both grades
``release-2.1.rst``             release 2.1: the refused-command flag as a metal-only ECO, map, frozen figures, sign-off
``checks-2.1.rst``              release 2.1's hand-off commit, its views against 2.0, the derived tile budgets, the 2.0 bench on 2.1, the 1.0 tile's leakage
``power-2.0.rst``               release 2.0's power in the traffic window by level, kind and unit, the 3.0 bars and the plan of measures
``layout-3.0.rst``              release 3.0's development: lane and clock gates, outline and pins, spares, clock readings and hold, repeaters
=============================== =============================================================================

Pictures
--------

``images/`` holds the layout pictures named in the README and the records,
drawn by the flows' picture stages (OpenROAD's ``save_image``) and reduced in
size for the repository. ``adair_xtc_eco1_cells.png`` was drawn at release
1.1's commit from that ECO's final DEF, with the cells that the start
database lacks highlighted; main has no target for it. ``tile-2.0.png``
(``make tile_picture_marked``) shows the 2.0 tile with its SLVT cells in
green and its spare cells in magenta, ``top-2.0-spares.png`` (``make
top_picture_marked``) the 2.0 top with its spare groups in cyan, and
``top-2.1.png`` (``make eco_picture`` at 2.1's commit) the 2.1 top with the
spare cells that the ECO uses in red, each ringed. ``tile-3.0.png`` and
``top-3.0.png`` (``make tile_picture_marked``, ``make top_picture_marked``)
show the 3.0 levels of run F-3.0's layouts, the tile's four new clock gates
ringed in red.
