Adair-XTC integration notes
===========================

These notes are for the chip team that places the Adair-XTC macro six times
in the DSP. Ports, registers and timing at the ports are defined in the
Adair-XTC interface document.

Hand-off views
--------------

=============================== ==========================================================
view                            contents
=============================== ==========================================================
GDS                             the merged layout of the top, with the eight tiles
LEF                             the top's abstract: pins on their edges, M8 and M9 supply
Liberty, SS and FF              the top's timing model, each corner written alone
Netlists                        the top's and the tile's final netlists
SPEF                            the top's and the tile's extracted parasitics
SDC                             the constraints by mode (``func``, ``shift``)
Pass-through register sites     the placed sites of both register stages
=============================== ==========================================================

The timing models cover the ports only, not the paths inside the block.
Figures that rest on the SRAMs (their paths and power) are estimates, since
the macros' Liberty views are typical only.

Clocks
------

``s_axi_aclk`` must be ``clk`` divided by two, with its rising edges together
with every other rising edge of ``clk``. The skew between the two clock ports
at the macro's pins must stay within 25 ps in either direction, for setup and
hold. The block's own timing assumes exactly that limit on every path between
the two clocks, and the handed-off Liberty model cannot show a violation of
it, because it has no paths between internal registers. The chip's clock
design must check it at the macro's pins.

Resets
------

Both resets are synchronous to their own clock and active low. Either may be
asserted alone. A core reset lasts at least one ``clk`` cycle and an AXI reset
at least one ``s_axi_aclk`` cycle. The register port holds its ready outputs
low until it has seen the end of a core reset, so software must not treat an
access that is held off as an error.

Framing of the six instances
----------------------------

Each instance must see, for each subcarrier, a stream that is complete in its
own right: a pilot on every 32nd symbol of that instance's own stream, and its
own start-of-frame on the first pilot of each 256-pilot sequence, counted
over that instance's own pilots; a frame start shared by all six instances
reaches only some of them when whole blocks are dealt round-robin, since 256
is not a multiple of six. Each instance's pilot table holds the references of
its own pilots. Dealing
consecutive symbols two by two across the six instances does not meet this,
because the pilot positions repeat with a period of three instances, so that
three instances would never see a pilot. The DSP's dealing must be chosen
with this rule. The eight subcarriers of one instance must carry their pilots
in the same positions once aligned, within 63 cycles of skew.

AXI4-Lite
---------

The port has no ``AWPROT`` or ``ARPROT``. It answers SLVERR for unmapped
addresses, for window writes without all four byte strobes, for a command
written while another runs, and for an access cut off by a core reset. Reads
and writes to the coefficient store wait while a load or snapshot runs, and
accesses to the pilot table wait for a cycle without a pilot.

Physical
--------

Symbols enter on the south edge, under each tile's column, and leave on the
north edge, above it. The transmit bus enters on the west and leaves on the
east, the register port is on the west, and ``clk``, ``rst_n`` and scan are in
the middle of the south edge. Signals use M1 to M7, and M8 and M9 carry only
power. The block is fed from bumps with 16 um pads at a 50 um pitch on each
rail, and its IR-drop share at the top level is 2.5% per rail, on top of 0.5%
inside each tile.

Scan
----

The block has 73 scan chains: chains 0 to 63 are the tiles' (chain ``8*t +
c`` is chain ``c`` of tile ``t``), 64 to 71 the top's ``clk`` chains and 72
the top's ``s_axi_aclk`` chain. Each stage of a chain inverts. Shift runs at
up to 250 MHz with both clocks in phase and ``scan_en`` high, which blocks
every SRAM write.
