Release 3.0 release run
=======================

Run R-3.0 is one ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone
of commit ``e4e8e53`` with an empty build folder, from 08:29 to 10:34 on
2026-12-23. It rebuilt both levels with the digests of the development
layouts (tile DEF ``62acb001``, top DEF ``a4ac19e6``). Release 3.0 is not
signed off: two checks failed, each with its cause below, and the run is
to be repeated.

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

Every other own check passed: scan shift of 8 tile and 73 top chains, the
reset simulation, SLVT share (tile 31.9%, top 0%), tile and top layout,
spare check of both levels (188 and 306 cells, 0 failing), flat timing in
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

The whole text of the run's tables stands in its build folder
(``build/signoff/release_tables.txt``, ``build/power_tables/power.txt``);
the repeated run's record will give them with the before-and-after tables
that the release asks for.
