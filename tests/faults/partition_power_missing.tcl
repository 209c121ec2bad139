# deliberate fault: the top's IR results with the current into one SRAM's
# VDD pins removed, as if the analysis had given it no power; the partition
# power check must reject that SRAM
set case tests/cases/partition_power
set victim u_history_2.u_sram_iq1.u_cell
set fault $::env(FAULT_DIR)/case
file delete -force $fault
file mkdir [file dirname $fault]
file copy $case $fault

set stream [open $case/macros.tsv]
foreach line [split [read $stream] \n] {
  set fields [split $line \t]
  if {[lindex $fields 0] eq $victim && [lindex $fields 2] eq "VDD"} {
    lassign [lrange $fields 6 9] x0 y0 x1 y1
  }
}
close $stream
if {![info exists x0]} {
  puts "fault not planted: $victim has no VDD row in $case/macros.tsv"
  exit 1
}

set stream [open $case/ir/VDD.current.csv]
set kept {}
set dropped 0
foreach line [split [string trimright [read $stream] \n] \n] {
  lassign [split $line ,] layer x y
  if {[string is double -strict $x] && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
    incr dropped
    continue
  }
  lappend kept $line
}
close $stream
if {$dropped == 0} {
  puts "fault not planted: no via into $victim"
  exit 1
}
set stream [open $fault/ir/VDD.current.csv w]
puts $stream [join $kept \n]
close $stream

set status [catch {exec env MACROS=$fault/macros.tsv SIGNOFF_DIR=$fault BRANCH_REPORT=$fault/branch_report.json \
  scripts/run_check.sh $::env(FAULT_DIR)/partition_power.rpt tclsh scripts/check_partition_power.tcl} output]
puts $output
if {$status == 0 || ![regexp -line "^[string map {. \\.} $victim]\\s.*FAIL\$" $output] ||
    ![regexp -line {^FAIL power: 1 of 16 macros without their power$} $output]} {
  puts "fault not caught: $victim without current on VDD"
  exit 1
}
puts "fault caught: $victim without current on VDD"
