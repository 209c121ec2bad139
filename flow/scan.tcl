proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^SDF[HL]x[0-9]_} [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc scan_matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Every flip-flop becomes its scan twin under the same name, so that sign-off
# still finds its registers. The scan input stays on the flop's own output
# until the chains are stitched after placement.
proc scan_swap {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_port [$block findBTerm scan_en]
  if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
    utl::error FLW 20 "scan swap: no scan_en port"
  }
  set enable [$enable_port getNet]

  # The kit has no scan flop with an asynchronous set or reset, so the reset
  # synchronizer's flops stay out of the chains.
  set unswapped {DFFASRHQNx*}
  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[scan_matches $master $unswapped]} {
      lappend kept [$inst getName]
      continue
    }
    if {![regexp {^DFF([HL])QNx([1-3])_(ASAP7_75t_\w+)$} $master -> edge drive suffix]} {
      if {[regexp {^(DFF|DHL|DLL|SDF)} $master]} {
        utl::error FLW 21 "scan swap: [$inst getName] ($master) has no scan twin"
      }
      continue
    }
    set twin [$db findMaster SDF${edge}x${drive}_$suffix]
    if {$twin eq "NULL"} {
      utl::error FLW 22 "scan swap: no SDF${edge}x${drive}_$suffix for [$inst getName]"
    }

    set name [$inst getName]
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    if {![dict exists $nets QN]} {
      dict set nets QN [odb::dbNet_create $block ${name}_scan_qn]
    }

    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    $inst setLocation {*}$location
    $inst setPlacementStatus $status
    dict for {pin net} $nets {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $enable
    [$inst findITerm SI] connect [dict get $nets QN]
    incr swapped
  }
  utl::info FLW 23 "scan swap: $swapped flip-flops replaced by scan flip-flops, [llength $kept] kept: [lsort $kept]"
}

proc scan_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc scan_port {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 24 "scan stitch: no port $name"
  }
  return $bterm
}

proc scan_point {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the RTL's tie behind a scan_out port, with any buffers after it
proc scan_untie {bterm} {
  set net [$bterm getNet]
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  if {[llength $drivers] != 1} {
    utl::error FLW 25 "scan stitch: [$bterm getName] has [llength $drivers] drivers, expected one tie"
  }
  set cells {}
  set inst [lindex $drivers 0]
  while {1} {
    set master [[$inst getMaster] getName]
    lappend cells $inst
    if {[regexp {^TIE(HI|LO)x} $master]} {
      break
    }
    if {![regexp {^BUFx} $master]} {
      utl::error FLW 26 "scan stitch: [$bterm getName] is driven by [$inst getName] ($master), not by a tie"
    }
    set input [[$inst findITerm A] getNet]
    set inst {}
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
      }
    }
    if {$inst eq {}} {
      utl::error FLW 26 "scan stitch: [$bterm getName] is driven from an undriven net"
    }
  }

  $bterm disconnect
  foreach inst $cells {
    set output {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
      }
    }
    set loads 0
    if {$output ne {} && $output ne "NULL"} {
      set loads [expr {[llength [$output getITerms]] - 1 + [llength [$output getBTerms]]}]
    }
    if {$loads > 0} {
      break
    }
    odb::dbInst_destroy $inst
    if {$output ne {} && $output ne "NULL"} {
      odb::dbNet_destroy $output
    }
  }
}

# Flops are dealt into one band a chain across the scan ports' edge, and each
# band is walked out along its lower half and back along its upper one in
# short columns of alternating direction, so that a chain starts and ends
# beside its ports.
proc scan_order {flops count along} {
  set across [expr {1 - $along}]
  set points {}
  foreach inst $flops {
    lappend points [list $inst {*}[scan_point $inst]]
  }
  set points [lsort -integer -index [expr {1 + $across}] $points]

  set total [llength $points]
  set bands {}
  set start 0
  for {set band 0} {$band < $count} {incr band} {
    set size [expr {$total / $count + ($band < $total % $count ? 1 : 0)}]
    lappend bands [lrange $points $start [expr {$start + $size - 1}]]
    incr start $size
  }

  set orders {}
  foreach band $bands {
    # lanes split at the middle of the band, not by count, since a band can
    # hold a dense cluster at one side
    set low [lindex $band 0 [expr {1 + $across}]]
    set high [lindex $band end [expr {1 + $across}]]
    set middle [expr {($low + $high) / 2}]
    set lanes {{} {}}
    foreach point $band {
      lset lanes [expr {[lindex $point [expr {1 + $across}]] > $middle}] end+1 $point
    }
    set order {}
    foreach lane $lanes direction {1 -1} {
      if {$lane eq {}} {
        continue
      }

      # Columns about sqrt(3 A / n) wide keep the walk across a lane and the
      # steps along it in balance, also where a lane is sparse.
      set alongs [lsort -integer [lmap point $lane {lindex $point [expr {1 + $along}]}]]
      set acrosses [lsort -integer [lmap point $lane {lindex $point [expr {1 + $across}]}]]
      set area [expr {double([lindex $alongs end] - [lindex $alongs 0]) * ([lindex $acrosses end] - [lindex $acrosses 0])}]
      set width [expr {max([ord::microns_to_dbu 1.0], int(sqrt(3.0 * $area / [llength $lane])))}]
      set columns {}
      foreach point $lane {
        set coordinate [lindex $point [expr {1 + $along}]]
        dict lappend columns [expr {$direction * ($coordinate / $width)}] $point
      }
      set flip 0
      foreach column [lsort -integer [dict keys $columns]] {
        set sorted [lsort -integer -index [expr {1 + $across}] [dict get $columns $column]]
        if {$flip} {
          set sorted [lreverse $sorted]
        }
        foreach point $sorted {
          lappend order [lindex $point 0]
        }
        set flip [expr {!$flip}]
      }
    }
    lappend orders $order
  }
  return $orders
}

# A synchronizer's first stage is moved right ahead of the stage that it
# feeds, so that its output reaches no other flop, in shift too.
proc scan_pair_stages {orders patterns} {
  set firsts {}
  foreach order $orders {
    foreach inst $order {
      if {[scan_matches [$inst getName] $patterns]} {
        lappend firsts $inst
      }
    }
  }
  foreach first $firsts {
    set next {}
    foreach iterm [[[$first findITerm QN] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "D" && [regexp {^SDF[HL]x} [[[$iterm getInst] getMaster] getName]]} {
        lappend next [$iterm getInst]
      }
    }
    if {[llength $next] != 1} {
      utl::error FLW 31 "scan stitch: synchronizer stage [scan_name $first] feeds [llength $next] flops"
    }
    set from -1
    set to -1
    for {set chain 0} {$chain < [llength $orders]} {incr chain} {
      if {[lsearch -exact [lindex $orders $chain] $first] >= 0} {
        set from $chain
      }
      if {[lsearch -exact [lindex $orders $chain] [lindex $next 0]] >= 0} {
        set to $chain
      }
    }
    set order [lindex $orders $from]
    set index [lsearch -exact $order $first]
    lset orders $from [lreplace $order $index $index]
    set order [lindex $orders $to]
    set index [lsearch -exact $order [lindex $next 0]]
    lset orders $to [linsert $order $index $first]
  }
  return $orders
}

# one chain for each scan port pair of the level, of nearly equal length
proc scan_stitch {} {
  global scan_chain_bits scan_keep_off_end level_dir
  set block [ord::get_db_block]
  set flops [scan_flops]
  if {$flops eq {}} {
    utl::error FLW 27 "scan stitch: no scan flip-flops"
  }

  # ports of each chain, and the edge that they sit on
  set die [$block getDieArea]
  set chains {}
  foreach bit $scan_chain_bits {
    set in [scan_port "scan_in\[$bit\]"]
    set out [scan_port "scan_out\[$bit\]"]
    lassign [scan_point $in] x_in y_in
    lassign [scan_point $out] x_out y_out
    lappend chains [list $bit $in $out [expr {($x_in + $x_out) / 2}] [expr {($y_in + $y_out) / 2}]]
  }
  lassign [lrange [lindex $chains 0] 3 4] x y
  set distances [list [expr {$x - [$die xMin]}] [expr {[$die xMax] - $x}] [expr {$y - [$die yMin]}] [expr {[$die yMax] - $y}]]
  set edge [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
  set along [expr {$edge < 2 ? 0 : 1}]

  # each port pair takes the band at its own place along the edge
  if {$edge == 1 || $edge == 3} {
    utl::error FLW 28 "scan stitch: scan ports on the east or north edge are not supported"
  }
  set chains [lsort -integer -index [expr {4 - $along}] $chains]
  set orders [scan_pair_stages [scan_order $flops [llength $chains] $along] $scan_keep_off_end]

  set summary {}
  set listing {}
  foreach chain $chains order $orders {
    lassign $chain bit in out

    # A chain that ended on a synchronizer's first stage would make that
    # stage drive a port.
    if {[scan_matches [[lindex $order end] getName] $scan_keep_off_end]} {
      utl::error FLW 29 "scan stitch: chain $bit ends on [scan_name [lindex $order end]]"
    }

    set previous [$in getNet]
    set point [scan_point $in]
    set wire 0
    foreach inst $order {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
      set next [scan_point $inst]
      set wire [expr {$wire + abs([lindex $next 0] - [lindex $point 0]) + abs([lindex $next 1] - [lindex $point 1])}]
      set point $next
      lappend listing [list $bit [scan_name $inst]]
    }
    set next [scan_point $out]
    set wire [expr {$wire + abs([lindex $next 0] - [lindex $point 0]) + abs([lindex $next 1] - [lindex $point 1])}]

    scan_untie $out
    $out connect $previous

    lappend summary [list $bit [format "%-6s %-14s %-14s %7d %10.1f  %-40s %s" $bit [$in getName] [$out getName] \
      [llength $order] [ord::dbu_to_microns $wire] [scan_name [lindex $order 0]] [scan_name [lindex $order end]]]]
  }

  set report [open $level_dir/reports/scan_chains.rpt w]
  puts $report [format "%-6s %-14s %-14s %7s %10s  %-40s %s" chain scan_in scan_out length wire_um first last]
  foreach line [lsort -integer -index 0 $summary] {
    puts $report [lindex $line 1]
  }
  puts $report ""
  puts $report "order from scan_in to scan_out: chain register"
  foreach line [lsort -integer -index 0 $listing] {
    puts $report [join $line]
  }
  close $report
  utl::info FLW 30 "scan stitch: [llength $flops] scan flip-flops in [llength $chains] chains, see reports/scan_chains.rpt"
}
