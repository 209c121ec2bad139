# deliberate fault: the wire into the clock pin of one clk_core register of
# the partition gets 10^7 times its resistance, which the clock report must
# show as that register's insertion delay and reject
set source [string map [list "{corner}" SS] $::env(BRANCH_SPEF)]
set stream [open $source]
set text [read $stream]
close $stream

# the extractor names instances through the SPEF's name map
set names {}
foreach line [split $text \n] {
  if {[regexp {^(\*\d+) (\S+)\s*$} $line -> key name]} {
    dict set names $key $name
  }
}

set register {}
set lines {}
set section {}
foreach line [split $text \n] {
  regexp {^\*(CONN|CAP|RES|END|D_NET)} $line -> section
  if {$register eq {} && $section eq "RES" && [regexp {^(\d+) (\S+) (\S+) (\S+)\s*$} $line -> id from to value] &&
      [regexp {^(\S+):CLK$} $to -> instance]} {
    if {[dict exists $names $instance]} {
      set instance [string map {\\ {}} [dict get $names $instance]]
    }
    if {[regexp {^u_phase\.phase\S*$} $instance]} {
      set register $instance
      set line "$id $from $to [expr {$value * 1e7}]"
    }
  }
  lappend lines $line
}
if {$register eq {}} {
  puts "fault not planted: no resistor into a phase count register's clock pin in $source"
  exit 1
}
set name [string map {\\ {}} $register]/CLK
file mkdir $::env(FAULT_DIR)
set faulty $::env(FAULT_DIR)/clock_pin.spef
set stream [open $faulty w]
puts -nonewline $stream [join $lines \n]
close $stream

set status [catch {exec env LEVEL=pimc_branch MODE=func CORNER=SS BRANCH_SPEF=$faulty \
  scripts/run_check.sh $::env(FAULT_DIR)/clocks.rpt sta -no_init -exit scripts/check_clocks.tcl} output]
puts $output
set caught [regexp -line {^clk_core\s+partition\s.*FAIL$} $output]
if {$status == 0 || !$caught || [string first "latest $name" $output] < 0} {
  puts "fault not caught: $name late on its clock pin"
  exit 1
}
puts "fault caught: $name late on its clock pin"
