# A dry run's power: the sign-off's power analysis read again with its own
# inputs (netlist, parasitics, the workload's activity), then each change of
# a list applied by replace_cell, and the total given before and after.
# Only changes of master are modelled; wires stay as extracted.
#
# POWER_DIR  a sign-off run's power folder
# CHANGES    lines "instance from to"; lines of another length and lines
#            that start with # are skipped
set power_dir $::env(POWER_DIR)
namespace eval ::so {}
set script [open $power_dir/power.tcl]
set found {}
while {[gets $script line] >= 0} {
  if {[regexp {^set ::so::(libs|odb|spef|annotate) } $line -> key]} {
    eval $line
    lappend found $key
  }
}
close $script
if {[lsort $found] ne {annotate libs odb spef}} {
  puts "Error: $power_dir/power.tcl names only: $found"
  exit 1
}
suppress_message STA 1212
foreach lib $::so::libs {
  read_liberty $lib
}
read_db $::so::odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
read_spef $::so::spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
cd $power_dir
source ports.sdc
source $::so::annotate

proc total_mw {} {
  set total 0.0
  foreach cell [get_cells *] {
    set total [expr {$total + [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]}]
  }
  return [expr {$total * 1e3}]
}

set before [total_mw]
set input [open $::env(CHANGES)]
set applied 0
foreach line [split [read $input] \n] {
  if {[string match #* $line] || [llength $line] != 3} {
    continue
  }
  lassign $line name from to
  set cell [sta::find_instance $name]
  if {$cell eq "NULL"} {
    puts "Error: no instance $name"
    exit 1
  }
  if {[get_property $cell ref_name] ne $from} {
    puts "Error: $name is [get_property $cell ref_name], not $from"
    exit 1
  }
  replace_cell $cell [get_lib_cells $to]
  incr applied
}
close $input
if {$applied == 0} {
  puts "Error: no change of $::env(CHANGES) applied"
  exit 1
}
set after [total_mw]
puts [format "CHANGES %d BEFORE_MW %.4f AFTER_MW %.4f SAVED_MW %.4f" $applied $before $after [expr {$before - $after}]]
