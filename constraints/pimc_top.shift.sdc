# times in ps, capacitances in fF
source /opt/signoff/sdc.tcl

# The tester drives the shift clock on scan_clk and on hclk, so the AHB
# registers shift with the rest. clk_core is deselected in test mode.
create_clock -name scan_clk -period 10000 [get_ports {scan_clk hclk}]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# test mode: scan_clk in place of every divider and the reset synchronizer
set_case_analysis 1 [get_ports test_mode]
# shift: every scan flop takes its scan input, every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# every other port, against the shift clock
set data_inputs [all_inputs -no_clocks]
set test_outside [at_mean_arrival scan_clk]
set_input_delay {*}$test_outside -max 4000 $data_inputs
set_input_delay {*}$test_outside -min 0 $data_inputs
set_output_delay {*}$test_outside -max 4000 [all_outputs]
set_output_delay {*}$test_outside -min 0 [all_outputs]

# derates, 10% on the SRAM, which has a typical view only
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]
