# Distributor of the four-way derivative, functional mode: the 900 MHz constraints with the derivative's lane output and reset budgets
source [file join [file dirname [info script]] asof_dist_func.sdc]

# Lane outputs
# The column is 307.8 um tall, and the buses to the far lanes (probes to
# lane 3, inserts to lane 0) took up to 287 ps from the mean clock arrival to
# the pin in the first layout. In the four-way engine the lanes' mean clock
# arrival follows the distributor's by 63 to 71 ps at SS, so the channel uses
# none of its 150 ps share (run 038). The distributor takes 300 ps of each path
# to a lane and the channel 100 ps, and the lane keeps its 681 ps and its
# 400 ps input delay: 300 + 100 + 681 = 1081.
set_output_delay {*}$outside -max 781 $lane_outputs

# Reset from the top's synchronizer
# The four-way tops took 398.8 and 401.9 ps at SS from rst_n to this pin, a
# delay cell ahead of the synchronizer's clear included, and the release came
# 34.6 ps after the distributor's mean clock arrival at FF at the earliest
# (run 038). So the pin takes 410 ps at most, which leaves 121 ps to the ready
# outputs, and 20 ps at least, 10 ps inside that release.
set_input_delay {*}$outside -max 410 $reset_input
set_input_delay {*}$outside -min 20 $reset_input
