# Distributor partition, 1 GHz grade: settings that differ from the 900 MHz grade

# spare cells: the reach at 1 GHz (specification, Spare cells)
set spare_reach 37.2

# routing
# Without the 20 ps aim past the period at the last repair, the outputs to
# the lanes reach global route up to 21 ps short; the 900 MHz distributor's
# came out 32 ps better at sign-off than at global route (-9.7 to +22.5 ps),
# so detailed routing starts from a miss of up to 30 ps, as in the lane
set route_slack_allowance 30
