# Faults that the metal-only ECO stage must refuse, one a line
move u_ctrl.u_bridge._1634_ 1000 1000
connect u_ctrl.u_bridge._1634_ B1 u_ctrl._0284_
rewire spare_49_inv_0 A u_ctrl._0284_
connect spare_49_inv_0 A no_such_net
size spare_49_inv_0 sg13g2_inv_4
swing spare_49_inv_0
