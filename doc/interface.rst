Adair-XTC interface
===================

Adair-XTC takes one symbol per lane per clock from each of eight
dual-polarization subcarriers, aligns the eight streams, subtracts from each
subcarrier the leakage of its two neighbors, and outputs the corrected
symbols. Eight canceller tiles (``xtc_tile``) adapt their coefficients by LMS
on QPSK pilots. The block also carries the transmit bus across its footprint
in two register stages and is configured over AXI4-Lite. This document states
what is seen at the ports and registers of the top (``adair_xtc``) and of the
tile, with every number that verification needs.

The parameter ``LANES`` is 2 in the delivered design. It is defined once, in
``xtc_pkg``, and reaches both levels only through their RTL defaults. Widths
below are given for ``LANES`` = 2.

Clocks
------

=============== ======== ====================================================
clock           period   use
=============== ======== ====================================================
``clk``         941 ps   every datapath register and all ten SRAMs
``s_axi_aclk``  1,882 ps AXI4-Lite protocol logic only
=============== ======== ====================================================

``s_axi_aclk`` is divided by two from ``clk`` outside the block. Its rising
edges coincide with every other rising edge of ``clk``. The two clocks are
synchronous, and every path between them is a single-cycle path at the
``clk`` period. The skew between the two clock ports at the macro pins must
stay within 25 ps in either direction; the block's timing constraints add this
to the uncertainty of every path between the two clocks, for setup and hold.

Data format
-----------

A symbol is four signed 6-bit two's complement values, packed as

========= ======= ==========================
bits      field   meaning
========= ======= ==========================
5:0       XI      X polarization, in phase
11:6      XQ      X polarization, quadrature
17:12     YI      Y polarization, in phase
23:18     YQ      Y polarization, quadrature
========= ======= ==========================

Symbol values are integers from -32 to 31 (one LSB is one unit). Lane 0
carries the earlier symbol of a cycle. Subcarrier ``s``, lane ``l`` occupies
bits ``[24*(s*LANES+l)+23 : 24*(s*LANES+l)]`` of a data bus, and bit
``s*LANES+l`` of a pilot bus. Valid and start-of-frame buses have one bit per
subcarrier.

Each lane of a subcarrier can carry a pilot flag. A start-of-frame flag marks
the cycle that carries the first pilot of the 256-entry pilot sequence. The
streams are valid-only: there is no backpressure, and a cycle with its valid
bit low carries nothing.

Framing of the six instances
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The DSP holds six instances of this block, and each sees its own
time-interleaved slice of every subcarrier. The DSP must deal the symbols so
that the stream of each instance is a complete pilot-bearing stream in its own
right: within one instance's stream of a subcarrier, counting lane 0 before
lane 1 and cycle by cycle, a pilot must fall on every 32nd symbol, and the
first pilot of each 256-pilot sequence must carry that instance's
start-of-frame flag. That flag comes from the DSP's count of the pilots of
that instance's own stream, not from a frame start common to all six, and
each instance's pilot table holds the references of its own pilots. The block never looks at another instance's stream.
Dealing consecutive symbols out two by two across the six instances does not
meet this rule, because the pilot positions then repeat with a period of three
instances. The block does not check the 32-symbol spacing itself. It also
requires that all eight subcarriers of one instance carry their pilots in the
same aligned positions.

Top-level ports
---------------

================= === ===== ======== ===================================================
port              dir width edge     function
================= === ===== ======== ===================================================
``clk``           in  1     south    core clock
``rst_n``         in  1     south    core reset, active low, synchronous to ``clk``
``sym_in_valid``  in  8     south    one bit per subcarrier
``sym_in_sof``    in  8     south    start-of-frame, one bit per subcarrier
``sym_in_pilot``  in  16    south    pilot flag per subcarrier and lane
``sym_in_data``   in  384   south    symbols, under each tile's column
``sym_out_valid`` out 8     north    corrected symbols valid
``sym_out_sof``   out 8     north    start-of-frame, passed through the alignment
``sym_out_pilot`` out 16    north    pilot flags, passed through the alignment
``sym_out_data``  out 384   north    corrected symbols, above each tile
``tx_in_valid``   in  1     west     transmit bus valid
``tx_in_data``    in  512   west     transmit bus
``tx_out_valid``  out 1     east     transmit bus valid, two cycles later
``tx_out_data``   out 512   east     transmit bus, two cycles later
``s_axi_aclk``    in  1     west     AXI clock, ``clk`` divided by two
``s_axi_aresetn`` in  1     west     AXI reset, active low, synchronous to ``s_axi_aclk``
``s_axi_aw*``     in  14+1  west     ``awaddr[13:0]``, ``awvalid``; ``awready`` out
``s_axi_w*``      in  32+4  west     ``wdata[31:0]``, ``wstrb[3:0]``, ``wvalid``; ``wready`` out
``s_axi_b*``      out 2+1   west     ``bresp[1:0]``, ``bvalid``; ``bready`` in
``s_axi_ar*``     in  14+1  west     ``araddr[13:0]``, ``arvalid``; ``arready`` out
``s_axi_r*``      out 32+2  west     ``rdata[31:0]``, ``rresp[1:0]``, ``rvalid``; ``rready`` in
``scan_en``       in  1     south    scan shift enable
``scan_in``       in  73    south    scan chain inputs
``scan_out``      out 73    south    scan chain outputs
================= === ===== ======== ===================================================

``sym_out_sof`` and ``sym_out_pilot`` carry the flags of the aligned word
whose corrected symbols leave in the same cycle. ``sym_out_sof``,
``sym_out_pilot`` and ``sym_out_data`` are qualified by ``sym_out_valid``,
and are free while it is low. AXI4-Lite protection signals
(``AWPROT``, ``ARPROT``) are not ports: the block ignores protection, and the
interconnect leaves them unconnected.

Scan chain ``8*t + c`` (``t`` = 0 to 7, ``c`` = 0 to 7) is chain ``c`` of tile
``t``. Chains 64 to 71 hold the top's ``clk`` registers and chain 72 its
``s_axi_aclk`` registers. In the RTL the chains are not yet stitched and
``scan_out`` is driven low by every level.

Tile ports
----------

Every tile input is registered inside the tile, on ``clk``. Inputs, the
clock, ``coef_out_*`` and ``scan_out`` are on the south edge, and ``out_*``
leaves on the north edge, all on M5.

================== === ===== ============================================================
port               dir width function
================== === ===== ============================================================
``clk``            in  1     core clock
``rst_n``          in  1     reset, active low, one register stage ahead of the tile's own
``own_valid``      in  1     own subcarrier's aligned word is valid
``own_sof``        in  1     start-of-frame of the own word
``own_pilot``      in  2     pilot flag per lane
``own_data``       in  48    own subcarrier's symbols, lane 0 in bits 23:0
``lo_data``        in  48    lower neighbor's symbols (subcarrier ``s-1``), zero for tile 0
``hi_data``        in  48    upper neighbor's symbols (subcarrier ``s+1``), zero for tile 7
``pilot_ref``      in  4     QPSK reference of the pilot, two cycles after its own word
``cfg_step``       in  3     LMS step exponent ``k - 4``
``cfg_adapt``      in  1     LMS adaptation enable
``cfg_pilot_amp``  in  6     pilot amplitude ``A``, unsigned
``cfg_bypass``     in  1     output the own symbols unchanged
``coef_in_valid``  in  1     a coefficient operation for this tile
``coef_in_read``   in  1     0: load ``coef_in_data``; 1: return the snapshot coefficient
``coef_in_index``  in  3     coefficient index ``j``
``coef_in_data``   in  12    coefficient to load
``coef_snap``      in  1     snapshot strobe, seen by all tiles in the same cycle
``coef_out_valid`` out 1     snapshot coefficient returned
``coef_out_data``  out 12    snapshot coefficient
``out_valid``      out 1     corrected word valid
``out_sof``        out 1     start-of-frame of the corrected word
``out_pilot``      out 2     pilot flags of the corrected word
``out_data``       out 48    corrected symbols
``scan_en``        in  1     scan shift enable
``scan_in``        in  8     scan chain inputs
``scan_out``       out 8     scan chain outputs
================== === ===== ============================================================

The tile's latency from a word at ``own_*`` to the corrected word at
``out_*`` is 6 cycles: a word sampled at edge ``n`` is at the outputs after
edge ``n+5``. ``out_sof``, ``out_pilot`` and ``out_data`` are free while
``out_valid`` is low. If the
tile first samples ``rst_n`` low at edge ``r'`` and high again at ``q'``, its
logic is in reset from ``r'+1``: what was sampled at
``r'`` is lost, inputs from ``r'+1`` to ``q'`` are ignored, and the first
inputs taken again are those sampled at ``q'+1``. A read sampled at
``r'-1`` or ``r'`` never returns, and one sampled at ``r'-1`` still sets
``coef_out_data``.

Coefficients
------------

A tile holds eight complex coefficients, indexed by ``j``:

===== ================ =====================================
``j`` coefficient      use
===== ================ =====================================
0     ``H_lo[X][X]``   lower neighbor's X into own X
1     ``H_lo[X][Y]``   lower neighbor's Y into own X
2     ``H_lo[Y][X]``   lower neighbor's X into own Y
3     ``H_lo[Y][Y]``   lower neighbor's Y into own Y
4     ``H_hi[X][X]``   upper neighbor's X into own X
5     ``H_hi[X][Y]``   upper neighbor's Y into own X
6     ``H_hi[Y][X]``   upper neighbor's X into own Y
7     ``H_hi[Y][Y]``   upper neighbor's Y into own Y
===== ================ =====================================

A coefficient is 12 bits: the real part in bits 5:0 and the imaginary part
in bits 11:6, each a signed 6-bit integer ``c`` with value ``c * 2^-7``. Each
part is held in a 14-bit signed accumulator ``a`` (value ``a * 2^-15``). The
coefficient in use is ``c = sat6(rnd(a, 8))``, where

* ``rnd(v, n)`` divides the integer ``v`` by ``2^n`` and rounds to the nearest
  integer, ties away from zero;
* ``sat6(v)`` clamps to -32 to 31, and ``sat14(v)`` clamps to -8192 to 8191.

After reset every accumulator and the snapshot register are zero.

Arithmetic of the tile
----------------------

For each lane, with symbols taken as complex integers ``x = I + jQ`` and
polarizations ``p, q`` in {X, Y}::

    S[p] = sum over q of ( C_lo[p][q] * x_lo[q] + C_hi[p][q] * x_hi[q] )
    v[p] = 128 * x_own[p] - S[p]
    y[p] = sat6(rnd(Re v[p], 7)) + j * sat6(rnd(Im v[p], 7))

where ``C`` are the integer coefficients ``c``. Sums are exact, and ``y`` is
the corrected symbol. With ``cfg_bypass`` set, the output is ``x_own``
unchanged; ``y`` is still formed and used by the LMS engine.

LMS update
~~~~~~~~~~

A pilot cycle is a cycle whose own word is valid and has a pilot flag on
either lane. If both lanes carry one, lane 0 is used, and the top's
``DUAL_PILOT_COUNT`` register counts the cycle. With ``cfg_adapt`` set, a
pilot cycle on lane ``l`` updates every accumulator from that lane's values:

* The reference is ``d[p] = A * (sI + j sQ)``, where ``A`` is
  ``cfg_pilot_amp`` and ``sI``, ``sQ`` are +1 for a reference bit of 0 and -1
  for a bit of 1 (``pilot_ref`` bit 0: X I, bit 1: X Q, bit 2: Y I, bit 3: Y Q).
* The error is ``e[p] = y[p] - d[p]``, from the rounded and saturated ``y``;
  its parts range from -95 to 94, so they take 8 bits.
* For ``C_lo[p][q]`` the product is ``P = e[p] * conj(x_lo[q])``, and for
  ``C_hi[p][q]`` it is ``P = e[p] * conj(x_hi[q])``.
* With the step ``2^-k``, ``k = cfg_step + 4``, the increment of the real and
  imaginary accumulators is ``delta = P * 2^(5-k)``: shifted left by one for
  ``k`` = 4, unchanged for ``k`` = 5, and ``rnd(P, k-5)`` for ``k`` of 6 to 11,
  separately for the real and imaginary parts.
* Each accumulator becomes ``sat14(a + delta)``.

The ``cfg_*`` inputs are configuration. A change at the tile's pins takes
effect within 8 cycles, at a cycle that is not specified and may differ from
one input to another, so a change is judged only outside that window. Updates
in flight when ``cfg_adapt`` falls still land. The update of one pilot is
applied to all eight coefficients in the same cycle. Pilots may arrive in any cycle, including consecutive ones, and each
pilot's ``y`` is formed with whatever coefficients are in use when its symbols
reach the multipliers. For a pilot whose own word is sampled at the tile's
input at edge ``n``, the accumulators take the update at edge ``n+9``, and a
word sampled at edge ``n+10`` or later is multiplied by the new coefficients;
words sampled earlier use the old ones. This loop of 10 cycles is part of the
specification, since it decides the result when pilots follow closely.

Coefficient load, snapshot and read-back
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A load (``coef_in_valid`` with ``coef_in_read`` low) sampled at edge ``s``
sets both accumulators of coefficient ``j`` to ``256 * c`` at edge ``s+1``, and
a word sampled at ``s+2`` or later is multiplied by the loaded value. The
updates of pilots sampled at edge ``s`` or earlier are dropped for that
coefficient, including one that would land at ``s+1``. The other
coefficients keep adapting.

``coef_snap`` sampled at edge ``s`` copies, at edge ``s+1``, the eight
coefficients that multiply the word sampled at edge ``s+1`` into a snapshot
register. A load sampled at ``s-1`` or earlier is in the snapshot, one
sampled at ``s`` or later is not, and the update of a pilot sampled at ``n``
is in it when ``n+9`` is ``s`` or earlier. A read (``coef_in_valid`` with
``coef_in_read`` high) returns snapshot coefficient ``j`` on
``coef_out_data``, with ``coef_out_valid`` high, after edge ``s+2``, from
the snapshot register as it stands after edge ``s`` (a
snapshot sampled at the same edge is not seen by it). ``coef_out_valid`` is
high only for reads. ``coef_out_data`` holds the last returned coefficient
until the next read returns, or until a read cut off by a reset sets it
(Tile ports). Before the first read after power-up it is unknown.

Top-level pipeline
------------------

Edges are counted from ``E0``, the edge at which the input register samples
a symbol.

====== ===============================================================
edge   stage
====== ===============================================================
E0     input register
E1     deskew SRAM write, and read of all eight FIFOs
E2     deskew output register; flags of the eight words compared
E3     feeder register, which drives the own tile and both neighbors
E4     tile input register
E5, E6 multiply
E7     sum
E8     round and saturate
E9     tile output register, at ``sym_out_*``
====== ===============================================================

The latency of the last subcarrier to arrive is therefore 10 cycles: a symbol
that is at the inputs in the cycle before ``E0`` is at the outputs in the
cycle after ``E9``. Earlier subcarriers wait in their FIFOs for the last one.
After one kind of restart the latency is 11 cycles until the next cycle
without valid words (Deskew).

Deskew
------

Each subcarrier has a 64-entry FIFO in a ``fakeregfile_64x64``. A word
written to it holds the lane data in bits 47:0, the pilot flags in bits 49:48
and the start-of-frame flag in bit 50.

Alignment runs in these states:

* **Armed.** After reset and after every restart, each FIFO is empty and drops
  every word until its own start-of-frame. The start-of-frame word is the
  first one written.
* **Waiting.** Once every FIFO has taken its start-of-frame word, the FIFOs
  are read together, one word each per cycle, in every cycle in which each of
  the eight holds a word. A word counts as held from the cycle in which it is
  in the input register. The last subcarrier's word is then taken from its
  input register rather than the SRAM, so the deskew never reads and writes
  one SRAM address in the same cycle.
* **Aligned.** The eight start-of-frame words leave the deskew together. From
  then on the FIFOs are read whenever all eight hold a word.

A FIFO holds at most 63 words in its SRAM, besides the word in its input
register, so 63 cycles of skew are absorbed. A word that arrives when its
FIFO is full and is not read in that cycle overflows:

* while the FIFOs are not aligned (after reset and after every restart), the
  FIFO is emptied and waits for its next start-of-frame, with no flag,
  because a start-of-frame can fall inside a reset or a restart, and the
  overflowing word is dropped;
* a FIFO that overflows twice in a row before the FIFOs align, or any FIFO
  that overflows while aligned, sets ``STATUS.OVERFLOW`` and restarts
  alignment. The count of overflows in a row is cleared when the FIFOs align
  and at every restart.

With 63 cycles between the first and the last start-of-frame the FIFOs align;
with 64 the first FIFO overflows at every frame and ``OVERFLOW`` is set at the
second frame.

As the eight words of a cycle leave the deskew, their start-of-frame flags and
their pilot flags (lane by lane) are compared. If any differ, no word is
output from that cycle on, ``STATUS.MISALIGN`` is set, and alignment restarts.
A slip, such as an equalizer that drops symbols, is therefore caught at the
next pilot, and no LMS update uses the mismatched pilot. Words of a slipped
stream that leave the deskew before that pilot are output as valid. A slip of
a whole number of pilot intervals (16 cycles, 32 symbols of a lane pair)
keeps the pilot flags in step and is caught only at the next start-of-frame,
up to a frame later; the deskew cannot see it earlier, since the streams
carry no other marks.

A restart for a mismatch takes place at E2, the edge at which the differing
words enter the deskew output register, so a start-of-frame sampled at E2 is
kept and one sampled earlier is dropped. ``ALIGNED`` falls at E3. Where all
eight subcarriers carry the start-of-frame sampled at E2, each FIFO keeps
that word in its SRAM, and every word leaves one cycle later than the
pipeline gives (11 cycles for the last subcarrier) until the next cycle in
which no subcarrier has a valid word, or the next restart.

Alignment is also restarted, and the FIFOs emptied, by reset.

Feeders
-------

The feeder register of subcarrier ``s`` drives ``own_*`` of tile ``s``,
``hi_data`` of tile ``s-1`` and ``lo_data`` of tile ``s+1``. Tile 0's
``lo_data`` and tile 7's ``hi_data`` are zero.

Pilot sequencer
---------------

The pilot table (``fakeram7_256x32``) holds one 32-bit entry per pilot of a
frame. Bits ``4s+3 : 4s`` of an entry are subcarrier ``s``'s reference, in the
order of ``pilot_ref``. The sequencer follows the valid words as they enter
the tiles, using subcarrier 0's flags, which agree with the others' once
aligned. A start-of-frame selects entry 0; each later pilot cycle selects
the entry after the previous pilot's, wrapping from 255 to 0. A start-of-frame
in a cycle without a pilot flag restarts the count so that the next pilot uses
entry 0. The entry is read at E4, the edge at which the tiles sample the
pilot's word, and reaches ``pilot_ref`` two cycles after the pilot's own word.

Coefficient store
-----------------

The coefficient store (``fakeram_256x128``) holds 32 sets of eight words.
Word ``8*n + t`` of set ``n`` holds tile ``t``'s coefficients: coefficient
``j`` in bits ``12*j+11 : 12*j``, and bits 127:96 unused.

A command (register ``COMMAND``) runs one operation on set ``n``:

* **Load** reads the eight words of the set and sends each tile its eight
  coefficients, one per cycle, over a chain with one register stage per tile
  column. A tile's coefficients change one by one, each in the cycle it
  arrives.
* **Snapshot** strobes ``coef_snap`` at all eight tiles in the same cycle,
  reads each tile's eight snapshot coefficients back over the chain, and
  writes them as words ``8*n`` to ``8*n+7``, with bits 127:96 zero.

``STATUS.BUSY`` is set from the ``COMMAND`` write until the last coefficient
has reached its tile (load) or the last word has been written (snapshot).

Register port
-------------

The port is an AXI4-Lite slave with 32-bit data and a 14-bit byte address.
Bits 1:0 of an address are ignored. It handles one access at a time: a read
and a write that wait together are taken read first. ``AWREADY`` and
``WREADY`` rise together, only when both ``AWVALID`` and ``WVALID`` are high.

Address map
~~~~~~~~~~~

================= ======================= ====== =============================================
address           name                    access contents
================= ======================= ====== =============================================
0x0000            ``ID``                  RO     0x58544301
0x0004            ``CONTROL``             RW     configuration, below
0x0008            ``STATUS``              RO/W1C status, below
0x000C            ``COMMAND``             WO     store command, below; reads 0
0x0010            ``DUAL_PILOT_COUNT``    RO/W   cycles with pilots on both lanes; a write clears it
0x0014            ``SUBCARRIER_CONTROL``  RW     hold and bypass of each tile, below (release 1.1)
0x1000 to 0x13FC  pilot table             RW     entry ``i`` at ``0x1000 + 4*i``
0x2000 to 0x2FFC  coefficient store       RW     word ``w`` at ``0x2000 + 16*w``, bits ``32*b+31 : 32*b`` at ``+4*b``
================= ======================= ====== =============================================

Every other address answers SLVERR, reads with data 0, and writes nothing.

``CONTROL`` (reset value 0x0000_1040):

====== =============== =====================================================
bits   field           meaning
====== =============== =====================================================
0      ``ADAPT``       LMS adaptation enable (``cfg_adapt``)
1      ``BYPASS``      output the own symbols unchanged (``cfg_bypass``)
6:4    ``STEP``        LMS step exponent ``k - 4``; reset 4, so ``k`` = 8
13:8   ``PILOT_AMP``   pilot amplitude ``A``; reset 16
====== =============== =====================================================

Other bits read 0. ``CONTROL`` takes byte strobes.
A changed ``CONTROL`` value reaches the tiles two cycles after the core
executes the write.

``SUBCARRIER_CONTROL`` (reset value 0, added in release 1.1):

====== =============== =====================================================
bits   field           meaning
====== =============== =====================================================
7:0    ``HOLD``        bit ``s`` set: tile ``s`` does not adapt
15:8   ``BYPASS``      bit ``8+s`` set: tile ``s`` outputs its own symbols
                       unchanged
====== =============== =====================================================

Tile ``s`` adapts only while ``CONTROL.ADAPT`` is 1 and ``HOLD[s]`` is 0, and
it bypasses while ``CONTROL.BYPASS`` or ``BYPASS[s]`` is 1. Its
``cfg_adapt`` and ``cfg_bypass`` pins carry these two results. A held tile
keeps its coefficients, and a load or a reset still changes them. A bypassed
tile goes on adapting unless it is also held. Other bits read 0, and the
register takes byte strobes. A new value reaches the tiles exactly as a
``CONTROL`` write does, two cycles after the core executes the write, with
the same window in which a word or a pilot may use either value. With the
reset value the block behaves as release 1.0. Release 1.0 answers 0x0014
with SLVERR, as an unmapped address.

``STATUS``:

====== =============== =============================================================
bits   field           meaning
====== =============== =============================================================
0      ``ALIGNED``     the FIFOs are aligned (read only)
1      ``OVERFLOW``    a FIFO overflowed (sticky; write 1 to clear)
2      ``MISALIGN``    the flags of the eight streams disagreed (sticky; write 1 to clear)
3      ``BUSY``        a store command runs (read only)
4      ``REFUSED``     a ``COMMAND`` write was refused (sticky; write 1 to clear)
====== =============== =============================================================

``OVERFLOW`` and ``MISALIGN`` are set one edge after the edge at which
``ALIGNED`` falls for the restart, and an event wins over a clearing write
that the core executes at the same edge.

``COMMAND``: bits 1:0 are the operation (1: load, 2: snapshot) and bits 12:8
the set ``n``. A write with any other operation, or while ``BUSY`` is set, is
answered with SLVERR, sets ``REFUSED`` and does nothing else.

``REFUSED`` was added in release 2.1, because a bridge that posts writes and
drops their responses hides the SLVERR of a refused command. It is set at the
``clk`` edge at which the core answers the refused write, and no other error
response sets it. It stays set until a ``STATUS`` write with bit 4 set clears
it, or until ``rst_n`` resets the core. A ``STATUS`` write with bit 4 clear
leaves it, and so does ``s_axi_aresetn``. The port handles one access at a
time, so a refusal and a clearing write never meet. With ``REFUSED`` clear
the block behaves in functional mode as release 2.0 at every port.

``STATUS`` reflects only the ``COMMAND`` writes whose address handshake came
before the read's. Because the port takes a waiting read ahead of a waiting
write, a ``STATUS`` read that waits together with a refused ``COMMAND`` write
answers ``REFUSED`` as it stood before that write. A bridge that posts writes
must therefore not present a read to the block before the address and data
handshakes of every earlier write to the block have completed.

A write to ``ID`` is answered OKAY and changes nothing. ``STATUS`` and
``COMMAND`` ignore the write strobes. ``DUAL_PILOT_COUNT`` counts up to
65,535 and holds there. It counts the cycles
in which the aligned words entering the tiles are valid and carry a pilot
flag on both lanes. Any write clears it, whatever its strobes. A write that
the core executes at ``clk`` edge ``W`` (``h+1``, Responses) clears the
cycles that entered the tiles at ``W`` or earlier.

Window accesses
~~~~~~~~~~~~~~~

A pilot table or coefficient store access must have all four write strobes
set; a write with any other strobe pattern is answered with SLVERR, also
while ``BUSY`` is set, and does nothing.

The coefficient store has no write mask, so writes go through a 128-bit
holding register. Writes of bits 95:0 (``b`` = 0 to 2) fill the holding
register; a write of bits 127:96 (``b`` = 3) writes the holding register and
its own data to word ``w`` in one SRAM write. The holding register is not tied
to an address. Reads return the addressed 32 bits of the SRAM word. The
holding register is cleared by ``rst_n``.

Resource conflicts
~~~~~~~~~~~~~~~~~~

========================================== ===========================================================
requests that meet                         outcome
========================================== ===========================================================
AXI access and the sequencer, pilot table  the sequencer goes first; the access, except a write refused
                                           for its strobes, waits for a cycle without a pilot read, at
                                           most one cycle with the required pilot spacing, and a write
                                           after the sequencer has read an entry takes effect at the
                                           entry's next use
AXI access and a command, coefficient      the command goes first; the access, a write to the holding
store                                      register included, waits until ``BUSY`` clears, except a
                                           write refused for its strobes
A read and a write, same SRAM, same cycle  single-port SRAMs: cannot happen, each is accessed once per
                                           cycle; deskew register files: read and write addresses
                                           always differ (see Deskew)
A read and a write waiting on AXI          the read is taken first
A ``STATUS`` read and a refused            the read is taken first and does not show the refusal
``COMMAND`` write waiting on AXI
A command while another runs               SLVERR, and the running command goes on
A load and an LMS update, same coefficient the load wins, and updates from earlier pilots are dropped
A snapshot and an LMS update               the snapshot holds the coefficients in use in the cycle
                                           after the strobe
A load and a snapshot                      cannot happen: one command runs at a time
``CONTROL`` or ``SUBCARRIER_CONTROL``      the order is free: words and pilots within 8 cycles of
write during traffic                       the new value reaching the tiles may use either value
========================================== ===========================================================

Responses
~~~~~~~~~

Let ``h`` be the ``s_axi_aclk`` edge of the address handshake. A register
access, and a window write refused for its strobes, is answered from edge
``h+1``, and a window access that does not wait from edge ``h+2``. A window
access that waits has its SRAM access at a later ``clk`` edge ``e`` (counted
from ``h`` = 0; ``e`` is at least 1) and is answered from ``s_axi_aclk`` edge
``h+1+ceil(e/2)``. A window access that does not wait has its SRAM access at
``clk`` edge ``e`` = 1. Responses are OKAY except for the SLVERR cases above
and an access cut off by a core reset. A write cut off by either reset may
already have taken effect, because the core can execute it before the reset
reaches it.

``ARREADY`` is high while the port is idle, no write is waiting and the core
is not in reset, so a read is taken at the first edge that sees
``ARVALID``. ``ARREADY`` is low while ``AWREADY`` and ``WREADY`` are high. ``AWREADY`` and
``WREADY`` rise together after an edge at which the idle port sees both
``AWVALID`` and ``WVALID`` and no ``ARVALID``, and the write is taken at the
next edge. The port is idle from the edge of a response handshake.

A load runs for 73 ``clk`` cycles after the ``COMMAND`` write executes at
``clk`` edge ``W`` (``h+1``): tile ``t`` samples coefficient ``j`` at edge
``W+3+9t+j``, and ``BUSY`` falls at ``W+73``. A snapshot strobes every tile at
``W+9`` and ``BUSY`` falls at ``W+99``. An access that waits behind a command
is answered within two ``s_axi_aclk`` edges after ``BUSY`` falls. A ``CONTROL`` write reaches the configuration registers at ``W``.

Resets
------

Both resets are active low and synchronous to their own clock. SRAM contents
survive both. The pass-through registers have no reset.

``rst_n`` clears the deskew pointers and alignment, the feeders, the tiles
(all coefficients to zero), the pilot sequencer, the store engine and its
holding register, and the configuration and status registers. It reaches the
logic through two register stages: at the top, a first stage and then the
top's reset register; for each tile, a first stage in its column and then the
tile's own reset register. The logic of both levels therefore takes its reset
state at edge ``r+2`` and runs again from ``q+2``. The input register takes no
symbol while ``rst_n`` is low.

``s_axi_aresetn`` clears the AXI protocol logic only. Accesses in flight are
dropped without a response, and the core side forgets them. The datapath
keeps running on its current configuration. ``STATUS`` keeps its flags,
``REFUSED`` included. A refused ``COMMAND`` write that the reset drops may or
may not have set ``REFUSED``, since the core can execute it before the reset
reaches it.

An AXI access that reaches the core holds state on both sides. Either reset
clears it on both sides. The AXI side sees a core reset through a flag ``F``
in the ``clk`` domain and a register ``T`` in the ``s_axi_aclk`` domain:

* ``F`` is set at every ``clk`` edge at which ``rst_n`` is low, and cleared at
  the first ``clk`` edge at which ``rst_n`` is high and ``T`` is set.
* ``T`` copies ``F`` at every ``s_axi_aclk`` edge, and is cleared while
  ``s_axi_aresetn`` is low.
* The port also samples ``rst_n`` itself at its own edges. At an
  ``s_axi_aclk`` edge that samples ``F`` set or ``rst_n`` low, the ready
  outputs go low, and an access accepted at that edge is not passed to the
  core. An access that was accepted and not yet answered (one accepted at
  that edge included) is answered with SLVERR at the first ``s_axi_aclk``
  edge that samples ``F`` set. A response that the port registers at an
  edge that samples ``rst_n`` low with ``F`` clear is the core's own.
* The ready outputs are registered. They are high after an ``s_axi_aclk``
  edge at which the port is idle, samples ``F`` clear and ``rst_n`` high, so
  an access that waits through a core reset is accepted at the second
  ``s_axi_aclk`` edge after the ``clk`` edge at which ``F`` clears.
* The core takes no access while ``F`` is set, because the port passes none
  to it then.

The core side sees an AXI reset through a register that is set at every
``s_axi_aclk`` edge at which ``s_axi_aresetn`` is low, and forgets any access
it holds while that register is set. The register clears at the first
``s_axi_aclk`` edge at which ``s_axi_aresetn`` is sampled high.

Port cycles at reset edges
~~~~~~~~~~~~~~~~~~~~~~~~~~

Let ``r`` be the first ``clk`` edge at which ``rst_n`` is sampled low, and
``q`` the first at which it is sampled high again.

========================= ===========================================================================
port                      behaviour
========================= ===========================================================================
``sym_in_*``              the symbol at edge ``r`` and later is not taken; the first one taken is at
                          ``q+1``
``sym_out_valid``         may be high after ``r`` and ``r+1`` for words taken before ``r``; low from
                          ``r+2`` until the FIFOs align again after ``q``
``AWREADY``, ``WREADY``,  low after the first ``s_axi_aclk`` edge at or after ``r``; an access accepted
``ARREADY``               at that edge or before, and not yet answered, is answered with SLVERR unless
                          the port registers the core's response at that edge (Resets), and the logic
                          behind the port is reset at ``r+2``, after that edge
``ARREADY``, ``AWREADY``, ``ARREADY``, or ``AWREADY`` and ``WREADY`` when a write waits alone, high after
``WREADY``                the first ``s_axi_aclk`` edge that samples ``F`` clear; the waiting access is
                          accepted at the next edge
``BVALID``, ``RVALID``    for accesses accepted and not yet answered when the reset was seen, with
                          SLVERR, or with the core's response that the port registers at that edge;
                          a response already valid keeps its value until taken
``tx_out_*``              unaffected
========================= ===========================================================================

For ``s_axi_aresetn``, let ``a`` be the first ``s_axi_aclk`` edge at which it
is sampled low and ``b`` the first at which it is sampled high:

========================= ===========================================================================
port                      behaviour
========================= ===========================================================================
all AXI outputs           low from edge ``a``; accesses in flight get no response
``ARREADY``               high from edge ``b``, unless a core reset flag is waiting; writes as in normal
                          operation
``sym_*``, ``tx_*``       unaffected
========================= ===========================================================================

Scan
----

Every flip-flop is a scan flop on a chain. ASAP7's scan flops have only an
inverted output, so each stage of a chain inverts. Chains never mix ``clk`` and
``s_axi_aclk`` registers, and no chain is longer than 600 flops. SRAM writes
and chip enables are blocked while ``scan_en`` is high. In ``shift`` mode both
clocks run at 250 MHz in phase with ``scan_en`` high.

From release 2.1 the register that holds ``REFUSED`` is on one of the top's
``clk`` chains. That chain is one flop longer than in release 2.0, and its
output is inverted against 2.0's. The integration notes name the chain and
give its length.
