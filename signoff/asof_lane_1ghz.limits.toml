# Lane partition, 1 GHz grade: the specification's limits. Placed four times in asof_engine_1ghz.
kind = "block"
kit = "asap7"
cells = 40000                      # twice the 20,000-cell estimate

[limits]
ir_drop_pct = 2.0                  # the partition's share of 3% per rail; the top has 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# The specification's assumed 1.5 and 0.6 mW a macro at 900 MHz, scaled with the clock
[power]
macro_mw.fakeregfile_128x64 = 1.667
macro_mw.fakeregfile_32x46 = 0.667

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0                    # 1 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.030]

# Outline of the 900 MHz grade, kept: 155.57 x 65.88 um
[[goal]]
figure = "die_area_um2"
max = 10250
