First synthesis and cell count
==============================

Both levels were synthesized at 941 ps against the slow corner (SS, 0.63 V,
100 C) with RVT and LVT cells, registers kept one for one, and the tile as a
black box at the top. The counts decide ``LANES``.

============== ====== ====== ======== ========= ====== ===========================
level          cells  flops  buffers  area um2  SLVT   timing estimate at 941 ps
============== ====== ====== ======== ========= ====== ===========================
``xtc_tile``   17,495 3,148  8        2,554.3   0.0%   met by 5 ps
``adair_xtc``  9,436  3,679  12       1,465.5   0.0%   missed by 21 ps (see below)
============== ====== ====== ======== ========= ====== ===========================

The cells exclude the SRAM macros and the tile black box.

``LANES`` stays at 2, the larger accepted value. The specification's
estimate is about 26,000 cells per tile and 14,000 at the top. One lane per
tile would give about half the tile's count, so 2 is the nearest. The lower
counts come from the 6-bit datapath, which maps to small multipliers in
ASAP7. Nothing was added to reach a size.

The locked limits give ``cells = 52000`` for the tile and ``28000`` for the
top, twice the specification's estimates. The size check then allows up to
78,000 and 42,000 synthesized cells. The planned sizes were then set from
this run to 18,000 cells a tile and 9,500 at the top, and the locked ceilings
became 36,000 and 19,000.

The top's missed estimate was an artifact of the estimator: the D pin of the
register that takes the core reset flag also saw a path from an
``s_axi_aclk`` input, and the estimate kept one required time per pin.
OpenSTA gave the same path 1,882 ps and +576 ps of slack. After the RTL
changed that register, the estimate met by 9 ps.

Vt and effort on the tile
-------------------------

=========================== ====== ======= ===== ============ ===================
variant                     cells  area    SLVT  estimate     WNS / TNS (ps)
=========================== ====== ======= ===== ============ ===================
RVT LVT, medium             17,495 2,554.3 0.0%  +5 ps        -48.3 / -2,308
RVT LVT, high               17,358 2,528.1 0.0%  +1 ps        -56.9 / -3,795
RVT LVT SLVT, medium        17,322 2,531.0 8.5%  +1 ps        -73.4 / -5,146
RVT LVT SLVT, high          16,816 2,491.2 7.5%  +2 ps        -52.8 / -3,503
RVT LVT, medium, 5% margin  17,646 2,561.0 0.0%  +2 ps        -37.8 / -393
=========================== ====== ======= ===== ============ ===================

WNS and TNS are OpenSTA's, with ideal clocks and no repair. Synthesis trades
spare time for area, so SLVT and high effort only saved 1 to 2% of area. The
last row (a 10% late derate in synthesis, 5% above the constraints) was
kept. SLVT is left out until layout needs it.

Both synthesized netlists were proved equal to the RTL (tile in 9 to 17 s,
top in 4 to 7 s).
