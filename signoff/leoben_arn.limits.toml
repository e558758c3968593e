# Leoben-ARN top: statistic, link and fabric logic around four slices
kind = "block"
kit = "asap7"
cells = 108000                 # ceiling: twice the top's own 54,000 cells, the estimate of 15,000 corrected
                               # from the first synthesis (53,416 cells, the reply table and the two sums most of it)

[timing]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.0                # AXI4-Lite, core clock divided by two
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 1.0                # core clock, 1.0 GHz at SS 0.63 V 100 C
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "lnk_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "st_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "fab_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[limits]
ir_drop_pct = 1.6              # the top's share of the 2% per rail; each slice holds 0.4%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 4.0            # the egress memories; each slice brings the power of its own run

[[goal]]
figure = "bench_row_interval_cycles"   # sustained row-shard interval of the workload run
max = 128

[[goal]]
figure = "bench_stat_latency_cycles"   # last ingress element to the rank's statistic at st_out
max = 24

[[goal]]
figure = "bench_norm_latency_cycles"   # last peer statistic in to the first normalized element at lnk_out
max = 32
