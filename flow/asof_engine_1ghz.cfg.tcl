# Engine top, 1 GHz grade: settings that differ from the 900 MHz grade

# clock tree
# The core reset asserts through its synchronizer's clear, so any delay cell
# ahead of the clear adds to the one-cycle assertion bound. After the tree,
# the estimates put the synchronizer's flops 29 ps behind the registers'
# mean at FF, where extraction put them 10 ps ahead, and their removal
# repair added 233 ps at SS to the bound in the 900 MHz grade. Their hold is
# repaired after detailed routing only.
set routed_hold_pins {u_core_reset_sync.*/RESETN}
