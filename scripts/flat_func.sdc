# times in ps, read after constraints/pimc_top.func.sdc in flat timing

# Each partition divides clk_core with a divider of its own. Its clk_div2 and
# clk_div4 are defined on its test muxes as its own constraints define them,
# one pair for each copy, so that flat timing clocks every partition register.
set core_clocks [get_clocks {clk_core clk_div2 clk_div4}]
foreach partition [get_cells u_branch_*] {
  set name [get_name $partition]
  create_generated_clock -name clk_div2_$name -source [get_ports clk_core] -master_clock clk_core -divide_by 2 \
    [get_pins $name/u_divider.u_div2_mux.u_cell/Y]
  create_generated_clock -name clk_div4_$name -source [get_ports clk_core] -master_clock clk_core -divide_by 4 \
    [get_pins $name/u_divider.u_div4_mux.u_cell/Y]
  set_clock_uncertainty -setup 53.3 [get_clocks clk_div2_$name]
  set_clock_uncertainty -setup 107 [get_clocks clk_div4_$name]
  set_clock_uncertainty -hold 10 [get_clocks [list clk_div2_$name clk_div4_$name]]
  lappend core_clocks {*}[get_clocks [list clk_div2_$name clk_div4_$name]]

  # STA would give these a whole clk_div2 period. Both clocks come from the
  # partition's divider and the design moves data between them on adjacent
  # core edges, so they get one core period, as in the partition's own
  # constraints.
  set_max_delay 888.9 -from [all_registers -clock clk_div2_$name -clock_pins] -to [all_registers -clock clk_div4_$name -data_pins]
  set_max_delay 888.9 -from [all_registers -clock clk_div4_$name -clock_pins] -to [all_registers -clock clk_div2_$name -data_pins]
}

# crossings among the core clocks, timed at one core period
foreach launch $core_clocks {
  foreach capture $core_clocks {
    if {$launch ne $capture} {
      set_clock_uncertainty -setup 26.7 -from $launch -to $capture
      set_clock_uncertainty -hold 10 -from $launch -to $capture
    }
  }
}
