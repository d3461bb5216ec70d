Own checks on the final layouts
===============================

``make checks CHECK_STAGE=final`` ran the project's own checks on the final
netlists, DEFs and SPEFs of both levels: the tile of run R7 (tile routing)
and the top built with the last grid change. Every check passed. Each one
has a bad case under ``tests/cases`` that must fail, which CI runs
(``make checks_bad``).

============================= ===============================================================
check                         result
============================= ===============================================================
scan shift, tile              8 chains of 393 and 394 flops, every bit out as sent
scan shift, top with tiles    73 chains (64 through the tiles, 8 of the top's clk registers,
                              1 of its s_axi_aclk registers)
four-state reset simulation   every control output known from edge 3 (symbol outputs) and
                              edge 1 (register port); ``tx_out_valid`` is left out, since the
                              pass-through has no reset by design
SLVT share                    0.0% of 19,320 cells (tile), 0.0% of 23,576 cells (top)
top layout                    die 489.888 x 166.320 um (2.95:1), 7 channels of 9.936 um,
                              10 SRAMs facing their logic, 1,026 pass-through registers on
                              their sites inside their channels
flat timing, func             setup +32.5 ps at SS, hold +20.1 ps at SS and +8.2 ps at FF
flat timing, shift            setup +2,318 ps at SS, hold +31.4 ps at SS and +9.6 ps at FF
============================= ===============================================================

Flat timing reads the top's and the tile's final netlists, the top's SPEF and
the tile's SPEF once for each of the eight instances, in one session per mode
and corner, behind built trees. An earlier version read the constraints as
before the tree, so every port path counted from the ideal clock; it was
corrected before this run. The tile's floorplan check on its final DEF
(utilization, aspect, pins, layers, taps, chains, the 288 scripted registers
within one row of their sites) passed as part of the tile flow.

Excerpt::

    SLVT share: PASS
    SLVT share: PASS
    top layout: PASS
    PASS func setup at SS: worst slack 32.5 ps, total negative slack 0.0 ps
    PASS func hold at SS: worst slack 20.1 ps, total negative slack 0.0 ps
    PASS func setup at FF: worst slack 291.4 ps, total negative slack 0.0 ps
    PASS func hold at FF: worst slack 8.2 ps, total negative slack 0.0 ps
    PASS shift setup at SS: worst slack 2318.2 ps, total negative slack 0.0 ps
    PASS shift hold at SS: worst slack 31.4 ps, total negative slack 0.0 ps
    PASS shift setup at FF: worst slack 2641.3 ps, total negative slack 0.0 ps
    PASS shift hold at FF: worst slack 9.6 ps, total negative slack 0.0 ps
    scan shift: PASS, 73 chains of adair_xtc
    reset simulation: PASS, 8 outputs of adair_xtc known after reset
