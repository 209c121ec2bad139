# Burlap-PIMC top level after ECO 3: the specification's targets, as for the top level
kind = "block"
kit = "asap7"
cells = 24000                       # twice the top's own estimate of 12,000

[limits]
ir_drop_pct = 1.5                   # the top's share of 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram7_256x32 = 1.5

# functional clocks; setup uncertainty is 3% of the core period at every crossing
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.010, 0.0267]

[[timing.clock]]
name = "clk_div2"
modes = ["func"]
period_ns = 1.7778
uncertainty_ns = [0.010, 0.0267]

[[timing.clock]]
name = "clk_div4"
modes = ["func"]
period_ns = 3.5556
uncertainty_ns = [0.010, 0.0267]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.120]

# scan shift
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# west: transmit IQ and supply samples, against clk_div4
[[timing.port]]
name = ["tx_*"]
modes = ["func"]
input_ns = [0.0, 1.6]

[[timing.port]]
name = ["env_*"]
modes = ["func"]
input_ns = [0.0, 1.78]

# east: receive in and cancelled receive out, against clk_div4
[[timing.port]]
name = ["rx_in_*"]
modes = ["func"]
input_ns = [0.0, 1.42]

[[timing.port]]
name = ["rx_out_*"]
modes = ["func"]
output_ns = [0.0, 1.42]

# north: AHB-Lite, against hclk
[[timing.port]]
name = ["h*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# south: divider sync and sample phase, against clk_core
[[timing.port]]
name = ["sync"]
modes = ["func"]
input_ns = [0.0, 0.30]

[[timing.port]]
name = ["sample_phase"]
modes = ["func"]
output_ns = [0.0, 0.30]

# scan shift, against scan_clk
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# throughput, from the workload run of the testbench
[[goal]]
figure = "bench_samples_per_div4_cycle"
min = 1.0

[[goal]]
figure = "bench_tap_updates_per_sample"
min = 2.0

# outline from the utilization targets: four partitions of at most 12,900 um2
# with their outer halos, the SRAMs with theirs, the top's rows at 53% and
# its ring, over the 94% of a 1.5:1 die that the keep-out leaves
[[goal]]
figure = "die_area_um2"
max = 67300
