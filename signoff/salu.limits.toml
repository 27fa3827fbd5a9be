# Bequia-SALU top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 60000                      # twice the top's own estimate of 30,000

[limits]
ir_drop_pct = 2.25                 # the top's share of 3% per rail; the bank holds 0.75%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_64x256 = 4.0     # estimate

# clocks: the control clock is the core clock divided by two
[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 1.4814
uncertainty_ns = [0.008, 0.022]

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

# request link, west edge
[[timing.port]]
name = ["req_*"]
modes = ["func"]
input_ns = [0.0, 0.300]

# result link, east edge
[[timing.port]]
name = ["res_*"]
modes = ["func"]
output_ns = [0.0, 0.330]

# control port, north edge
[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.740]
output_ns = [0.0, 0.740]

# throughput and latency, from the testbench's FIGURE lines
[[goal]]
figure = "bench_txn_per_kcycle"
min = 1000

[[goal]]
figure = "bench_read_latency_cycles"
max = 8

[[goal]]
figure = "bench_write_latency_cycles"
max = 16

# outline at RTL freeze: square, around four banks at 62% utilization
[[goal]]
figure = "die_area_um2"
max = 99856                        # 316 x 316 um
