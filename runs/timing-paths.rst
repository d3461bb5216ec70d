Worst timing paths of the signed runs
=====================================

``make timing_paths LEVEL=NAME`` reads the out folder of the sign-off
configuration NAME (``build/signoff/NAME``) and times each mode and corner
that sign-off timed there, one timer session each. A session reads
sign-off's own netlist (``layout/final.v``) and SPEF of the corner
(``parasitics/SS.spef`` and so on), and the libraries, constraint files and
variables that sign-off's session script of that mode and corner names,
and the block masters from sign-off's layout export log. The clocks are
propagated and the analysis is on-chip variation, as at
sign-off. Each session writes the three worst setup and the three worst
hold paths over all path groups, one a endpoint, in full with the clock
expanded (``MODE_CORNER.setup.rpt`` and ``.hold.rpt`` in
``TIMING_PATHS_DIR``, by default ``build/timing_paths/NAME``), a list of
unannotated drivers, and one ``PATH`` line a path in ``summary.txt``. The
same target serves the ECO of release 1.1 with ``LEVEL=adair_xtc_eco1``.

The check
---------

A session passes when it finds three paths of each kind and its worst
setup and hold slack equal sign-off's own worst slacks of that session (the
``worst`` lines of ``sta.tsv``) to 0.1 ps, so the reports are known to be of
sign-off's timing and not of a near copy. It does not judge a slack against a limit, which
sign-off does, nor the completeness of the parasitics, whose report it
only writes, nor any path beyond the third. The bad case
(``make timing_paths_bad``) gives the small block of the flat timing cases a
sign-off hold slack 3 ps above the timer's, which must fail on hold alone,
and asks for more paths than the block has endpoints.

The constraints take the port budgets from the mean clock arrival of the
registers, and the procedure that computes it leaves the macros' clock pins
out only where it finds the layout database, which the timer alone lacks.
The first top sessions therefore failed, off by up to 0.5 ps::

    FAIL adair_xtc func at SS setup: worst slack 58.7 ps, sign-off 58.2 ps, third 70.8 ps
    FAIL adair_xtc func at FF hold: worst slack 8.6 ps, sign-off 8.8 ps, third 11.4 ps

The script now gives that procedure the block masters (the tile and the three
SRAMs) from sign-off's layout export log, and every session agrees.

Runs
----

All runs were made on 2026-12-21 with ``THREADS=2`` at ``-j 2``. The six
sessions of the tile took about 3 minutes and those of the top about 2.5.

=========================== ================================= ======================================== ========
sign-off run                out folder (configuration)        reports                                  result
=========================== ================================= ======================================== ========
S-T2, tile                  ``build/signoff/xtc_tile``        ``build/h_timing/timing_paths/xtc_tile`` 6 PASS
                            (``signoff/xtc_tile.toml``)
S-A2, top                   ``build/signoff/adair_xtc``       ``.../timing_paths/adair_xtc``           6 PASS
                            (``signoff/adair_xtc.toml``)
release 1.0, both levels    ``build/signoff/xtc_tile`` and    ``.../timing_paths/release_xtc_tile``,   12 PASS
                            ``adair_xtc`` of the release      ``.../release_adair_xtc``
                            checkout (``--release``)
S-A1, top, slack only       ``build/so/top_main3_q``          ``.../timing_paths/s_a1``                6 PASS
                            (``signoff/adair_xtc.toml``)
=========================== ================================= ======================================== ========

The release run built byte-identical layouts, and its 24 sessions gave the
same paths and slacks as those of S-T2 and S-A2, line for line. The tables
below therefore hold for both.

Tile
----

===== ====== ===== ======== ============================ =====================================
mode  corner check slack ps from                         to
===== ====== ===== ======== ============================ =====================================
func  SS     setup +50.7    hi_q[44]                     lanes[1].u_lane.product_q[7][1][10]/D
                   +52.9    u_lms.neighbor_5_q[6]        u_lms.partial_6_q[2][1][12]/D
                   +54.9    lo_q[39]                     lanes[1].u_lane.product_q[3][3][10]/D
func  TT     setup +184.8   u_lms.accumulator_q[1][1][3] scan_out[6]
                   +187.5   own_q[35]                    scan_out[7]
                   +192.1   u_lms.accumulator_q[1][1][6] scan_out[5]
func  FF     setup +222.4   u_lms.accumulator_q[1][1][3] scan_out[6]
                   +224.4   own_q[35]                    scan_out[7]
                   +225.8   own_q[3]                     scan_out[0]
func  SS     hold  +30.4    u_lms.accumulator_q[6][0][0] u_lms.delta_8_q[6][0][0]/SI
                   +30.7    out_data_q[21]               out_data_q[22]/SI
                   +31.3    out_data_q[18]               out_data_q[19]/SI
func  TT     hold  +18.0    out_data_q[21]               out_data_q[22]/SI
                   +18.3    out_data_q[18]               out_data_q[19]/SI
                   +18.8    out_data_q[39]               out_data_q[40]/SI
func  FF     hold  +10.2    out_data_q[21]               out_data_q[22]/SI
                   +10.5    out_data_q[18]               out_data_q[19]/SI
                   +10.9    out_data_q[39]               out_data_q[40]/SI
shift SS     setup +2,474.6 scan_en                      coef_q[20]/SE
                   +2,475.0 scan_en                      u_lms.hold_q[7][3]/SE
                   +2,475.2 scan_en                      lanes[0].u_lane.sum_q[1][1][8]/SE
shift TT     setup +2,563.3 scan_en                      lanes[0].u_lane.sum_q[1][1][8]/SE
                   +2,563.5 scan_en                      lanes[0].u_lane.sum_q[1][1][9]/SE
                   +2,563.7 scan_en                      lanes[0].u_lane.sum_q[1][1][10]/SE
shift FF     setup +2,610.0 scan_en                      u_lms.product_7_q[7][1][11]/SE
                   +2,610.4 scan_en                      u_lms.product_7_q[7][1][13]/SE
                   +2,610.4 scan_en                      u_lms.product_7_q[7][1][10]/SE
shift SS     hold  +30.4    u_lms.accumulator_q[6][0][0] u_lms.delta_8_q[6][0][0]/SI
                   +30.7    out_data_q[21]               out_data_q[22]/SI
                   +31.3    out_data_q[18]               out_data_q[19]/SI
shift TT     hold  +18.0    out_data_q[21]               out_data_q[22]/SI
                   +18.3    out_data_q[18]               out_data_q[19]/SI
                   +18.8    out_data_q[39]               out_data_q[40]/SI
shift FF     hold  +10.2    out_data_q[21]               out_data_q[22]/SI
                   +10.5    out_data_q[18]               out_data_q[19]/SI
                   +10.9    out_data_q[39]               out_data_q[40]/SI
===== ====== ===== ======== ============================ =====================================

Slacks are in ps. The startpoint is the launching register or input port,
with the synthesis suffix of register names left out. The fast corner's
worst setup path is a scan output port in functional mode, at +222.4 ps;
the worst paths table of the closure sign-off record gives +262.6 ps
through ``u_lms.hold_q[0][2]/SI`` for it, which no session of S-T2 or of
the release shows.

Top
---

===== ====== ===== ======== ========================================== ================================================
mode  corner check slack ps from                                       to
===== ====== ===== ======== ========================================== ================================================
func  SS     setup +58.2    rst_n                                      u_control.u_register_core.core_flag_q/D
                   +60.5    u_deskew.gen_fifo[6].u_fifo.out_pilot_q[1] u_deskew.gen_fifo[1].u_fifo.write_pointer_q[5]/D
                   +70.8    u_deskew.gen_fifo[6].u_fifo.out_pilot_q[1] u_deskew.gen_fifo[0].u_fifo.write_pointer_q[5]/D
func  TT     setup +198.5   rst_n                                      u_control.u_register_core.core_flag_q/D
                   +221.0   rst_n                                      u_control.u_axi_port.request_valid_q/D
                   +221.2   rst_n                                      u_control.u_axi_port.state_q[0]/D
func  FF     setup +273.2   rst_n                                      u_control.u_register_core.core_flag_q/D
                   +283.2   rst_n                                      u_control.u_axi_port.state_q[0]/D
                   +284.0   rst_n                                      u_control.u_axi_port.request_valid_q/D
func  SS     hold  +38.7    u_deskew.gen_fifo[0].u_fifo.from_ram_q     gen_column[0].u_feeder.data_q[33]/SI
                   +42.5    u_deskew.gen_fifo[1].u_fifo.from_ram_q     u_deskew.gen_fifo[1].u_fifo.read_pointer_q[2]/SI
                   +43.2    s_axi_wdata[8]                             u_control.u_axi_port.request_wdata_q[8]/D
func  TT     hold  +22.4    sym_in_sof[0]                              gen_column[0].u_input_reg.sof_q/D
                   +23.2    sym_in_pilot[2]                            gen_column[1].u_input_reg.pilot_q[0]/D
                   +24.2    u_deskew.gen_fifo[0].u_fifo.from_ram_q     gen_column[0].u_feeder.data_q[33]/SI
func  FF     hold  +8.7     sym_in_sof[0]                              gen_column[0].u_input_reg.sof_q/D
                   +10.0    sym_in_pilot[2]                            gen_column[1].u_input_reg.pilot_q[0]/D
                   +11.6    sym_in_pilot[3]                            gen_column[1].u_input_reg.pilot_q[1]/D
shift SS     setup +2,287.3 s_axi_arvalid                              u_control.u_axi_port.rdata_q[29]/D
                   +2,289.3 s_axi_arvalid                              u_control.u_axi_port.rdata_q[25]/D
                   +2,289.4 s_axi_arvalid                              u_control.u_axi_port.rdata_q[30]/D
shift TT     setup +2,508.3 s_axi_arvalid                              u_control.u_axi_port.rdata_q[29]/D
                   +2,509.7 s_axi_arvalid                              u_control.u_axi_port.rdata_q[25]/D
                   +2,509.7 s_axi_arvalid                              u_control.u_axi_port.rdata_q[30]/D
shift FF     setup +2,629.8 s_axi_arvalid                              u_control.u_axi_port.rdata_q[29]/D
                   +2,630.7 s_axi_arvalid                              u_control.u_axi_port.rdata_q[30]/D
                   +2,631.0 s_axi_arvalid                              u_control.u_axi_port.rdata_q[25]/D
shift SS     hold  +38.7    u_deskew.gen_fifo[0].u_fifo.from_ram_q     gen_column[0].u_feeder.data_q[33]/SI
                   +42.5    u_deskew.gen_fifo[1].u_fifo.from_ram_q     u_deskew.gen_fifo[1].u_fifo.read_pointer_q[2]/SI
                   +43.2    s_axi_wdata[8]                             u_control.u_axi_port.request_wdata_q[8]/D
shift TT     hold  +22.4    sym_in_sof[0]                              gen_column[0].u_input_reg.sof_q/D
                   +23.2    sym_in_pilot[2]                            gen_column[1].u_input_reg.pilot_q[0]/D
                   +24.2    u_deskew.gen_fifo[0].u_fifo.from_ram_q     gen_column[0].u_feeder.data_q[33]/SI
shift FF     hold  +8.7     sym_in_sof[0]                              gen_column[0].u_input_reg.sof_q/D
                   +10.0    sym_in_pilot[2]                            gen_column[1].u_input_reg.pilot_q[0]/D
                   +11.6    sym_in_pilot[3]                            gen_column[1].u_input_reg.pilot_q[1]/D
===== ====== ===== ======== ========================================== ================================================

The hold figure at FF is 8.750 ps in sign-off's list, which the run table
and the README give as +8.8 ps. The hold paths of shift are those of
func.

S-A1
----

The run table's figures of S-A1 (+50.7 ps setup, +9.4 ps hold) are those of
the sign-off run in ``build/so/top_main3_q``, which ran the grid,
electrical, slack and IR checks alone on the top before the input repeaters
(final DEF ``4a5a4e7e...`` by sign-off's input list, against ``fe583f57...``
of the release). Its summary line read::

    figures: period_ns=0.941 setup_slack_ns=0.050705 hold_slack_ns=0.00939

Its worst paths at SS (setup) and FF (hold):

==== ====== ===== ======== ==================================== ============================================
mode corner check slack ps from                                 to
==== ====== ===== ======== ==================================== ============================================
func SS     setup +50.7    u_control.u_axi_port.request_write_q u_control.u_register_core.response_again_q/D
                  +51.7    rst_n                                gen_column[7].u_input_reg.sof_q/D
                  +58.1    rst_n                                gen_column[7].u_input_reg.valid_q/D
func FF     hold  +9.4     tx_in_data[227]                      u_pass_through.stage1_q[227]/D
                  +9.6     tx_in_data[216]                      u_pass_through.stage1_q[216]/D
                  +9.8     tx_in_data[423]                      u_pass_through.stage1_q[423]/D
==== ====== ===== ======== ==================================== ============================================

Its hold paths are ``tx_in`` inputs, which no longer lead the list of
S-A2 after the input repeaters.

Not run
-------

The ECO's out folder ``build/signoff/adair_xtc_eco1`` did not exist yet, so
``make timing_paths LEVEL=adair_xtc_eco1`` was not run.
