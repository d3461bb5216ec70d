Own checks of the tile: scripted sites, flat timing and equivalence
===================================================================

Three of the project's own checks checked less than they claimed, and CI
proved a netlist that is not the one its flow ends with.

* The tile's layout check compared each scripted register with the site in
  ``slice_sites.txt``. The placement script writes that file from where it
  put the register, after it has moved the register clear of taps, so the
  check compared each register with itself.
* Flat timing read the worst and total slack only. An endpoint that no
  constraint reached, a netlist pin that the timer did not time, or a
  register behind a clock gate without a clock passed unseen, and up to 5%
  of the nets could lack parasitics.
* CI proved the synthesized tile equal to the RTL, while its flow goes on to
  swap in scan flops, buffer, resize and stitch the chains.

Fix
---

The layout check computes the slot of every scripted register from the
slice plan's rule (columns, bands and rows of ``flow/tile/slice_plan.tcl``)
out of the floorplan's core, the site, the width of ``SDFHx1`` and the width
of ``own_data``. It expects all 288 registers (``own_q``, ``lo_q``, ``hi_q``
and ``out_data_q`` at 48 bits each, and the 96 bits of ``coef_q``) and fails
on a missing, doubled or unplaced one, and on one farther than a row height
(0.27 um) from its slot in x or y. It runs in CI on the placed tile
(``make tile_check``) and in ``make signoff`` on the routed one, since
``make checks CHECK_STAGE=final`` now includes ``make tile_final_check``.

Flat timing now reports six items per mode and corner, and fails on any of
them:

======================= ======================================================
item                    fails when
======================= ======================================================
parasitics              a net with a load has no parasitics or only part of
                        them
unconstrained endpoints an endpoint of the timer, other than a pin held at a
                        constant, has no finite setup or hold slack
endpoint count          a register data pin, clock gate enable, SRAM input or
                        output port of the netlists, other than a pin held at
                        a constant, is not among the timer's timed endpoints
clock gates             a register behind a clock gate of the tile sees no
                        clock, or one of its data pins is not timed, or a
                        gate drives no register, or the tile has no gate
setup, hold             the worst slack is negative
======================= ======================================================

A pin that no constraint reaches fails both the second and the third item.
In func, ``scan_en`` is held at 0, so every scan enable pin is held constant
and left out of both counts.

CI now proves the placed tile: ``make equiv-tile`` writes the netlist of
``6_detail_place.odb`` as the own checks do, removes ``scan_out`` from both
sides and holds ``scan_en`` at 0.

What each check reads
---------------------

================== ====================================== ======================================
check              reads                                  leaves out
================== ====================================== ======================================
tile layout        the tile's DEF, the kit's LEFs, the    whether the slice plan itself suits
                   floorplan and scan settings of the     the design (it is copied, not judged),
                   flow, the routing limits               legality and overlaps of the
                                                          registers, and every register the
                                                          plan does not place
flat timing        the top's and the tile's netlists,     the timing of the tile's own views,
                   both SPEFs (the tile's once for each   constraints other than the top's of
                   instance), the kit's and the SRAMs'    the mode, and parasitics of nets
                   Liberty views at the corner, the top's without a load
                   constraints of the mode
equivalence, tile  the tile's RTL and the netlist written the top, which is still proved from
                   from its placement database            synthesis, the routed tile, the scan
                                                          path itself (``scan_en`` = 0), and the
                                                          tap cells
================== ====================================== ======================================

The scan shift simulation, not the equivalence check, shows that the chains
shift.

Results
-------

All three ran on copies of the last complete layouts (the tile of the tile
sign-off and the top of the grid fix). Flat timing ran in one session per
mode and corner on the final netlists and SPEFs, and passed all four.

=============================== ====================================== ==========================================
check                           before                                 after
=============================== ====================================== ==========================================
scripted sites, placed tile     PASS, 288 within one row of their      FAIL, 6 of 288 off their slots by 0.540 um
                                recorded sites                         in x
scripted sites, routed tile     PASS                                   FAIL, the same 6
flat timing, func at SS         setup +32.5 ps, hold +20.1 ps          setup +32.5 ps, hold +20.1 ps
flat timing, func at FF         setup +291.4 ps, hold +8.2 ps          setup +291.4 ps, hold +8.2 ps
flat timing, shift at SS        setup +2,318 ps, hold +31.4 ps         setup +966.8 ps, hold +20.1 ps
flat timing, shift at FF        setup +2,641 ps, hold +9.6 ps          setup +1,999.6 ps, hold +8.2 ps
flat timing, endpoints          not counted                            func 59,441 timed of 59,441 (29,641 held
                                                                       constant), shift 88,370 of 88,370 (712)
flat timing, parasitics         up to 5% of drivers unannotated        every loaded net of 203,060 annotated,
                                                                       152 drivers without a load left out
flat timing, clock gates        not looked at                          64 gates, 9,344 registers behind them
                                                                       clocked and timed, in both modes
equivalence, tile in CI         synthesized netlist, EQUIVALENT, 9 s   placed and stitched netlist, EQUIVALENT,
                                                                       12 to 21 s
=============================== ====================================== ==========================================

The shift figures changed with the constraints, which now leave
``scan_en`` free and time its tree from its port budget, not with the check.
The 152 drivers without parasitics are unused carry outputs of full adders
and the unused read bits 51 to 63 of the deskew register files. Lines from
the reports::

    PASS shift endpoint count at SS: 88370 timed by the timer, 88370 in the netlists (712 more held constant)
    PASS shift clock gates at SS: 64 gates in 8 instances of xtc_tile, 9344 registers behind them clocked and timed
    PASS func hold at FF: worst slack 8.2 ps, total negative slack 0.0 ps
    FAIL scripted sites: 6 of 288 registers off their slots: hi_q[24]$_DFF_P_ at (24.678, 50.220), slot (25.218, ...

The six registers that miss their slots are bits 24 and 36 (lane 1, the
first slot of each polarization) of ``own_q``, ``lo_q`` and ``hi_q``. Each
of their rows holds a tap at x = 26.028 um, inside the slot's flop, so the
placement script moved each register 10 sites west. The fix belongs to the
slice plan, which must keep lane 1's first slot clear of the tap column.
Until then ``make tile_check`` fails in CI, and ``make signoff`` fails on
the routed tile.

The bad cases, all in ``make checks_bad``, failed as they must, each on the
items named and on no other:

========================= ================================================ ==================================
case                      fault                                            fails on
========================= ================================================ ==================================
tile layout               a short tile with ``lo_q[36]`` 10 sites west of  pins, scripted sites
                          its slot and one output pin on the south edge
flat timing, ``slow``     a 30 ps clock                                    setup
flat timing, ``missing``  the block's SPEF missing                         the missing input, at once
flat timing, ``names``    the top's SPEF given for the block's             parasitics (15 nets)
flat timing, ``partial``  one loaded net left out of the block's SPEF      parasitics (2 nets)
flat timing, ``output``   an output without a delay                        unconstrained endpoints, endpoint
                                                                           count
flat timing, ``view``     an SRAM view without a check on one input        unconstrained endpoints, endpoint
                                                                           count
flat timing, ``gates``    the clock gates' enables held low                clock gates, unconstrained
                                                                           endpoints, endpoint count
equivalence               a stitched netlist with the first flop's data    NOT-EQUIVALENT (exit 1), the flop
                          and scan inputs swapped                          named
========================= ================================================ ==================================

The flat timing cases run on two copies of a small block that holds a clock
gate with a register behind it and a small SRAM view. With the 30 ps clock
every item but setup passes, and at 300 ps all of them pass.

Once, outside CI, the same swap on ``coef_q[0]`` of the placed tile made
the checker answer NOT-EQUIVALENT (exit 1) in 36 s.

Time in CI
----------

``make equiv-tile`` takes 15 to 24 s (3 s to write the placed netlist, 12 to
21 s to prove it), against about 10 s for the synthesized netlist. The new bad
cases add about 17 s to ``make checks_bad`` (``flat_timing_bad`` 24 s in all,
``equiv_bad`` 2.4 s, ``tile_check_bad`` 0.7 s). A session of flat timing on
the final layouts takes 5 to 6.5 minutes, and runs only in ``make signoff``.

Not run
-------

``make ci`` and ``make signoff`` were not run as a whole, and the checks did
not run on the layouts being rebuilt. ``make checks_bad`` ran whole (36 s).
Flat timing on the placed levels (``make flat_timing_placed``) was not run
with the new items, and its estimated parasitics may leave nets out. The
top is still proved from its synthesized netlist.
