# Distributor partition, 1 GHz grade: settings that differ from the 900 MHz grade

# floorplan
# The 900 MHz grade's outline
set kept_die_width 19.548

# spare cells: the reach at 1 GHz (specification, Spare cells)
set spare_reach 44.1
