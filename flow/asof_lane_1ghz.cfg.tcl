# Lane partition, 1 GHz grade: settings that differ from the 900 MHz grade

# routing
# Setup came out some 20 ps better after detailed routing and its repair
# than at global route in the 1 GHz grade's first layout (probe lookup
# paths), so detailed routing starts from a miss of up to 30 ps
set route_slack_allowance 30

# spare cells: the reach at 1 GHz (specification, Spare cells)
set spare_reach 37.2

# metal-only ECO
# No extra spacing for the changed nets. With it they run on M2 and M3, and
# the read-back and compare path misses flat setup inside the lanes by 6.8 ps,
# while without it the top keeps +7.8 ps of hold (runs 031, 032).
set eco_clock_spacing 0
