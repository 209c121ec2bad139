source flow/common.tcl

# ECO 2, second step, at SS: clock leaf buffers larger than their load needs
# go to a smaller drive of the same threshold voltage. On this kit's leaves
# (about 16 registers within 20 um) BUFx6f gives its registers the clock a
# few ps earlier than BUFx12, which has the larger internal stage, and loads
# its tap less, at a higher but bounded slew.
#
# Left out, as the plan's P4 asks: every leaf that clocks a boundary
# register, and every leaf that shares a tap (or a clock gate) with one,
# since a lighter tap moves its other leaves too. A leaf is taken back
# where a path below the setup floor lost slack or where its registers'
# clock slew at SS passes the bound. The hold step then takes back leaves on
# thin hold paths with the threshold-voltage swaps, and the routing step
# routes each changed leaf's nets again.
#
# ECO_FROM, ECO_TO     the databases read and written
# BASE_SPEF            the level's extraction at SS by the flow's final stage
# SWAPS_IN, SWAPS_OUT  the swap lists read and written (this step appends)
read_views SS
read_db $level_dir/$::env(ECO_FROM).odb
set block [ord::get_db_block]
read_spef $::env(BASE_SPEF)
set ::clock_tree_built 1
read_constraints
functional_clock_paths

source eco/eco2.cfg.tcl
set setup_floor [dict get $eco2_setup_floor $top]
lassign [dict get $eco2_leaf $top] leaf_pattern leaf_from leaf_to slew_bound

# registers between the data ports and the first and last registers
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set data_inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name ni $clock_ports && $name ni {scan_en test_mode}} {
    lappend data_inputs $port
  }
}
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set boundary {}
foreach cell [concat [get_fanout -from $data_inputs -flat -only_cells] [get_fanin -to [all_outputs] -flat -only_cells]] {
  if {[dict exists $registers [get_full_name $cell]]} {
    dict set boundary [get_full_name $cell] 1
  }
}

# the instance that drives a pin's net
proc driver_of {pin} {
  foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter {direction == output}] {
    return [get_full_name [$driver instance]]
  }
  return ""
}

# each leaf with its tap and its registers' clock pins, and the taps that
# feed a boundary register's leaf
set leaves {}
set boundary_taps {}
foreach cell [get_cells $leaf_pattern] {
  if {[get_property $cell ref_name] ne $leaf_from} {
    continue
  }
  set name [get_full_name $cell]
  set tap [driver_of [get_pins -of_objects $cell -filter {direction == input}]]
  set output [get_pins -of_objects $cell -filter {direction == output}]
  set sinks [get_pins -of_objects [get_nets -of_objects $output] -filter {direction == input}]
  set clocks_boundary 0
  foreach sink $sinks {
    if {[dict exists $boundary [get_full_name [$sink instance]]]} {
      set clocks_boundary 1
    }
  }
  dict set leaves $name [list $tap $sinks]
  if {$clocks_boundary} {
    dict set boundary_taps $tap 1
  }
}
set candidates {}
dict for {name entry} $leaves {
  lassign $entry tap sinks
  if {![dict exists $boundary_taps $tap]} {
    dict set candidates $name $sinks
  }
}
utl::info FLW 220 "ECO 2: [dict size $leaves] leaves of $leaf_from, [dict size $boundary_taps] taps feed a boundary\
  register's leaf, [dict size $candidates] leaves are candidates"

# endpoints below the setup floor at the start, judged as in eco2_vt.tcl
proc below_floor {floor} {
  set endpoints {}
  foreach path [find_timing_paths -path_delay max -slack_max $floor -group_path_count 1000000 -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $endpoints $endpoint] || $slack < [lindex [dict get $endpoints $endpoint] 0]} {
      dict set endpoints $endpoint [list $slack $path]
    }
  }
  return $endpoints
}
set start_worst [expr {[sta::worst_slack_cmd max] * 1e12}]
set start_below {}
dict for {endpoint entry} [below_floor $setup_floor] {
  dict set start_below $endpoint [lindex $entry 0]
}

# the leaf that clocks a register pin's instance, if it is a candidate
set leaf_of {}
dict for {name sinks} $candidates {
  foreach sink $sinks {
    dict set leaf_of [get_full_name [$sink instance]] $name
  }
}

dict for {name sinks} $candidates {
  replace_cell [sta::find_instance $name] [get_lib_cells $leaf_to]
}
set changed $candidates
set reverted {}
for {set round 0} {$round < 20} {incr round} {
  set undo {}
  # clock slew at the leaf's registers
  dict for {name sinks} $changed {
    foreach pin $sinks {
      if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > $slew_bound} {
        dict set undo $name slew
      }
    }
  }
  # a path below the floor that lost slack takes back the leaves of its two
  # registers
  dict for {endpoint entry} [below_floor $setup_floor] {
    lassign $entry slack path
    if {[dict exists $start_below $endpoint] && $slack >= [dict get $start_below $endpoint] - 0.5 \
        && $slack >= $start_worst - 0.05} {
      continue
    }
    set pins [[$path path] pins]
    foreach pin [list [lindex $pins 0] [lindex $pins end]] {
      set inst [get_full_name [$pin instance]]
      if {[dict exists $leaf_of $inst] && [dict exists $changed [dict get $leaf_of $inst]]} {
        dict set undo [dict get $leaf_of $inst] setup
      }
    }
  }
  if {[dict size $undo] == 0} {
    break
  }
  dict for {name why} $undo {
    replace_cell [sta::find_instance $name] [get_lib_cells $leaf_from]
    dict set reverted $name $why
    dict unset changed $name
  }
}
if {[dict size $undo]} {
  utl::error FLW 221 "ECO 2: leaves still on paths below the setup floor or over the slew bound after 20 rounds"
}
if {[sta::worst_slack_cmd max] * 1e12 < $start_worst - 0.05} {
  utl::error FLW 222 "ECO 2: worst setup below the start's"
}
utl::info FLW 223 [format "ECO 2: %d leaves to %s, %d taken back, worst setup %.1f ps" [dict size $changed] $leaf_to \
  [dict size $reverted] [expr {[sta::worst_slack_cmd max] * 1e12}]]

file copy -force $::env(SWAPS_IN) $::env(SWAPS_OUT)
set report [open $::env(SWAPS_OUT) a]
dict for {name sinks} $changed {
  puts $report [format "%-60s %-28s %s" $name $leaf_from $leaf_to]
}
close $report
report_clocks $level_dir/reports/$::env(ECO_TO)_clocks.rpt
report_timing $level_dir/reports/$::env(ECO_TO)_timing.rpt
write_db $level_dir/$::env(ECO_TO).odb
