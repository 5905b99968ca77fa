# A buffer of spare group 30, among the loop engine's sequencer registers, in
# front of one of the five loads of the background program counter's bit 2.
# The function is unchanged. The spare-cell check must fail on it, because
# group 30 no longer counts as whole and registers of the loop engine lose
# their last whole group within reach.
net eco_bg_pc2
connect spare_30_buf_0 A u_le._01289_
connect spare_30_buf_0 X eco_bg_pc2
rewire u_le.u_seq._0478_ A eco_bg_pc2
