# Bequia-SALU bank partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 116000                     # twice the bank's own estimate of 58,000

[limits]
ir_drop_pct = 0.75                 # the bank's share of 3% per rail; the top holds 2.25%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 2.5  # estimate

[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

# outline at RTL freeze: 62% utilization of the core less the monitor area
[[goal]]
figure = "die_area_um2"
max = 16703.3                      # 148 x 112.86 um
