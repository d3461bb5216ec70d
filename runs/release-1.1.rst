Release 1.1
===========

Release 1.1 is the commit "Release 1.1, signed off from this commit: the
ECO's sources and reference netlist built by make". Its layouts are release
1.0's, rebuilt byte-identical, and the ECO of ``eco/README.rst`` on the
top's final 1.0 database.

Release runs
------------

Run R-1.1a was one ``make signoff SIGNOFF_FLAGS=--release`` in a clean
checkout of the commit "Release 1.1: per-subcarrier adaptation hold and
bypass as a functional ECO on the signed-off 1.0 top", with an empty build
folder, at eight threads (2026-12-21, from 22:33). It built both levels and
the ECO, signed off ``xtc_tile`` and ``adair_xtc`` at the release bars and
ran the worst paths and own checks of 1.0, then failed at the ECO's
sign-off: ``make signoff`` had not built the patched sources and their
synthesis, which that sign-off reads, because no earlier step needed them::

    SIGNOFF PASS xtc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS power sources: signoff/adair_xtc.toml equals the list from build/adair_xtc/final.def, 57 VDD and 57 VSS pads, 456 and 456 points on M9
    SIGNOFF PASS adair_xtc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS power sources: signoff/adair_xtc_eco1.toml equals the list from build/adair_xtc_eco1/final.def, 57 VDD and 57 VSS pads, 456 and 456 points on M9
    FAIL  design       2 of 4 items passed, 0 s
            fail files: 22 named files do not exist: build/adair_xtc_eco1/src/rtl/xtc_pkg.sv, ...

The run was stopped there. The release commit adds the patched sources and
the reference netlist to ``make`` and ``make signoff`` (``eco_reference``)
and changes nothing else that a layout or a view depends on. The same build
folder was then brought to the release commit, and the steps of
``make signoff`` that follow the top's checks were run on it (R-1.1a ECO,
2026-12-22, from 00:08): ``make eco_reference``, the ECO's sign-off at the
release bars, ``make eco_views``, ``make timing_paths LEVEL=adair_xtc_eco1``
and ``make eco_checks``. Every one passed::

    SIGNOFF PASS adair_xtc_eco1: 32 passed; not applicable: antenna, rebuilt

Run R-1.1b, one ``make signoff SIGNOFF_FLAGS=--release`` in a clean checkout
of the release commit with an empty build folder, started at 00:08 and is
recorded in the last section.

Digests
-------

The final DEFs of 1.0 rebuilt byte-identical to those of the 1.0 release
(``runs/release.rst``). The GDS is now written without timestamps, so its
digests repeat from run to run. The ECO's DEF and GDS equal those of the
ECO's recorded build (``runs/eco1-layout.rst``).

================ ========== ==================================================================
level            file       SHA-256
================ ========== ==================================================================
xtc_tile         final.def  ``c24988d1f3b6ffbdbdeb61248d7dbc53f12b301bd12cdc4fbc18388e40fb5610``
xtc_tile         final.gds  ``ac1bb7e02a198978dc8945db22ddaa54b0a383d0c3903981265fdeaf5fc9f5e0``
adair_xtc        final.def  ``fe583f572beac99fbe8c763207a10da57dd333b9f2a29782e12ccb9d96d4788e``
adair_xtc        final.gds  ``452aa50e5cf39a2acb42cbbef0709100ce4d9d35aef6f4dcc4c6e03911c8758c``
adair_xtc_eco1   final.def  ``b01f731df3021c9f6f888a9c1b9a35e7f9ddad990c3d308743f744ffaa1febc1``
adair_xtc_eco1   final.gds  ``c242af4a7d775699b71369c391c17d7eaa0159df55bc601d303c8d6a86a006e7``
================ ========== ==================================================================

The ECO's GDS is ``build/adair_xtc_eco1/views/final.gds``.

Frozen check
------------

::

    PASS  frozen       5 of 5 items passed, 191 s
    PASS  goals        7 of 7 items passed, 0 s

============== ========== ========
figure         1.1        goal
============== ========== ========
cells added    247        at most 280
cells moved    0          0
cells removed  0          0
cells resized  0
nets rerouted  448        at most 500
============== ========== ========

Ports, pins, pin order, outline and placement show no change. Equivalence
proves the ECO's netlist against the synthesis of the 1.1 RTL (``equiv``,
6 of 6 items), and ``rtl`` the same netlist against that RTL.

Before and after
----------------

Sign-off of ``adair_xtc`` (1.0) and ``adair_xtc_eco1`` (1.1), both of run
R-1.1a.

============== ============ ============ ============ ============
slack          1.0 setup    1.1 setup    1.0 hold     1.1 hold
============== ============ ============ ============ ============
func at SS     +58.2 ps     +57.8 ps     +38.7 ps     +38.6 ps
func at TT     +198.5 ps    +198.5 ps    +22.4 ps     +22.4 ps
func at FF     +273.2 ps    +273.1 ps    +8.8 ps      +8.7 ps
shift at SS    +2,287.3 ps  +2,282.6 ps  +38.7 ps     +38.6 ps
shift at TT    +2,508.3 ps  +2,504.8 ps  +22.4 ps     +22.4 ps
shift at FF    +2,629.8 ps  +2,626.8 ps  +8.8 ps      +8.7 ps
============== ============ ============ ============ ============

The worst setup path is the 1.0 path from ``rst_n`` to ``core_flag_q`` in
both; the third worst of 1.1 at SS is new, the hold mask of column 7
(+67.9 ps, ``build/timing_paths/adair_xtc_eco1``).

=============================== ============ ============
power and clocks, TT workload   1.0          1.1
=============================== ============ ============
total                           156.18 mW    156.21 mW
of which the top's own cells    19.41 mW     19.45 mW
clock network                   2.448 mW     2.456 mW
leakage                         1.2956 mW    1.2958 mW
macros (tiles and SRAMs)        136.77 mW    136.77 mW
clock slew at TT, worst         35.5 ps      38.1 ps
mean ``clk`` arrival at SS      334.4 ps     335.7 ps
clock skew                      12.9 ps      14.7 ps
=============================== ============ ============

=============================== ============ ============
other figures                   1.0          1.1
=============================== ============ ============
placed cells                    24,339       24,586
cell area                       3,075.3 um2  3,103.9 um2
wire length                     444,599 um   452,239 um
drop VDD, VSS                   2.17%, 2.39% 2.17%, 2.39%
DRC markers beyond stock        0            0
mutants, all and control        29 of 30,    29 of 30,
                                20 of 20     20 of 20
lines and branches              100%, 100%   100%, 100%
planted faults caught                        4 of 4
throughput, latency             8.0, 10      8.0, 10
=============================== ============ ============

With the register at its reset value the workload exercises none of the new
logic, so the power differs by the new cells' leakage and clock load alone.

Own checks
----------

=============================== ============================ ============================
check                           1.0                          1.1 (ECO layout)
=============================== ============================ ============================
scan shift                      PASS, 73 chains              PASS, 73 chains
reset simulation                PASS, 9 outputs              PASS, 9 outputs
top layout                      PASS, 7 items                PASS, 7 items
SLVT share                      0.0% of 24,339 cells         0.0% of 24,586 cells
flat timing func at SS          setup +43.3, hold +31.0 ps   setup +43.3, hold +31.0 ps
flat timing func at FF          setup +272.1, hold +10.5 ps  setup +271.9, hold +10.5 ps
flat timing shift at SS         setup +2,277.2, hold +31.0   setup +2,272.2, hold +31.0
flat timing shift at FF         setup +2,625.6, hold +10.5   setup +2,622.3, hold +10.5
timing paths, every session     PASS                         PASS
views read back                 PASS (release 1.0)           PASS (``readback.rst``)
=============================== ============================ ============================

The pass-through segments at SS and FF, from sign-off's timing (the site
tables): 1.0 +172.9 / +295.5 / +160.8 ps setup and +12.7 / +128.8 / +69.0 ps
hold; 1.1 +171.6 / +295.4 / +161.6 ps and +12.7 / +128.8 / +68.8 ps.

DRC on four draws
-----------------

The top's DRC deck runs on 167 of the die's 833 windows in a draw. Besides
the release run's own draw (seed 0), the ECO's GDS was checked on three
further draws, side by side (``make -j 3 eco_drc_seed_1 eco_drc_seed_2
eco_drc_seed_3``, runs D1 to D3, 2026-12-21, three cores each). They ran on
the ECO's layout as built before the GDS lost its timestamps; KLayout's
layout comparison finds that GDS and the release run's identical in every
cell and shape. ``flow/eco/drc_windows.py`` summarises the four:

::

    run                                      seed  windows  markers    stock  verdict
    adair_xtc_eco1                              0      167        0    70538  pass
    adair_xtc_eco1_drc_seed1                    1      167        0    71797  pass
    adair_xtc_eco1_drc_seed2                    2      167        0    70107  pass
    adair_xtc_eco1_drc_seed3                    3      167        0    71232  pass
    union: 340 of the die's 833 windows (40.8%)

No draw found a marker beyond the rules that stock blocks break. The other
493 windows have not been checked.

Not checked
-----------

The deck on the 493 windows that no draw reached, LVS of devices (the kit
has no LVS deck: metal and vias are traced to the cells' pins), the SRAMs'
insides (empty cells), and the points listed in ``runs/eco1-bench.rst``.

R-1.1b
------

Run R-1.1b was one ``make signoff SIGNOFF_FLAGS=--release`` in a clean
checkout of the release commit with an empty build folder, at eight threads
(2026-12-22, 00:08 to 02:40, 152 minutes). Every step passed and the target
returned 0::

    SIGNOFF PASS xtc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS power sources: signoff/adair_xtc.toml equals the list from build/adair_xtc/final.def, 57 VDD and 57 VSS pads, 456 and 456 points on M9
    SIGNOFF PASS adair_xtc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS power sources: signoff/adair_xtc_eco1.toml equals the list from build/adair_xtc_eco1/final.def, 57 VDD and 57 VSS pads, 456 and 456 points on M9
    SIGNOFF PASS adair_xtc_eco1: 32 passed; not applicable: antenna, rebuilt
    scan shift: PASS, 73 chains of adair_xtc
    reset simulation: PASS, 9 outputs of adair_xtc known after reset
    top layout: PASS, 7 items checked
    flat timing of shift at FF, 8 instances of xtc_tile: PASS

All three passed ``record`` (19 of 19 figures within 2% of
``runs/signoff.csv``), and nothing was open. The 18 timing path sessions of
the three levels matched sign-off's worst slacks, and the own checks of
both top layouts passed, the tile's too. Its six final DEF and GDS files
have the digests above, byte for byte those of R-1.1a, and every figure in
the tables above came out the same in R-1.1b: slack, power, drop, frozen
figures, flat timing of both layouts.
