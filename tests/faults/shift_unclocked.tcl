# deliberate fault: one coefficient register behind its clock gate has its
# clock pin tied low, which the shift check must report as a register off
# scan_clk; the parasitics are left out, since the netlist no longer fits them
set stream [open $::env(BRANCH_NETLIST)]
set text [read $stream]
close $stream
set pattern {((?:SDFH|DFFH)\S+ +\\(u_coef\.tap\[\d+\]\.\S+) +\(\.CLK\()[^)]*\)}
if {![regexp $pattern $text -> head register]} {
  puts "fault not planted: no coefficient register in $::env(BRANCH_NETLIST)"
  exit 1
}
regsub $pattern $text "\\1 1'b0 )" text
file mkdir $::env(FAULT_DIR)
set faulty $::env(FAULT_DIR)/shift_unclocked.v
set stream [open $faulty w]
puts -nonewline $stream $text
close $stream

set status [catch {exec env LEVEL=pimc_branch CORNER=SS BRANCH_NETLIST=$faulty BRANCH_SPEF=none \
  scripts/run_check.sh $::env(FAULT_DIR)/shift.rpt sta -no_init -exit scripts/check_shift.tcl} output]
puts $output
if {$status == 0 || ![regexp -line {^registers on scan_clk: (\d+) of (\d+) FAIL$} $output -> clocked all] ||
    $clocked != $all - 1 || [string first "    $register/CLK" $output] < 0} {
  puts "fault not caught: $register without a clock"
  exit 1
}
puts "fault caught: $register without a clock"
