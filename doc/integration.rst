Adair-XTC integration notes
===========================

Adair-XTC is a hard macro in ASAP7 that cancels the crosstalk between the
eight subcarriers of one receiver slice and carries the transmit bus across
its footprint in two register stages. It measures 489.888 by 166.320 um. The
DSP places it six times. Inside, eight canceller tiles (``xtc_tile``) stand
in one row over the deskew SRAMs, and a west column holds the register port,
the pilot table and the coefficient store.

Release 2.0 is a new layout of both levels, built for the 1.2 GHz grade
(833 ps at the slow corner, SS, 0.63 V, 100 C). The same layout is signed off
at the 1.0625 GHz grade of releases 1.0 and 1.1 (941 ps), so both grades
share one footprint and one set of views.

Release 2.1 adds the sticky flag ``STATUS.REFUSED`` (Register port) as a
change in the metal layers of the 2.0 top. Eleven spare cells of the group
``west`` beside the register core are joined to it, and no cell is added,
moved, removed or resized. Pins, outline, grid and clock tree are 2.0's. The
tile's layout, netlist, LEF, Liberty and SPEF views and spare list are those
of release 2.0 byte for byte. Its SDC views hold 2.0's constraints but differ
from R-2.0b's files, because the hand-off SDC writer of both levels no
longer puts the line that names the source file and corner at their head
(commit 48d94eb). The top's views of 2.1 stand in
``build/adair_xtc_eco2/views`` under the same file names as 2.0's, and
replace them. The commit that holds 2.1's hand-off, and the base that its
change is bound to, are given in Release 2.1 hand-off below.

Ports, registers, arithmetic and reset behaviour are defined in the Adair-XTC
interface document, and the implementation with its budgets in the Adair-XTC
implementation specification. These notes give what the chip needs to place,
time, power and test the macro.

The figures below are those of the sign-off of the 2.0 layouts, run on the
layouts in ``build/xtc_tile`` and ``build/adair_xtc`` on 2026-12-22, and of
the first sign-off of the 2.1 top (runs W-E1200 and W-E1062, on
``build/adair_xtc_eco2/eco.def``, started on 2026-12-22 at 23:20). The
release runs are recorded in ``runs/release-2.0.rst`` and
``runs/release-2.1.rst``.

======= =============================== =====================================
run     configuration                   out folder
======= =============================== =====================================
S-T1200 ``signoff/xtc_tile_1200``       ``build/signoff/xtc_tile_1200``
S-T1062 ``signoff/xtc_tile``            ``build/signoff/xtc_tile``
S-A1200 ``signoff/adair_xtc_1200``      ``build/signoff/adair_xtc_1200``
S-A1062 ``signoff/adair_xtc``           ``build/signoff/adair_xtc``
W-E1200 ``signoff/adair_xtc_eco2_1200`` ``build/signoff/adair_xtc_eco2_1200``
W-E1062 ``signoff/adair_xtc_eco2``      ``build/signoff/adair_xtc_eco2``
======= =============================== =====================================

Hand-off views
--------------

``make handoff`` writes the views of both levels of 2.0 from their final
layouts into ``build/adair_xtc`` and ``build/xtc_tile``, and those of the
2.1 top into ``build/adair_xtc_eco2/views``, from its final layout
``build/adair_xtc_eco2/eco.odb``. ``make signoff`` adds the two tables that
take sign-off's figures, the pass-through sites and the spare cells. The chip needs the top's
views below. The tile has views of the same kinds, which are needed only
where a gate-level simulation or a flat timing run goes inside the macro,
because the top's netlist instantiates ``xtc_tile`` eight times. The views of
release 1.1, written from the 1.0 top after its ECO into
``build/adair_xtc_eco1/views``, are replaced by these.

.. list-table::
   :header-rows: 1
   :widths: 18 30 14 38

   * - view
     - file
     - corners
     - contents
   * - GDS
     - ``final.gds``
     - none
     - the top's layout with the tile's layout and the kit's cells merged
       in, and the SRAMs as empty cells under their macro names
   * - LEF
     - ``adair_xtc.lef``
     - written at SS
     - the abstract: signal pins on their edges, ``VDD`` and ``VSS`` as the
       M8 and M9 straps, and an obstruction over the whole macro on all
       layers
   * - netlist
     - ``adair_xtc.v``
     - none
     - the final netlist without supply pins, with fill, decap and tap cells
       left out
   * - netlist with supplies
     - ``adair_xtc_pg.v``
     - none
     - the same netlist with ``VDD`` and ``VSS`` connected
   * - Liberty
     - ``adair_xtc_ss.lib``, ``adair_xtc_tt.lib``, ``adair_xtc_ff.lib``
     - SS, TT, FF
     - timing model of the ports, one corner per file
   * - SPEF
     - ``adair_xtc_ss.spef``, ``adair_xtc_tt.spef``, ``adair_xtc_ff.spef``
     - one per extraction corner
     - parasitics of the top's own nets (the tiles' are in the tile's SPEF)
   * - SDC, 1.0625 GHz
     - ``adair_xtc_func_ss.sdc``, ``adair_xtc_func_tt.sdc``,
       ``adair_xtc_func_ff.sdc``
     - SS, TT, FF
     - clocks, uncertainty and port budgets of ``func`` at 941 ps, naming
       only ports and clocks
   * - SDC, 1.2 GHz
     - ``adair_xtc_func_1200_ss.sdc``, ``adair_xtc_func_1200_tt.sdc``,
       ``adair_xtc_func_1200_ff.sdc``
     - SS, TT, FF
     - the same for ``func`` at 833 ps
   * - SDC, scan shift
     - ``adair_xtc_shift_ss.sdc``, ``adair_xtc_shift_tt.sdc``,
       ``adair_xtc_shift_ff.sdc``
     - SS, TT, FF
     - the same for ``shift``, which is one mode at both grades
   * - pass-through register sites
     - ``adair_xtc_pass_sites.txt``
     - setup at SS, hold at FF
     - the routed site of each stage register and the slack of the segments
       into and out of it
   * - spare cells
     - ``adair_xtc_spares.txt``
     - clock arrival at SS, TT, FF
     - each free spare cell by instance, cell, group, site, clock net and
       clock arrival (Spare cells)
   * - scan chains
     - ``scan_chains.txt`` (2.0), ``build/adair_xtc_eco2/eco_chains.txt``
       (2.1)
     - none
     - each chain's flops in order from ``scan_in`` to ``scan_out`` (Scan)

The tile's files carry the same names with ``xtc_tile`` in place of
``adair_xtc``, and the tile's spare cells are listed in
``xtc_tile_spares.txt``.

The Liberty views are extracted from the routed layout with the functional
constraints of the 1.2 GHz grade and hold arcs at the ports only. Their arcs
do not depend on the period, so the same files serve both grades. They cannot
show a path between two internal registers. The kit has a single set of RC
rules, so the three SPEF files carry the same parasitics and differ only in
name. The Liberty views of both levels carry the 5% derate in their check
arcs only. Their delay arcs are plain, because the parent's constraints
derate them like any other cell, so that the derate is applied once: the
top's constraints do so for the tile, and each hand-off SDC file keeps the
5% cell-delay derate for its own view. ``make tile_derate`` shows this on
the worst setup and hold path out of a tile and into a tile at SS, TT and
FF: the tile's arc on a path out of it is 1.05 (setup) or 0.95 (hold) times
its plain value, and the slack of a path into it does not move when every
check derate is held at 1.0.

Each SDC file is the mode's constraint file read at that corner behind the
built clock tree. Its port delays are moved from the mean clock arrival at
the block's registers to the clock pins by that corner's arrival, and a
comment at its head gives the arrival used for each clock. An input takes
the late arrival for setup and the early one for hold; an output is
captured at the early arrival for setup and the late one for hold. At an
output the view is therefore pessimistic against the block's own timing by
about the early to late spread of that register's clock, which is 43.2 ps
for the top's ``clk`` at SS (292.4 to 335.6 ps in the head of
``adair_xtc_func_ss.sdc``). ``make readback`` measured up to 44.8 ps at the
top's ``sym_out_data`` at SS in release run R-2.0b. It is read
together with the LEF and the Liberty view of the same corner. The ``func``
files of the grade in use are taken, and the ``shift`` files at either
grade.

The source constraints are ``constraints/adair_xtc.func.sdc`` (1.0625 GHz),
``constraints/adair_xtc.func_1200.sdc`` (1.2 GHz) and
``constraints/adair_xtc.shift.sdc``. The periods and port budgets of both
grades stand in ``constraints/grades.sdc``, from which both functional files
take them. The Liberty views are written without input drivers, so the
chip's drivers and wires enter its timing in the ordinary way. The port
budgets still assume the drivers and loads that the constraints and the
locked limits of both grades (``signoff/adair_xtc.limits.toml``,
``signoff/adair_xtc_1200.limits.toml``) set on all ports:

============== ================================
item           assumed at each port
============== ================================
input driver   ``BUFx4_ASAP7_75t_R``
output load    4 fF
============== ================================

A weaker driver or a larger load takes time from the budget outside the
macro, and the chip's own paths must make it up.

Clocks
------

=============== ====================== ===================== ===================== ===========================
clock           pin                    ``func``, 1.0625 GHz  ``func``, 1.2 GHz     ``shift``
=============== ====================== ===================== ===================== ===========================
``clk``         south, middle, M5      941 ps                833 ps                4 ns
``s_axi_aclk``  west, M4               1,882 ps              1,666 ps              4 ns, in phase with ``clk``
=============== ====================== ===================== ===================== ===========================

``s_axi_aclk`` is ``clk`` divided by two outside the macro, and in ``func``
it rises with every other ``clk`` rising edge. The two clocks are
synchronous, each path between them is a single-cycle path at the ``clk``
period, and nothing inside the macro synchronizes them.

The skew between the ``clk`` and ``s_axi_aclk`` pins of the macro must stay
within 25 ps in either direction, for setup and hold, at every corner and at
both grades. The constraints add the 25 ps to the uncertainty of every path
between the two clocks (55 ps for setup and 33 ps for hold), so the block's
timing holds only within that limit. The Liberty views cannot show a
violation of it, because they have no paths between internal registers, so
the chip's clock design must check it at the macro's pins.

Each clock otherwise carries 30 ps of setup and 8 ps of hold uncertainty at
both grades, with 5% on-chip variation on cells and wires
(``constraints/margins.sdc``). The chip's jitter and variation must fit
within them.

The port budgets count from the mean clock arrival at the block's registers,
which differs between the two clocks and between corners. A chip register
that exchanges data with the macro should be clocked at the arrival of its
own clock at the corner being timed, or the difference comes out of its
budget. In release 2.0 ``s_axi_aclk`` reaches its registers 9.7 ps before
``clk`` at SS and 13.0 ps before at FF, where in 1.x it came 14 ps after
``clk`` at SS (1.0 sign-off S-A2). The delay chain at the ``s_axi_aclk``
pin is sized in whole buffers on the layout flow's extraction, which read
the two clocks 0.3 ps apart at SS and 5.9 ps at FF, closer than sign-off's
extraction does. The arrivals are those of sign-off's clock check. They are
the same in both modes and at both grades, because one layout serves both:

============================== ========== ========== ========== ====================
mean arrival at the registers  SS         TT         FF         run
============================== ========== ========== ========== ====================
``clk``                        322.2 ps   240.0 ps   194.2 ps   S-A1200, S-A1062
``s_axi_aclk``                 312.6 ps   230.0 ps   181.2 ps   S-A1200, S-A1062
``clk`` inside a tile          183.0 ps   131.7 ps   103.1 ps   S-T1200, S-T1062
============================== ========== ========== ========== ====================

The tile's figure counts from its own ``clk`` pin and matters only to a flat
timing run inside the macro.

Every register at a port is clocked close to the mean arrival of its clock,
and the table gives the largest difference. In ``func`` the top has 1,455
port registers on ``clk`` and 97 on ``s_axi_aclk``. In ``shift`` the flops of
the top's scan chains count as port registers too (3,600 on ``clk`` and 98
on ``s_axi_aclk``). The figures are the same at both grades.

========================================= ========== ============== ============ ================
port registers, at most                   ``clk``    ``s_axi_aclk`` tile ``clk`` run
========================================= ========== ============== ============ ================
``func`` at SS                            5.9 ps     2.0 ps         5.5 ps       S-A1200, S-T1200
``func`` at TT                            5.0 ps     1.6 ps         3.5 ps       S-A1200, S-T1200
``func`` at FF                            5.0 ps     1.3 ps         3.8 ps       S-A1200, S-T1200
``shift`` at SS                           6.1 ps     2.0 ps         8.7 ps       S-A1200, S-T1200
``shift`` at TT                           5.0 ps     1.6 ps         6.2 ps       S-A1200, S-T1200
``shift`` at FF                           5.0 ps     1.3 ps         5.2 ps       S-A1200, S-T1200
========================================= ========== ============== ============ ================

The clock skew is 11.1 ps inside the top and 14.9 ps inside the tile at both
grades (S-A1200, S-A1062, S-T1200, S-T1062).

Port budgets and pins
---------------------

An input budget is the time taken outside the macro from the launching clock
edge to the pin. An output budget is the time that the chip's capture path
needs after the pin. Both count from the mean clock arrival at the block's
registers, and the hold-side bound is 0 ns at all ports. The budgets keep
their fraction of the period at the faster grade:

.. list-table::
   :header-rows: 1
   :widths: 16 34 12 14 14 10

   * - interface
     - ports
     - clock
     - ``func``, 941 ps
     - ``func``, 833 ps
     - ``shift``
   * - symbol inputs
     - ``sym_in_valid``, ``sym_in_sof``, ``sym_in_pilot``, ``sym_in_data``,
       ``rst_n``
     - ``clk``
     - 376 ps
     - 333 ps
     - 1.0 ns
   * - symbol outputs
     - ``sym_out_valid``, ``sym_out_sof``, ``sym_out_pilot``,
       ``sym_out_data``
     - ``clk``
     - 423 ps
     - 375 ps
     - 1.0 ns
   * - transmit input
     - ``tx_in_valid``, ``tx_in_data``
     - ``clk``
     - 470 ps
     - 417 ps
     - 1.0 ns
   * - transmit output
     - ``tx_out_valid``, ``tx_out_data``
     - ``clk``
     - 470 ps
     - 417 ps
     - 1.0 ns
   * - register port
     - ``s_axi_aresetn`` and the AXI4-Lite channels, inputs and outputs
     - ``s_axi_aclk``
     - 847 ps
     - 750 ps
     - 1.0 ns
   * - scan enable
     - ``scan_en``
     - ``clk``
     - held at 0
     - held at 0
     - 1.0 ns
   * - scan chains 0 to 71
     - ``scan_in``, ``scan_out``
     - ``clk``
     - 376 ps in, 423 ps out
     - 333 ps in, 375 ps out
     - 1.0 ns
   * - scan chain 72
     - ``scan_in[72]``, ``scan_out[72]``
     - ``s_axi_aclk``
     - 376 ps in, 423 ps out
     - 333 ps in, 375 ps out
     - 1.0 ns

The register port has no ``AWPROT`` or ``ARPROT``, and the interconnect leaves
them unconnected.

The pins are placed by ``flow/top/pins.tcl`` and held to this map by the
top's layout check. Signal pins use M4 to M6, and M8 and M9 carry only the
supply. The LEF gives the position of each pin.

.. list-table::
   :header-rows: 1
   :widths: 10 8 42 40

   * - edge
     - layer
     - pins
     - position
   * - west
     - M6
     - ``tx_in_valid``, ``tx_in_data``
     - two bits to a row, on M6 tracks left free by the grid, spread over
       the height of the tile row
   * - east
     - M6
     - ``tx_out_valid``, ``tx_out_data``
     - each bit at the height of its ``tx_in`` bit
   * - west
     - M4
     - ``s_axi_aclk``, ``s_axi_aresetn`` and the AXI4-Lite channels
     - above the memories of the west column
   * - south
     - M5
     - ``sym_in_*`` of subcarrier ``s``, and ``scan_in`` and ``scan_out``
       ``8s`` to ``8s+7``
     - under tile ``s``
   * - south
     - M5
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in`` and ``scan_out`` 64 to 72
     - within 25 um of the middle of the edge, ``clk`` at the middle
   * - north
     - M5
     - ``sym_out_*`` of subcarrier ``s``
     - above tile ``s``

Pin changes since release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The outline and the map above are those of 1.x, but 504 of the 2,119 signal
pins have moved, so the chip must take the 2.0 LEF and route to its pin
positions. ``make pin_changes`` compares the hand-off LEFs with release 1.1's
and writes ``pin_changes_adair_xtc.txt`` and ``pin_changes_xtc_tile.txt``
into ``build/adair_xtc/checks``. Every moved pin stays on its edge and
layer, and moves only along the edge:

.. list-table::
   :header-rows: 1
   :widths: 16 70 14

   * - edge, layer
     - moved pins
     - count
   * - south, M5
     - ``sym_in_data`` (376), ``sym_in_pilot`` (16), ``sym_in_sof`` (8),
       ``sym_in_valid`` (8), ``rst_n``, ``scan_en``, ``scan_in[64]``, and
       ``scan_out`` 7, 23 and 64 to 72
     - 422
   * - west, M4
     - ``s_axi_rdata`` (32), ``s_axi_wdata`` (17), ``s_axi_araddr`` (11),
       ``s_axi_awaddr`` (11), ``s_axi_bresp`` (2), ``s_axi_aresetn``,
       ``s_axi_arready``, ``s_axi_arvalid``, ``s_axi_awready``,
       ``s_axi_awvalid``, ``s_axi_bready``, ``s_axi_bvalid``,
       ``s_axi_rready`` and ``s_axi_rvalid``
     - 82

``clk``, ``s_axi_aclk``, the transmit pins, the ``sym_out_*`` pins, the
other scan pins and the supply straps have not moved. In the tile only
``VDD`` and ``VSS`` changed (2 of 267 pins): each has 10 M5 straps instead
of 8, and its 265 signal pins are those of 1.x.

Release 2.1 moves no pin. Its pins, pin order, layers above M7 and outline
are 2.0's (sign-off's frozen check), and its LEF is 2.0's byte for byte
(``runs/checks-2.1.rst``, run C21-4).
The port timing of the top's own netlist, as the
read-back takes it, differs from 2.0's by at most 0.6 ps of setup and
0.5 ps of hold, at ``tx_in_data[119]``, whose wire passes near the change
and was extracted again (``make eco_readback`` in the working build against
release run R-2.0b).

Power
-----

The macro is fed from bumps over its area onto its M9 straps. The pads are
16 um square and stand on a square lattice of 25 um, with VDD and VSS
alternating as on a checkerboard. Neighbouring pads are 25 um apart centre to
centre, which leaves 9 um between their edges, and every neighbour is of the
other rail. Pads of the same rail are 35.4 um apart on the diagonals and
50 um apart along the rows and columns. Each rail has one pad per 1,250 um2
(800 per mm2), which is twice the density of a 50 um square grid for each
rail. The pattern is that of 1.x.

Sign-off takes each pad as the points of the M9 straps under it. The list is
written from the final DEF by ``flow/top/power_sources.py`` into
``signoff/adair_xtc.sources.toml``, which the configurations of both grades
include, and ``make signoff`` fails when the committed list differs from the
layout.

============================== ===================================
bump pattern                   value
============================== ===================================
pad                            16 by 16 um
lattice                        25 um square, VDD and VSS alternating
nearest pad                    25 um, of the other rail
nearest pad of the same rail   35.4 um
pads of each rail              800 per mm2
pads over the macro            57 VDD and 57 VSS, in 6 rows of 19
pad centres                    x 20.58 to 470.58 um, y 20.66 to
                               145.66 um, VDD at the south-west corner
feed points on M9              456 on each rail
============================== ===================================

Inside the macro the M5 straps over the SRAMs stand at 1.35 um in 2.0,
against 2.7 um in 1.x, which lowers the drop at the deskew SRAMs where the
worst point lies. The tile has 10 M5 straps of each supply instead of 8.

The static IR-drop limit of 3% per rail is divided between the levels,
because the drop inside a tile adds to the drop of the top's grid that feeds
it. The power comes from the testbench's workload at TT. Each SRAM counts
with its Liberty power plus an estimate added to every instance, which
scales with the clock, so the SRAM figures are estimates:

=================================== ================ ================
item                                1.0625 GHz       1.2 GHz
=================================== ================ ================
drop share, tile                    0.5%             0.25%
drop share, top                     2.5%             2.75%
added, each register file (64x64)   3.0 mW           3.4 mW
added, pilot table (256x32)         2.0 mW           2.3 mW
added, coefficient store (256x128)  4.0 mW           4.6 mW
=================================== ================ ================

The supply current is the power divided by the 0.70 V supply of the drop
analysis. The worst point of both rails lies on a deskew SRAM at both grades
(VDD on SRAM 4, VSS on SRAM 7).

================================== ======== ===================================== ========
figure, 1.0625 GHz                 limit    value                                 run
================================== ======== ===================================== ========
power of the macro                          156.98 mW                             S-A1062
of it, the top's own cells                  19.22 mW                              R-2.0b
of it, the eight tiles                      54.97 mW, 6.87 mW each                R-2.0b
of it, the ten SRAMs                        82.79 mW, 52.79 mW from Liberty and   R-2.0b
                                            30.00 mW added
leakage, SRAMs and the top's cells          1.294 mW, the tiles' not included     R-2.0b
supply current on each rail                 224 mA                                S-A1062
power of one tile                           6.87 mW                               S-T1062
drop inside the tile, VDD and VSS  0.5%     0.130% and 0.166%                     S-T1062
drop at the top, VDD and VSS       2.5%     1.731% and 1.989% (13.9 mV)           S-A1062
================================== ======== ===================================== ========

================================== ======== ===================================== ========
figure, 1.2 GHz                    limit    value                                 run
================================== ======== ===================================== ========
power of the macro                          177.35 mW                             S-A1200
of it, the top's own cells                  21.71 mW                              R-2.0b
of it, the eight tiles                      62.07 mW, 7.76 mW each                R-2.0b
of it, the ten SRAMs                        93.57 mW, 59.47 mW from Liberty and   R-2.0b
                                            34.10 mW added
leakage, SRAMs and the top's cells          1.294 mW, the tiles' not included     R-2.0b
supply current on each rail                 253 mA                                S-A1200
power of one tile                           7.76 mW                               S-T1200
drop inside the tile, VDD and VSS  0.25%    0.147% and 0.187%                     S-T1200
drop at the top, VDD and VSS       2.75%    1.955% and 2.246% (15.7 mV)           S-A1200
================================== ======== ===================================== ========

The chip must supply the bump pattern above over the macro, in the position
given, because the drop figures hold for it alone. On the 1.0 layout at
941 ps a sparser pattern exceeded the top's share. With each rail on its own
50 um square grid, offset by 25 um in x and y from the other, one rail has no
pad in the row nearest the deskew SRAMs along the south edge, and its drop
rose well beyond 2.5% in either phase of the two grids (runs B1 and B2,
below). This was not repeated on the 2.0 layout, so a chip bump map that
differs from the pattern above must be checked again.

=========================== ================= ======== ============================ ========
50 um grid on each rail     pads, VDD and VSS limit    drop, VDD and VSS            run
=========================== ================= ======== ============================ ========
VDD on the even rows        30 and 27         2.5%     2.52% and 4.18% (29.3 mV)    top B1
VSS on the even rows        27 and 30         2.5%     4.41% (30.8 mV) and 2.35%    top B2
=========================== ================= ======== ============================ ========

The even rows and columns are those of the lattice above, counted from the
south-west corner.

Register port
-------------

The registers and their access rules are those of the interface document.
Release 2.1 adds bit 4 of ``STATUS``, ``REFUSED``. It is set at the ``clk``
edge at which the core answers a ``COMMAND`` write with SLVERR, which is
for an unknown operation or a write while ``BUSY`` is set. It stays set until
a ``STATUS`` write with bit 4 set clears it, or until ``rst_n`` resets the
core. ``s_axi_aresetn`` alone leaves it. With ``REFUSED`` clear the macro
behaves in functional mode as release 2.0 at every port.

Firmware behind a bridge that posts writes and drops their responses reads
``STATUS`` after a command to learn whether it ran. ``STATUS`` shows only
the ``COMMAND`` writes whose address handshake came before the read's, and
the port takes a waiting read ahead of a waiting write. The bridge must
therefore not present a read to the macro before the address and data
handshakes of every earlier write to the macro have completed. Otherwise a
read that waits together with a refused ``COMMAND`` write answers
``REFUSED`` = 0 and ``BUSY`` = 0, and the refusal is seen only at the next
read.

Resets
------

Both resets are active low and synchronous to their own clock, and either may
be asserted alone, in any order and at any time. The cycle at which each port
stops and starts is given in the interface document (Resets).

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - reset
     - clock
     - budget, 941 and 833 ps
     - clears
   * - ``rst_n``
     - ``clk``
     - 376 and 333 ps
     - the deskew and alignment, feeders, tiles (coefficients to zero),
       pilot sequencer, store engine and its holding register, and the
       configuration and status registers, through two register stages
   * - ``s_axi_aresetn``
     - ``s_axi_aclk``
     - 847 and 750 ps
     - the AXI4-Lite protocol logic only

At power-up both clocks must run while both resets are low. A reset that is
sampled low at one edge of its clock is enough. If ``r`` is the first ``clk``
edge that samples ``rst_n`` low and ``q`` the first that samples it high,
the core takes its reset state at ``r+2`` and runs again from ``q+2``. The
symbol outputs are known from ``r+2`` and the register port's outputs from
the first ``s_axi_aclk`` edge, as the four-state reset simulation shows. After
the release the sequence is:

#. The input registers take symbols from ``q+1``. ``sym_out_valid`` stays low
   until each subcarrier has brought a start-of-frame and the FIFOs align.
#. The register port accepts a waiting access at the second ``s_axi_aclk``
   edge after the core reset flag clears.
#. Software writes the pilot table and a coefficient set, loads the set and
   sets ``CONTROL``. The SRAMs keep their content through both resets, but it
   is unknown after power-up.

While the core is in reset the register port holds its ready outputs low, so
an access that waits is not an error. An access that was accepted and is cut
off by a core reset is answered with SLVERR. An AXI reset drops the accesses
in flight without a response, so the interconnect must reset its own side of
the port with it, and the datapath keeps running on its configuration.

The pass-through stages have no reset. ``tx_out`` carries the ``tx_in`` of
two edges earlier through both resets, and is unknown after power-up until
two ``clk`` edges have passed. The reset simulation drives ``tx_in_valid``
and shows ``tx_out_valid`` known from the third edge.

Scan
----

Every flip-flop of the design is a scan flop on one of 73 chains, and no
chain mixes the two clocks. The spare flops are the exception and stand on
no chain (Spare cells), but for the one that release 2.1 uses. The top joins each of the tiles' chains to a pair of
its ports.

.. list-table::
   :header-rows: 1
   :widths: 14 14 34 38

   * - chains
     - clock
     - contents
     - pins
   * - 0 to 63
     - ``clk``
     - chain ``c`` of tile ``t`` is chain ``8t+c``, eight to a tile
     - south edge, under tile ``t``
   * - 64 to 71
     - ``clk``
     - the top's ``clk`` registers
     - south edge, middle
   * - 72
     - ``s_axi_aclk``
     - the top's ``s_axi_aclk`` registers
     - south edge, middle

The layout writes the exact order, from ``scan_in`` to ``scan_out``, into
``scan_chains.txt`` in the build folder of each level, from which the
lengths below are counted. The top's chains are longer than in 1.0 by the 17
registers that release 1.1 added.

================================ ===================== =================================================
chain length                     flops                 file
================================ ===================== =================================================
tile chains (0 to 63)            393 and 394           ``build/xtc_tile/scan_chains.txt``
top ``clk`` chain 64             450 in 2.0, 451 in    ``build/adair_xtc/scan_chains.txt``,
                                 2.1                   ``build/adair_xtc_eco2/eco_chains.txt``
top ``clk`` chains (65 to 71)    450                   the same
top ``s_axi_aclk`` chain (72)    98                    the same
================================ ===================== =================================================

ASAP7's scan flops have an inverted output only, so each stage inverts, and
a chain of ``n`` flops returns a sent bit inverted when ``n`` is odd.

In release 2.1 the flop that holds ``REFUSED`` (``spare_west_sdfhx1_0``)
stands on chain 64 as its 57th flop counted from ``scan_in[64]``, between
``u_register_core.response_rdata_q[4]`` and ``u_coef_store.assembly_q[5]``.
Chain 64 returns each bit one shift later than in 2.0 and inverted against
2.0, since it now holds an odd number of flops, so 2.0's patterns for chain
64 do not apply to 2.1. The other 72 chains are unchanged. The ECO writes its
own chain list, ``build/adair_xtc_eco2/eco_chains.txt``.

``scan_en`` is a synchronous input on ``clk``. Shift runs as follows at
either grade:

#. Drive ``clk`` and ``s_axi_aclk`` in phase at 4 ns.
#. Raise ``scan_en`` within 1.0 ns after a ``clk`` edge, and apply each
   ``scan_in`` bit within 1.0 ns after the edge that shifts it. ``scan_out``
   is settled from 1.0 ns before the next edge.
#. Lower ``scan_en`` within 1.0 ns after an edge. The capture edge that
   follows comes at the 4 ns shift period, so no at-speed path starts at
   ``scan_en``.

Shift mode times the whole ``scan_en`` tree from its 1.0 ns budget at each
corner, including the ``SE`` pins, the test enables of the tiles' clock gates
and the blocking of the SRAMs. The layout times ``scan_en`` from the clock
edge, so that its tree is built to the ``clk`` period. While ``scan_en`` is
high the SRAMs' writes and chip enables are blocked, so shifting leaves their
content alone, but a capture cycle can write them. The SRAMs are not on the
chains.

Spare cells
-----------

Release 2.0 carries spare cells in both levels, so that a later change can
be made in the metal layers alone. Each group stands beside the logic that it
serves. The inputs of its gates and flops are tied low through ``TIELOx1``
cells and its outputs are open. The spare flops take ``clk``, so that they
are not unclocked endpoints, and stand on no scan chain. The spare gates and
ties are dont_touch, so the flow's repair leaves them in place.

=============== ====================================================== ===============================================
level           groups                                                 each group
=============== ====================================================== ===============================================
top             9: ``west`` beside the register core in the west       4 ``SDFHx1``, 4 ``INVx2``, 4 ``BUFx2``,
                column, and ``column0`` to ``column7`` at each feeder  5 ``NAND2x1``, 5 ``NOR2x1``, 1 ``AND2x2``,
                column                                                 1 ``OR2x2``, 3 ``TIELOx1`` (27 cells)
tile            4: beside the configuration registers ``cfg_step_q``,  4 ``SDFHx1``, 10 ``INVx2``, 8 ``BUFx2``,
                ``cfg_adapt_q``, ``cfg_pilot_amp_q``,                  6 ``NAND2x1``, 6 ``NOR2x1``, 4 ``AND2x2``,
                ``cfg_bypass_q``                                       4 ``OR2x2`` (42 cells), and 5 ``TIELOx1``
=============== ====================================================== ===============================================

The top has 243 spare cells, ties included. They are fixed in its DEF.
``adair_xtc_spares.txt``, written by ``make signoff``, is tab-separated with
a header line and gives instance, cell, group, x and y in um, orientation,
clock net, and the clock arrival at SS, TT and FF from sign-off's timing in
``func`` mode at 833 ps for every free one. The spare flops are sinks of the
``clk`` tree on the leaves of the west column and of the feeder columns.
``make spare_check`` checks on each level's final DEF that every spare input
is on a net that a tie cell drives, every output is open, no spare is on a
chain and each group lies within 10 um of the centre of the registers it
stands beside.

Release 2.1 uses eleven cells of group ``west`` for ``REFUSED``
(``eco/spares_used.txt``): ``spare_west_sdfhx1_0``, ``nand2x1_1`` and
``nand2x1_2``, ``nor2x1_0`` to ``nor2x1_4``, ``invx2_2``, ``and2x2_0`` and
``or2x2_0``. Its spare list leaves them out, and its spare check accepts
exactly these, the flop on chain 64. ``west`` keeps 3 ``SDFHx1``, 3
``INVx2``, 4 ``BUFx2`` and 3 ``NAND2x1`` free, and no ``NOR2x1``,
``AND2x2`` or ``OR2x2``; the eight feeder-column groups are untouched.

Each tile has 168 spare gates and flops and 20 ties, 188 cells (the layout's
detail placement log). ``xtc_tile_spares.txt``, written by ``make
tile_views``, lists the 168 gates and flops but not the ties, one to a line
without a header, as instance, cell, x and y in um and orientation. The
group is the configuration register in the instance name
(``spare_cfg_step_q_INVx2_0``). The tile's spares stay where they were
legalized, and the tile's layout is fixed inside the macro.

Pass-through
------------

The transmit bus (``tx_in_data`` and ``tx_in_valid``, 513 bits) crosses the
macro west to east on M6 over the tile row, with M7 for jogs, and leaves two
``clk`` edges later. Each bit leaves at the height at which it enters. The
two register stages stand in the channels between tiles (channel ``k`` lies
between tiles ``k`` and ``k+1``), placed by ``flow/top/pass_through.tcl``:

========================= ====================================================
place                     cells of each bit
========================= ====================================================
west column               a repeater (``BUFx4_ASAP7_75t_R``) at the height of
                          the ``tx_in`` pin, within 21 um of the west edge
channel 0                 a repeater
channel 1                 the stage 1 register, with the buffers before and
                          after it
channels 2 to 5           a repeater in each
channel 6                 the stage 2 register, with the buffers after it
========================= ====================================================

The repeater at the pin puts the 89 um wire to channel 0 behind a cell, so
the ``tx_in`` pins load only that repeater. The repair on the extracted
wires adds hold buffers where hold falls short of its 10 ps margin, and also
pads endpoints that meet hold narrowly, so a segment can carry more hold
buffers than any bound asks for. In the 2.0 layout the repair found no
endpoint short of its margin, and its padding left 241 hold buffers on the
west segment and none between the stages or on the east segment
(``logs/finish.log`` in ``build/adair_xtc``). The west segment therefore
keeps +29.3 ps of hold at FF against 8 ps of hold uncertainty.

The M6 tracks over the tile row, the channel rows that hold the stage
registers and repeaters, and the pins at their heights belong to the
pass-through. The abstract blocks all layers over the macro, so the chip
routes nothing across it, and the chip's transmit wires must meet each pin at
its height on M6 within the ``tx`` budget on each side (470 ps at
1.0625 GHz, 417 ps at 1.2 GHz). The segment budgets inside are derived in
the implementation specification (Pass-through budget).

``adair_xtc_pass_sites.txt`` lists, for each of the 1,026 stage registers,
its instance, bus bit, stage, position in um and orientation as routed, with
the setup slack at SS and the hold slack at FF of the segment into it, and
for stage 2 out of it, at both grades. ``make signoff`` writes it after the
top's sign-off runs, from their timing reports, and it fails while a report
is missing or is of another layout. Its head gives the worst slack of each
segment. The top's layout check holds each stage register within one row of
its site. The least slack of each segment, from sign-off's reports, is:

================ ======= ============ ============ ============
slack            layout  west pin to  stage 1 to   stage 2 to
                         stage 1      stage 2      east pin
================ ======= ============ ============ ============
setup at SS,     2.0     +176.8 ps    +305.0 ps    +205.0 ps
941 ps           2.1     +176.0 ps    +305.0 ps    +205.7 ps
setup at SS,     2.0     +121.8 ps    +197.0 ps    +150.0 ps
833 ps           2.1     +121.0 ps    +197.0 ps    +150.7 ps
hold at FF,      2.0     +29.3 ps     +127.8 ps    +63.4 ps
both grades      2.1     +29.3 ps     +127.8 ps    +63.4 ps
================ ======= ============ ============ ============

The 2.0 figures come from release run R-2.0b, those of 2.1 from runs W-E1062
and W-E1200. The transmit bus enters through the west column, where the 2.1
change lies, and the segments' setup moves by less than 1 ps with the wires
extracted again there.

Estimates
---------

The following figures rest on estimates, and the last two checks cover only
part of the macro:

* The SRAMs' Liberty views are typical only. The constraints time their arcs
  with a 10% derate in place of the 5% used elsewhere, so each path through
  an SRAM is an estimate.
* The SRAMs' power is their Liberty figure plus the locked milliwatts of each
  macro in the limits of each grade (Power). The macro's power, its supply
  current and its IR drop are therefore estimates.
* The SRAMs have no layout. The GDS holds them as empty cells named after the
  macros (``fakeregfile_64x64``, ``fakeram7_256x32``, ``fakeram_256x128``),
  which the chip must fill, and LVS took them by their LEF pins.
* ASAP7 has no device-level LVS deck, so LVS traced the metal and vias to the
  cells' pins.
* Sign-off's DRC samples the die, and on the top it ran on 167 of 833
  windows (S-A1200, S-A1062).

Framing of the six instances
----------------------------

Each instance must see, for each subcarrier, a stream that is complete in its
own right: a pilot on every 32nd symbol of that instance's own stream, and
its own start-of-frame on the first pilot of each 256-pilot sequence, counted
over that instance's own pilots. Each instance's pilot table holds the
references of its own pilots. The DSP's dealing must be chosen with this
rule, which the interface document states in full (Framing of the six
instances). Two common dealings break it:

* Dealing consecutive symbols two by two across the six instances repeats
  the pilot positions with a period of three instances, so three instances
  never see a pilot.
* Dealing whole 32-symbol blocks round-robin with one frame start common to
  all six reaches only some of them, since 256 is not a multiple of six.

The eight subcarriers of one instance must carry their pilots in the same
positions once aligned, within 63 cycles of skew.

Release 2.1 hand-off
--------------------

Release 2.1 was signed off by release run R-2.1 from a clean checkout of
commit ``d928406``. That commit lacks 2.1's notes. Its integration notes
give chain 64 as 450 flops and say nothing of ``REFUSED``, the ordering rule
or the used spares, and its design review has no rows L1 to L17 or M1 to
M5. The hand-off of release 2.1 is therefore commit ``82d09a3``, the last
before the function was folded into the sources. Its notes are complete, as
they have been since ``0ba6fa1``, and it holds the record of R-2.1. It
differs from ``d928406`` in these files alone:

* ``README.md``
* ``doc/design_review.rst`` and ``doc/integration.rst``
* ``runs/README.rst``, ``runs/release-2.0.rst``, ``runs/release-2.1.rst``,
  ``runs/tile-2.0.rst`` and ``runs/top-2.0.rst``
* ``runs/images/tile-2.0.png``, ``runs/images/top-2.0-spares.png`` and
  ``runs/images/top-2.1.png``

No make target reads the README, the records or the pictures. Of the
files under ``runs/``, sign-off reads ``runs/signoff.csv`` alone, which is
the same at both commits. The two documents are read only by the copy of
the ECO's sources, which hashes ``doc/*.rst`` and copies them into
``build/adair_xtc_eco2/src/doc``. The copies of the integration notes and the design review are read by nothing
after that. The ECO's configurations take only the patched interface
document from that folder, which is the same at both commits, and the
ECO's synthesis hashes only its RTL. On R-2.1's build folder, ``make
handoff`` at ``82d09a3`` redoes that copy and nothing else, and every
layout, netlist and view keeps its digest (``runs/checks-2.1.rst``, run
C21-1). No result of R-2.1 depends on the files that the two commits do not
share. From release 3.0 on, the release commit holds the hand-off
documents.

The ECO binds eleven nets of the 2.0 netlist by the names that synthesis
and the layout generated for them: ``net259``, ``net990``, ``net5442``,
``net5475``, ``net5547``, ``net6492``, ``_00039_``, ``_06299_``,
``_06633_``, ``_09714_`` and ``_09742_``. Such a name holds only for the
netlist that made it. The binding stage fails on a name that is missing,
but not on one that a rebuilt netlist gives to another signal, and nothing
checked before the binding that the rebuilt base was R-2.0b's. In R-2.1 the
base's digests were compared with R-2.0b's after the run, and they matched.
The digest of the ECO's DEF (``6040ee018c31cc13``) appears in no commit
before the release run. It was first committed with the record of R-2.1,
and the ECO's DEF of the working build, written before that run, has the
same digest.
