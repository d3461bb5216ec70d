Top placement at 941 ps
=======================

The top flow ran from floorplan to detailed placement with the eight tiles as
macros (the tile's placed view) and the ten SRAMs. Timing is at SS with 5%
derates on cells and nets, 10% on the SRAMs' typical-only arcs, ideal clocks
and placement parasitics.

===== ====================================== ================ ========================================
run   change                                 WNS / TNS (ps)   worst path
===== ====================================== ================ ========================================
P0    first flow, no repair at detailed      -113.3 / -795.8  eight-way flag compare in the deskew
      placement
P1    setup repair at detailed placement,    0 / 0 (+47.9)    pass-through segment 3
      provisional tile view
P2d   tile's own placed view, SRAMs snapped  -63.1 / -1,758   ``rst_n`` to the register port's read
      into their columns                                      data registers
P2    default placer buffering again         0 / 0 (+9.2)     the same path
===== ====================================== ================ ========================================

Result (P2)
-----------

============================ ================================================
die                          489.888 x 166.320 um (2.95:1)
tile pitch and channels      55.728 um, channels of 9.936 um
macros                       deskew SRAMs under their tiles, pins facing the
                             column; pilot table and coefficient store in
                             the west column, mirrored to face east
cells                        17,717, of which 2,565 pass-through repeaters
scan                         8 ``clk`` chains of 448 and 449, 1
                             ``s_axi_aclk`` chain of 97
setup                        WNS 0, TNS 0
hold                         -6.6 ps with ideal clocks
============================ ================================================

Slack by group: pass-through segments +254, +387 and +66 ps; feeders to
neighbor tiles +352 ps and to own tiles +182 ps; deskew read +535 ps; symbol
outputs +294 ps; register port to core +124 ps; core to register port
+9.2 ps.

Diagnosis and fixes
-------------------

P0 failed on the comparison of the eight streams' flags: the comparison
sits in the middle of the die, and its result returns to every column in
the same cycle (951 ps of arrival against 838 required). Setup repair at
detailed placement closed it with about 100 ps to spare, so it stays in the
stage.

P2d showed the raw ``rst_n`` pin, which the register port samples at its
own edges, reaching the 32 read-data and response registers in the west
column 230 um from the pin. The RTL was changed so that the raw reset only
closes the ready outputs and holds back the request; the core reset flag,
set at the same edge, answers the access with SLVERR one edge later. The
ports behave as before.

The first pass-through script put the segment 1 repeater on a register's
clock pin rather than its D pin, leaving 513 registers unclocked; the
unclocked-register check found it.

Checks
------

The top's own check passed on P2: die 2.95:1, channels of 9.936 um, every
SRAM facing its logic, and all 1,026 pass-through registers on their sites
inside their channels. Scan shift through all 73 chains (with the tiles'
netlists) and the four-state reset simulation passed on the placed
netlists. Flat timing of the placed levels met setup (+16.1 ps at SS) and
missed hold by 6.7 ps at SS and 8.7 ps at FF, before any clock tree.
