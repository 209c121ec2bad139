# deliberate fault: the top's hand-off SDC with one more input delay, on a
# port of a fifth branch that the netlist lacks, which its read-back must
# reject
set sdc $::env(HANDOFF_DIR)/pimc_top/pimc_top.func.sdc
set stream [open $sdc]
set text [read $stream]
close $stream
append text "set_input_delay 0.0000 -clock \[get_clocks {clk_core}\] \[get_ports {tx_iq_4\[0\]}\]\n"
file mkdir $::env(FAULT_DIR)
set faulty $::env(FAULT_DIR)/pimc_top.func.sdc
set stream [open $faulty w]
puts -nonewline $stream $text
close $stream

set status [catch {exec env LEVEL=pimc_top CORNER=SS SDC=$faulty scripts/run_check.sh $::env(FAULT_DIR)/sdc_port.rpt \
  sta -no_init -exit scripts/handoff_constraints.tcl} output]
puts $output
if {$status == 0 || ![regexp -line {^FAIL read-back stopped: .*tx_iq_4\[0\].*not found} $output]} {
  puts "fault not caught: SDC naming tx_iq_4\[0\]"
  exit 1
}
puts "fault caught: SDC naming tx_iq_4\[0\]"
