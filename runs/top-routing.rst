Top from placement to sign-off
==============================

The top was taken from its placed database through the clock tree, routing,
an ECO round on extracted parasitics, fill, the GDS merge with the routed
tile, the hand-off views and the bumps for the drop check, then through the
whole sign-off. From synthesis to views the flow takes about five minutes on
4 threads (detailed routing on 8).

==== ================= ============ ==== ============ ========= ================ ======================
run  stage reached     WNS ps       TNS  hold ps      overflow  DRC              cells / cell area um2
==== ================= ============ ==== ============ ========= ================ ======================
R1   detailed route,   est +23.2    0    est +5.5     0         router stopped   about 21,000
     stopped
R2   views             +93.2        0    +4.0         0         0 (router)       21,500 / about 2,600
R3   views             +78.4        0    +7.5         0         0 (router)       about 24,800 / 3,100
R4   views, reverted   met          0    not read     0         0 (router)       not read
R5   views             +64.9        0    +7.6         0         0 (router)       24,874 / 3,139
R6   whole sign-off    +68.7        0    met          0         3 rules (deck)   not read
R7   whole sign-off    +81.9        0    +6.1 (FF)    0         712 markers      23,434 / 2,999
==== ================= ============ ==== ============ ========= ================ ======================

"est" marks the flow's own estimate; the others are sign-off's figures with
its own extraction. DRC counts are the router's own check unless marked as
the deck's.

R1: a macro off the track grid
------------------------------

The router stopped, finding no access point for
``u_control.u_coef_store.u_store.u_macro/rd_out[0]``, a pin of the
coefficient store's SRAM (``tools/logs/top-1.0-routing.log``). The
coefficient store stood at y = 1.08 um, half an M4 pitch off the 2.16 um
grid that every other macro keeps, so its 267 pins lay on no track. It now
stands at y = 2.16 um.

R2: unbuffered constant nets
----------------------------

::

    fail slew/func/SS: 41 pins over; worst _10235_/B 0.9764 ns (at most 0.32)

The inverted scan enable runs to the SRAM write blocks across 400 um, and
``scan_en`` to the tiles. Both are constant under case analysis in both
modes, so repair never buffered them. The tree stage now lifts the case
analysis for one design repair (47 buffers on 27 nets). The rows are now
filled before detailed routing, decap cells first, which cut the fill from
838,000 to 93,000 instances.

R3 and R4: hold padding
-----------------------

R3 passed slack, electrical and clock checks (setup +78.4 ps, hold +7.5 ps,
port skew 20.6 ps, clock slew 35.7 ps). R4 freed the kit's delay cells for
hold repair; setup repair then used one as a driver of 44 loads and broke
the slew limit (613 ps against 320), so R4 was reverted.

Most hold buffers pad the port paths. The budgets count from a mean clock
arrival of about 350 ps with a hold bound of 0, and the 5% derate on that
latency costs about 48 ps at SS::

    sym_in_data[100] -> gen_column[2].u_input_reg.data_q[4]: -40.4 ps before repair

R6: scan port drivers and IR drop
---------------------------------

::

    fail drivers: 9 nets with drivers that can fight ...: scan_out[64], scan_out[65], ...
    fail drop/VDD: 2.6146 % (at most 2.5), 18.3 mV at _11467_ (354.24, 35.37)
    fail drop/VSS: 2.6486 % (at most 2.5), 18.5 mV at ... (353.835, 35.64)

As in the tile, the synthesized tie-low buffers of the top's scan outputs
were left driving nets with the ports' names; the tree stage now removes
cells that drive nothing. The drop sat on an M1 rail stub between the last
M5 strap and a deskew SRAM's halo, where the SRAM's clock buffer stood:
46 uA over 4.45 um of M1, 14 mV. Feeding every 5 um of every M9 strap gave
2.52%, and cutting the SRAM power to 3 mW gave 2.55%, so neither the bumps nor
the SRAM current were the cause. The SRAM clock buffer now stands 8 um out
from the macro, between two straps.

R7: result
----------

=================== ==========================================================
setup               func SS +81.9 ps; shift met
hold                func FF +6.1 ps, SS +22.2 ps
clocks              port skew 17.1 ps, clock skew 25.8 ps, slew 34.0 ps at TT;
                    mean arrival at SS clk 331.3 ps, s_axi_aclk 332.4 ps
pass-through at SS  segments +218.8, +381.8 and +96.2 ps; hold at FF +7.1,
                    +115.0 and +62.4 ps; all 1,026 registers on their sites
routing             0 router violations, 448,382 um of wire (284,158 on M6)
IR drop             1.95% VDD, 2.41% VSS; 100.5 mW, 82.8 of it in the macros
=================== ==========================================================

Three of the 5,132 pass-through nets leave M6 and M7 for 0.2 to 0.5 um at
their pins (``tx_in_data[493]``, ``tx_out_data[23]``,
``tx_out_data[357]``). No top wire crosses a tile below M6.

The deck found 712 markers of three rules, all on the grid's M5-to-M8 via
stacks: the stack's M6 landing is as tall as the M8 strap (1.536 um), over
the 0.64 um that rule M6.W.2 allows, and the V1 and V7 markers stand on the
same stacks. The four address bits that the register port ignores were
listed as unread inputs after this run. The levels check failed because
the tile's own whole run had not yet passed on the same GDS.

The drop check counted the tiles at 0 mW, since it found no passing run of
the tile's own; the same script with 6.75 mW per tile gave the same worst
drop, which sits at the deskew SRAMs in the south strip.
