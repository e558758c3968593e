# Leoben-ARN slice, the hardened partition placed four times
kind = "block"
kit = "asap7"
cells = 52000                  # ceiling: twice the specification's 26,000 cells per slice

[timing]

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

[limits]
ir_drop_pct = 0.4              # the slice's share of the 2% per rail; the top holds 1.6%

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeregfile_128x64 = 2.0

[[goal]]
figure = "die_area_um2"        # outline fixed at RTL freeze: 208.656 x 117.18 um for 54% utilization
max = 24451
