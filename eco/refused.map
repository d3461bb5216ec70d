# STATUS.REFUSED on the spare group west, one pin a line: instance, pin,
# net. Nets named refused_* are new; every other net is release 2.0's.
#
# refused_q: QN is the flag inverted, and the flop sits in chain 64 between
# response_rdata_q[4] and assembly_q[5]
spare_west_sdfhx1_0  D   refused_next
spare_west_sdfhx1_0  SE  net6492
spare_west_sdfhx1_0  SI  _00039_
spare_west_sdfhx1_0  QN  refused_n
u_control.u_coef_store.assembly_q\[5\]$_DFFE_PP_  SI  refused_n

# set term: register_done & command_write & (store_busy | !command_known)
# from the three inputs of the term that sets response_error_q
spare_west_nand2x1_1  A  _06633_
spare_west_nand2x1_1  B  _09714_
spare_west_nand2x1_1  Y  refused_command_n
spare_west_nor2x1_1   A  net5442
spare_west_nor2x1_1   B  refused_command_n
spare_west_nor2x1_1   Y  refused_set

# clear term: register_write & request_status & request_wdata[4]
spare_west_nand2x1_2  A  _09742_
spare_west_nand2x1_2  B  net990
spare_west_nand2x1_2  Y  refused_clear_n
spare_west_invx2_2    A  refused_clear_n
spare_west_invx2_2    Y  refused_clear

# next state: !core_reset & (set | (refused_q & !clear))
spare_west_nor2x1_2   A  refused_n
spare_west_nor2x1_2   B  refused_clear
spare_west_nor2x1_2   Y  refused_keep
spare_west_nor2x1_3   A  refused_set
spare_west_nor2x1_3   B  refused_keep
spare_west_nor2x1_3   Y  refused_hold_n
spare_west_nor2x1_4   A  net5547
spare_west_nor2x1_4   B  refused_hold_n
spare_west_nor2x1_4   Y  refused_next

# read term: bit 4 of the read data gains register_done & request_status &
# refused_q after the register selection
spare_west_nor2x1_0   A  net259
spare_west_nor2x1_0   B  refused_n
spare_west_nor2x1_0   Y  refused_status
spare_west_and2x2_0   A  net5475
spare_west_and2x2_0   B  refused_status
spare_west_and2x2_0   Y  refused_read
spare_west_or2x2_0    A  _06299_
spare_west_or2x2_0    B  refused_read
spare_west_or2x2_0    Y  refused_rdata4
u_control.u_register_core.response_rdata_q\[4\]$_DFFE_PP_  D  refused_rdata4
