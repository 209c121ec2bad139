# times in ps, capacitances in fF
set ::pimc_flow 1
source [file join [file dirname [info script]] pimc_branch.func.sdc]

# shift clock on the clk_core pin, never together with the functional clocks
create_clock -name scan_clk -period 10000 -add [get_ports clk_core]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]
# test_mode selects either scan_clk or the functional clocks at every root
set_clock_groups -physically_exclusive -group [get_clocks scan_clk] -group [get_clocks {clk_core clk_div2 clk_div4}]

# test ports
set test_inputs [get_ports {test_mode scan_en scan_in*}]
set test_outside [at_mean_arrival scan_clk]
set_input_delay {*}$test_outside -max 4000 $test_inputs
set_input_delay {*}$test_outside -min 0 $test_inputs
set_output_delay {*}$test_outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$test_outside -min 0 [get_ports scan_out*]
