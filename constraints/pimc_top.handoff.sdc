# times in ps, read after pimc_top.func.sdc for the top's timing model

# The model writer states a port's check or delay only against a clock that
# is defined on a port, and the sample ports are captured and launched on
# clk_div4, which the top divides from clk_core. clk_div4 is therefore
# defined once more, on the clk_core port as well as on its mux, and stopped
# at the port, so that its registers keep their latency through the divider
# and the model states the sample ports against the clk_core edge on which
# clk_div4 rises, the one that ends the cycle in which sample_phase is high.
create_generated_clock -name clk_div4 -source [get_ports clk_core] -master_clock clk_core -divide_by 4 -add \
  [list [get_pins u_clock.u_divider.u_div4_mux.u_cell/Y] [get_ports clk_core]]
set_sense -type clock -stop_propagation -clocks [get_clocks clk_div4] [get_ports clk_core]
