# deliberate fault: the partition's abstract one placement site wider than
# its die and its layout, which both read-backs must reject
set lef $::env(HANDOFF_DIR)/pimc_branch/pimc_branch.lef
set stream [open $lef]
set text [read $stream]
close $stream
if {![regexp {\n\s*SIZE ([0-9.]+) BY} $text -> width]} {
  puts "fault not planted: no SIZE in $lef"
  exit 1
}
set wider [format %.3f [expr {$width + 0.054}]]
regsub {(\n\s*SIZE )[0-9.]+ BY} $text "\\1$wider BY" text
file mkdir $::env(FAULT_DIR)
set faulty $::env(FAULT_DIR)/pimc_branch.lef
set stream [open $faulty w]
puts -nonewline $stream $text
close $stream

set caught 0
set status [catch {exec env LEVEL=pimc_branch DATABASE=$::env(BRANCH_DATABASE) LEF=$faulty \
  NETLIST=$::env(HANDOFF_DIR)/pimc_branch/pimc_branch.v scripts/run_check.sh $::env(FAULT_DIR)/lef_size.rpt \
  openroad -no_init -threads 1 -exit scripts/handoff_lef.tcl} output]
puts $output
if {$status != 0 && [regexp -line "^FAIL size $wider x" $output]} {
  incr caught
}
set status [catch {exec scripts/run_check.sh $::env(FAULT_DIR)/gds_size.rpt $::env(PYTHON_EXE) scripts/handoff_gds.py \
  --gds $::env(HANDOFF_DIR)/pimc_branch/pimc_branch.gds --lef $faulty --top pimc_branch --tech $::env(KLAYOUT_TECH)} output]
puts $output
if {$status != 0 && [regexp -line "^FAIL die \[0-9.\]+ x \[0-9.\]+ um, abstract $wider x" $output]} {
  incr caught
}
if {$caught != 2} {
  puts "fault not caught by both read-backs: abstract wider than its die ($caught of 2)"
  exit 1
}
puts "fault caught by both read-backs: abstract wider than its die"
