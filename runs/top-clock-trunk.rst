Top clock trunk
===============

The top's clock tree was the stock builder's over the whole ``clk`` net, with
about 350 ps of insertion at SS. The specification describes a trunk from the
south pin along the south strip that taps each column. The 5% derate on the
insertion adds to the hold requirement of every port path, and the top
carried about 4,800 hold buffers, a fifth of its cells.

Cause of the insertion
----------------------

The top's registers must switch with the tile's registers, which sit behind
the tile's own insertion (147 to 174 ps at SS in the tile's timing view). A
buffer stage with its wire costs 30 to 45 ps at SS, and the tile pins lie 61
to 228 um of wire from the ``clk`` pin, so no tree brings ``clk`` to the tile
pins much under 160 ps. The top's registers therefore cannot arrive much
before 330 ps, and a trunk can only remove the 10 to 20 ps that the stock
tree spends above the tile pins.

Structure
---------

``flow/top/cts.tcl`` with ``flow/top/clock_trunk.tcl`` builds the designed
structure:

- Columns are found by query, one at each tile's clock pin and one for the
  registers west of the tile row. Every register clock pin goes to the column
  nearest it in x.
- The placed trunk runs along the south strip 3 um below the tile pins. The
  ``clk`` port drives a ``BUFx16f`` midway along the tile row, which halves
  into one buffer for each half and one for each pair of tiles, so every tile
  pin sees three buffers and the same length of trunk.
- Each tile's clock pin sits on its tap, and each column's registers hang
  behind a ``BUFx4`` at the tap. The tree builder runs on the nine column
  nets and ``s_axi_aclk`` only (``-clk_nets``).
- Each column is delayed until its registers reach the mean arrival of the
  tiles' registers (tap arrival plus the middle of the view's clock paths),
  and the first delay buffer is sized to trim the step.
- The SRAM clock pins hang on the nearest register leaf, and ``s_axi_aclk``
  is matched to ``clk`` at SS by a buffer chain, as before.

At the clock tree stage
-----------------------

Both columns start from the same placement and tile views, at 4 threads.
"Stock" is the previous script run again.

============================================ ========= =========
figure                                       stock     trunk
============================================ ========= =========
clk mean register arrival, SS / FF (ps)      354.2 /   335.7 /
                                             205.8     202.7
register arrivals, SS, min to max (ps)       349-369   330-344
register arrivals, FF, min to max (ps)       199-220   198-209
tile pin arrivals, SS (ps)                   179-183   170-172
hold buffers inserted by the stage           2,628     2,439
worst hold after repair, FF (ps)             10.05     10.37
worst setup after repair, SS (ps)            48.74     16.45
hold buffers after global route              3,889     3,351
============================================ ========= =========

Through to the routed layout
----------------------------

Two complete layouts of the top with the stage registers in channels 1 and 6
differ only in the clock tree script: V16c with the stock tree and T16 with
the trunk. Their slacks are sign-off's (``--only slack,electrical``, its own
extraction, every mode and corner).

============================================ ========= =========
figure                                       V16c      T16
                                             stock     trunk
============================================ ========= =========
worst setup, func SS (ps)                    +29.3     +59.8
worst hold, func FF (ps)                     +7.8      +6.6
hold buffers, tree / global route / ECO      2,561 /   2,792 /
                                             1,072 /   315 /
                                             1,612     1,707
hold buffers in all                          5,251     4,820
============================================ ========= =========

Judgement
---------

The trunk pays a little. Insertion at SS falls by 18 ps and the routed
layout carries 431 fewer hold buffers (8%), with 30 ps more setup slack,
for 1.2 ps less hold margin at FF. Most of the hold-buffer saving comes from
the tighter register spread (11 ps at FF against 21) rather than from the
insertion itself. A large cut in hold buffers would need a smaller tile
insertion, not a different top tree. The trunk is kept because it is the
specified structure and it does not cost timing.

Tried and not kept
------------------

- ``BUFx12`` in the trunk, aimed at the latest tile: registers at 382 ps,
  later than the stock tree.
- ``BUFx24`` in the trunk: tile pins at 180 to 188 ps, against 170 to 178
  with ``BUFx16f``.
- An inverter trunk (``INVx13``) below a ``BUFx16f`` root: 9 ps sooner at the
  pins, which does not pay for a polarity that depends on the depth.
- One tap for four tiles: 165 to 199 ps at the pins and slews up to 178 ps.
  One tap for all eight: 124 to 275 ps and slews up to 614 ps.

Open
----

- After global route the tile pins spread from 171.7 to 182.4 ps, against
  1.7 ps at the tree stage, because the trunk's segments are routed on
  different layers through the corridor between the SRAMs and the tiles. A
  layer range or a wider rule on the trunk nets was not tried.
- ``s_axi_aclk`` is matched at SS only. At FF it arrives 7.6 ps before
  ``clk`` (stock: 0.3 ps), which adds to the 25 ps allowed between the ports.
