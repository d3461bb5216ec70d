Own checks of the top: pins, layers, chains and bumps
=====================================================

Three of the top's own checks checked less than the specification says they
cover. The layout check read the die, the channels, the macro orientation and
the pass-through sites, but not the pin sides, the signal layers or the
clocks of the scan chains. The routing stages listed pass-through nets that
had left M6 and M7, and went on. The bump list for the drop check was
written into the sign-off configuration by a target outside ``make
signoff``, so a later change of the grid could leave it stale without any
failure. None of them ran in CI, because CI builds the top no further than
its synthesis.

Fix
---

The layout check now also holds every port to the pin map of the interface,
every signal pin and wire to M1 to M7 with M8 and M9 left to the supply nets,
and every flop of a scan chain to the chain's clock. It reads the stages it
is given and says what it leaves out. CI builds the top's floorplan stage
alone on the tile's placed abstract (``make top_floorplan_check``) and runs
the check on it.

After detailed routing and after the ECO route, the routing stages trace the
pass-through from each ``tx_in`` port through its buffers, repeaters and both
stage registers to its ``tx_out`` port, and fail when any of those nets has a
wire or via off M6 and M7 farther than 3 um from one of its own pins. The
routed stubs reach 1.7 um.

``make signoff`` writes the bump list again from the final DEF into
``build/adair_xtc/power_sources.toml`` (``make top_power_sources_check``) and
fails when its points differ from the committed ones. ``make
top_power_sources`` still rewrites the committed list, and is run on purpose
after a grid change.

Each check has a bad case under ``tests/cases`` in ``make checks_bad``, which
must fail on the items it breaks and on no others.

What each check reads
---------------------

=================== ================================== ============================================
check               reads                              leaves out
=================== ================================== ============================================
top layout          the top's DEF, the LEFs of the     on a floorplan, the pass-through sites and
                    kit, the SRAMs and the tile, the   the chains, which do not exist yet, and the
                    pass-through sites and the top's   wires, which it reports as none (there it
                    chain file                         judges the macro orientation by at least
                                                       10 um of open core before each SRAM's pins,
                                                       since no cell wired to them is placed)
pass-through layers the routed database of the stage   the pass-through's timing, and its layers
                                                       before detailed routing
bump list           the final DEF's M9 straps and the  whether the bumps suit the chip, and the
                    committed ``[power.sources]``      drop itself, which sign-off judges
=================== ================================== ============================================

The pin map is that of the interface: the pass-through in on the west and
out on the east, the symbol inputs and the tiles' chains on the south edge
under their own tile, the symbol outputs on the north edge above it, the
register port on the west above the west column's memories, and ``clk``,
``rst_n``, ``scan_en`` and the top's own chains within 25 um of the middle of
the south edge. A symbol bit belongs to the tile whose instance index is its
subcarrier. The clock of a flop is found by following its clock pin back
through buffers and clock gates to an input port. The tiles' chains are
judged by the clock pin of their tile, and the checks inside the tile cover
their flops. The scan shift simulation, not this check, shows that the
chains shift.

Results
-------

All three checks passed on copies of the last complete layouts (the top of
the last whole sign-off run), and each bad case failed as it should::

    PASS pin sides: 2119 signal pins: 513 pass-through in on the west and 513 out on the east, ...
    PASS signal layers: pins and 25832 routed nets on M1 M2 M3 M4 M5 M6 M7, up to M7; supply on M1 ... M9
    PASS scan chain clocks: 9 chains of the top (8 on clk, 1 on s_axi_aclk) and 64 in the tiles, ...
    pass-through layers: 6103 nets, 126437 shapes off M6/M7, the farthest 1.093 um from a pin (tx_out_data[293])
    PASS power sources: signoff/adair_xtc.toml equals the list from .../final.def, 57 VDD and 57 VSS pads, ...

=============================== ========================= ==============================================
layout                          before                    after
=============================== ========================= ==============================================
floorplan (CI)                  not run                   5 items pass, sites and chains left out
placed top                      4 items pass              7 items pass
final top                       4 items pass              7 items pass
routed top, pass-through layers listed, never failed      6,103 nets within 1.1 um of their pins (ECO),
                                                          5,130 within 1.7 um (detailed route)
bump list                       written, never compared   equal to the committed list, 456 points a rail
=============================== ========================= ==============================================

CI gains about 15 seconds: the floorplan stage, its DEF and the check take
14 seconds once the early sign-off of the top has built the synthesized
netlist and the tile's placed abstract, and the three bad cases take about
one second. The pass-through layer check adds about a second to each
routing stage.

The checks were not run inside a layout build: the routing stages' check ran
on copies of their saved databases. The floorplan built with the current
grid gives the committed bump list too. A rebuilt top that moves an M9 strap
fails ``make signoff`` until the list is written again.

Pass-through in the reset simulation
------------------------------------

The reset simulation tied every data input to 0 and left ``tx_out_valid``
unchecked, with a note that the pass-through stages have no reset. The bench
now drives ``tx_in_valid`` from 0 and inverts it at every falling edge of
``clk``, and ``tx_out_valid`` must be known from the third ``clk`` edge on,
once both stage registers have taken a known bit. The ``tx_in_data`` bits
are still tied to 0 and ``tx_out_data`` is not checked. The check reads the
final netlists of both levels, the cell models written from the kit's
Liberty and the SRAMs' models, and shows that ``tx_out_valid`` is known, not
that it follows ``tx_in_valid``.

The new bad case ``tests/cases/reset_pass_unknown.v`` (``make
reset_sim_pass_bad``, in ``make checks_bad``) has a second stage that takes
its own output back in, so ``tx_out_valid`` never leaves the unknown start
while ``sym_out_valid`` is reset as it should be. It fails on
``tx_out_valid`` alone::

    PASS sym_out_valid: known from edge 3 to edge 32
    FAIL tx_out_valid: unknown after 30 of the edges 3 to 32, first after edge 3
    reset simulation: FAIL, 1 of 2 outputs of reset_pass_case unknown after reset

``make reset_sim_bad`` fails as before, on ``s_axi_rvalid`` alone.

The check was run on 2026-12-21 on copies of release 1.0's final netlists of
both levels (equal by hash to ``build/adair_xtc/final.v`` and
``build/xtc_tile/final.v``), in the scratch folder ``build/h_docs_ir``, by
``make reset_sim CHECK_STAGE=final`` with ``CHECK_TOP_DIR``,
``CHECK_TOP_NETLIST`` and ``CHECK_TILE_NETLIST`` pointed at the copies::

    PASS tx_out_valid: known from edge 3 to edge 32
    reset simulation: PASS, 9 outputs of adair_xtc known after reset

=============================== ======================== =========================
item                            before                   after
=============================== ======================== =========================
``tx_in_valid``                 tied to 0                inverted every ``clk``
                                                         cycle
``tx_out_valid``                not checked              known from edge 3
outputs checked, release 1.0    8, all known             9, all known
bad cases                       ``reset_sim_bad``        ``reset_sim_bad`` and
                                                         ``reset_sim_pass_bad``
=============================== ======================== =========================

The top's reset simulation took 17 seconds. The new bad case adds about
6 seconds to CI.
