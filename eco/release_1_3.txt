# Release 1.3 on release 1.2's routed layout: ERRORS[5] and ERRORS[6] for a
# dropped dump of chain 0 and chain 1, and ID[15:8] = 2. Groups 32 and 24 lie
# on the read-data route from the register mux to the bridge, groups 49 and 48
# east of the register bank (record e2_release_1_3).

# RESETS OF THE FOUR FLIP-FLOPS
# Every leaf of the core reset tree drives eight pins, the fanout limit, so the
# group's buffer takes the place of one register on the leaf and drives that
# register and the group's flip-flop.
net eco_reset_32
connect spare_32_buf_0 A _1645__tree_0_217_net
connect spare_32_buf_0 X eco_reset_32
rewire u_le.ho_delta_q[11]$_DFF_PP0_ RESET_B eco_reset_32
connect spare_32_flop_0 RESET_B eco_reset_32

net eco_reset_24
connect spare_24_buf_0 A _1645__tree_0_106_net
connect spare_24_buf_0 X eco_reset_24
rewire u_le.u_rf.gen_slice[0].gen_entry[2].data_q[7]$_DFF_PP0_ RESET_B eco_reset_24
connect spare_24_flop_0 RESET_B eco_reset_24

net eco_reset_49
connect spare_49_buf_0 A _1645__tree_0_585_net
connect spare_49_buf_0 X eco_reset_49
rewire u_ctrl.u_registers.u_issue_first_stamp.value[17]$_DFF_PP0_ RESET_B eco_reset_49
connect spare_49_flop_0 RESET_B eco_reset_49

net eco_reset_48
connect spare_48_buf_0 A _1645__tree_0_574_net
connect spare_48_buf_0 X eco_reset_48
rewire u_ctrl.u_registers.progress_pass[5]$_DFFE_PP0P_ RESET_B eco_reset_48
connect spare_48_flop_0 RESET_B eco_reset_48

# PER-CHAIN DROP REGISTERS
# The sequencer's dump_dropped register takes the OR of both chains' drop
# terms. _0439_ is chain 0's term inverted. Chain 1's term is its valid dump
# (_0438_ low) while the engine cannot take it (_0423_ low).
net eco_drop0
net eco_drop0_q
connect spare_32_inv_0 A u_le.u_seq._0439_
connect spare_32_inv_0 Y eco_drop0
connect spare_32_flop_0 D eco_drop0
connect spare_32_flop_0 Q eco_drop0_q

net eco_drop1
net eco_drop1_q
connect spare_24_nor2_0 A u_le.u_seq._0438_
connect spare_24_nor2_0 B u_le.u_seq._0423_
connect spare_24_nor2_0 Y eco_drop1
connect spare_24_flop_0 D eco_drop1
connect spare_24_flop_0 Q eco_drop1_q

# FLAG FLIP-FLOPS WITH SET AND CLEAR TERMS
# As ERRORS[4:0]: next = drop | (flag & ~(write of ERRORS & data bit)), so a
# drop wins over a clear in the same cycle. _0184_ is the write strobe of
# ERRORS, net2114 and net2122 are copies of bus write-data bits 5 and 6.
net eco_keep5
net eco_error5_next
net eco_error5
connect spare_49_nand2_0 A u_ctrl.u_registers._0184_
connect spare_49_nand2_0 B net2114
connect spare_49_nand2_0 Y eco_keep5
connect spare_49_ao21_0 A1 eco_error5
connect spare_49_ao21_0 A2 eco_keep5
connect spare_49_ao21_0 B1 eco_drop0_q
connect spare_49_ao21_0 X eco_error5_next
connect spare_49_flop_0 D eco_error5_next
connect spare_49_flop_0 Q eco_error5

net eco_keep6
net eco_error6_next
net eco_error6
connect spare_48_nand2_0 A u_ctrl.u_registers._0184_
connect spare_48_nand2_0 B net2122
connect spare_48_nand2_0 Y eco_keep6
connect spare_48_ao21_0 A1 eco_error6
connect spare_48_ao21_0 A2 eco_keep6
connect spare_48_ao21_0 B1 eco_drop1_q
connect spare_48_ao21_0 X eco_error6_next
connect spare_48_flop_0 D eco_error6_next
connect spare_48_flop_0 Q eco_error6

# READ SELECTS
# A register read in its execute state (_0556_, net8328) at index 3 (_0595_)
# or index 0 (_0290_). The multiplexers' A0 inputs stay on their tie-low.
net eco_read_errors
net eco_read_id
connect spare_32_mux2_0 A1 u_ctrl._0556_
connect spare_32_mux2_0 S u_ctrl._0595_
connect spare_32_mux2_0 X eco_read_errors
connect spare_24_mux2_0 A1 net8328
connect spare_24_mux2_0 S u_ctrl.u_bridge._0290_
connect spare_24_mux2_0 X eco_read_id

# READ-DATA PATH OF ERRORS[6:5]
# The old read data of bits 5 and 6 is zero at ERRORS, so the flags are ORed
# in ahead of the bridge's read-data registers.
net eco_read_data5
net eco_read_data6
connect spare_32_ao21_0 A1 eco_read_errors
connect spare_32_ao21_0 A2 eco_error5
connect spare_32_ao21_0 B1 net5537
connect spare_32_ao21_0 X eco_read_data5
rewire u_ctrl.u_bridge.read_data[5]$_DFF_PP0_ D eco_read_data5

connect spare_24_ao21_0 A1 eco_read_errors
connect spare_24_ao21_0 A2 eco_error6
connect spare_24_ao21_0 B1 u_ctrl.u_bridge._0379_
connect spare_24_ao21_0 X eco_read_data6
rewire u_ctrl.u_bridge.read_data[6]$_DFF_PP0_ D eco_read_data6

# ID BITS
# Version 1 reads bit 8 high and bit 9 low at ID, so inverting both there gives
# version 2.
net eco_read_data8
net eco_read_data9
connect spare_32_xor2_0 A net5538
connect spare_32_xor2_0 B eco_read_id
connect spare_32_xor2_0 X eco_read_data8
rewire u_ctrl.u_bridge.read_data[8]$_DFF_PP0_ D eco_read_data8

connect spare_24_xor2_0 A net5539
connect spare_24_xor2_0 B eco_read_id
connect spare_24_xor2_0 X eco_read_data9
rewire u_ctrl.u_bridge.read_data[9]$_DFF_PP0_ D eco_read_data9
