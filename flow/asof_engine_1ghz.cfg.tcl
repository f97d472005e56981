# Engine top, 1 GHz grade: settings that differ from the 900 MHz grade

# clock tree
# The core reset asserts through its synchronizer's clear, so any delay cell
# ahead of the clear adds to the one-cycle assertion bound. After the tree,
# the estimates put the synchronizer's flops 29 ps behind the registers'
# mean at FF, where extraction put them 10 ps ahead, and their removal
# repair added 233 ps at SS to the bound in the 900 MHz grade. Their hold is
# repaired after detailed routing only.
set routed_hold_pins {u_core_reset_sync.*/RESETN
  u_dist/insert*_ts* u_dist/insert*_key* u_dist/insert*_row* u_dist/probe*_ts* u_dist/probe*_key* u_dist/probe*_tag*}

# Constraints of the repairs
# The repairs count each reset from the registers' mean arrival, for its
# removal. The assertion bounds, which count from the clock's edge, then get
# the port's late arrival added, so that at 1 GHz the reset's paths to the
# ready outputs are not short by the tree's 315 ps. The repairs also time
# the assertion through the synchronizers' clears, which they otherwise
# leave out and see only the bypass gate.
set reset_bounds {rst_n 1000 ring_rst_n 5000}
set timed_reset_clears {rst_n {u_core_reset_sync.*/QN} ring_rst_n {u_ring_reset_sync.*/QN}}

# The core reset synchronizer's flops hang two buffers nearer the root, so
# that rst_n needs little delay for their removal. With three, the release
# reached the partitions 37 ps earlier at the fast corner, inside their
# minimum delays.
set register_clock_lead {{u_core_reset_sync.*} 2 BUFx4_ASAP7_75t_SL}

# spare cells: the reach at 1 GHz (specification, Spare cells)
set spare_reach 44.1
