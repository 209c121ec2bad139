source flow/common.tcl

# ECO 2, hold step, at FF with one set of constraints a session: a swap of
# the list (a threshold-voltage swap or a smaller clock leaf) that lies on a
# path whose hold slack is under the floor, loads a net of that path, or
# clocks either of its registers, is taken back. Taking a swap back restores
# the cell of release 1.2.
#
# ECO_FROM, ECO_TO  the databases read and written
# BASE_SPEF         the level's extraction at FF by the flow's final stage
#                   (the wires are release 1.2's until the routing step)
# SWAPS_IN, SWAPS_OUT  the swap lists read and written
read_views FF
read_db $level_dir/$::env(ECO_FROM).odb
set block [ord::get_db_block]
read_spef $::env(BASE_SPEF)
set ::clock_tree_built 1
read_constraints
if {[llength [all_clocks]] > 1} {
  functional_clock_paths
}
source eco/eco2.cfg.tcl
set hold_floor [dict get $eco2_hold_floor $top]

set swapped {}
set input [open $::env(SWAPS_IN)]
foreach line [split [read $input] \n] {
  if {[llength $line] == 3} {
    lassign $line name from to
    dict set swapped $name $from
    dict set swapped_to $name $to
  }
}
close $input
if {[dict size $swapped] == 0} {
  utl::error FLW 210 "ECO 2: no swaps read from $::env(SWAPS_IN)"
}
dict for {name from} $swapped {
  set inst [sta::find_instance $name]
  if {$inst eq "NULL" || [get_property $inst ref_name] ne [dict get $swapped_to $name]} {
    utl::error FLW 211 "ECO 2: $name of the swap list is not a [dict get $swapped_to $name] in the database"
  }
}

# the instance that drives a register's clock pin
proc clock_driver {inst} {
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[get_property $pin is_register_clock]} {
      foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter {direction == output}] {
        return [get_full_name [$driver instance]]
      }
    }
  }
  return ""
}

utl::info FLW 212 [format "ECO 2: %d swaps, worst hold %.1f ps at FF, floor %.1f ps" [dict size $swapped] \
  [expr {[sta::worst_slack_cmd min] * 1e12}] $hold_floor]

set reverted {}
for {set round 0} {$round < 20} {incr round} {
  set undo {}
  set paths [find_timing_paths -path_delay min -slack_max $hold_floor -group_path_count 1000000 -endpoint_path_count 1]
  foreach path $paths {
    set pins [[$path path] pins]
    foreach end [list [lindex $pins 0] [lindex $pins end]] {
      set driver [clock_driver [$end instance]]
      if {[dict exists $swapped $driver]} {
        dict set undo $driver 1
      }
    }
    foreach pin $pins {
      set name [get_full_name [$pin instance]]
      if {[dict exists $swapped $name]} {
        dict set undo $name 1
      }
      if {[get_property $pin direction] eq "output"} {
        foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter {direction == input}] {
          set load_name [get_full_name [$load instance]]
          if {[dict exists $swapped $load_name]} {
            dict set undo $load_name 1
          }
        }
      }
    }
  }
  if {[dict size $undo] == 0} {
    break
  }
  foreach name [dict keys $undo] {
    replace_cell [sta::find_instance $name] [get_lib_cells [dict get $swapped $name]]
    dict unset swapped_to $name
    dict set reverted $name [dict get $swapped $name]
    dict unset swapped $name
  }
}
if {[dict size $undo]} {
  utl::error FLW 213 "ECO 2: swaps still on thin hold paths after 20 rounds"
}
utl::info FLW 214 [format "ECO 2: %d swaps taken back, %d kept, %d endpoints under the floor with no swap,\
  worst hold %.1f ps" [dict size $reverted] [dict size $swapped] [llength $paths] \
  [expr {[sta::worst_slack_cmd min] * 1e12}]]

set report [open $::env(SWAPS_OUT) w]
puts $report "[dict size $swapped] swaps kept, [dict size $reverted] taken back at FF with $::env(SDC_FILES)\
  (hold floor [format %.1f $hold_floor] ps)\n"
dict for {name from} $swapped {
  puts $report [format "%-60s %-28s %s" $name $from [get_property [sta::find_instance $name] ref_name]]
}
close $report
report_timing $level_dir/reports/$::env(ECO_TO)_timing.rpt
write_db $level_dir/$::env(ECO_TO).odb
