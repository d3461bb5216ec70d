Checks of release 2.1's records
===============================

Five claims of release 2.1's records had no run behind them. The runs
below were made on 2026-12-23 after the release, in scratch folders outside
the work tree, with at most four threads each. The 2.1
inputs come from R-2.1's clean build of ``d928406`` (its ``build/`` folder,
copied), the 2.0 inputs from R-2.0b's clean build of ``0f663a3``, and the
1.0 tile from release 1.1's commit ``8921331``.

===== =================================================== ====================================
run   what                                                result
===== =================================================== ====================================
C21-1 ``make handoff`` at ``d928406`` and at ``82d09a3``  only the ECO's source copy differs
C21-2 ``make tile_budget_derived`` on the 2.0 tile        +103.1, +76.1, +120.8 ps at SS
C21-3 the locked 2.0 testbench on 2.1's RTL               fails in ``conflicts`` alone
C21-4 R-2.1's views against R-2.0b's                      LEF equal, SDC views one line short
C21-5 sign-off power of the rebuilt 1.0 tile at 941 ps    leakage 0.0075 mW (2.0: 0.0254)
===== =================================================== ====================================

C21-1: the hand-off commit
--------------------------

Release 2.1 was signed off from ``d928406``, whose integration notes are
2.0's. The notes took their final 2.1 form in ``0ba6fa1``, and ``82d09a3``
adds the record of R-2.1. Between the two commits only these files differ::

    $ git diff --name-only d928406 82d09a3
    README.md
    doc/design_review.rst
    doc/integration.rst
    runs/README.rst
    runs/images/tile-2.0.png
    runs/images/top-2.0-spares.png
    runs/images/top-2.1.png
    runs/release-2.0.rst
    runs/release-2.1.rst
    runs/tile-2.0.rst
    runs/top-2.0.rst

In the makefiles of both commits, only ``flow/eco/eco.mk`` names any of
them. Its source list takes ``doc/*.rst`` into the content stamp
``build/adair_xtc_eco2/stamps/src.sha`` and copies ``doc/`` into
``build/adair_xtc_eco2/src``, where ``eco/doc.patch`` patches the interface
and the specification. The ECO's configurations read
``src/doc/interface.rst`` (``spec``) and nothing else of that folder, and
the ECO's synthesis stamp hashes only the RTL copies. The picture targets
write into the build folders, no target reads ``runs/images``, and
sign-off's record check reads ``runs/signoff.csv``, which both commits share.

A clone of each commit was seeded with a copy of R-2.1's ``xtc_tile``,
``adair_xtc`` and ``adair_xtc_eco2`` folders, and ``make handoff`` ran in
each. ``make -n`` prints the same 202 lines at both commits, every stage
included, because the stamp rules are forced, so it cannot tell what would
run. At ``d928406`` nothing ran beyond the two empty calls of the ECO's
view make. At ``82d09a3`` the source copy ran again and nothing else::

    rm -rf build/adair_xtc_eco2/src
    cp -r rtl tb model doc build/adair_xtc_eco2/src/
    cp -r tests/model build/adair_xtc_eco2/src/tests/
    cp -r tests/cases/model build/adair_xtc_eco2/src/tests/cases/
    patch -s -p1 -d build/adair_xtc_eco2/src < eco/doc.patch && ...
    touch build/adair_xtc_eco2/src/.patched

Afterwards only files under ``src/`` and the stamp ``src.sha`` were new. The
new ``src/`` differs from R-2.1's in ``doc/design_review.rst`` and
``doc/integration.rst`` alone, and the digests of ``eco.def``,
``views/final.gds``, ``synth.v`` and both 2.0 layouts are R-2.1's. No
result of R-2.1 depends on the files that the commits do not share. A run
of ``make signoff`` at ``82d09a3`` was not made.

C21-2: the tile at the derived budgets
--------------------------------------

``make tile_budget_derived`` ran in a clone of ``d928406`` on R-2.1's tile
(final DEF ``9d49f9e70c222d06``, R-2.0b's), 05:59 to 06:09, three sign-off
jobs. Sign-off's timing passed (eight checks, setup +30.1 ps and hold
+10.0 ps over the whole tile, as in ``xtc_tile_1200``), and the worst
slacks of the three port groups whose budgets are derived were::

    SS  scan inputs   setup    103.1 ps  scan_in[1] to own_q[4]$_DFF_P_/SI
    SS  scan outputs  setup     76.1 ps  coef_in_data_q[11]$_DFF_P_/QN to scan_out[4]
    SS  out_*         setup    120.8 ps  out_valid_q$_SDFF_PP0_/QN to out_valid
    FF  scan inputs   hold      11.7 ps  scan_in[5] to coef_out_data_q[10]$_DFFE_PP_/SI
    FF  scan outputs  hold      42.1 ps  own_q[35]$_DFF_P_/QN to scan_out[7]
    FF  out_*         hold      52.7 ps  out_pilot_q[0]$_SDFF_PP0_/QN to out_pilot[0]

The three setup figures of review row L14 are repeated to 0.1 ps. TT lies
between the two (setup +133.6 ps or more, hold +22.4 ps or more).

C21-3: the locked 2.0 testbench on 2.1's RTL
--------------------------------------------

The tree of ``d928406`` was exported, and its ``rtl/xtc_register_core.sv``
was replaced by the patched one of R-2.1
(``build/adair_xtc_eco2/src/rtl``, SHA-256 ``7e6303dcb7c68eab``). Its
``tb/`` is that of ``0f663a3``, the locked 2.0 testbench. The run was
``signoff run signoff/adair_xtc.toml --only bench -j 4`` at 941 ps::

    FAIL  bench        15 of 16 items passed, 346 s
            fail run/test=conflicts: BENCH FAIL conflicts: edge 5745: STATUS read 00000019
            matches no model state in its window, ...

Eleven of the twelve runs passed, ``registers`` among them, and so did the
four items on the design's clocks, reset and instance. ``conflicts`` read
0x19 at edge 5745 and at every ``STATUS`` poll after it, as the release
record states.

C21-4: the views against 2.0
----------------------------

The views of R-2.1 were compared with ``sha256sum`` and ``diff`` against
those of R-2.0b and between the two tops of R-2.1.

================================== ================== ==================
file                               R-2.0b             R-2.1
================================== ================== ==================
``xtc_tile/final.def``             9d49f9e70c222d06   the same
``xtc_tile/final.gds``             1157673c1c9c3fb8   the same
``xtc_tile/xtc_tile.lef``          96396c41d147a37d   the same
``xtc_tile/xtc_tile.v``            ab7c3e78f5480e26   the same
``xtc_tile/xtc_tile_ss.lib``       df507901cb74e3a5   the same
``xtc_tile/xtc_tile_ss.spef``      29822a9e160ba0fe   the same
``xtc_tile/xtc_tile_spares.txt``   04e092cd7a3816c4   the same
``xtc_tile/xtc_tile_func_ss.sdc``  4199963f3064c3f7   68c3de21727f1f7e
``adair_xtc/adair_xtc.lef``        f345ef78205432df   the same, also in
                                                      ``adair_xtc_eco2``
================================== ================== ==================

The TT and FF Liberty and SPEF files of the tile and the top's 2.0
netlist, Liberty, SPEF and GDS are equal too. Each of the nine SDC views of
either level differs from R-2.0b's in its first line alone, which R-2.1
lacks::

    < # xtc_tile.func.sdc at SS, for xtc_tile as its timing model at that corner.

Commit ``48d94eb`` took that line out of ``flow/common/port_sdc.tcl``. The
top's pass-through site table and spare list differ from R-2.0b's in
content, because the same commit writes them from sign-off's reports with
more columns. The 2.1 top's LEF (``adair_xtc_eco2/views/adair_xtc.lef``,
347,344 bytes) equals the 2.0 LEF of both runs byte for byte.

C21-5: the 1.0 tile's leakage
-----------------------------

Release 1.1's tree (``8921331``) was exported and its tile built from
nothing with ``make tile_gds tile_views THREADS=4``, as
``baseline_layouts`` does but without the top, 05:58 to 06:00. The tile
took release 1.1's digests (``checks/baseline.mk``), although that release
built it at eight threads::

    c24988d1f3b6ffbdbdeb61248d7dbc53f12b301bd12cdc4fbc18388e40fb5610  build/xtc_tile/final.def
    ac1bb7e02a198978dc8945db22ddaa54b0a383d0c3903981265fdeaf5fc9f5e0  build/xtc_tile/final.gds

In that tree ``signoff run signoff/xtc_tile.toml --only power -j 4`` ran at
1.0's own period of 941 ps, on the workload at TT.

::

    PASS  power        3 of 3 items passed, 617 s
    figures: power_mw=6.7465

The report gives ``leakage_power_mw`` = 0.00748. The tile's total of
6.75 mW is that of the 1.0 records (``tile-signoff.rst``), which gave no
leakage. Summed by threshold voltage from ``power/instances.tsv`` of both
runs, at TT:

=================== ============= =============== ==========
leakage, uW         1.0 tile      2.0 tile        change
                    (C21-5)       (R-2.0b)
=================== ============= =============== ==========
SLVT cells          none          18.63           +18.63
LVT cells           5.91          5.29            -0.62
RVT cells           1.56          1.44            -0.12
whole tile          7.48          25.36           +17.88
=================== ============= =============== ==========

The 2.0 tile leaks 3.4 times as much as the 1.0 tile, and the whole
increase lies in its SLVT cells. The eight tiles together leak 0.14 mW more
than in 1.0, against the macro's 157 mW at 941 ps. Release 1.1's top was
not rebuilt, since only the tile's leakage was in question.
