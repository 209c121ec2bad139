include = "signoff/pimc_top_eco3.limits.toml"
design = "eco/pimc_top_$bench.json"

[vars]
# the ECO's bench, or with -D bench=eco3_locked release 1.2's bench
# unchanged
bench = "eco3"
branch_views = "build/eco3/flow/pimc_branch"

[files]
synth = "build/flow/pimc_top/1_synth.v"
odb = "build/eco3/flow/pimc_top/final.odb"
gds = "build/eco3/flow/pimc_top/final.gds"

# ECO 3 changes the partition alone. The top's database is release 1.1's,
# read again from its final DEF with the partition's abstract, which the ECO
# left as it was, and its layout is merged again with the partition's new one.
[frozen]
start = "build/flow/pimc_top/final.odb"
keep = ["netlist", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0

[[mode]]
name = "func"
sdc = ["constraints/pimc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pimc_top.shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "pimc_branch"
lef = "$branch_views/pimc_branch.lef"
gds = "$branch_views/final.gds"
lib = { slow = "$branch_views/pimc_branch_SS.lib", typical = "$branch_views/pimc_branch_TT.lib", fast = "$branch_views/pimc_branch_FF.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the scan chains are stitched in the flow after placement; the RTL declares their ports with scan_out tied low"

# the core reset is asserted asynchronously and released through two stages
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "asynchronous core reset from outside, released through u_clock.u_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
modes = ["shift"]
reason = "test_mode replaces the synchronizer's output with the port, which the tester drives in step with scan_clk"

# the handshake between hclk and the top's clk_div4
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.req"]
reason = "request, raised only while the synchronized acknowledge is low and held until it rises; u_cfg.u_req_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.ack"]
reason = "acknowledge, raised once for each rising request and held until the request falls; u_ahb.u_ack_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.req_write", "u_ahb.req_branch", "u_ahb.req_offset", "u_ahb.req_wdata"]
reason = "request bundle, stable from before the request rises until the acknowledge; loaded on clk_div4 only after u_req_sync"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.ack_rdata"]
reason = "read data, stable from before the acknowledge rises until the request falls; loaded on hclk only after u_ack_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock.u_reset_ctrl.rst"]
reason = "the core logic reset as a level for STATUS; u_ahb.u_status_sync"

[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "hmastlock"]
reason = "accepted and not used: every access is treated as a single transfer, as the interface specification states"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "htrans[1] alone tells NONSEQ and SEQ from IDLE and BUSY, and the interface specification treats BUSY as IDLE"

[[coverage.exclude]]
module = "pimc_branch_regs"
text = ["else if (tap_hit)"]
reason = "unreachable by construction. pimc_cfg, the only driver of the configuration bus, selects a partition only for BCTRL, UPDATES and the tap offsets, because pimc_ahb passes on only word-aligned offsets 0x00 to 0x0C and the taps, and pimc_cfg answers DELAY_IQ and DELAY_ENV itself"

[power]
workload = "test=workload"

# tree phase count out of step with the divided clocks
[[fault]]
patch = "tests/faults/top_phase_align.patch"
build = "make eco3-source"
fails = "bench:run/test=sync"
