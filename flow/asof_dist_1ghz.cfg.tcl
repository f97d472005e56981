# Distributor partition, 1 GHz grade: settings that differ from the 900 MHz grade

# routing
# The repairs at global route add some 500 buffers, and with 15% of M3 and
# M5 held back the incremental route overflowed by 158 tracks in the middle
# of the column. With 5% held back the repaired route had no overflow, and
# the detailed router finished without violations.
set route_adjustments {M3 0.05 M5 0.05}

# floorplan
# The 900 MHz grade's outline
set kept_die_width 19.548

# The last repair, on extracted wires before the finishing stage, aims 20 ps
# past the period. The finishing stage's extraction then read up to 19 ps
# less on the crossbar's outputs to lanes 2 and 3, and the hand-off
# constraints are checked against that extraction.
set routed_setup_margin 20

# spare cells: the reach at 1 GHz (specification, Spare cells)
set spare_reach 44.1
