include = "signoff/pimc_branch_eco3.limits.toml"
design = "eco/pimc_branch_$bench.json"

# the ECO's bench, or with -D bench=eco3_locked release 1.2's bench
# unchanged
[vars]
bench = "eco3"

[files]
synth = "build/eco3/flow/pimc_branch/1_synth.v"
odb = "build/eco3/flow/pimc_branch/final.odb"
gds = "build/eco3/flow/pimc_branch/final.gds"

# ECO 3 starts from release 1.2's routed partition before fill, and fill is
# placed again after it. The comparison starts from release 1.2's final
# database, because the one before fill holds a net and a cell of the same
# name (ECO 1's eco1_capture_n), which its netlist reader rejects, and it
# leaves fillers out. cells_added counts the ECO's own cells: three
# registers and eight gates.
[frozen]
start = "build/eco/flow/pimc_branch/final.odb"
keep = ["placement", "ports", "pins", "pin_order", "outline"]

[[goal]]
figure = "cells_added"
max = 11

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[mode]]
name = "func"
sdc = ["constraints/pimc_branch.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pimc_branch.shift.sdc"]

# Every boundary signal from and to the top runs between phase-enabled
# clk_core registers. The path outside the partition gets 40% of the core
# period.
[[timing.port]]
name = ["rst_n", "sync_in", "hist_*", "cfg_sel", "cfg_write", "cfg_addr", "cfg_wdata"]
modes = ["func"]
input_ns = [0.0, 0.356]

[[timing.port]]
name = ["cfg_rdata", "cfg_rvalid"]
modes = ["func"]
output_ns = [0.0, 0.356]

# receive ports, the specification's budgets against the sample phase
[[timing.port]]
name = ["rx_in*"]
modes = ["func"]
input_ns = [0.0, 1.42]

[[timing.port]]
name = ["rx_out*"]
modes = ["func"]
output_ns = [0.0, 1.42]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the scan chains are stitched in the flow after placement; the RTL declares their ports with scan_out tied low"

[[coverage.exclude]]
module = "pimc_branch_regs"
text = ["else if (tap_hit)"]
reason = "unreachable by construction. pimc_cfg, the only driver of the configuration bus, selects a partition only for BCTRL, UPDATES and the tap offsets, because pimc_ahb passes on only word-aligned offsets 0x00 to 0x0C and the taps, and pimc_cfg answers DELAY_IQ and DELAY_ENV itself"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the configuration bus is a full word, and no partition register has a field above bit 27: taps are 28 bits, BCTRL uses bits 0, 1 (CLIP_SKIP, from ECO 1) and 8 to 11"

[power]
workload = "test=workload"

# tree phase count out of step with the divided clocks
[[fault]]
patch = "tests/faults/branch_phase_align.patch"
build = "make eco3-source"
fails = "bench:run/test=sync"

# receive registers loading at the count's phase 3 alone
[[fault]]
patch = "tests/faults/branch_sample_phase.patch"
build = "make eco3-source"
fails = "bench:run/test=reset_both"

# clip flag one sample early against its error
[[fault]]
patch = "tests/faults/eco3_clip_flag_early.patch"
fails = "bench:run/test=capture,next=clip"

# basis output loading on the counted edge into phase 3 again
[[fault]]
patch = "tests/faults/eco3_basis_free_run.patch"
fails = "bench:run/test=reset_core,next=sync_close"

# result valid bypassed, so in test mode rx_out_valid runs a sample ahead
[[fault]]
patch = "tests/faults/eco3_valid_early.patch"
fails = "bench:run/test=reset_ahb,next=capture_stream"
