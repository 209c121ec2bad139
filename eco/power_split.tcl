# Registers' clock-pin power: the sign-off's power analysis read again with
# its own inputs, and every register pin but the clock held still. Also the
# cells at the level's ports and the drivers of the partitions' input pins
# (the history bits apart), for the breakdown's port and long-net groups.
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

# cells on a port's net, and drivers of nets into a partition's inputs
set wires [open $::env(SPLIT_FILE).nets w]
puts $wires "instance\tkind"
set port_nets 0
foreach port [get_ports *] {
  set net [get_nets -quiet [get_full_name $port]]
  if {$net eq ""} {
    continue
  }
  incr port_nets
  foreach pin [get_pins -quiet -of_objects $net] {
    puts $wires "[string map {\\ {}} [get_full_name [$pin instance]]]\tport"
  }
}
foreach cell [get_cells -quiet -filter {ref_name == pimc_branch}] {
  foreach pin [get_pins -of_objects $cell -filter {direction == input}] {
    set kind [expr {[string match hist_* [get_property $pin lib_pin_name]] ? "history" : "partition"}]
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter {direction == output}] {
      puts $wires "[string map {\\ {}} [get_full_name [$driver instance]]]\t$kind"
    }
  }
}
close $wires
if {$port_nets == 0} {
  puts "Error: no port's net found by its name"
  exit 1
}

set registers [all_registers -cells]
foreach cell $registers {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] ne "internal" && ![string match CLK [get_property $pin lib_pin_name]]} {
      sta::set_power_pin_activity $pin 0 0
    }
  }
}
set out [open $::env(SPLIT_FILE) w]
puts $out "instance\tclock_internal_w"
foreach cell $registers {
  puts $out "[string map {\\ {}} [get_full_name $cell]]\t[lindex [sta::instance_power $cell [sta::cmd_scene]] 0]"
}
close $out
puts "REGISTERS [llength $registers]"
