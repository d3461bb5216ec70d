Top sign-off
============

The whole sign-off of the top ran on the layout built with the last grid
change (see the record of the top grid), with the tile's passing run read
for the levels check, and was recorded into ``runs/signoff.csv``. Command:
``signoff run signoff/adair_xtc.toml --record -j 7``, about 35 minutes.
Verdict::

    SIGNOFF OPEN adair_xtc (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record

The only failing item is listed in ``signoff/pending``::

    fail rule/V1.S.3: 38 of 'Min. corner-to-corner spacing between two V1 instances ... : 30nm'
      at (20.22, 45.65), (25.43, 45.92), (25.43, 50.78) and 35 more; stock blocks have none

The checks and the time at which each ended::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 44 s
    PASS  placement    4 of 4 items passed, 46 s
    PASS  structure    7 of 7 items passed, 48 s
    PASS  design       14 of 14 items passed, 70 s
    PASS  equiv        6 of 6 items passed, 115 s
    PASS  parasitics   3 of 3 items passed, 117 s
    PASS  electrical   13 of 13 items passed, 118 s
    PASS  slack        36 of 36 items passed, 118 s
    PASS  corners      11 of 11 items passed, 118 s
    PASS  grid         7 of 7 items passed, 124 s
    PASS  crossings    2 of 2 items passed, 148 s
    PASS  rtl          6 of 6 items passed, 373 s
    PASS  lvs          7 of 7 items passed, 405 s
    PASS  routing      6 of 6 items passed, 509 s
    PASS  exceptions   3 of 3 items passed, 523 s
    PASS  clocks       16 of 16 items passed, 523 s
    PASS  constrained  19 of 19 items passed, 523 s
    PASS  sdc          21 of 21 items passed, 527 s
    PASS  bench        15 of 15 items passed, 550 s
    PASS  coverage     3 of 3 items passed, 553 s
    PASS  macros       19 of 19 items passed, 640 s
    PASS  power        4 of 4 items passed, 706 s
    PASS  gatesim      22 of 22 items passed, 789 s
    PASS  ir           2 of 2 items passed, 846 s
    PASS  mutants      2 of 2 items passed, 1534 s
    OPEN  drc          3 of 4 items passed, 1866 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared

Figures::

    setup_slack_ns=0.059684 hold_slack_ns=0.007914 port_skew_ns=0.0163 clock_skew_ns=0.0266
    clock_slew_ps=35.38 clock_latency_ns=0.348 ir_drop_pct=2.42 ir_drop_mv=16.96
    power_mw=154.91 (136.77 in the macros, tiles at their own run's power)
    all_levels_cells=150494 synth_cells=9412 bench_max_latency_cycles=10

Notes from the report: the SRAMs have no layout and were taken by their LEF
pins in LVS; their power is Liberty's plus the specification's figure, so the
power and the drop are estimates; the deck ran on 167 of the die's 833
windows, as sign-off samples them.
