source flow/common.tcl

# Hold is mended at FF on the routed database, with the parasitics of its
# wires, in a session of its own as in hold.tcl. A design round mends slew
# and load at SS after the hold rounds, whose delay cells drive weakly.
set ::clock_tree_built 1
set eco_from $::env(ECO_FROM)
set eco_to $::env(ECO_TO)
set eco_repair hold
if {[info exists ::env(ECO_REPAIR)]} {
  set eco_repair $::env(ECO_REPAIR)
}
set eco_corner [expr {$eco_repair eq "design" ? "SS" : $hold_corner}]
read_views $eco_corner
read_db $level_dir/$eco_from.odb
set block [ord::get_db_block]
set db [ord::get_db]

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

# The parasitics are those that eco_extract.tcl wrote from the same
# database in a session of its own. The kit has one set of extraction rules
# for every corner.
read_spef $level_dir/${eco_from}_$hold_corner.spef
read_constraints
# the sign-off constraints of shift have no functional clock to stop
if {[llength [all_clocks]] > 1} {
  functional_clock_paths
}
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment M2-$max_routing_layer 0.25

# The twin of a cell at the next lower threshold voltage, or nothing.
proc faster_twin {master} {
  foreach {from to} {_75t_R _75t_L _75t_L _75t_SL} {
    if {[string match *$from $master]} {
      set twin [[ord::get_db] findMaster [string range $master 0 end-[string length $from]]$to]
      if {$twin ne "NULL"} {
        return $twin
      }
    }
  }
  return NULL
}

# Setup by swaps to a lower threshold voltage along the worst failing path,
# one cell a step: a regular-threshold cell before a low-threshold one, and
# among those a hold cell first, since hold cells are the slowest stages.
# Each swap keeps the footprint and the wires. It stops when no endpoint is
# within the margin, or when the worst path has no cell left to swap.
proc swap_for_setup {margin} {
  set block [ord::get_db_block]
  set swaps 0
  for {set step 0} {$step < 500} {incr step} {
    set ends [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 -slack_max $margin -sort_by_slack]
    if {$ends eq {}} {
      break
    }
    set end [lindex $ends 0]
    set best NULL
    set best_rank -1
    foreach pin [[$end path] pins] {
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      if {$inst eq "NULL" || [[$inst getMaster] isSequential] || [[$inst getMaster] getType] eq "BLOCK"} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {[faster_twin $master] eq "NULL"} {
        continue
      }
      set rank [expr {([string match *_75t_R $master] ? 2 : 0) + ([string match HB* $master] ? 1 : 0)}]
      if {$rank > $best_rank} {
        set best $inst
        set best_rank $rank
      }
    }
    if {$best eq "NULL"} {
      utl::warn FLW 61 [format "no cell left to swap on the path to %s, slack %.1f ps" \
        [get_full_name [$end pin]] [expr {[$end slack] * 1e12}]]
      break
    }
    set from [[$best getMaster] getName]
    set kept [$best isDoNotTouch]
    $best setDoNotTouch 0
    $best swapMaster [faster_twin $from]
    $best setDoNotTouch $kept
    incr swaps
    utl::info FLW 62 [format "%s %s -> %s for %s, slack was %.1f ps" [$best getName] $from \
      [[$best getMaster] getName] [get_full_name [$end pin]] [expr {[$end slack] * 1e12}]]
  }
  utl::info FLW 63 "$swaps cells swapped for setup"
}

set routed_masters {}
foreach inst [$block getInsts] {
  dict set routed_masters [$inst getName] [[$inst getMaster] getName]
}

set_dont_use $dont_use_place
if {$eco_repair eq "hold"} {
  # The net from each receive input's port buffer to its partition pin was
  # marked do-not-touch at placement, since the partition pads the
  # functional hold of its receive inputs. In test mode the tester's inputs
  # change at the top's own scan_clk arrival, which the partition's pins
  # follow by much less than in the functional mode, and the partition's
  # capture registers then missed hold at FF by up to 17.5 ps in shift (run
  # top-route-9). The hold rounds free these nets, so that hold cells can
  # stand in the port-buffer row beside the pins; the buffers stay fixed.
  set freed 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL" || [llength [[$bterm getNet] getITerms]] != 1} {
      continue
    }
    foreach iterm [[[lindex [[$bterm getNet] getITerms] 0] getInst] getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [$net isDoNotTouch]} {
        $net setDoNotTouch 0
        incr freed
      }
    }
  }
  utl::info FLW 69 "$freed nets after input port buffers freed for hold cells"

  # hold at FF with the stage's constraints, then with test_mode held as in
  # shift, as hold.tcl does
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $hold_margin -verbose
  set_case_analysis 1 [get_ports test_mode]
  repair_timing -hold -hold_margin $hold_margin -verbose
  unset_case_analysis [get_ports test_mode]
} else {
  # Slew and load with room for sign-off's own extraction. The router
  # follows these edits from the start, since the nets that repair_design
  # splits got neither wires nor guides otherwise (FLW-0052).
  # Hold cells keep their delay: a slow one gets a buffer after it rather
  # than a faster twin, which cost 70 ps of hold in shift on the partition.
  # Marked do-not-touch, they also stop the repair of every net that they
  # load (RSZ-3006 at the top), so a level with eco_restore_hold_cells
  # leaves them free and sets any resized one back afterwards.
  if {![info exists eco_restore_hold_cells]} {
    foreach inst [$block getInsts] {
      if {[string match HB* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
      }
    }
  }
  # The top's setup swaps come before the router's incremental start, since
  # the resizer then reads global-route parasitics and at the top it stopped
  # on a net whose route it could not rebuild (RSZ-0074).
  if {[info exists eco_swap_margin]} {
    swap_for_setup $eco_swap_margin
  }
  set hold_masters {}
  if {[info exists eco_restore_hold_cells]} {
    foreach inst [$block getInsts] {
      if {[string match HB* [[$inst getMaster] getName]]} {
        dict set hold_masters $inst [$inst getMaster]
      }
    }
  }
  global_route -start_incremental
  repair_design -slew_margin $eco_design_margin -cap_margin $eco_design_margin -verbose

  # The partition's setup by threshold-voltage swaps alone, which keep every
  # footprint and wire (the routed partition lost 44 ps of setup against
  # global routing). Run ahead of the router's incremental start with the
  # extracted parasitics, repair_timing crashed in its buffer removal on the
  # partition's routed database.
  if {[info exists eco_setup_margin]} {
    repair_timing -setup -setup_margin $eco_setup_margin -match_cell_footprint -skip_buffering -skip_gate_cloning \
      -skip_pin_swap -skip_size_down -verbose
  }
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
  set restored 0
  dict for {inst master} $hold_masters {
    if {[$inst getMaster] ne $master} {
      $inst swapMaster $master
      incr restored
    }
  }
  if {[info exists eco_restore_hold_cells]} {
    utl::info FLW 64 "$restored resized hold cells set back"
  }
}

# A swap to another threshold voltage keeps the footprint and the wires.
set changed {}
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $routed_masters $name]} {
    dict set changed $name $inst
  } elseif {[dict get $routed_masters $name] ne $master} {
    if {[regsub {_75t_[A-Z]+$} [dict get $routed_masters $name] {}] eq [regsub {_75t_[A-Z]+$} $master {}]} {
      incr swapped
    } else {
      dict set changed $name $inst
    }
  }
}
utl::info FLW 60 "[dict size $changed] cells new or resized, $swapped swapped to another threshold voltage"

if {[dict size $changed] == 0} {
  utl::info FLW 56 "no cell moved or changed its footprint, the routed wires are kept"
  set report [open $level_dir/reports/${eco_to}_changes.rpt w]
  puts $report "0 cells new or resized, $swapped swapped to another threshold voltage, 0 nets routed again"
  close $report
  save_layout $level_dir/reports/$eco_to.png
  write_db $level_dir/$eco_to.odb
  exit
}

# Every other cell is locked while the new and resized ones are legalized,
# so that nothing else moves.
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {$eco_repair eq "hold"} {
  global_route -start_incremental
}
detailed_placement
global_route -end_incremental -congestion_report_file $level_dir/reports/${eco_to}_congestion.rpt
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
check_supply_pins

# wires of every net on a new or resized cell, routed again below
set touched {}
dict for {name inst} $changed {
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Where the hold repair rolls buffers back, the net that it restores has
# lost its wire although none of its cells changed. Such nets are routed
# too, and every net to be routed must have its guides.
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  incr unrouted
  if {[llength [$net getGuides]] == 0} {
    utl::error FLW 52 "[$net getName] has neither wires nor guides"
  }
}

set report [open $level_dir/reports/${eco_to}_changes.rpt w]
puts $report "[dict size $changed] cells new or resized, $swapped swapped to another threshold voltage, $unrouted nets routed again\n"
dict for {name inst} $changed {
  set master [[$inst getMaster] getName]
  if {[dict exists $routed_masters $name]} {
    puts $report "resized  $name [dict get $routed_masters $name] -> $master"
  } else {
    puts $report "new      $name $master"
  }
}
close $report

# A net whose wires are kept loses its non-default rule. Read back from the
# database, the clock tree's double-spaced wires break their own rule where
# they enter a buffer's pin beside a rail, which the router allowed when it
# routed them; it cannot mend them in a round, since they are not its to
# route (149 M2 spacing violations on the unchanged routed top, none with
# the rules taken off, run top-route-8). The wires keep their spacing.
set kept_rules 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL" && [$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr kept_rules
  }
}
utl::info FLW 68 "non-default rule taken off $kept_rules nets whose wires are kept"

# The router can stop on a pin of an untouched net that has no access
# point left beside the new cells (DRT-1231). That net's wires are
# destroyed too and the routing run again.
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $level_dir/reports/${eco_to}_drc.rpt -output_maze $level_dir/reports/${eco_to}_maze.log \
      -droute_end_iter $drt_end_iteration -verbose 1
  } error]
  set messages [utl::teeStringEnd]
  # The router may also report such a pin and go on, and then end with
  # violations around it (164 at the top, run top-route-7).
  set counts [regexp -all -inline {Number of violations = ([0-9]+)} $messages]
  set unreached [regexp -all -inline {Pin (\S+)/(\S+) does not have access point} "$messages $error"]
  if {!$failed && ($unreached eq {} || $counts eq {} || [lindex $counts end] == 0)} {
    break
  }
  if {$attempt == 5 || $unreached eq {}} {
    if {$failed} {
      utl::error FLW 57 "detailed routing failed: $error"
    }
    break
  }
  foreach {line inst_name pin_name} $unreached {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL" || [[$inst findITerm $pin_name] getNet] eq "NULL"} {
      utl::error FLW 58 "no net on $inst_name/$pin_name, which the router could not reach"
    }
    set net [[$inst findITerm $pin_name] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    utl::warn FLW 59 "$inst_name/$pin_name had no access point; [$net getName] is routed again"
  }
}

# the violation count after the router's last iteration
set counts [regexp -all -inline {Number of violations = ([0-9]+)} $messages]
if {$counts eq {}} {
  utl::error FLW 53 "no violation count in the detailed router's output"
}
set violations [lindex $counts end]
set report [open $level_dir/reports/${eco_to}_violations.rpt w]
puts $report "violations after the last iteration: $violations"
close $report
if {$violations > 0} {
  utl::error FLW 54 "$violations routing violations remain, see reports/${eco_to}_drc.rpt"
}
if {![design_is_routed -verbose]} {
  utl::error FLW 55 "nets left unrouted"
}
check_antennas -report_file $level_dir/reports/${eco_to}_antennas.rpt

save_layout $level_dir/reports/$eco_to.png
write_db $level_dir/$eco_to.odb
