# deliberate fault: flat constraints that leave out the divided clocks of
# u_branch_3, whose divided-clock registers flat timing must then report
# as unclocked
set stream [open $::env(FLAT_SDC)]
set text [read $stream]
close $stream
if {[regsub {get_cells u_branch_\*} $text {get_cells {u_branch_0 u_branch_1 u_branch_2}} text] != 1} {
  puts "fault not planted: no loop over the partition copies in $::env(FLAT_SDC)"
  exit 1
}
file mkdir $::env(FAULT_DIR)
set faulty $::env(FAULT_DIR)/flat_func.sdc
set stream [open $faulty w]
puts -nonewline $stream $text
close $stream

set status [catch {exec env MODE=func CORNER=SS FLAT_SDC=$faulty \
  scripts/run_check.sh $::env(FAULT_DIR)/flat.rpt sta -no_init -exit scripts/check_flat.tcl} output]
puts $output
if {$status == 0 || ![regexp -line {^registers that no clock reaches: [1-9]\d* FAIL\n    u_branch_3/} $output]} {
  puts "fault not caught: u_branch_3 without its divided clocks"
  exit 1
}
puts "fault caught: u_branch_3 without its divided clocks"
