Release 1.0
===========

Release 1.0 is the commit "Release 1.0: README with the recorded figures of
both levels; integration notes refreshed". It was signed off by
one ``make signoff SIGNOFF_FLAGS=--release`` in a clean checkout of that
commit with an empty build folder, at eight threads. The run synthesized and
laid out both levels, wrote the hand-off views, ran the whole sign-off of
each level at the release bars with the recorded figures compared, checked
the top's bump list against its final DEF, wrote the pass-through site table
from sign-off's timing, and ran every own check on the final layouts.

The rebuilt final DEFs of both levels were byte-identical to those of the
recorded runs S-T2 and S-A2 (runs/closure-signoff.rst). The digests of the
released layouts, as that run wrote them:

============ ========== ==================================================================
level        file       SHA-256
============ ========== ==================================================================
xtc_tile     final.def  ``c24988d1f3b6ffbdbdeb61248d7dbc53f12b301bd12cdc4fbc18388e40fb5610``
xtc_tile     final.gds  ``1da12a6f4273916f7726126f5a69cd278438f4a530fffe9f00cd6dbc2ba507d5``
adair_xtc    final.def  ``fe583f572beac99fbe8c763207a10da57dd333b9f2a29782e12ccb9d96d4788e``
adair_xtc    final.gds  ``bda52e3fbb34a80fdf4a4b3097930ff2f6356ea67ffd322aca5cb740d0d47977``
============ ========== ==================================================================

The GDS of release 1.0 carried the time at which it was written, so its
digest belongs to that run alone. From release 1.1 on the GDS is written
without timestamps (runs/release-1.1.rst gives the digests that repeat).

::

    SIGNOFF PASS xtc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS power sources: signoff/adair_xtc.toml equals the list from build/adair_xtc/final.def, 57 VDD and 57 VSS pads, 456 and 456 points on M9
    SIGNOFF PASS adair_xtc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    flat timing of func at SS, 8 instances of xtc_tile: PASS
    flat timing of shift at FF, 8 instances of xtc_tile: PASS
    scan shift: PASS, 73 chains of adair_xtc
    reset simulation: PASS, 8 outputs of adair_xtc known after reset
    top layout: PASS, 7 items checked

Both levels passed ``record`` (19 of 19 figures within 2% of
``runs/signoff.csv``), and nothing was open.

================================ ==================== ====================
figure                           tile                 top
================================ ==================== ====================
setup, func SS                   +50.7 ps             +58.2 ps
hold, func FF                    +10.2 ps             +8.8 ps
setup, shift SS                  +2,474.6 ps          +2,287.3 ps
IR drop, VDD / VSS               0.18% / 0.19%        2.17% / 2.39%
DRC beyond stock blocks          0 (36 of 60          0 (167 of 833
                                 windows)             windows)
mutants, all / control           28 of 30, 20 of 20   29 of 30, 20 of 20
coverage, lines / branches       100% / 100%          100% / 100%
================================ ==================== ====================

At a release the tile's own bench does not count, so the tile's mutants are
judged by the top's bench alone; the two survivors (``coef_in_read_q`` and
``read_valid_q`` held at 1) are caught by the tile bench at a normal
sign-off. The run took about 68 minutes.

Flat timing
-----------

The release run's four flat timing sessions (the logs
``flat_timing_MODE_CORNER.log`` in ``build/adair_xtc/checks`` of its build
folder) gave these worst slacks across both levels:

=============== ============ ==========
session         setup        hold
=============== ============ ==========
func at SS      +43.3 ps     +31.0 ps
func at FF      +272.1 ps    +10.5 ps
shift at SS     +2,277.2 ps  +31.0 ps
shift at FF     +2,625.6 ps  +10.5 ps
=============== ============ ==========

::

    PASS shift setup at SS: worst slack 2277.2 ps, total negative slack 0.0 ps
    PASS shift hold at FF: worst slack 10.5 ps, total negative slack 0.0 ps

The hold figure of +9.6 ps in shift at FF is that of the own checks on an
earlier layout (runs/own-checks.rst), not of the release. The check now
prints each session's worst setup and hold slack on one line, and fails
when that line is missing.
