Read-back of the hand-off views
===============================

``make readback`` reads each level's hand-off views back, each comparison in
a session of its own, from the layouts of the closure's recorded sign-off
(runs S-T2 and S-A2). For timing it loads the level's LEF and its SS or FF
Liberty around a small parent netlist that drives and loads every port,
under the port SDC of the mode and corner, and compares the slack of every
port with the level's own timing of the same paths (its netlist with its
SPEF, the tile read as Liberty inside the top, as the top's sign-off reads
it). The view may show at most 2 ps more slack than the layout and at most
45 ps less; an output cannot get credit in a timing model for the clock path
that its register shares with the register that the budgets count from.

First read-back
---------------

On the top before the closure's last layout, every ``tx_in`` port read 4 to
5 ps better on hold in the view than in the layout, in both modes and at
both corners. Each pin ran about 89 um of M6 to its first repeater, which a
Liberty view holds only as a load on the pin. The layout now puts a repeater
in the west column at each input pin, and the ``tx_in`` ports then read
within 1.2 ps (run S-A2's layout). On the tile, ``scan_en`` read 3 to 4 ps
better in the view before the layout repaired its tree; it now passes.

Result
------

::

    read-back xtc_tile pins: PASS
    read-back xtc_tile GDS: PASS
    read-back xtc_tile func SS: PASS
    read-back xtc_tile func FF: PASS
    read-back xtc_tile shift SS: PASS
    read-back xtc_tile shift FF: PASS
    read-back adair_xtc pins: PASS
    read-back adair_xtc GDS: PASS
    read-back adair_xtc func SS: PASS
    read-back adair_xtc func FF: PASS
    read-back adair_xtc shift SS: PASS
    read-back adair_xtc shift FF: PASS

========================== ==================== ====================
item                       tile                 top
========================== ==================== ====================
LEF and Liberty pins       265, as the netlist  2,119, as the netlist
netlist with supplies      267 ports, 19,382    2,121 ports, 24,357
                           cells                cells
GDS top cell and size      ``xtc_tile``,        ``adair_xtc``,
                           45.792 x 112.86 um   489.888 x 166.32 um
GDS pin labels             267 inside their     2,121 inside their
                           LEF shapes           LEF shapes
view better than layout,   0.0 ps               0.9 ps
most, any port
view worse than layout,    16.0 ps (SS,         21.8 ps (SS,
most, any port             ``out_data``)        outputs)
========================== ==================== ====================

The comparisons were the same in func and shift mode. Inputs read within
about 1 ps either way. Outputs read up to 16 ps (tile) and 22 ps (top)
pessimistic in the view, which is the shared clock path the view cannot
credit.

Release 1.1
-----------

``make eco_readback`` read the views of the ECO's final database back in the
build of run R-1.1a, at the release commit (2026-12-22): the LEF and both
Liberty views have the netlist's 2,119 ports, the netlist with supplies the
2,121 ports and 24,604 cells of the netlist, and the GDS the LEF's top cell,
size and 2,121 pin labels. Every port group passed in func and shift at SS
and FF. The view read at most 1.1 ps better than the layout
(``s_axi_aresetn`` hold at SS) and at most 21.6 ps worse (``sym_out_data``
setup at SS), as for 1.0. The LEF is byte-identical to 1.0's.

::

    read-back adair_xtc pins: PASS
    read-back adair_xtc GDS: PASS
    read-back adair_xtc func SS: PASS
    read-back adair_xtc func FF: PASS
    read-back adair_xtc shift SS: PASS
    read-back adair_xtc shift FF: PASS

Not read back
-------------

The TT Liberty and SPEF of both levels were written but not read back, and
the SDCs of each mode were read only in the read-back's own sessions. The
SRAMs have no layout, so the GDS holds them as empty named cells.

The bad cases (a LEF with a pin moved, a netlist with an extra port, a
Liberty view with a short setup) fail as they must and run in
``make checks_bad``.
