# The change: ID bit 0 cleared and bit 1 set in the read data register's next
# value, from the ID select _17014_ (AND4 _32070_, which also loads ID bits
# 14, 22 and 30). Spares of group 19, the nearest to the AHB-Lite slave.

# instance, pin, net it moves to
set connections {
  spare_g19_inv0 A _17014_
  spare_g19_inv0 Y eco_id_select_n
  spare_g19_and24 A _16977_
  spare_g19_and24 B eco_id_select_n
  spare_g19_and24 Y eco_read_bit0_term
  _32036_ B eco_read_bit0_term
  spare_g19_or25 A _16991_
  spare_g19_or25 B _17014_
  spare_g19_or25 Y eco_read_bit1
  {u_ahb_slave.ahb_hrdata[1]$_SDFF_PP0_} D eco_read_bit1
}

# Nets whose pins changed, routed anew
set rerouted_nets {_16977_ _16991_ spare_g19_low}
set new_nets {eco_id_select_n eco_read_bit0_term eco_read_bit1}

# The ID select keeps its wiring and gains a branch from its driver
set tapped_nets {_17014_ _32070_/Y}
set tap_branch_pins {spare_g19_inv0/A spare_g19_or25/B}

set eco_layers M2-M4
