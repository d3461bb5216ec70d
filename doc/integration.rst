Adair-XTC integration notes
===========================

Adair-XTC is a hard macro in ASAP7 that cancels the crosstalk between the
eight subcarriers of one receiver slice and carries the transmit bus across
its footprint in two register stages. It measures 489.888 by 166.320 um and
closes at 941 ps at the slow corner (SS, 0.63 V, 100 C). The DSP places it six
times. Inside, eight canceller tiles (``xtc_tile``) stand in one row over the
deskew SRAMs, and a west column holds the register port, the pilot table and
the coefficient store.

Ports, registers, arithmetic and reset behaviour are defined in the Adair-XTC
interface document, and the implementation with its budgets in the Adair-XTC
implementation specification. These notes give what the chip needs to place,
time, power and test the macro.

Hand-off views
--------------

``make handoff`` writes the views of both levels from their final layouts
into ``build/adair_xtc`` and ``build/xtc_tile``, and those of release 1.1,
the top after its ECO, into ``build/adair_xtc_eco1/views``. The chip needs
the top's views below, of the release it takes. Release 1.1 keeps the ports,
pins, outline and grid of 1.0, so its LEF is byte-identical to 1.0's, and
its tile views are those of 1.0. The tile has views of the same kinds, which are needed only
where a gate-level simulation or a flat timing run goes inside the macro,
because the top's netlist instantiates ``xtc_tile`` eight times.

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
   * - SDC
     - ``adair_xtc_func_ss.sdc`` to ``adair_xtc_shift_ff.sdc``
     - each mode (``func``, ``shift``) at each corner
     - clocks, uncertainty and port budgets, naming only ports and
       clocks
   * - pass-through register sites
     - ``adair_xtc_pass_sites.txt``
     - setup at SS, hold at FF
     - the routed site of each stage register and the slack of the segments
       into and out of it

The Liberty views are extracted from the routed layout with the ``func``
constraints and hold arcs at the ports only. They cannot show a path between
two internal registers. The kit has a single set of RC rules, so the three
SPEF files carry the same parasitics and differ only in name.

Each SDC file is the mode's constraint file read at that corner behind the
built clock tree. Its port delays are moved from the mean clock arrival at
the block's registers to the clock pins by that corner's arrival, and a
comment at its head gives the arrival used for each clock. It is read
together with the LEF and the Liberty view of the same corner.

The Liberty views are written without input drivers, so the chip's
drivers and wires enter its timing in the ordinary way. The port budgets
still assume the drivers and loads that the constraints
(``constraints/adair_xtc.func.sdc``, ``constraints/adair_xtc.shift.sdc``)
and the locked limits (``signoff/adair_xtc.limits.toml``) set on all ports:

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

=============== ====================== =============================================== ===========================
clock           pin                    ``func``                                        ``shift``
=============== ====================== =============================================== ===========================
``clk``         south, middle, M5      941 ps                                          4 ns
``s_axi_aclk``  west, M4               1,882 ps, rising with every other ``clk``       4 ns, in phase with ``clk``
                                       rising edge
=============== ====================== =============================================== ===========================

``s_axi_aclk`` is ``clk`` divided by two outside the macro. The two clocks
are synchronous, each path between them is a single-cycle path at the
``clk`` period, and nothing inside the macro synchronizes them.

The skew between the ``clk`` and ``s_axi_aclk`` pins of the macro must stay
within 25 ps in either direction, for setup and hold, at every corner. The
constraints add the 25 ps to the uncertainty of every path between the two
clocks (55 ps for setup and 33 ps for hold), so the block's timing holds only
within that limit. The Liberty views cannot show a violation of it, because
they have no paths between internal registers, so the chip's clock design
must check it at the macro's pins.

Each clock otherwise carries 30 ps of setup and 8 ps of hold uncertainty,
with 5% on-chip variation on cells and wires (``constraints/margins.sdc``).
The chip's jitter and variation must fit within them.

The port budgets count from the mean clock arrival at the block's registers,
which differs between the two clocks and between corners. A chip register
that exchanges data with the macro should be clocked at the arrival of its
own clock at the corner being timed, or the difference comes out of its
budget. Note that at SS ``clk`` arrives 14 ps before ``s_axi_aclk``, so a
single latency for both clocks would cost the ``clk`` ports that much. The
arrivals are those of sign-off's clock check on the released layouts, and
are the same in both modes:

============================== ========== ========== ========== ==========
mean arrival at the registers  SS         TT         FF         run
============================== ========== ========== ========== ==========
``clk``                        334.4 ps   249.3 ps   201.7 ps   top S-A2
``s_axi_aclk``                 348.4 ps   256.7 ps   202.4 ps   top S-A2
``clk`` inside a tile          193.2 ps   140.2 ps   110.6 ps   tile S-T2
============================== ========== ========== ========== ==========

The tile's figure counts from its own ``clk`` pin and matters only to a flat
timing run inside the macro. In release 1.1 the 17 new registers hang on
leaves of the west column, and the means move by at most 1.3 ps:

============================== ========== ========== ========== ==========
mean arrival, release 1.1      SS         TT         FF         run
============================== ========== ========== ========== ==========
``clk``                        335.7 ps   250.2 ps   202.4 ps   ECO E1
``s_axi_aclk``                 348.6 ps   256.9 ps   202.6 ps   ECO E1
============================== ========== ========== ========== ==========


Every register at a port is clocked close to the mean arrival of its clock,
and the table gives the largest difference.
The ``clk`` port registers spread the most, and give the figure that the
project's README quotes (7.1 ps, ``func`` at SS). In ``shift`` the flops of
the top's scan chains count as port registers too (3,584 on ``clk``, against
1,457 in ``func``), which gives the larger figure of 7.4 ps.

========================================= ========== ============== ==========
port registers, at most                   ``clk``    ``s_axi_aclk`` run
========================================= ========== ============== ==========
``func`` at SS                            7.1 ps     0.6 ps         top S-A2
``func`` at TT                            5.4 ps     0.6 ps         top S-A2
``func`` at FF                            4.2 ps     0.6 ps         top S-A2
``shift`` at SS                           7.4 ps     0.6 ps         top S-A2
========================================= ========== ============== ==========

The clock skew inside the top is 12.9 ps (top S-A2). In release 1.1 the
``clk`` port registers stay within 6.8 ps at SS in ``func``, and in
``shift`` the new mask registers, which stand on chain 64, reach 9.0 ps; the
skew is 14.7 ps (ECO E1).

Port budgets and pins
---------------------

An input budget is the time taken outside the macro from the launching clock
edge to the pin. An output budget is the time that the chip's capture path
needs after the pin. Both count from the mean clock arrival at the block's
registers, and the hold-side bound is 0 ns at all ports. The budgets are
those of ``constraints/adair_xtc.func.sdc`` and
``constraints/adair_xtc.shift.sdc``:

.. list-table::
   :header-rows: 1
   :widths: 18 38 14 20 10

   * - interface
     - ports
     - clock
     - ``func``
     - ``shift``
   * - symbol inputs
     - ``sym_in_valid``, ``sym_in_sof``, ``sym_in_pilot``, ``sym_in_data``,
       ``rst_n``
     - ``clk``
     - 376 ps
     - 1.0 ns
   * - symbol outputs
     - ``sym_out_valid``, ``sym_out_sof``, ``sym_out_pilot``,
       ``sym_out_data``
     - ``clk``
     - 423 ps
     - 1.0 ns
   * - transmit input
     - ``tx_in_valid``, ``tx_in_data``
     - ``clk``
     - 470 ps
     - 1.0 ns
   * - transmit output
     - ``tx_out_valid``, ``tx_out_data``
     - ``clk``
     - 470 ps
     - 1.0 ns
   * - register port
     - ``s_axi_aresetn`` and the AXI4-Lite channels, inputs and outputs
     - ``s_axi_aclk``
     - 847 ps
     - 1.0 ns
   * - scan enable
     - ``scan_en``
     - ``clk``
     - held at 0
     - 1.0 ns
   * - scan chains 0 to 71
     - ``scan_in``, ``scan_out``
     - ``clk``
     - 376 ps in, 423 ps out
     - 1.0 ns
   * - scan chain 72
     - ``scan_in[72]``, ``scan_out[72]``
     - ``s_axi_aclk``
     - 376 ps in, 423 ps out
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

Power
-----

The macro is fed from bumps over its area onto its M9 straps. The pads are
16 um square and stand on a square lattice of 25 um, with VDD and VSS
alternating as on a checkerboard. Neighbouring pads are 25 um apart centre to
centre, which leaves 9 um between their edges, and every neighbour is of the
other rail. Pads of the same rail are 35.4 um apart on the diagonals and
50 um apart along the rows and columns. Each rail has one pad per 1,250 um2
(800 per mm2), which is twice the density of a 50 um square grid for each
rail.

Sign-off takes each pad as the points of the M9 straps under it. The list is
written from the final DEF by ``flow/top/power_sources.py`` into
``[power.sources]`` of ``signoff/adair_xtc.toml``, and ``make signoff`` fails
when the committed list differs from the layout.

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

The static IR-drop limit of 3% per rail is divided between the levels, because
the drop inside a tile adds to the drop of the top's grid that feeds it. The
tile has 0.5% and the top 2.5%. The power comes from the testbench's
workload and rests partly on the SRAM estimates below. The supply current is
the power divided by the 0.70 V supply of the drop analysis, of which the
top's 16.76 mV is 2.39%. The figures are those of the closure's recorded
sign-off runs S-T2 and S-A2.

================================== ======== ===================================== ==============
figure                             limit    value                                 run
================================== ======== ===================================== ==============
power of the macro                          156.18 mW, 136.77 mW of it in the     top S-A2
                                            tiles and SRAMs
supply current on each rail                 223 mA                                top S-A2
power of one tile                           6.75 mW at TT                         tile S-T2
drop inside the tile, VDD and VSS  0.5%     0.18% and 0.19%                       tile S-T2
drop at the top, VDD and VSS       2.5%     2.17% and 2.39% (16.76 mV)            top S-A2
================================== ======== ===================================== ==============

The chip must supply the bump pattern above over the macro, in the position
given, because the drop figures hold for it alone. A sparser pattern exceeds
the top's share. With each rail on its own 50 um square grid, offset by 25 um
in x and y from the other, one rail has no pad in the row nearest the deskew
SRAMs along the south edge, and its drop rises well beyond 2.5% in either
phase of the two grids. A chip bump map that differs from the pattern above
must be checked again.

=========================== ================= ======== ============================ ========
50 um grid on each rail     pads, VDD and VSS limit    drop, VDD and VSS            run
=========================== ================= ======== ============================ ========
VDD on the even rows        30 and 27         2.5%     2.52% and 4.18% (29.3 mV)    top B1
VSS on the even rows        27 and 30         2.5%     4.41% (30.8 mV) and 2.35%    top B2
=========================== ================= ======== ============================ ========

The even rows and columns are those of the lattice above, counted from the
south-west corner.

Resets
------

Both resets are active low and synchronous to their own clock, and either may
be asserted alone, in any order and at any time. The cycle at which each port
stops and starts is given in the interface document (Resets).

.. list-table::
   :header-rows: 1
   :widths: 16 14 10 60

   * - reset
     - clock
     - budget
     - clears
   * - ``rst_n``
     - ``clk``
     - 376 ps
     - the deskew and alignment, feeders, tiles (coefficients to zero),
       pilot sequencer, store engine and its holding register, and the
       configuration and status registers, through two register stages
   * - ``s_axi_aresetn``
     - ``s_axi_aclk``
     - 847 ps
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

Every flip-flop is a scan flop on one of 73 chains, and no chain mixes the two
clocks. The top joins each of the tiles' chains to a pair of its ports.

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

================================ ===================== ===================
chain length                     flops                 run
================================ ===================== ===================
tile chains (0 to 63)            393 and 394           tile S-T2
top ``clk`` chains (64 to 71)    448                   top S-A2
top ``s_axi_aclk`` chain (72)    97                    top S-A2
================================ ===================== ===================

The layout writes the exact order, from ``scan_in`` to ``scan_out``, into
``scan_chains.txt`` in the build folder of each level. ASAP7's scan flops
have an inverted output only, so each stage inverts, and a chain of ``n``
flops returns a sent bit inverted when ``n`` is odd.

``scan_en`` is a synchronous input on ``clk``. Shift runs as follows:

#. Drive ``clk`` and ``s_axi_aclk`` in phase at 4 ns.
#. Raise ``scan_en`` within 1.0 ns after a ``clk`` edge, and apply each
   ``scan_in`` bit within 1.0 ns after the edge that shifts it. ``scan_out``
   is settled from 1.0 ns before the next edge.
#. Lower ``scan_en`` within 1.0 ns after an edge. The capture edge that
   follows comes at the 4 ns shift period, so no at-speed path starts at
   ``scan_en``.

Shift mode times the whole ``scan_en`` tree from its 1.0 ns budget at each
corner, including the ``SE`` pins, the test enables of the tiles' clock gates
and the blocking of the SRAMs. The layout builds that tree to the tighter
functional bound (376 ps at 941 ps). While ``scan_en`` is high the SRAMs'
writes and chip enables are blocked, so shifting leaves their content alone,
but a capture cycle can write them. The SRAMs are not on the chains.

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

The repeater at the pin puts the 89 um wire to channel 0 behind a cell. The
``tx_in`` pins then load only that repeater, and the Liberty view's timing
at them reads within 1.2 ps of the layout's (top S-A2).

The M6 tracks over the tile row, the channel rows that hold the stage
registers and repeaters, and the pins at their heights belong to the
pass-through. The abstract blocks all layers over the macro, so the chip
routes nothing across it, and the chip's transmit wires must meet each
pin at its height on M6 within the 470 ps budget on each side. The segment
budgets inside are derived in the implementation specification
(Pass-through budget).

``adair_xtc_pass_sites.txt`` lists, for each of the 1,026 stage registers,
its instance, bus bit, stage, position in um and orientation as routed, with
the setup slack at SS and the hold slack at FF of the segment into it and
out of it. Its head gives the worst slack of each segment. The top's layout
check holds each stage register within one row of its site. The least slack
of each segment in the released layout, from sign-off's timing (run S-A2),
is:

===================== ============ ============ ============
slack                 west pin to  stage 1 to   stage 2 to
                      stage 1      stage 2      east pin
===================== ============ ============ ============
setup at SS           +172.9 ps    +295.5 ps    +160.8 ps
hold at FF            +12.7 ps     +128.8 ps    +69.0 ps
===================== ============ ============ ============

Estimates
---------

The following figures rest on estimates, and the last two checks cover only
part of the macro:

* The SRAMs' Liberty views are typical only. The constraints time their arcs
  with a 10% derate in place of the 5% used elsewhere, so each path through
  an SRAM is an estimate.
* The SRAMs' power is their Liberty figure plus the locked milliwatts of each
  macro in ``signoff/adair_xtc.limits.toml`` (3 mW for each register file,
  2 mW for the pilot table and 4 mW for the coefficient store). The macro's
  power, its supply current and its IR drop are therefore estimates.
* The SRAMs have no layout. The GDS holds them as empty cells named after the
  macros (``fakeregfile_64x64``, ``fakeram7_256x32``, ``fakeram_256x128``),
  which the chip must fill, and LVS took them by their LEF pins.
* ASAP7 has no device-level LVS deck, so LVS traced the metal and vias to the
  cells' pins.
* Sign-off's DRC samples the die, and on the top it ran on 167 of 833
  windows.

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
