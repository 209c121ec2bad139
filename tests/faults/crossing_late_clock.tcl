# deliberate faults for the crossing skew report on the partition at SS:
# the wire into the clock pin of one clk_div2 register that captures from
# clk_div4 gets 430 kOhm, which delays its clock by about 150 ps, and then
# the parasitics are cut off in the middle of a net
set register {u_coef.tap[0].value[0]}
set resistance 430000
set source [string map [list "{corner}" SS] $::env(BRANCH_SPEF)]
set folder $::env(FAULT_DIR)
file mkdir $folder

# late clock pin
set input [open $source]
set output [open $folder/late_clock.spef w]
fconfigure $output -buffersize 1000000
set id {}
set planted 0
while {[gets $input line] >= 0} {
  if {$id eq {} && [regexp {^(\*\d+) (\S+)$} $line -> number name] &&
      [string first "$register\$" [string map {\\ {}} $name]] == 0} {
    set id $number
  }
  if {$id ne {} && !$planted && [regexp {^(\d+) (\S+) (\S+) (\S+)\s*$} $line -> index from to value] && $to eq "$id:CLK"} {
    set line "$index $from $to $resistance"
    set planted 1
  }
  puts $output $line
}
close $input
close $output
if {!$planted} {
  puts "fault not planted: no resistor into the clock pin of $register in $source"
  exit 1
}

set status [catch {exec env LEVEL=pimc_branch CORNER=SS BRANCH_SPEF=$folder/late_clock.spef \
  scripts/run_check.sh $folder/late_clock.rpt sta -no_init -exit scripts/crossing_report.tcl} output]
regsub {\nchild process exited abnormally$} $output {} output
puts $output
set rows [split $output \n]
set row [lsearch -regexp $rows {^clk_div4 +clk_div2 .* FAIL$}]
set caught [expr {$row >= 0 && [string first " $register\$" [lindex $rows $row+2]] >= 0}]
if {$status == 0 || !$caught} {
  puts "fault not caught: $register late on its clock pin"
  exit 1
}
puts "fault caught: $register late on its clock pin"

# truncated parasitics
set input [open $source]
set output [open $folder/truncated.spef w]
set count 0
while {[gets $input line] >= 0} {
  if {[string match {\*D_NET *} $line] && [incr count] == 1000} {
    puts $output $line
    puts $output [gets $input]
    break
  }
  puts $output $line
}
close $input
close $output

set status [catch {exec env LEVEL=pimc_branch CORNER=SS BRANCH_SPEF=$folder/truncated.spef \
  scripts/run_check.sh $folder/truncated.rpt sta -no_init -exit scripts/crossing_report.tcl} output]
puts [lindex [split [string trim $output] \n] end-1]
if {$status == 0 || ![regexp -line {^FAIL crossing skew: } $output]} {
  puts "fault not caught: truncated parasitics"
  exit 1
}
puts "fault caught: truncated parasitics"
