source flow/common.tcl

# ECO 2, first step, at SS: data-path cells and registers with setup slack
# go from the low and super-low threshold voltages to the regular one. A
# swap keeps the footprint and the pins, so no cell moves and no wire
# changes; the hold step (eco/eco2_hold.tcl) then takes back any swap on a
# thin hold path at FF.
#
# BASE_DB      the level's routed database before fill
# BASE_SPEF    its extraction at SS by the flow's final stage
read_views SS
read_db $::env(BASE_DB)
set block [ord::get_db_block]

# A net named like an instance reads back from SPEF as that instance's pin,
# so it is renamed as the final stage does.
set instance_names {}
foreach inst [$block getInsts] {
  dict set instance_names [$inst getName] 1
}
foreach net [$block getNets] {
  if {[dict exists $instance_names [$net getName]]} {
    $net rename [$net getName]_net
  }
}
read_spef $::env(BASE_SPEF)
set ::clock_tree_built 1
read_constraints
functional_clock_paths

source eco/eco2.cfg.tcl
set setup_floor [dict get $eco2_setup_floor $top]
set keep_patterns [concat {clock_*} [dict get $eco2_keep $top]]

# the clock network (every cell whose output carries a clock), the
# clock-generation group and the clock gates; macros and partitions have no
# regular-threshold twin
set excluded {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set keep [string match ICG* [get_property $cell ref_name]]
  foreach pattern $keep_patterns {
    if {[string match $pattern $name]} {
      set keep 1
    }
  }
  if {$keep} {
    dict set excluded $name clock
  }
}
# cells on a net of the clock-generation group
set group_cells {}
foreach cell [get_cells *] {
  foreach pattern [dict get $eco2_keep $top] {
    if {[string match $pattern [get_full_name $cell]]} {
      lappend group_cells $cell
      break
    }
  }
}
foreach cell $group_cells {
  foreach net [get_nets -quiet -of_objects [get_pins -of_objects $cell]] {
    # the clock nets out of the group reach the whole tree
    set drivers [get_pins -quiet -of_objects $net -filter {direction == output}]
    if {[llength $drivers] && [llength [get_property [lindex $drivers 0] clocks]]} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects $net] {
      dict set excluded [get_full_name [$pin instance]] clock
    }
  }
}
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
  if {[llength [get_property $pin clocks]]} {
    dict set excluded [get_full_name [$pin instance]] clock
  }
}

# The cells between the level's data ports and its first and last
# registers, those registers included, keep their delays: the views and
# port budgets that the other level and the hand-off models were closed on
# stay as they are.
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
foreach cell [concat [get_fanout -from $data_inputs -flat -only_cells] [get_fanin -to [all_outputs] -flat -only_cells]] {
  dict set excluded [get_full_name $cell] boundary
}
# The scan enable's and test mode's buffer trees keep their delays too: the
# shift paths and the flow's view of them were closed on them. (A first dry
# run swapped the scan enable's tree, and sta::worst_slack_cmd then read
# -5335 ps, which no reported path showed.)
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
foreach cell [get_fanout -from [get_ports {scan_en test_mode}] -flat -only_cells] {
  if {![dict exists $registers [get_full_name $cell]]} {
    dict set excluded [get_full_name $cell] boundary
  }
}
if {[dict get $eco2_keep_registers $top]} {
  foreach cell [all_registers -cells] {
    dict set excluded [get_full_name $cell] register
  }
}
set counts {clock 0 boundary 0 register 0}
dict for {name kind} $excluded {
  dict incr counts $kind
}
utl::info FLW 201 "ECO 2: [dict get $counts clock] clock-network, clock-generation and gate cells,\
  [dict get $counts boundary] boundary cells and [dict get $counts register] other registers left out"

# Times are in ps, the kit's unit, as get_property and find_timing_paths
# give them. The worst slack is read from the paths themselves: after a
# batch of swaps sta::worst_slack_cmd gave -5335 ps in a first dry run while
# no reported path had negative slack.
proc worst_ps {kind} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay $kind -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

proc regular_twin {cell} {
  if {[regexp {^(.*)_75t_(L|SL)$} [get_property $cell ref_name] -> base]} {
    return [get_lib_cells -quiet ${base}_75t_R]
  }
  return ""
}

proc worst_slack {cell} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set candidates {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  if {![dict exists $excluded $name] && ![string match {TAPCELL*} [get_property $cell ref_name]] \
      && [regular_twin $cell] ne ""} {
    lappend candidates $cell
  }
}
utl::info FLW 202 "ECO 2: [llength $candidates] candidate cells"

set start_worst [worst_ps max]
set start_slew [sta::max_slew_violation_count]
set start_cap [sta::max_capacitance_violation_count]

# endpoints below the floor, each with its worst slack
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
set start_below {}
dict for {endpoint entry} [below_floor $setup_floor] {
  dict set start_below $endpoint [lindex $entry 0]
}
utl::info FLW 204 [format "ECO 2: start worst setup %.1f ps, %d endpoints below the floor of %.1f ps,\
  %d slew and %d load violations" $start_worst [dict size $start_below] $setup_floor \
  $start_slew $start_cap]

# A path below the floor that was not at the start, or that lost more than
# 0.5 ps from its slack at the start, or that falls more than 0.05 ps below
# the start's worst, takes back every swap of the batch on it. The
# allowances are for the small changes that no single swap explains (in
# the first dry run, 0.1 ps on an endpoint at 18.8 ps and a few hundredths
# on the worst endpoint, with no swap in its fan-in cone).
proc worse_paths {floor start_below start_worst} {
  set paths {}
  dict for {endpoint entry} [below_floor $floor] {
    lassign $entry slack path
    if {![dict exists $start_below $endpoint] || $slack < [dict get $start_below $endpoint] - 0.5 \
        || $slack < $start_worst - 0.05} {
      lappend paths $path
    }
  }
  return $paths
}

# swaps in batches from the most slack down
set swapped {}
foreach threshold {200 120 80 60 45 35} {
  if {$threshold <= $setup_floor} {
    continue
  }
  set batch {}
  foreach cell $candidates {
    set name [get_full_name $cell]
    if {[dict exists $swapped $name] || [worst_slack $cell] < $threshold} {
      continue
    }
    dict set batch $name [list $cell [get_property $cell ref_name]]
    replace_cell $cell [regular_twin $cell]
  }
  set reverted 0
  for {set round 0} {$round < 20} {incr round} {
    set undo {}
    set unexplained {}
    set worse [worse_paths $setup_floor $start_below $start_worst]
    foreach path $worse {
      set on_path 0
      set beside {}
      foreach pin [[$path path] pins] {
        set name [get_full_name [$pin instance]]
        if {[dict exists $batch $name]} {
          dict set undo $name 1
          set on_path 1
        }
        # a swapped load beside the path changes its drivers' delays
        if {[get_property $pin direction] eq "output"} {
          foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter {direction == input}] {
            set load_name [get_full_name [$load instance]]
            if {[dict exists $batch $load_name]} {
              lappend beside $load_name
            }
          }
        }
      }
      # a swapped register on the clock net of the path's first or last
      # register changes that leaf's load, and so its clock arrival
      if {!$on_path && $beside eq {}} {
        foreach end [list [lindex [[$path path] pins] 0] [lindex [[$path path] pins] end]] {
          foreach clock_pin [get_pins -quiet -of_objects [$end instance] -filter {is_register_clock == 1}] {
            foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $clock_pin] -filter {direction == input}] {
              set load_name [get_full_name [$load instance]]
              if {[dict exists $batch $load_name]} {
                lappend beside $load_name
              }
            }
          }
        }
      }
      # else every swap of the batch in the endpoint's fan-in cone
      if {!$on_path && $beside eq {}} {
        foreach cell [get_fanin -to [get_property $path endpoint] -flat -only_cells] {
          set cell_name [get_full_name $cell]
          if {[dict exists $batch $cell_name]} {
            lappend beside $cell_name
          }
        }
        utl::info FLW 208 "ECO 2: [get_full_name [get_property $path endpoint]] at\
          [format %.2f [get_property $path slack]] ps has no swap on its path, beside it or on its registers' clock nets;\
          [llength $beside] swaps in its fan-in cone taken back"
      }
      if {!$on_path} {
        foreach name $beside {
          dict set undo $name 1
        }
      }
      if {!$on_path && $beside eq {}} {
        lappend unexplained "[get_full_name [get_property $path endpoint]] [format %.2f [get_property $path slack]]\
          start [get_full_name [lindex [[$path path] pins] 0]]"
      }
    }
    if {[dict size $undo] == 0} {
      break
    }
    foreach name [dict keys $undo] {
      lassign [dict get $batch $name] cell from
      replace_cell $cell [get_lib_cells $from]
      dict unset batch $name
      incr reverted
    }
  }
  if {[llength $worse]} {
    utl::error FLW 205 "ECO 2: [llength $worse] paths below the floor with no swap of the batch left on them:\
      [lrange $unexplained 0 9]"
  }
  dict for {name entry} $batch {
    dict set swapped $name [lindex $entry 1]
  }
  if {[worst_ps max] < $start_worst - 0.05} {
    report_checks -path_delay max -group_path_count 1 -format full_clock_expanded
    report_worst_slack -max
    utl::error FLW 209 [format "ECO 2: worst setup %.1f ps after the batch, below the start's %.1f ps" [worst_ps max] \
      $start_worst]
  }
  utl::info FLW 203 [format "ECO 2: from %.0f ps of slack, %d cells swapped, %d taken back, worst setup %.1f ps\
    (sta::worst_slack_cmd %.1f ps)" $threshold [dict size $batch] $reverted [worst_ps max] \
    [expr {[sta::worst_slack_cmd max] * 1e12}]]
}

# A pin over its slew limit takes back the swap of its net's driver, or
# else the swaps of the cells that drive that driver's inputs.
proc slew_violators {} {
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set text [utl::teeStringEnd]
  set pins {}
  foreach line [split $text \n] {
    if {[string match *VIOLATED* $line]} {
      lappend pins [lindex $line 0]
    }
  }
  return $pins
}
set slew_reverted 0
for {set round 0} {$round < 10 && [sta::max_slew_violation_count] > $start_slew} {incr round} {
  set undo {}
  foreach name [slew_violators] {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      utl::error FLW 211 "ECO 2: slew report names $name, which is not a pin"
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter {direction == output}] {
      set driver_name [get_full_name [$driver instance]]
      if {[dict exists $swapped $driver_name]} {
        dict set undo $driver_name 1
      } else {
        foreach input [get_pins -quiet -of_objects [$driver instance] -filter {direction == input}] {
          foreach up [get_pins -quiet -of_objects [get_nets -quiet -of_objects $input] -filter {direction == output}] {
            if {[dict exists $swapped [get_full_name [$up instance]]]} {
              dict set undo [get_full_name [$up instance]] 1
            }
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
    dict unset swapped $name
    incr slew_reverted
  }
}
utl::info FLW 210 "ECO 2: $slew_reverted swaps taken back for slew"

set end_slew [sta::max_slew_violation_count]
set end_cap [sta::max_capacitance_violation_count]
if {$end_slew > $start_slew || $end_cap > $start_cap} {
  utl::error FLW 206 "ECO 2: slew violations $start_slew to $end_slew, load violations $start_cap to $end_cap"
}
if {[worst_ps max] < $start_worst - 0.05} {
  utl::error FLW 207 "ECO 2: worst setup below the start's"
}

set report [open $level_dir/reports/eco2_vt_changes.rpt w]
puts $report "[dict size $swapped] cells swapped to the regular threshold voltage at SS (setup floor\
  [format %.1f $setup_floor] ps)\n"
dict for {name from} $swapped {
  puts $report [format "%-60s %-28s %s" $name $from [get_property [sta::find_instance $name] ref_name]]
}
close $report
report_timing $level_dir/reports/eco2_vt_timing.rpt
utl::redirectFileBegin $level_dir/reports/eco2_vt_checks.rpt
report_worst_slack -max
report_check_types -max_delay -violators -verbose
utl::redirectFileEnd
write_db $level_dir/7_eco_vt.odb
