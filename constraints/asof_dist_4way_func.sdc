# Distributor of the four-way derivative, functional mode: the 900 MHz constraints with a larger share of the lane outputs
source [file join [file dirname [info script]] asof_dist_func.sdc]

# Lane outputs
# The column is 307.8 um tall, and the buses to the far lanes (probes to
# lane 3, inserts to lane 0) took up to 287 ps from the mean clock arrival to
# the pin in the first layout. So the distributor takes 300 ps of each path to
# a lane and the channel and tree offset 100 ps, and the lane keeps its 681 ps
# and its 400 ps input delay: 300 + 100 + 681 = 1081.
set_output_delay {*}$outside -max 781 $lane_outputs
