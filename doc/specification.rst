Adair-XTC implementation specification
======================================

Adair-XTC is the digital-subcarrier crosstalk canceller of an 800G coherent
optical receiver. It aligns the eight dual-polarization subcarrier streams of
one receiver slice, subtracts from each subcarrier the leakage of its two
neighbors with coefficients that it adapts by LMS on QPSK pilots, and passes
the corrected symbols on. It also carries the transmit path's 512-bit bus
across its footprint in two register stages. The block is a hard macro in
ASAP7, closed at 1.0625 GHz (941 ps) at the slow corner (SS, 0.63 V, 100 C).
The DSP holds six instances of it.

What is seen at the ports and registers, and the exact arithmetic, are given
in the Adair-XTC interface document. This document gives
the implementation: levels, clocking, pipeline, memories, floorplan, power,
scan and the budgets behind them. Integration rules are in
the Adair-XTC integration notes, and the review of this plan in the
Adair-XTC design review.

Levels
------

============ ============== ========= ================================== ==================
level        module         instances contents                           planned cells
============ ============== ========= ================================== ==================
top          ``adair_xtc``  1         input registers, deskew, feeders,  9,500
                                      pilot sequencer, coefficient
                                      store, register port,
                                      pass-through, ten SRAMs
tile         ``xtc_tile``   8         multiply array, subtraction,       18,000 each
                                      rounding, LMS engine
============ ============== ========= ================================== ==================

The tile is hardened once and placed eight times. ``LANES`` (2) is defined in
``xtc_pkg`` and reaches both levels as their parameter default; the top
instantiates the tile without a parameter override. The planned sizes are
those of the first synthesis at ``LANES`` = 2 (recorded in ``runs/``), which
replaced the first estimates of 26,000 cells a tile and 14,000 at the top.
The sign-off cell ceilings are twice the planned sizes, 36,000 and 19,000.
The outlines that 58% tile utilization gives are bounded at 5,300 um2 for
the tile and 83,000 um2 for the top.

Clocks, modes and resets
------------------------

=============== ========= =========================================================
clock           period    notes
=============== ========= =========================================================
``clk``         941 ps    every datapath register and all ten SRAMs
``s_axi_aclk``  1,882 ps  ``clk`` divided by two outside the block, rising edges
                          together with every other ``clk`` edge
=============== ========= =========================================================

In mode ``func`` both clocks run at their periods with ``scan_en`` held at 0.
In mode ``shift`` both run at 4 ns in phase and ``scan_en`` switches. The two
clocks are synchronous. Paths between them are single-cycle paths at the
``clk`` period, closed with the two trees balanced against each other, so no
synchronizer is used. Because the two clocks enter on separate ports, the
block allows 25 ps of skew between the ports in either direction. The
constraints add it to the uncertainty of every path between the two clocks,
and chip integration must hold the ports to it.

``rst_n`` resets the core through two register stages (one at the top and one
in each tile), so that the reset net of each stage is a short, timed,
single-cycle net. ``s_axi_aresetn`` resets only the AXI protocol logic. The
cycles at which each port stops and starts are in the interface
specification.

Pipeline and latency
--------------------

The requirements allow 14 cycles from the last subcarrier's symbol at the
input pins to its corrected symbol at the output pins. The pipeline uses 10,
and 11 for a time after one kind of restart of the deskew (the interface
document, section Deskew):

=========================== ====== ======================================================
stage                       cycles notes
=========================== ====== ======================================================
input register              1      south strip, under each tile's column
deskew SRAM write and read  1      the last subcarrier bypasses its SRAM; 2 cycles for a
                                   time after one kind of restart, when each FIFO keeps
                                   a start-of-frame word in its SRAM (interface, Deskew)
deskew output register      1      flags of the eight streams compared here
feeder register             1      drives the own tile and both neighbors
tile input register         1      tile's south edge
multiply                    2      6x6 partial products, then reduction
sum                         1      eight products per polarization
round and saturate          1      ties away from zero, 6 bits
tile output register        1      straight to the north pins
=========================== ====== ======================================================

The four spare cycles are kept for long paths found in layout. The deskew
output register was added to the plan's first allocation for the comparison
of the eight streams' flags, which spans the die, and the bypass of the last
subcarrier's SRAM takes one cycle out again, so the total stays at 10.

Per-subcarrier hold and bypass
------------------------------

Release 1.1 adds the register ``SUBCARRIER_CONTROL``, which holds the
adaptation of single tiles and bypasses single tiles while the others run.
It is kept in the register core beside ``CONTROL``, and the top combines the
two into each tile's ``cfg_adapt`` and ``cfg_bypass`` on the path that
already carries ``CONTROL`` to the tiles, so a change of either register
reaches every tile in the same cycle. The tile and its ports do not change,
and the change is made as a functional ECO on the top's 1.0 database.

Refused-command flag
--------------------

Release 2.1 adds ``STATUS.REFUSED``, a sticky flag for a refused ``COMMAND``
write, because the chip's register bridge posts writes and drops their
responses. The flag is one register in the register core, in the ``clk``
domain, with the synchronous core reset of ``OVERFLOW`` and ``MISALIGN``. It
is set from the refusal term where the SLVERR response is registered, cleared
by a ``STATUS`` write with bit 4 set, and ORed into bit 4 of the register read
data after the existing selection. The register decodes are one-hot in every
reachable state, so the OR gives the same read data as another branch of the
selection would. The tile does not change.

Release 2.1 added the flag as an ECO on the top's signed-off 2.0 database,
from the spare cells beside the register core, and builds from its release
commit. From release 3.0 the flag is part of ``rtl/``, ``model/``, ``tb/``
and this specification, and it is synthesized with the register core. The
2.0 testbench fails on this RTL, because its ``conflicts`` run reads
``STATUS`` after a refused command and expects bit 4 clear.

Memories
--------

=================== ======================= ============== ======= ==============================
instance            macro                   size (um)      power   use
=================== ======================= ============== ======= ==============================
deskew, 8           ``fakeregfile_64x64``   8.36 x 28.0    3 mW    one FIFO per subcarrier
pilot table         ``fakeram7_256x32``     8.36 x 42.0    2 mW    one entry per pilot of a frame
coefficient store   ``fakeram_256x128``     16.72 x 84.0   4 mW    32 sets of eight words
=================== ======================= ============== ======= ==============================

Each macro stands behind a wrapper (``xtc_regfile_64x64``, ``xtc_ram_256x32``,
``xtc_ram_256x128``) that blocks writes and chip enables while ``scan_en`` is
high. The project's own models of the macros replace the kit's, which are wrong
or missing, and return X when the register file reads and writes one address
in a cycle. The macros' Liberty views are typical only, so they are timed
with a 10% derate, and every figure that rests on them (the SRAM paths, their
power) is an estimate. Their pins are on the left edge on M4, and each is
turned so that its pins face the logic it serves.

Floorplan
---------

The die is about 3:1, with the tiles in one row::

    north   sym_out pins, one group above each tile
    +------+-----------------------------------------------------------+------+
    | AXI  | T0 |c| T1 |P1| T2 |c| T3 |c| T4 |c| T5 |P2| T6 |c| T7     | east |
    | regs |    | |    |  |    | |    | |    | |    |  |    | |        |      |
    | pilot|  tile row, routed M1-M5; pass-through on M6 over it       |      |
    | coef +-----------------------------------------------------------+      |
    | SRAMs|  south strip: deskew SRAMs, input registers, feeders      |      |
    +------+-----------------------------------------------------------+------+
    south   sym_in pins, one group under each tile; clk, rst_n, scan in the middle
    west: tx_in, AXI                                          east: tx_out

* The eight tiles stand in one row, tile ``s`` above deskew SRAM ``s``, so
  every symbol flows straight north. The channels between tiles are at most
  10 um wide. The feeders' neighbor copies run sideways in the south strip and
  enter the tiles' south edges, never over a tile.
* The west column holds the register port, the configuration registers, the
  pilot table and the coefficient store. The coefficient chain runs along the
  south strip with one register stage per column.
* The pass-through runs west to east on M6, with M7 for jogs, over the tiles.
  Its registers and repeaters stand in the channels, the west column and the
  east margin.

Tile size
~~~~~~~~~

The tile's core is sized by the placement flow from its synthesized area
after scan swap, at 58% utilization and an aspect of about 1:2.5 (width to
height). From release 3.0 the outline is given: 2.0's width, which keeps the
tile pitch and the top's outline, and a height at which the smaller 3.0
netlist lies within 3 points of 58% at placement and after routing. The plan's first figure was about 46 by 115 um for 26,000 cells of
about 0.115 um2. The flow's measured figures are in ``runs/``. Inside the
tile, a placement script puts the multiply array's input registers
(``own_q``, ``lo_q``, ``hi_q``), coefficient registers (``coef_q``) and output
registers (``out_data_q``) in bit-sliced columns, lane 0 and lane 1 on either
side of the coefficient column, so that each coefficient bit drives short
wires to both lanes. Every scripted register must end routing within one row
of its site.

Pass-through budget
~~~~~~~~~~~~~~~~~~~

The transmit bus enters on the west with 470 ps used outside the block and
leaves on the east with 470 ps used outside. At the slow corner a scan flop
takes about 104 ps from clock to output and 33 ps of setup, the input's
``BUFx4`` driver about 45 ps, and the uncertainty is 30 ps, so the three
segments have:

============================ ============================================ ========
segment                      budget                                       ps
============================ ============================================ ========
west pin to stage 1          941 - 470 - 45 - 30 - 33                     363
stage 1 to stage 2           941 - 104 - 30 - 33                          774
stage 2 to east pin          941 - 470 - 104 - 30                         337
============================ ============================================ ========

before the 5% derate and clock skew. Each channel crossed holds one
repeater, and the stage registers stand in two of the seven channels (channel
k lies between tiles k and k+1). The channels were chosen from the extracted
delay of three complete layouts of the top, which differed only in the stage
channels. Each slack below is the worst of the segment's 513 bits at SS from
the flow's extraction of the routed top (runs C15, C16 and C06 of the
pass-through record in ``runs/``):

================ ============ ============ ============ ===============
stage channels   west pin to  stage 1 to   stage 2 to   least of the
                 stage 1      stage 2      east pin     three
================ ============ ============ ============ ===============
1 and 5          +213.4 ps    +372.7 ps    +150.7 ps    +150.7 ps
1 and 6 (used)   +211.2 ps    +317.8 ps    +204.7 ps    +204.7 ps
0 and 6          +191.5 ps    +216.9 ps    +166.2 ps    +166.2 ps
================ ============ ============ ============ ===============

Stage 1 stands in channel 1 and stage 2 in channel 6, which gives the largest
least slack. The layout places the two stages by script and writes their
sites, which the hand-off lists.

Port budgets
------------

The top's port budgets are the specification's: 376 ps on symbol inputs and
423 ps on symbol outputs, 470 ps each way on the pass-through, and 847 ps of
the 1,882 ps ``s_axi_aclk`` period on the AXI port. Every input is driven by
``BUFx4_ASAP7_75t_R``, every output carries 4 fF, and every budget counts
from the mean clock arrival at the registers. The tile's port budgets follow
from the top: its inputs come from top registers in the same column or the
next one, and its ``out_*`` outputs go straight to the top's north pins, so
the tile's output budget is the top's 423 ps plus the top's wire to the pin.
The constraints state each derivation.

Power
-----

The static IR-drop limit of 3% per rail is split as 0.5% inside the tile and
2.5% at the top, since the two drops add. The tile's grid uses M1 rails
doubled on M2 and M4 and M5 straps, and its supply pins are the M5 straps.
The top's grid is M8 and M9 straps over the whole die, dropping to the tiles'
M5 straps, the top's M5 straps over its M1 and M2 rails, and the SRAMs' M4 pins through via stacks that leave the M6 tracks of
the pass-through free. The block is fed from bumps with 16 um pads at a 50 um
pitch on each rail, VDD and VSS staggered, and sign-off takes each bump as the
points of the M9 straps under its pad. SRAM power is taken as 3 mW for each
register file, 2 mW for the pilot table and 4 mW for the coefficient store.
SLVT cells are at most 35% of each level's cells.

Power is judged at TT in the workload's traffic window, from the first
symbol in to the last symbol out, as the workload run prints it. Release
3.0 holds the logic (eight times the tile's own power plus the top's own
cells) to at most 90% of release 2.0's layouts measured the same way, at
each grade. The SRAMs' Liberty power charges every clock edge whatever the
enables do, so it is reported and not counted. The pass-through is never
gated, since its data is new in every cycle.

Clock trees
-----------

The top's ``clk`` tree starts at the south pin, runs along the south strip
and taps each column for its tile, deskew SRAM and registers. It is balanced
so that the tiles' registers (the top's latency plus the tile's insertion
delay from its timing view) and the top's registers arrive within 30 ps. The
SRAM clock pins hang on the register tree, not on a separate macro tree. The
``s_axi_aclk`` tree in the west column is delayed at its root to match the
``clk`` arrival there. Inside the tile, the LMS engine's pipeline registers
stand behind ``ICGx1`` clock gates whose test enable is ``scan_en``.

Scan
----

Every flip-flop is a scan flop on a chain, and chains invert at each stage
(ASAP7's scan flops have only an inverted output). The tile has eight chains
of at most 600 flops, declared as ports in its RTL. The top has eight
``clk`` chains and one ``s_axi_aclk`` chain, and joins each tile chain to its
own pair of ``scan_in`` and ``scan_out`` bits. Chains never mix the two
clocks. The scan flops are swapped in after the floorplan and stitched by
location after a first global placement.

``scan_en`` is a synchronous input on ``clk``. The tester changes it within
the shift mode's port budget after a ``clk`` edge (1.0 ns at the top's pins,
with 4 ns between edges), and the capture edge that follows its fall comes
at the shift period too, so no at-speed path starts at ``scan_en``. Shift
mode times its whole tree from that budget at every corner: the scan flops'
``SE`` pins, the clock gates' test enables and the SRAM write and chip enable
blocking, setup and hold alike. The layout builds and repairs the same tree
to a tighter bound, with ``scan_en`` switching at the 941 ps period and the
functional input budget (376 ps at the top, 556 ps at the tile pin).

Verification
------------

The specification and the reference model (``model/``) come before the RTL.
The self-checking testbench (``tb/``) is written from the specification,
independently of the RTL, and its runs are:

================= =====================================================================
run               what it shows
================= =====================================================================
``workload``      sustained traffic with every input valid, bit-exact check of every
                  word; prints the throughput and latency figures and gives the power
                  activity
reset runs        each reset alone in mid-traffic, an access in the first cycle after
                  it, accesses caught by either reset, the port cycles at every edge
frame reset       reset released between two subcarriers' start-of-frame flags
skew              0, 63 and 64 cycles between the first and the last subcarrier
slip              a subcarrier that drops symbols after alignment
conflicts         every resource conflict of the interface, registers, pass-through
pilots            pilot edge cases and every step size
convergence       LMS convergence from a seed set, snapshot and read-back
model             replay of the reference model's vectors
refused           ``STATUS.REFUSED`` (release 2.1): refusals by operation and while
                  ``BUSY``, the clear, each reset alone, a refusal at the first edge
                  after each reset, a read waiting together with a refused write
================= =====================================================================

Sign-off takes at most twelve runs, so the configurations run ``slip`` and
``skew`` as one entry, ``+test=slip +then=skew``, in which the
second test follows the first in the same simulation.

The ``signoff`` command judges the rest at both levels. The project's own
scripts cover scan shift through every chain, the four-state reset
simulation, flat timing across the hierarchy, tile utilization and aspect,
SLVT share, pin sides, macro orientation, the scripted register sites and the
pass-through register sites.

Engineering changes
-------------------

A change asked for as an ECO is a script on the frozen design's final
database, with any RTL or test change as a patch that make applies to a
copy. The script binds cells and nets of that database by name, so it first
checks the database's digests against the base release's record and stops
on any difference, as the 1.1 baseline check does. Release 2.1 bound
generated net names of the 2.0 netlist without such a check.

Status
------

The RTL of release 3.0 is release 2.1's function with the tile's lane
regrouped and four clock gates added for power (``runs/power-2.0.rst``);
every output port gives 2.1's value at every edge (``make cycle_compare``).
The RTL before it was frozen at the commit "Register port: raw reset only
closes the readies". Open items of a sign-off stand in ``signoff/pending``. A later change of the RTL needs a reason
from a sign-off report, a review finding or a failing test, recorded in
``runs/``.
