Adair-XTC integration notes
===========================

Adair-XTC is a hard macro in ASAP7 that cancels the crosstalk between the
eight subcarriers of one receiver slice and carries the transmit bus across
its footprint in two register stages. It measures 489.888 by 166.320 um. The
DSP places it six times. Inside, eight canceller tiles (``xtc_tile``) stand
in one row over the deskew SRAMs, and a west column holds the register port,
the pilot table and the coefficient store.

Release 3.0 is the current hand-off. It is a new layout of both levels that
draws less power in sustained traffic. One layout serves the 1.2 GHz grade
(833 ps at the slow corner, SS, 0.63 V, 100 C) and the 1.0625 GHz grade
(941 ps), and sign-off judges it at both, so both grades share one
footprint and one set of views. The function is that of release 2.1. The sticky flag
``STATUS.REFUSED`` (Register port) is part of the register core's RTL and is
synthesized with it, where 2.1 added it as a change in the metal layers.
``make cycle_compare`` simulates the 2.1 RTL and the 3.0 RTL over every
testbench run and compares them at every output port and every edge.

The chip takes 3.0 in place of 2.1 with the same abstract. The top's LEF has
the outline, pins, pin order and layers of release 2.0, which 2.1 kept
(``make abstract_compare``, ``build/checks/abstract/top.txt``). All other
views are new, and the scan chains have new lengths (Scan), so test patterns
written for 2.0 or 2.1 do not apply. The tile keeps the width of 2.0's
outline and the pins on its south edge; it is 4.32 um lower (45.792 by
108.540 um), so that the smaller 3.0 netlist lies at about the
specification's 58% utilization, and its north pins are that much lower.
The tiles stand where 2.0 has them, with the north margin 4.32 um wider.

The power was recovered in the logic. In each tile a lane sums the complex
products of every neighbour before its first register, which leaves 440
registered bits in the two lanes instead of 1,056 at the same latency. Four
clock gates in the tile stop registers that would otherwise reload an
unchanged value (Scan). At the top the pass-through has fewer and smaller
repeaters and no hold buffers (Pass-through).

Ports, registers, arithmetic and reset behaviour are defined in the Adair-XTC
interface document, and the implementation with its budgets in the Adair-XTC
implementation specification. These notes give what the chip needs to place,
time, power and test the macro. Earlier releases are summarized at the end.

The figures below are those of release run R-3.0b, one ``make signoff
SIGNOFF_FLAGS=--release`` from a clean checkout of the release commit,
whose layouts have the tile DEF digest ``b6aa6006`` and the top DEF digest
``6dea10f6``. ``runs/release-3.0.rst`` records the run and gives every
figure that is not found here. Figures that its record does not hold are
read from the reports of run R-3.0c, the same command on the same commit,
which rebuilt both layouts with the same digests and gave the same figures
wherever both runs give one. The reports stand in ``build/xtc_tile``,
``build/adair_xtc`` and ``build/signoff`` after ``make signoff``.

Hand-off views
--------------

``make handoff`` writes the views of both levels from their final layouts
into ``build/xtc_tile`` and ``build/adair_xtc``. ``make signoff`` adds the
two tables that take sign-off's figures, the pass-through sites and the
spare cells. The chip needs the top's views below. The tile has views of the
same kinds, which are needed only where a gate-level simulation or a flat
timing run goes inside the macro, because the top's netlist instantiates
``xtc_tile`` eight times.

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
     - each spare cell by instance, cell, group, site, clock net and clock
       arrival (Spare cells)
   * - scan chains
     - ``scan_chains.txt``
     - none
     - each chain's flops in order from ``scan_in`` to ``scan_out`` (Scan)

The tile's files carry the same names with ``xtc_tile`` in place of
``adair_xtc``. The tile has no pass-through sites, and its spare cells are
listed in ``xtc_tile_spares.txt``, which ``make handoff`` writes.

The Liberty views are extracted from the routed layout with the functional
constraints of the 1.2 GHz grade and hold arcs at the ports only. Their arcs
do not depend on the period, so the same files serve both grades. They cannot
show a path between two internal registers. The kit has a single set of RC
rules, so the three SPEF files carry the same parasitics and differ only in
name. The Liberty views of both levels carry the 5% derate in their check
arcs only. Their delay arcs are plain, because the parent's constraints
derate them like any other cell, so that the derate is applied once. The
top's constraints do so for the tile, and each hand-off SDC file keeps the
5% cell-delay derate for its own view. ``make tile_derate`` shows this on
the worst setup and hold path out of a tile and into a tile at SS, TT and
FF. The tile's arc on a path out of it is 1.05 (setup) or 0.95 (hold) times
its plain value, and the slack of a path into it does not move when every
check derate is held at 1.0.

Each SDC file is the mode's constraint file read at that corner behind the
built clock tree. Its port delays are moved from the mean clock arrival at
the block's registers to the clock pins by that corner's arrival, and a
comment at its head gives the arrival used for each clock. An input takes
the late arrival for setup and the early one for hold. An output is
captured at the early arrival for setup and the late one for hold. At an
output the view is therefore pessimistic against the block's own timing by
about the early to late spread of that register's clock, which is 44.7 ps
for the top's ``clk`` at SS (302.2 to 346.9 ps in the head of
``adair_xtc_func_ss.sdc``). The read-back of the views allows each the
largest spread that its head states, plus 2 ps. The top's SS views fall
short by up to 46.9 ps at ``scan_out`` and ``sym_out_valid``, 2.2 ps beyond
the spread, so that read-back fails and stands as an open item. The view is
read together with the LEF and the Liberty view of the same corner. The
``func`` files of the grade in use are taken, and the ``shift`` files at
either grade.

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
budget. In 3.0 ``s_axi_aclk`` reaches its registers within 8 ps of ``clk``
at SS and at FF, the hold uncertainty, where in 2.0 it came 9.7 ps early at
SS and 13.0 ps early at FF. The layout flow now extracts the routed top as
sign-off does, with the kit's via resistances, and sizes the delay chain at
the ``s_axi_aclk`` pin in whole buffers on that reading. On the final layout
the flow reads ``s_axi_aclk`` 3.3 ps after ``clk`` at SS and 4.2 ps before
it at FF (``build/adair_xtc/logs/eco.log``).

The arrivals below are those of sign-off's clock check. They are the same
in both modes and at both grades, because one layout serves both. The
mean arrival of ``clk`` inside a tile, counted from the tile's own ``clk``
pin, matters only to a flat timing run inside the macro:

============================== ========== ========== ==========
mean arrival at the registers  SS         TT         FF
============================== ========== ========== ==========
``clk``, top                   333.0 ps   248.1 ps   200.9 ps
``s_axi_aclk``, top            336.9 ps   249.1 ps   197.1 ps
``clk``, tile                  191.5 ps   138.7 ps   109.4 ps
============================== ========== ========== ==========

Every register at a port is clocked close to the mean arrival of its clock,
and the table gives the largest difference. In ``func`` the top has 1,456
port registers on ``clk`` and 97 on ``s_axi_aclk``, and the tile 248. In
``shift`` the flops of the scan chains count as port registers too (3,601
on ``clk`` and 98 on ``s_axi_aclk`` in the top, 2,533 in the tile). The
figures are the same at both grades.

======================= ============ =================== =============
port registers, at most ``clk``, top ``s_axi_aclk``, top ``clk``, tile
======================= ============ =================== =============
``func`` at SS          13.8 ps      1.9 ps              4.2 ps
``func`` at TT          10.2 ps      1.8 ps              3.5 ps
``func`` at FF          9.0 ps       1.7 ps              3.6 ps
``shift`` at SS         14.5 ps      1.9 ps              7.6 ps
``shift`` at TT         11.1 ps      1.8 ps              5.4 ps
``shift`` at FF         9.8 ps       1.7 ps              4.0 ps
======================= ============ =================== =============

The clock skew is 23.5 ps inside the top and 13.8 ps inside the tile.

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

The tile's own constraints take the time that the top spends outside each
tile pin from the same file. Only a flat timing run inside the macro needs
them. At 1.2 GHz the scan and ``out_*`` budgets follow their derivation in
the implementation specification, because the wires from those tile pins to
the top's pins are as long as at the slower grade:

================================================================ ========== ==========
tile ports, time outside the tile                                941 ps     833 ps
================================================================ ========== ==========
feeder inputs (``own_*``, ``lo_data``, ``hi_data``)              470 ps     417 ps
column ports (``rst_n``, ``pilot_ref``, ``cfg_*``, ``coef_*``)   376 ps     333 ps
``out_*``                                                        535 ps     487 ps
scan inputs (``scan_en``, ``scan_in``)                           556 ps     513 ps
``scan_out``                                                     603 ps     555 ps
================================================================ ========== ==========

The pins are placed by ``flow/top/pins.tcl`` at the positions of release
2.0's pin table (``flow/top/pins_2.0.txt``), and the top's layout check
holds them to this map. Signal pins use M4 to M6, and M8 and M9 carry only
the supply. The LEF gives the position of each pin.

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

No pin has moved since release 2.0. ``make abstract_compare`` compares the
top's LEF with release 2.0's, rebuilt from its release commit, and fails on
a change of outline, pin shape or layer, pin order or blocked layers. Its
result for 3.0 reads:

.. code-block:: text

   adair_xtc: size 489.888 by 166.32, 2121 pins on M4, M5, M6, M8, M9, 15 blocked layers
   PASS abstract: build/adair_xtc/adair_xtc.lef has the outline, pins, pin order and layers of build/power20/src/build/adair_xtc/adair_xtc.lef

The same comparison of the tile's LEF with 2.0's
(``checks/abstract_compare.py`` on ``build/xtc_tile/xtc_tile.lef``, on the
build of R-3.0c) finds the
width, the 267 pins on M5, their order and the 11 blocked layers of 2.0.
It fails on the height and on 54 pins, the 52 ``out_*`` pins of the north
edge and the ``VDD`` and ``VSS`` straps, because the tile is 4.32 um lower.

Power
-----

The macro is fed from bumps over its area onto its M9 straps. The pads are
16 um square and stand on a square lattice of 25 um, with VDD and VSS
alternating as on a checkerboard. Neighbouring pads are 25 um apart centre to
centre, which leaves 9 um between their edges, and every neighbour is of the
other rail. Pads of the same rail are 35.4 um apart on the diagonals and
50 um apart along the rows and columns. Each rail has one pad per 1,250 um2
(800 per mm2), which is twice the density of a 50 um square grid for each
rail. The pattern is that of 1.x and 2.x.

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

Inside the macro the M5 straps over the SRAMs stand at 1.35 um, which keeps
the drop low at the deskew SRAMs where the worst point lies. The tile has 10
M5 straps of each supply.

The static IR-drop limit of 3% per rail is divided between the levels,
because the drop inside a tile adds to the drop of the top's grid that feeds
it. Each SRAM counts with its Liberty power plus an estimate added to every
instance, which scales with the clock, so the SRAM figures are estimates:

=================================== ================ ================
item                                1.0625 GHz       1.2 GHz
=================================== ================ ================
drop share, tile                    0.5%             0.25%
drop share, top                     2.5%             2.75%
added, each register file (64x64)   3.0 mW           3.4 mW
added, pilot table (256x32)         2.0 mW           2.3 mW
added, coefficient store (256x128)  4.0 mW           4.6 mW
=================================== ================ ================

The power comes from the testbench's workload at TT, in the traffic window
that the workload prints, from the first symbol in to the last symbol out.
The window runs from 2,827 to 8,006 ns at 1.0625 GHz and from 2,502 to
7,087 ns at 1.2 GHz. The first part of the run, the testbench's set-up with
no symbol traffic, is left out, so these figures are higher than the
whole-run averages given for releases up to 2.1.

The logic is eight times the tile's own power plus the top's own cells (the
top's ``power_mw`` less its ``macro_power_mw``). Release 3.0 holds the
logic to at most 90% of release 2.0's, measured the same way (run P-2.0,
``runs/power-2.0.rst``). The SRAMs' Liberty power is reported and not
counted, because the placeholder Liberty charges every clock edge whatever
the enables do. It is the top's ``macro_power_mw`` less the fixed estimate.
The power of the macro adds both SRAM figures to the logic, and the supply
current is that power divided by the 0.70 V supply of the drop analysis. In
the tables the logic row gives the bar. The rows of one tile and of the
top's own cells give the goals of the project's configurations, which
together keep the logic within it.

================================== ========== ==================== ====================
figure, 1.0625 GHz                 bar, goal  3.0, R-3.0b          2.0, P-2.0
================================== ========== ==================== ====================
power of one tile                  7.50 mW    6.872 mW             8.757 mW
eight tiles                                   54.976 mW            70.055 mW
top's own cells                    22.35 mW   19.503 mW            21.451 mW
logic                              82.355 mW  74.479 mW            91.506 mW
SRAMs, Liberty                                52.814 mW            52.812 mW
SRAMs, fixed estimate                         30.000 mW            30.000 mW
power of the macro                            157.293 mW           174.318 mW
supply current on each rail                   225 mA               249 mA
drop inside the tile, VDD and VSS  0.5%       0.169% and 0.151%    0.143% and 0.172%
drop at the top, VDD and VSS       2.5%       1.746% and 2.003%    1.741% and 2.002%
================================== ========== ==================== ====================

================================== ========== ==================== ====================
figure, 1.2 GHz                    bar, goal  3.0, R-3.0b          2.0, P-2.0
================================== ========== ==================== ====================
power of one tile                  8.47 mW    7.758 mW             9.889 mW
eight tiles                                   62.065 mW            79.109 mW
top's own cells                    25.24 mW   22.030 mW            24.230 mW
logic                              93.005 mW  84.095 mW            103.339 mW
SRAMs, Liberty                                59.494 mW            59.492 mW
SRAMs, fixed estimate                         34.100 mW            34.100 mW
power of the macro                            177.689 mW           196.931 mW
supply current on each rail                   254 mA               281 mA
drop inside the tile, VDD and VSS  0.25%      0.191% and 0.171%    0.162% and 0.194%
drop at the top, VDD and VSS       2.75%      1.971% and 2.261%    1.966% and 2.260%
================================== ========== ==================== ====================

In R-3.0b the logic is 81.4% of release 2.0's at both grades.

The chip must supply the bump pattern above over the macro, in the position
given, because the drop figures hold for it alone. On the 1.0 layout at
941 ps a sparser pattern exceeded the top's share. With each rail on its own
50 um square grid, offset by 25 um in x and y from the other, one rail has no
pad in the row nearest the deskew SRAMs along the south edge, and its drop
rose well beyond 2.5% in either phase of the two grids (runs B1 and B2,
below). This was not repeated on later layouts, so a chip bump map that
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
Bit 4 of ``STATUS``, ``REFUSED``, is set at the ``clk`` edge at which the
core answers a ``COMMAND`` write with SLVERR, which is for an unknown
operation or a write while ``BUSY`` is set. It stays set until a ``STATUS``
write with bit 4 set clears it, or until ``rst_n`` resets the core.
``s_axi_aresetn`` alone leaves it. With ``REFUSED`` clear the macro behaves
in functional mode as release 2.0 at every port. Its behaviour at every port
and edge is that of release 2.1.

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
off by a core reset is answered with SLVERR, unless the port registers the
core's own response at an edge that samples ``rst_n`` low while the core
reset flag is still clear. An AXI reset drops the accesses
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
no chain (Spare cells). The top joins each of the tiles' chains to a pair of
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
lengths below are counted. The tile's chains are shorter than in 2.0 by the
lane registers that 3.0 removed. The top has one more ``clk`` flop than
2.0, the flop of ``REFUSED``, and chain 71 now holds 451 flops.

================================ ============ ============ =================================
chain length                     3.0          2.0          file of 3.0
================================ ============ ============ =================================
tile chains (0 to 63)            316 and 317  393 and 394  ``build/xtc_tile/scan_chains.txt``
top ``clk`` chains (64 to 70)    450          450          ``build/adair_xtc/scan_chains.txt``
top ``clk`` chain 71             451          450          the same
top ``s_axi_aclk`` chain (72)    98           98           the same
================================ ============ ============ =================================

Each tile holds 2,533 flops on its eight chains, of which chains 1, 3, 4, 6
and 7 hold 317 and chains 0, 2 and 5 hold 316. The flop of ``REFUSED``
(``u_control.u_register_core.refused_q``) is the 205th flop of chain 64
counted from ``scan_in[64]``.

ASAP7's scan flops have an inverted output only, so each stage inverts, and
a chain of ``n`` flops returns a sent bit inverted when ``n`` is odd. In 3.0
this holds for chain 71 and for the tiles' 317-flop chains.

Four clock gates in each tile (``u_coef_gate``, ``u_lms.u_accumulator_gate``,
``u_snapshot_gate`` and ``u_read_gate``) are ``ICGx1`` cells behind the
clock gate wrapper, like the LMS stage gates that the tile already had.
Their test enable is ``scan_en``, so every register behind them shifts with
the rest of its chain. In ``func`` they open only when their registers take
a new value:

=============================== ======================================= =============================================
gate                            registers                               open at
=============================== ======================================= =============================================
``u_coef_gate``                 coefficients in use                     reset, and one cycle after the accumulators
                                                                        take a new value
``u_lms.u_accumulator_gate``    LMS accumulators                        reset, a load, and an update on a pilot
``u_snapshot_gate``             coefficient snapshot                    reset and a snapshot
``u_read_gate``                 read-back data                          a read, and one cycle after it
=============================== ======================================= =============================================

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

Both levels carry spare cells, so that a later change can be made in the
metal layers alone. Each group stands beside the logic that it serves. The
inputs of its gates and flops are tied low through ``TIELOx1`` cells and its
outputs are open. The spare flops take ``clk`` as sinks of the clock tree,
so that they are not unclocked endpoints, and stand on no scan chain. No
spare is used in 3.0.

=============== ====================================================== ===============================================
level           groups                                                 each group
=============== ====================================================== ===============================================
top             9: ``west`` beside the register core in the west       4 ``SDFHx1``, 4 ``INVx2``, 4 ``BUFx2``,
                column, and ``column0`` to ``column7`` at each feeder  6 ``NAND2x1``, 8 ``NOR2x1``, 2 ``AND2x2``,
                column                                                 2 ``OR2x2`` (30 cells), and 4 ``TIELOx1``
tile            4: beside the configuration registers ``cfg_step_q``,  4 ``SDFHx1``, 10 ``INVx2``, 8 ``BUFx2``,
                ``cfg_adapt_q``, ``cfg_pilot_amp_q``,                  6 ``NAND2x1``, 6 ``NOR2x1``, 4 ``AND2x2``,
                ``cfg_bypass_q``                                       4 ``OR2x2`` (42 cells), and 5 ``TIELOx1``
=============== ====================================================== ===============================================

The top has 306 spare cells in 9 groups and each tile 188 in 4, ties
included. A top group holds room for a change the size of release 2.1's
(one flop, two ``NAND2x1``, five ``NOR2x1``, an inverter, an ``AND2x2`` and
an ``OR2x2``) with cells to spare. Every spare cell is fixed once it is
legalized at the placement stage and ends ``FIXED`` in the final DEF. The
spare gates, the spare flops once the clock tree stands, and the tie nets
are dont_touch, so the later stages neither move, resize nor rewire them.

``make spare_check`` checks each level's final DEF against its placement
stage. It fails when a spare is missing, added, moved or of another master,
is not ``FIXED`` or not dont_touch, leaves its tie net, drives a load or is
on a chain, when a spare flop is not on a leaf of the ``clk`` tree, or when a
group holds fewer cells than listed above or lies more than 10 um from the
centre of the registers that it stands beside. Its result on the 3.0
layouts (``build/xtc_tile/checks/spare_check.txt``,
``build/adair_xtc/checks/spare_check.txt``) reads:

.. code-block:: text

   PASS tile spare check: 188 spare cells in 4 groups, 0 used, 20 tie nets, 0 failing
   PASS top spare check: 306 spare cells in 9 groups, 0 used, 36 tie nets, 0 failing

``adair_xtc_spares.txt``, written by ``make signoff``, is tab-separated with
a header line. For each spare cell, ties included, it gives instance, cell,
group, x and y in um, orientation, clock net, and the clock arrival at SS,
TT and FF from sign-off's timing in ``func`` mode at 833 ps. The spare flops
hang on the leaves of the ``clk`` tree in the west column and the feeder
columns.

``xtc_tile_spares.txt`` lists the tile's 168 spare gates and flops but not
its 20 ties, one to a line without a header, as instance, cell, x and y in
um and orientation. The group is the configuration register in the instance
name (``spare_cfg_step_q_INVx2_0``). The tile's layout is fixed inside the
macro.

Pass-through
------------

The transmit bus (``tx_in_data`` and ``tx_in_valid``, 513 bits) crosses the
macro west to east on M6 over the tile row, with M7 for jogs, and leaves two
``clk`` edges later. Each bit leaves at the height at which it enters. The
two register stages stand in the channels between tiles (channel ``k`` lies
between tiles ``k`` and ``k+1``), placed by ``flow/top/pass_through.tcl``
with the repeaters of ``TOP_PASS_REPEATERS`` in ``flow/top/top.mk``:

========================= ====================================================
place                     cells of each bit
========================= ====================================================
west column               a repeater (``BUFx4_ASAP7_75t_R``) at the height of
                          the ``tx_in`` pin, within 21 um of the west edge
channel 0                 a ``BUFx4_ASAP7_75t_R`` repeater
channel 1                 the stage 1 register, with the buffers before and
                          after it
channels 2 and 4          an ``INVx2_ASAP7_75t_R`` repeater in each, a pair
                          that keeps the bit's polarity
channels 3 and 5          no repeater
channel 6                 the stage 2 register, with the buffers after it
========================= ====================================================

The bus has 2,052 repeaters, four to a bit, where 2.0 had 3,078
``BUFx4_ASAP7_75t_R``, one in each channel crossed
(``build/adair_xtc/logs/pass_through.log``). The repeater at the pin puts
the 89 um wire to channel 0 behind a cell, so the ``tx_in`` pins load only
that repeater. The last routing stage repairs hold on the extracted wires to
the hold uncertainty plus 2 ps and no further, and it added no hold buffer
on the pass-through (``build/adair_xtc/logs/finish.log``):

.. code-block:: text

   pass-through west segment: 513 bits, 1026 buffers, 0 of them hold buffers
   pass-through middle segment: 513 bits, 1539 buffers, 0 of them hold buffers
   pass-through east segment: 513 bits, 513 buffers, 0 of them hold buffers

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
setup at SS,     3.0     +164.4 ps    +387.3 ps    +213.2 ps
941 ps           2.0     +176.8 ps    +305.0 ps    +205.0 ps
setup at SS,     3.0     +109.4 ps    +279.3 ps    +158.2 ps
833 ps           2.0     +121.8 ps    +197.0 ps    +150.0 ps
hold at FF,      3.0     +9.8 ps      +93.7 ps     +54.4 ps
both grades      2.0     +29.3 ps     +127.8 ps    +63.4 ps
================ ======= ============ ============ ============

The 3.0 figures are the head of the sites file of run R-3.0c, whose hold
figures R-3.0b's record gives too, and those of 2.0 come from release run
R-2.0b. The west segment keeps less hold than in 2.0 because the 241 hold
buffers that the repair padded it with are gone. Its +9.8 ps at FF is
counted after the 8 ps of hold uncertainty.

Estimates
---------

The following figures rest on estimates, and the last two checks cover only
part of the macro:

* The SRAMs' Liberty views are typical only. The constraints time their arcs
  with a 10% derate in place of the 5% used elsewhere, so each path through
  an SRAM is an estimate.
* The SRAMs' power is their Liberty figure plus the locked milliwatts of each
  macro in the limits of each grade (Power). The macro's power, its supply
  current and its IR drop are therefore estimates. The logic's power does
  not include them.
* The activity comes from a simulation without cell delays, so glitch power
  is left out of every power figure.
* The SRAMs have no layout. The GDS holds them as empty cells named after the
  macros (``fakeregfile_64x64``, ``fakeram7_256x32``, ``fakeram_256x128``),
  which the chip must fill, and LVS took them by their LEF pins.
* ASAP7 has no device-level LVS deck, so LVS traced the metal and vias to the
  cells' pins.
* Sign-off's DRC samples the die, and on the top it runs on a sample of the
  windows (``runs/release-3.0.rst`` gives the count).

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

Earlier releases
----------------

Release 3.0 replaces 2.1, which replaced 2.0. The release commits of 1.0,
1.1, 2.0 (``0f663a3``) and 2.1 (``d928406``) still build their releases.
Release 2.0 was a new layout of both levels for the 1.2 GHz grade, signed
off at both grades by release run R-2.0b (``runs/release-2.0.rst``). Against
release 1.1 it moved 504 of the top's 2,119 signal pins along their edges
(422 on the south edge, 82 on the west edge) and gave the tile 10 M5 straps
of each supply instead of 8. ``make pin_changes`` lists them. A chip that
comes from 1.1 takes the pin positions of the current LEF. In 2.0
``s_axi_aclk`` reached its registers 9.7 ps before ``clk`` at SS and
13.0 ps before it at FF, because the flow's extraction read the two clocks
closer than sign-off's did. Its power figures averaged the whole workload
run (156.98 mW at 1.0625 GHz and 177.35 mW at 1.2 GHz, run R-2.0b).

Release 2.1 added ``REFUSED`` as a change in the metal layers of the 2.0
top, with eleven spare cells of the group ``west`` (``spare_west_sdfhx1_0``,
``nand2x1_1`` and ``nand2x1_2``, ``nor2x1_0`` to ``nor2x1_4``,
``invx2_2``, ``and2x2_0`` and ``or2x2_0``). Its LEF was 2.0's byte for
byte (``runs/checks-2.1.rst``, run C21-4), and so were the tile's views but
for the SDC files, whose writer no longer put a line naming the source file
and corner at their head (commit ``48d94eb``). The top views of 2.1 stood
in ``build/adair_xtc_eco2/views`` under 2.0's file names. The flop of ``REFUSED`` was the 57th flop of chain 64, which had
451 flops, so that chain returned each bit one shift later and inverted
against 2.0. Its chain list was ``build/adair_xtc_eco2/eco_chains.txt``.

Release 2.1 was signed off by release run R-2.1 from a clean checkout of
commit ``d928406``. That commit lacks 2.1's notes. Its integration notes
give chain 64 as 450 flops and say nothing of ``REFUSED``, the ordering rule
or the used spares, and its design review has no rows L1 to L17 or M1 to
M5. The hand-off of release 2.1 is therefore commit ``82d09a3``, whose notes
are complete and which holds the record of R-2.1. It differs from
``d928406`` only in the README, the design review, the integration notes,
and records and pictures under ``runs/`` that no make target reads, and
``make handoff`` at ``82d09a3`` on R-2.1's build folder changed no layout,
netlist or view digest (``runs/checks-2.1.rst``, run C21-1). No result of
R-2.1 depends on the files that the two commits do not share.

The ECO of 2.1 bound eleven nets of the 2.0 netlist by the names that
synthesis and the layout generated for them (``net259``, ``net990``,
``net5442``, ``net5475``, ``net5547``, ``net6492``, ``_00039_``,
``_06299_``, ``_06633_``, ``_09714_`` and ``_09742_``). Such a name holds
only for the netlist that made it, and nothing checked before the binding
that the rebuilt base was R-2.0b's. In R-2.1 the base's digests were
compared with R-2.0b's after the run, and they matched. The digest of the
ECO's DEF (``6040ee018c31cc13``) appears in no commit before the release
run. It was first committed with the record of R-2.1, and the ECO's DEF of
the working build, written before that run, has the same digest. Release
3.0 binds no net by a generated name, and its release commit holds its
hand-off documents.
