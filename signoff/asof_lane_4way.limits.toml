# Lane partition of the four-way derivative: the specification's limits. Placed four times in asof_engine.
kind = "block"
kit = "asap7"
cells = 52000                      # twice the four-way lane's 26,000-cell estimate

[limits]
ir_drop_pct = 2.0                  # the partition's share of 3% per rail; the top has 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 1.5
macro_mw.fakeregfile_32x46 = 0.6

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111                  # 900 MHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.030]
