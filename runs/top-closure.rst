Top closure: grid rails, pass-through stages and scan taps
==========================================================

After the first whole sign-off the top was open on 38 DRC markers of rule
V1.S.3, its pass-through stage channels and wire delay were fixed settings,
and its pin script was written for ``LANES`` = 2. The runs below were
complete top layouts from synthesis to extraction, each taken on the
rebuilt tile (``scan_en`` free in the layout).

V1.S.3 at the rails' via arrays
-------------------------------

The deck's rule V1.S.3 asks for 30 nm corner to corner between two V1 cuts
that both lack a 5 nm M2 end cap, and V1.S.4 for 27 nm where one of them has
it. The top joined its bare M1 rails straight to the M5 straps, so each rail
V1 sat on a small M2 landing that ended at the cut. The router put signal
V1s on the next M2 track 8 nm by 27 nm from the end cut (28.2 nm corner to
corner), which broke V1.S.3. The deck sampled 167 of the die's 833 windows,
so the whole die may have held about five times the 38 markers.

The tile never showed the rule, because its rails run on M1 and M2 together
and every rail V1 lies inside a continuous M2 rail. The top's grid now does
the same (``add_pdn_stripe -layer M2 -followpins``, connected M1 to M2 and
M2 to M5). Every V1 of the grid is then capped by M2 on both sides along
the rail, so a signal cut beside it falls under V1.S.4 (27 nm), which the
router's 28.2 nm meets. The cause is removed at every rail crossing, not
only in the sampled windows.

The deck on the same 167 windows of run W16 (stage channels 1 and 6, stock
clock tree) found no marker of any rule beyond those of stock blocks::

    PASS  drc          3 of 3 items passed, 1727 s
    note: the deck ran on 167 of the die's 833 windows; --seed draws others

Stage channels from extracted delay
-----------------------------------

The stage registers stood in channels 1 and 5 (channel k lies between tiles
k and k+1), chosen from a fixed estimate of 0.7 ps per um of buffered M6.
The last segment had the least slack. Three layouts that differed only in
the two channels were extracted by the flow and timed at SS, and each figure
is the worst of the segment's 513 bits:

====== ============== ============ ============ ============ ==========
run    channels       west pin to  stage 1 to   stage 2 to   least
                                   stage 1      stage 2      east pin
====== ============== ============ ============ ============ ==========
C15    1 and 5        +213.4 ps    +372.7 ps    +150.7 ps    +150.7 ps
C16    1 and 6        +211.2 ps    +317.8 ps    +204.7 ps    +204.7 ps
C06    0 and 6        +191.5 ps    +216.9 ps    +166.2 ps    +166.2 ps
====== ============== ============ ============ ============ ==========

Channels 1 and 6 give the largest least slack and are now the flow's
settings. The fixed wire delay and segment budgets are gone from the
settings. The pin script and the pass-through script take the bus widths,
the tile count and the chains per tile from the netlist and the tile's
abstract.

Scan hops off the pass-through registers
----------------------------------------

The pass-through layer check, which now fails the routing stages, stopped
the first layout with stage 2 in channel 6::

    net6235 on M5 at (424.704, 80.160), 47.301 um from its nearest pin
    Error: eco.tcl, 82 2 pass-through wire shapes off M6 and M7 beyond 2.0 um of a pin

The chain order had a 47 um hop from a stage 2 register to the next flop of
its chain. Repair put a length buffer on that register's output net, on the
pass-through side of the fork, so the long scan wire on M5 became part of
the pass-through net. A buffer beside every stage register for its scan
load (V16b) crowded the channels, and 674 shapes left M6 and M7 beyond 3 um
of a pin. The scan stitch now adds such a buffer only where the next flop
of the chain lies more than 10 um away (five registers in run V16c), and
holds the register's output net. V16c passed the check after detailed
routing and after the ECO, the farthest stub 0.9 um from its pin.

Not run
-------

The whole die was not checked against the deck, only the sampled windows,
and the other stage-channel pairs (for example 2 and 6) were not laid out.
