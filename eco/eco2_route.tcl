source flow/common.tcl

# ECO 2, routing step: the clock leaves that the swap list makes smaller
# stand at their old origin, inside their old footprint, and the two nets of
# each are routed again. Threshold-voltage swaps keep footprint and pins and
# need no routing.
#
# ECO_FROM, ECO_TO  the databases read and written
# SWAPS_IN          the swap list after the hold step
read_views SS
read_db $level_dir/$::env(ECO_FROM).odb
read_constraints
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment M2-$max_routing_layer 0.25
set block [ord::get_db_block]
set db [ord::get_db]

source eco/eco2.cfg.tcl
set leaf_pattern ""
if {[dict exists $eco2_leaf $top]} {
  set leaf_pattern [lindex [dict get $eco2_leaf $top] 0]
}

set leaves {}
set input [open $::env(SWAPS_IN)]
foreach line [split [read $input] \n] {
  if {[llength $line] == 3 && $leaf_pattern ne "" && [string match $leaf_pattern [lindex $line 0]]} {
    lassign $line name from to
    set found [sta::find_instance $name]
    if {$found eq "NULL" || [get_property $found ref_name] ne $to} {
      utl::error FLW 230 "ECO 2: $name of the swap list is not a $to in the database"
    }
    dict set leaves $name [list [sta::sta_to_db_inst $found] $from $to]
  }
}
close $input

set touched {}
if {[dict size $leaves]} {
  # Each leaf goes back to its old master, and the global router then
  # follows the swap, so that it routes exactly the nets that it touches.
  dict for {name entry} $leaves {
    lassign $entry inst from to
    $inst swapMaster [$db findMaster $from]
  }
  global_route -start_incremental
  dict for {name entry} $leaves {
    lassign $entry inst from to
    $inst swapMaster [$db findMaster $to]
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {[llength [$net getGuides]] == 0} {
      utl::error FLW 231 "ECO 2: $name has no routing guides"
    }
  }
  global_route -end_incremental -congestion_report_file $level_dir/reports/eco2_congestion.rpt

  # Kept wires lose their non-default rule, as in the flow's own ECO rounds
  # and ECO 1.
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL" && [$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
    }
  }

  utl::teeStringBegin
  detailed_route -output_drc $level_dir/reports/eco2_drc.rpt -output_maze $level_dir/reports/eco2_maze.log \
    -droute_end_iter $drt_end_iteration -verbose 1
  set messages [utl::teeStringEnd]
  set counts [regexp -all -inline {Number of violations = ([0-9]+)} $messages]
  if {$counts eq {}} {
    utl::error FLW 232 "ECO 2: no violation count in the detailed router's output"
  }
  set violations [lindex $counts end]
  if {$violations > 0} {
    utl::error FLW 233 "ECO 2: $violations routing violations remain, see reports/eco2_drc.rpt"
  }
}
if {![design_is_routed -verbose]} {
  utl::error FLW 234 "ECO 2: nets left unrouted"
}
check_placement -verbose
global_connect
check_supply_pins

set report [open $level_dir/reports/eco2_route.rpt w]
puts $report "[dict size $leaves] clock leaves made smaller, [dict size $touched] nets routed again\n"
foreach name [lsort [dict keys $touched]] {
  puts $report $name
}
close $report
save_layout $level_dir/reports/7_eco.png
write_db $level_dir/$::env(ECO_TO).odb
