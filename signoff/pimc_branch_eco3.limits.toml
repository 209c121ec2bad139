# Burlap-PIMC partition after ECO 3: the specification's targets, as for the partition
kind = "block"
kit = "asap7"
cells = 50000                       # twice the partition's own estimate of 25,000

[limits]
ir_drop_pct = 1.5                   # the partition's share of 3% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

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

# scan shift, on the clk_core port
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# outline from the utilization target: 7,230 um2 of cells at 58% of the core,
# plus the ring
[[goal]]
figure = "die_area_um2"
max = 12900
