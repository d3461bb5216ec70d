Closure sign-off of both levels
===============================

Both levels were rebuilt with the closure's changes (``scan_en`` timed in
shift and repaired in the layout, the slice plan clear of the tap column, the
top's M2 rails, clock trunk, stage channels 1 and 6, scan hop buffers, input
repeaters and a 10 ps ECO hold margin) and taken through the whole sign-off
with ``--record``, one level at a time at ``-j 8``. The layouts come from
commit "Pass-through: a repeater in the west column at each input pin", built
at eight threads. A second build of the tile from the same commit gave a
byte-identical DEF.

Runs
----

========= ===================================== =============================================
run       result                                note
========= ===================================== =============================================
S-T1      stopped                               tile record run, stopped when the stricter
                                                scripted-register check found six registers
                                                off their slots; the slice plan was fixed
S-T2      SIGNOFF PASS, 27 checks, recorded     the tile as it stands
S-A1      stopped                               top record run on the layout before the
                                                input repeaters, stopped when the read-back
                                                of the top's views failed on ``tx_in`` hold
S-A2      FAIL on one item, recorded            the top as it stands; every check passed,
                                                DRC included, and the only failure was the
                                                pending row of V1.S.3, which no longer
                                                matched anything and was removed
========= ===================================== =============================================

::

    SIGNOFF PASS xtc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    FAIL  drc          3 of 4 items passed, 2063 s
            fail pending/*: nothing fails under the pending row adair_xtc:drc:*: remove the row
            note: the deck ran on 167 of the die's 833 windows; --seed draws others

Worst paths
-----------

========= ======================= ======== ============================================================
level     check                   slack    path
========= ======================= ======== ============================================================
tile      setup, func SS          +50.7    ``hi_q[44]`` to ``lanes[1].u_lane.product_q[7][1][10]``
tile      hold, func SS           +30.4    ``u_lms.accumulator_q[6][0][0]`` to ``u_lms.delta_8_q[6][0][0]/SI``
tile      setup, func FF          +262.6   ``scan_in[3]`` to ``u_lms.hold_q[0][2]/SI``
tile      hold, func FF           +10.2    ``out_data_q[21]`` to ``out_data_q[22]/SI``
tile      setup, shift SS         +2,474.6 ``scan_en`` to ``coef_q[20]/SE``
tile      hold, shift FF          +10.2    ``out_data_q[21]`` to ``out_data_q[22]/SI``
top       setup, func SS          +58.2    ``rst_n`` to ``u_control.u_register_core.core_flag_q``
top       hold, func SS           +38.7    ``u_deskew.gen_fifo[0].u_fifo.from_ram_q`` to
                                           ``gen_column[0].u_feeder.data_q[33]/SI``
top       setup, func FF          +273.2   ``rst_n`` to ``u_control.u_register_core.core_flag_q``
top       hold, func FF           +8.8     ``sym_in_sof[0]`` to ``gen_column[0].u_input_reg.sof_q``
top       setup, shift SS         +2,287.3 ``s_axi_arvalid`` to ``u_control.u_axi_port.rdata_q[29]``
top       hold, shift FF          +8.8     ``sym_in_sof[0]`` to ``gen_column[0].u_input_reg.sof_q``
========= ======================= ======== ============================================================

Slacks are in ps, sign-off's with its own extraction and the 5% derates.

Pass-through segments
---------------------

From sign-off's timing of the top, written into the hand-off's site table
(``make top_views`` after the sign-off run):

============================== ============ ==========
segment                        setup, SS    hold, FF
============================== ============ ==========
west pin to stage 1 (ch. 1)    +172.9 ps    +12.7 ps
stage 1 to stage 2 (ch. 6)     +295.5 ps    +128.8 ps
stage 2 to east pin            +160.8 ps    +69.0 ps
============================== ============ ==========

Other figures
-------------

======================== ==================== ====================
figure                   tile                 top
======================== ==================== ====================
synthesized cells        17,646               9,412
die area                 5,168 um2            81,478 um2
cell area                2,938.6 um2          3,075.3 um2
IR drop, VDD / VSS       0.18% / 0.19%        2.17% / 2.39%
power (workload, TT)     6.75 mW              156.2 mW
clock slew at TT         35.2 ps              35.5 ps
port register skew, SS   3.0 ps               7.1 ps (clk)
DRC beyond stock blocks  0 (36 of 60 windows)  0 (167 of 833 windows)
mutants, all / control   30 of 30, 20 of 20   29 of 30, 20 of 20
coverage, lines / bran.  100% / 100%          100% / 100%
======================== ==================== ====================

The top's surviving mutant holds a deskew SRAM's write enable at 1 in
``we & ~scan_en``; it rewrites only the FIFO's free entry, which no port can
show. One more was set aside by rule, without proof, as changing only a RAM's
idle pins. Without its own bench, whose runs count at a normal sign-off but
not at a release, the tile catches 28 of 30: the two survivors hold
``coef_in_read_q`` and ``read_valid_q`` at 1, which only the tile bench's
``readback`` run reaches directly.

Not run
-------

The top's deck ran on the fifth of its windows that sign-off samples; the
whole die was not checked, and the record of the top closure gives the
reason that V1.S.3 cannot recur at the rails.
