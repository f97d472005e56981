# Engine top, 1 GHz grade: settings that differ from the 900 MHz grade

# repairs
# The assertion bounds are one cycle of each clock at this grade
set reset_bounds {rst_n 1000 ring_rst_n 5000}

# spare cells: the reach at 1 GHz (specification, Spare cells)
set spare_reach 37.2
