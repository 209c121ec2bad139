set source [string map [list "{corner}" SS] $::env(BRANCH_SPEF)]
set folder $::env(FAULT_DIR)
file mkdir $folder

# the crossing report on the partition at SS with other parasitics
proc report {spef} {
  set status [catch {exec env LEVEL=pimc_branch CORNER=SS BRANCH_SPEF=$spef \
    scripts/run_check.sh [file rootname $spef].rpt sta -no_init -exit scripts/crossing_report.tcl} output]
  regsub {\nchild process exited abnormally$} $output {} output
  return [list $status $output]
}

# late clock pin
# The wire into the clock pin of one clk_div2 register that captures from
# clk_div4 gets 430 kOhm, which delays its clock by about 150 ps.
set register {u_coef.tap[0].value[0]}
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
    set line "$index $from $to 430000"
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

lassign [report $folder/late_clock.spef] status output
puts $output
set rows [split $output \n]
set row [lsearch -regexp $rows {^clk_div4 +clk_div2 .* FAIL$}]
if {$status == 0 || $row < 0 || [string first " $register\$" [lindex $rows $row+2]] < 0} {
  puts "fault not caught: $register late on its clock pin"
  exit 1
}
puts "fault caught: $register late on its clock pin"

# parasitics cut off in the middle of a net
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

lassign [report $folder/truncated.spef] status output
puts [lindex [split [string trim $output] \n] end]
if {$status == 0 || ![regexp -line {^FAIL crossing skew: } $output]} {
  puts "fault not caught: truncated parasitics"
  exit 1
}
puts "fault caught: truncated parasitics"
