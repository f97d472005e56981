# Lane partition, 1 GHz grade: settings that differ from the 900 MHz grade

# routing
# Setup came out some 20 ps better after detailed routing and its repair
# than at global route in the 1 GHz grade's first layout (probe lookup
# paths), so detailed routing starts from a miss of up to 30 ps
set route_slack_allowance 30

# spare cells: the reach at 1 GHz (specification, Spare cells)
set spare_reach 37.2
