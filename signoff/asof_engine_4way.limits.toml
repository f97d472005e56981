# Top level of the four-way derivative: the specification's limits. Lanes and distributor are hardened blocks.
kind = "block"
kit = "asap7"
cells = 20000                      # twice the top's own 10,000-cell estimate

[limits]
ir_drop_pct = 1.0                  # the top's share of 3% per rail; each partition has 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111                  # 900 MHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 5.0                    # register ring, asynchronous to clk
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.030]

# Port budgets: the time outside the block, from the mean clock arrival at the registers
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 20

[[timing.port]]
name = ["probe*", "insert*"]       # west edge; the ready outputs cross the same channel
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]                       # east result outputs and the rest
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Throughput and latency, from the testbench's workload run
[[goal]]
figure = "bench_ops_per_kcycle"    # accepted probes and inserts per 1,000 cycles, lane-balanced; 8,000 at peak
min = 7920

[[goal]]
figure = "bench_latency_cycles"    # acceptance to result valid, the same for every result
max = 13
