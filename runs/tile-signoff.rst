Tile sign-off
=============

The whole sign-off of the tile ran on the routed layout of run R7 (tile
routing), with the testbench that answers the surviving mutants, and was
recorded into ``runs/signoff.csv``. Command: ``signoff run
signoff/xtc_tile.toml --record -j 6``, about 27 minutes. Verdict::

    SIGNOFF PASS xtc_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The checks and the time at which each ended::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    N/A   macros       the layout holds no macro
    PASS  placement    4 of 4 items passed, 22 s
    PASS  size         2 of 2 items passed, 36 s
    PASS  structure    6 of 6 items passed, 38 s
    PASS  design       14 of 14 items passed, 50 s
    PASS  grid         7 of 7 items passed, 130 s
    PASS  lvs          7 of 7 items passed, 155 s
    PASS  equiv        5 of 5 items passed, 164 s
    PASS  routing      6 of 6 items passed, 238 s
    PASS  crossings    2 of 2 items passed, 608 s
    PASS  parasitics   3 of 3 items passed, 756 s
    PASS  electrical   13 of 13 items passed, 756 s
    PASS  corners      11 of 11 items passed, 757 s
    PASS  slack        30 of 30 items passed, 757 s
    PASS  bench        14 of 14 items passed, 940 s
    PASS  coverage     3 of 3 items passed, 1112 s
    PASS  power        3 of 3 items passed, 1309 s
    PASS  ir           2 of 2 items passed, 1403 s
    PASS  exceptions   3 of 3 items passed, 1411 s
    PASS  constrained  19 of 19 items passed, 1411 s
    PASS  clocks       10 of 10 items passed, 1411 s
    PASS  sdc          20 of 20 items passed, 1412 s
    PASS  gatesim      22 of 22 items passed, 1450 s
    PASS  drc          3 of 3 items passed, 1487 s
    PASS  mutants      2 of 2 items passed, 1523 s
    PASS  rtl          6 of 6 items passed, 1628 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared

Figures::

    setup_slack_ns=0.040082 hold_slack_ns=0.008758 period_ns=0.941 power_mw=6.7467
    die_area_um2=5168.1 core_area_um2=4830.1 cell_area_um2=2924.1 synth_cells=17646
    bench_symbols_per_lane_cycle=8 bench_latency_cycles=10 wire_length_um=1.0509e+05

Notes from the report: LVS traced the GDS's metal and vias to the cells'
pins, since ASAP7 has no device-level deck; the equivalence compared the
netlists with ``scan_en`` at 0; 912 of 9,509 points of the RTL comparison
rest on 20,000 random cycles (the restructured multipliers); mutants were
caught at 93.3% (all) and 100% (control) by the top's bench alone, and at
100% with the tile's own bench. The top's run reads this run for its levels
check.
