# Engine top

set partition_levels {asof_lane asof_dist}
set top_routing_layer M7

# floorplan
# From west to east: the distributor column, the four lanes stacked from the
# north, and the column for the result crossbar and counters. The ring
# controller, clocks and scan sit in the strip along the north edge.
#
# Outline, 3:2 with the long side north-south. At their starting utilizations
# a lane takes A_lane = 3,420 / 0.54 + 3,677 (macros) = 10,010 um2 of core and
# the distributor A_dist = 2,610 / 0.52 = 5,020 um2. With lane height h, the
# stack and the distributor are S = 4h + 3 x 3.24 tall, and
#   W = 1.08 + (A_dist / (S - 1.08) + 1.08) + (A_lane / (h - 1.08) + 1.08) + 2 x 6.48 + 10.8
#   H = 1.08 + S + 6.48 + 16.2
# H = 1.5 W gives h = 66.2 um. The lane pitch must be a multiple of 8.64 um
# (see the distributor), so h = 69.12 - 3.24 = 65.88 um: lanes 155.6 x 65.88 um,
# the distributor 19.5 x 273.24 um, W = 200.0 um. The north strip then grows
# from 16.2 um to the 19.2 um that keeps H = 1.5 W = 300.0 um.
set lanes 4
set lane_height 65.88
set lane_channel 3.24
set partition_channel 6.48
# The west ports' buffers stand in a column of rows between the core's edge
# and the distributor, which moves east by its width. It is taken from the
# east column, so that the outline stays as derived.
set west_column 1.404
set east_column [expr {10.8 - $west_column}]
set north_strip 16.2
set outline_ratio 1.5
set core_margin 0.54
set macro_columns {}
# The stack starts on a grid that keeps the partitions' pins on the top's
# tracks: 0.048 um across (M5), 0.192 um up (M4 and M6 together), so 0.576 um
# from the die's corner rather than at the core's 0.54 um
set block_origin_grid {0.048 0.192}
# Halos of half the channel and more leave the channels without rows, so the
# top's cells go to the east column and the north strip
set macro_halo {3.3 3.3}

# Pins. West: the probe and insert ports face the distributor's own pins,
# in its order (interleaved bit by bit, probes on the northern half). East:
# the result ports, port 0 at the north. North: ring, clocks, resets and scan.
set stack_height [expr {$lanes * $lane_height + ($lanes - 1) * $lane_channel}]
set stack_middle [expr {$core_margin + $stack_height / 2}]
set stack_top [expr {$core_margin + $stack_height}]
set pin_sequences [list \
  [list left $stack_middle $stack_top {probe0_ probe1_ probe2_ probe3_} {ts key tag valid ready} um] \
  [list left $core_margin $stack_middle {insert0_ insert1_ insert2_ insert3_} {ready valid row key ts} um]]
set pin_regions {}
foreach port {0 1 2 3} {
  set lane_high [expr {$core_margin + $stack_height - $port * ($lane_height + $lane_channel)}]
  lappend pin_regions [list right [expr {$lane_high - $lane_height}] $lane_high [list result${port}_*] um]
}
# clk sits where its wires to the distributor's clock pin and to the lanes'
# balance (see partition clocks), rst_n and test_mode over the west channel
# that the reset runs down
lappend pin_regions {top 0.0 1.0 {ring_* ring_clk ring_rst_n scan_*}}
lappend pin_regions {top 85.0 95.0 {clk} um}
lappend pin_regions {top 22.0 27.5 {rst_n test_mode} um}
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
# Each west port takes the track and layer of the distributor pin it faces,
# so that its wire runs straight through its buffer in the west column.
# Nets between partition pins cross the channels unbuffered.
set pins_face_blocks 1
set direct_block_nets 1

# power grid
# Rails and M5/M6 straps where the top has cells, M7 straps over the whole die
# crossing the partitions' M6 supply pins. The drop analysis draws each
# partition's current at the middle of every one of its M6 pins, and an M6
# run of 5 um from there to the nearest M7 strap cost 8.6% of the supply.
# So the M7 pairs, VSS then VDD at the least spacing, are centred on the
# lanes' middle (x 105.783 um, the offset being the VSS strap's centre line
# from the core's edge), and one more pair on the distributor's (x 11.742
# um).
set pdn_pin_layer M7
set pdn_straps {
  {M5 0.12  0.072 5.4   0.300}
  {M6 0.288 0.096 5.4   0.513}
  {M7 0.544 0.072 10.8  7.735}
  {M7 0.544 0.072 200.0 10.894}
}
set pdn_connects {
  {{M1 M2} {}}
  {{M2 M5} {}}
  {{M5 M6} {}}
  {{M6 M7} {0.08 0.08}}
}
set pdn_macro_grids {
  {partitions {asof_lane asof_dist} {M6 M7} {0.08 0.08}}
}
# The west column's rows stop this halo short of the distributor, where the
# ports' wires reach its M6 pins past the ends of the M6 straps
set pdn_macro_halo {0.54 0.54 0.54 0.54}

# placement
set place_density 0.55
# The core reset's assertion runs from rst_n through its synchronizer's
# output gate and down the west channel to the distributor, then on to the
# ready outputs, within one core cycle. The cells that drive the
# distributor's reset pin go to the north end of the channel, under rst_n.
set placed_cones {u_dist/rst_n {24.5 279.0}}
# The lanes' reset pins sit on the east column, some 390 um of wire from the
# synchronizer, and shared the synchronizer's net with the top's own
# registers, whose loads slowed it. They take a spine of their own from the
# synchronizer's corner, on the layers above the partitions.
set reset_spine {u_lane0/rst_n u_lane1/rst_n u_lane2/rst_n u_lane3/rst_n}
set reset_spine_source {24.5 279.0}
set reset_spine_buffer BUFx16f_ASAP7_75t_SL
set reset_spine_layers M6-M7
set setup_margin 0

# spare cells: grid reach (um), regions, group kinds and counts, anchored
# groups, tie cell and the inputs that one tie takes. The top's own logic
# lies in the east column and the north strip, and its group is smaller, so
# that the spares stay within a hundredth of its cells (specification,
# Spare cells). The west column holds only the ports' buffers.
set spare_reach 40.8
set spare_regions {
  {183.57 0.58 199.42 273.82}
  {0.54 273.82 199.42 299.43}
}
set spare_group {
  INVx2_ASAP7_75t_R 1  NAND2x1p5_ASAP7_75t_R 1  AO22x2_ASAP7_75t_R 1  SDFHx1_ASAP7_75t_R 1
}
set spare_anchored_groups {}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_tie_pins 14
set spare_flop_clock clk

# scan: chain, clock, partition pin that the chain continues from.
# The top's own clk flops follow lanes 1 to 3, chain 8 holds the ring_clk flops.
set scan_chains {
  {2 clk u_lane1/scan_out[0]}
  {3 clk u_lane1/scan_out[1]}
  {4 clk u_lane2/scan_out[0]}
  {5 clk u_lane2/scan_out[1]}
  {6 clk u_lane3/scan_out[0]}
  {7 clk u_lane3/scan_out[1]}
  {8 ring_clk {}}
}
set scan_band_height 5.4
set sync_first_stage_pattern {*sync.first_stage*}

# clock tree: wire estimate layer, cells, skew bound (ps); repair margins
set clock_wire_layer M5
set clock_root_buffer BUFx12_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_max_skew 25
# Scan chains ordered again on the tree. A link costs its wire (um) and the
# weight (um/ps) for each ps beyond the tolerance (ps) by which the capture
# flop's late clock, less the common path's pessimism, follows the launch
# flop's early clock at the fast corner. About 38 ps of early clock-to-QN
# cover the hold time (6 to 9 ps), the uncertainty (8 ps) and the margin
# (10 ps) with some 12 ps to spare, and the tolerance leaves 3 ps of that
# for the placement estimate. A weight of 2.5 gives roughly 15 um of scan
# wire for each delay cell saved. Flops go in beside one of their nearest
# insert candidates and then move beside one of their nearest move
# candidates in a few passes.
set scan_clock_tolerance 9
set scan_clock_weight 2.5
set scan_insert_candidates 16
set scan_move_candidates 12
set scan_move_passes 2
# Hold margin on extracted wires, and the smaller one on estimates, which
# are met again after every step
set hold_margin 10
set early_hold_margin 5
# The repair on extracted wires keeps nothing in hand beyond the hold margin.
# Its padding of ends that met the margin narrowly put a second delay cell
# ahead of the core reset synchronizer's clear, on the reset bound's path
# (run 035). The margin alone keeps the top's sign-off hold within 0.5 ps
# of what it was with the padding.
set routed_hold_padding 0
# Hold repair alone may take the delay cells, which the platform bars with its *xp* cells
set hold_delay_cells {*/HB*xp67_ASAP7_75t_R}
# Share of the slew and load limits kept in hand (%) for the sign-off's own extraction
set slew_margin 10
# test_mode is freed too, so that the repairs see its nets. Sign-off holds
# both ports in each mode and never times their own paths, and into the
# lanes scan_en takes 370 ps of setup, which the functional clock can't
# give, so the repairs leave those paths out.
set free_test_ports {scan_en test_mode}
set time_free_test_ports 0
# Sign-off times the resets' removal in the shift mode only, so the repairs
# time it in the functional one too, each against its own clock: reset port
# and clock
set hold_reset_ports {rst_n clk ring_rst_n ring_clk}
# The repairs count each reset from the registers' mean arrival, for its
# removal. The assertion bounds, one cycle of each reset's clock from its
# edge, then get the port's late arrival added, so that the reset's paths to
# the ready outputs are not short by the tree's latency (about 300 ps at SS).
# The repairs also time the assertion through the synchronizers' clears,
# which they otherwise leave out and see only the bypass gate.
set reset_bounds {rst_n 1111 ring_rst_n 5000}
set timed_reset_clears {rst_n {u_core_reset_sync.*/QN} ring_rst_n {u_ring_reset_sync.*/QN}}
# The core reset asserts through its synchronizer's clear, so any delay cell
# ahead of the clear adds to the one-cycle assertion bound. After the tree,
# the estimates put the synchronizer's flops 29 ps behind the registers'
# mean at FF, where extraction put them 10 ps ahead, and their removal
# repair added 233 ps at SS to the bound in release 1.1. Their hold is
# repaired after detailed routing only. So is the hold of the distributor's
# data inputs from the west ports: with the spare cells in, the estimates
# after the tree found 1,094 such pins short by a few ps at the 1 GHz grade,
# and the 400 hold cells that went in left them 30 ps over the margin on
# extracted wires.
set routed_hold_pins {u_core_reset_sync.*/RESETN
  u_dist/insert*_ts* u_dist/insert*_key* u_dist/insert*_row* u_dist/probe*_ts* u_dist/probe*_key* u_dist/probe*_tag*}
# The core reset synchronizer's flops hang two buffers nearer the root, so
# that rst_n needs little delay for their removal. With three, the release
# reached the partitions 37 ps earlier at the fast corner, inside their
# minimum delays.
set register_clock_lead {{u_core_reset_sync.*} 2 BUFx4_ASAP7_75t_SL}

# Partition clocks
# The partitions' models carry about 255 ps of clock latency (slow corner).
# A tree balanced against that put the top's registers at 480 ps. The port
# budgets count from their mean arrival, and the reset's assertion, which
# runs from rst_n through the distributor to the ready outputs within one
# core cycle, then missed by 900 ps. So the partition clock pins stay off
# the tree. The distributor's pin hangs on a buffer beside the clock input
# buffer, and the lanes' pins on one buffer at the middle of the east
# column.
#
# Two limits then hold the tree in place, both at the fast corner. The
# west ports reach the distributor through one buffer each, with hold
# counted from the registers' mean arrival, and the distributor's views ask
# for about 130 ps of hold behind its clock pin. So the register tree is
# delayed until its mean arrival follows that pin by the leads below; the
# estimate here reads the pin some 20 ps later than extraction does, and
# the port buffers add a little, which is the margin. And the distributor's
# outputs reach the lanes unbuffered, which holds only while the lanes'
# pins lie within about 90 ps of the distributor's.
set block_clock_direct {u_dist/clk}
set block_clock_spine {u_lane0/clk u_lane1/clk u_lane2/clk u_lane3/clk}
set block_clock_spine_layers M6-M7
set block_clock_input_buffer BUFx16f_ASAP7_75t_SL
set block_clock_buffer BUFx16f_ASAP7_75t_SL
set block_clock_lead {clk u_dist/clk {SS 180 FF 140}}
set block_clock_delay_buffer BUFx4_ASAP7_75t_SL
set block_clock_delay_limit 16

# routing: global route capacity withheld by layer, and the miss at global
# route (ps) and the tracks over that capacity up to which detailed routing
# still starts
set route_adjustments {M3 0.15 M5 0.15}
# The global route reads the reset's assertion paths some 45 ps worse than
# extraction after detailed routing does
set route_slack_allowance 45
set route_overflow_allowance 10
