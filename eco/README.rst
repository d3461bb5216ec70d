Release 1.1 ECO
===============

Release 1.1 adds per-subcarrier adaptation hold and bypass to the signed-off
1.0 top as a functional ECO. The tile, its layout and its sign-off are those
of 1.0, and the top keeps every cell, pin and wire of its 1.0 database that
the change does not need.

The change
----------

``SUBCARRIER_CONTROL`` at 0x0014 holds ``HOLD`` in bits 7:0 and ``BYPASS``
in bits 15:8 (the interface specification, Registers). Tile ``s`` adapts
while ``CONTROL.ADAPT`` is 1 and ``HOLD[s]`` is 0, and passes its own symbols
through while ``CONTROL.BYPASS`` or ``BYPASS[s]`` is 1. The masks act on the
data inputs of each feeder's column configuration registers, so a new value
reaches the tiles two cycles after the register core executes the write,
exactly as a ``CONTROL`` write does.

=========================== =====================================================
file                        change
=========================== =====================================================
``xtc_axi_port.sv``         ``request_subcarrier_q``, decoded with the other requests
``xtc_register_core.sv``    ``hold_q``, ``bypass_mask_q``, read-back and response
``xtc_control.sv``          the two masks out of the control unit
``adair_xtc.sv``            each feeder reads ``cfg_adapt & ~cfg_hold[s]`` and
                            ``cfg_bypass | cfg_bypass_mask[s]``
=========================== =====================================================

The package, the feeder and every tile file are unchanged, so the tile's
sign-off stands for 1.1.

Sources
-------

``rtl/``, ``tb/`` and ``model/`` hold release 1.0. ``adair_xtc_eco1.patch``
holds the RTL, testbench, reference model and model test changes of 1.1,
and ``make eco-src`` applies it to a copy under ``build/adair_xtc_eco1/src``.
``designs/adair_xtc_eco1.json`` names that copy, and
``signoff/adair_xtc_eco1.toml`` judges it.

Patch
-----

Synthesis of the whole patched top (``make synth-eco``) gives the netlist
that equivalence compares the ECO against. The layout does not take that
netlist, because synthesis restructures far more than the change. The
change itself is written as ``xtc_eco1_patch.sv``, a module whose inputs are
nets of the 1.0 netlist and whose outputs replace the data inputs of the 50
registers whose next state changes: the 32 bits of ``response_rdata_q``,
``response_error_q`` and the 16 column configuration registers. Synthesis
maps it into 133 cells, 17 of them registers. The module is exact for every
state, not only the reachable ones, so that equivalence can prove each
register on its own.

``flow/eco/patch.tcl`` binds the module's ports to the database. A register
output is read from the copy of its own polarity, in its buffer tree, whose
driver lies nearest the register core, and an input port behind its port
buffer. The new registers take the names that synthesis of 1.1 gives them,
and the scan twins of the 1.0 flow. They are clocked from the leaf of the
register beside which they start: the 16 mask registers from
``adapt_q``'s, and ``request_subcarrier_q`` from ``request_count_q``'s on
``s_axi_aclk``. They join that register's chain just ahead of it, nearest
first (chain 64 and chain 72), and ``build/adair_xtc_eco1/scan_chains.txt``
lists them.

Layout
------

============ ========================= ===============================================
stage        script                    result
============ ========================= ===============================================
route        ``flow/eco/route.tcl``    patch, repair on estimated wires, legalising, routing
extract      ``flow/top/extract.tcl``  parasitics of the routed ECO
repair       ``flow/eco/repair.tcl``   repair on the extracted wires, routing
finish       ``flow/top/finish.tcl``   ``final.odb``, ``final.def``, ``final.v``
============ ========================= ===============================================

Each stage starts from the one before and reruns when the content of its
inputs changes. The route stage reads the top's final 1.0 database, removes
the fill and opens the global router for incremental work before the patch
goes in. Every cell and net of the 1.0 database is then held (do-not-touch,
and locked in place) while repair runs, so repair sizes and buffers only the
new cells and nets. The new cells are legalised with the 1.0 cells locked,
the nets whose pins changed lose their wires, the rows are filled again, and
only those nets are routed. The setup margin of the repair is 50 ps, so that
the new paths come out no worse than the worst path of 1.0.

``make eco_gds``, ``make eco_views`` and ``make eco_checks`` run the top's
own rules on the ECO's final database into ``build/adair_xtc_eco1/views``:
the merged GDS, the hand-off views, the port SDCs, the pass-through site
table, and the scan, reset, layout and flat timing checks.
