# deliberate fault: the top's model at SS written from its functional and
# flat constraints alone, so without clk_div4 on the clk_core port, which
# leaves the sample ports without arcs; the comparison must find no model
# figure
file mkdir $::env(FAULT_DIR)
set model $::env(FAULT_DIR)/pimc_top_SS.lib
set status [catch {exec env LEVEL=pimc_top CORNER=SS WORK=$::env(FAULT_DIR) \
  {MODEL_SDC=constraints/pimc_top.func.sdc scripts/flat_func.sdc} OUT=$model sta -no_init -exit scripts/handoff_flat_model.tcl} output]
if {$status != 0 || ![file isfile $model]} {
  puts $output
  puts "fault not planted: no model written"
  exit 1
}

set figures $::env(FAULT_DIR)/figures_SS.txt
set status [catch {exec env CORNER=SS PART=netlist FIGURES=$figures scripts/run_check.sh $::env(FAULT_DIR)/sample_netlist.rpt \
  sta -no_init -exit scripts/handoff_timing.tcl} output]
if {$status != 0} {
  puts $output
  puts "fault not planted: no netlist figures"
  exit 1
}
set status [catch {exec env CORNER=SS PART=model FIGURES=$figures LIB=$model scripts/run_check.sh \
  $::env(FAULT_DIR)/sample_model.rpt sta -no_init -exit scripts/handoff_timing.tcl} output]
puts $output
if {$status == 0 || ![regexp -line {^tx_iq_0\s+setup .*FAIL no model figure$} $output]} {
  puts "fault not caught: top model without sample-port arcs"
  exit 1
}
puts "fault caught: top model without sample-port arcs"
