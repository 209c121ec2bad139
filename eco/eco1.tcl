source flow/common.tcl
source flow/scan.tcl

# ECO 1 on release 1.1's routed partition, before fill: the clip flag from
# the receive port register, staged beside the valid bit to the error, the
# CLIP_SKIP bit with its read-back, and the qualified valid at the NLMS.
# Every base cell keeps its name, master and place.
read_views SS
read_db $::env(BASE_DB)
read_constraints
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment M2-$max_routing_layer 0.25
set block [ord::get_db_block]
set db [ord::get_db]

# the global router follows every edit below, so that it routes again
# exactly the nets that they touch
global_route -start_incremental

set base_cells {}
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 100 "ECO 1: no instance $name"
  }
  return $inst
}

proc pin_net {name pin} {
  set net [[[instance $name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 101 "ECO 1: $name/$pin is not connected"
  }
  return $net
}

# the cell that drives a pin, which must be of the expected kind
proc driver_of {name pin kind} {
  foreach iterm [[pin_net $name $pin] getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {![string match $kind [[$inst getMaster] getName]]} {
        utl::error FLW 102 "ECO 1: $name/$pin is driven by [[$inst getMaster] getName], not $kind"
      }
      return [$inst getName]
    }
  }
  utl::error FLW 103 "ECO 1: nothing drives $name/$pin"
}

proc expect_net {name pin net what} {
  if {[pin_net $name $pin] ne $net} {
    utl::error FLW 104 "ECO 1: $name/$pin is not $what"
  }
}

# a new cell, with each pin on a net given by handle or by name; a name not
# yet in the block makes a new net
set new_cells {}
proc add_cell {name master pins} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$inst eq "NULL"} {
    utl::error FLW 105 "ECO 1: cannot make $name ($master)"
  }
  foreach {pin net} $pins {
    if {![regexp {_p_odb__dbNet$} $net]} {
      set found [$::block findNet $net]
      if {$found eq "NULL"} {
        set found [odb::dbNet_create $::block $net]
      }
      set net $found
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::error FLW 106 "ECO 1: $master has no pin $pin"
    }
    $iterm connect $net
  }
  lappend ::new_cells $inst
  return $inst
}

# a new scan flop on the clock leaf and scan enable of its neighbour
set new_flops {}
proc add_flop {name neighbour d qn} {
  add_cell $name SDFHx1_ASAP7_75t_L [list CLK [pin_net $neighbour CLK] SE [pin_net $neighbour SE] D $d QN $qn]
  lappend ::new_flops $name $neighbour
}

# clip test on the receive port register's inverted outputs
# Inversion maps -32768 and +32767 onto each other, so the same test finds
# both codes.
foreach half {high low} base {16 0} {
  set bits {}
  for {set bit 0} {$bit < 16} {incr bit} {
    lappend bits [pin_net "rx_port\\\[[expr {$base + $bit}]\\\]\$_DFFE_PP_" QN]
  }
  for {set group 0} {$group < 3} {incr group} {
    set pins {}
    foreach pin {A B C D E} net [lrange $bits [expr {5 * $group}] [expr {5 * $group + 4}]] {
      lappend pins $pin $net
    }
    add_cell eco1_${half}_ones$group AND5x1_ASAP7_75t_R [concat $pins [list Y eco1_${half}_ones$group]]
    add_cell eco1_${half}_any$group OR5x1_ASAP7_75t_R [concat $pins [list Y eco1_${half}_any$group]]
  }
  add_cell eco1_${half}_ones AND3x1_ASAP7_75t_R \
    [list A eco1_${half}_ones0 B eco1_${half}_ones1 C eco1_${half}_ones2 Y eco1_${half}_ones]
  add_cell eco1_${half}_zeros NOR3x1_ASAP7_75t_R \
    [list A eco1_${half}_any0 B eco1_${half}_any1 C eco1_${half}_any2 Y eco1_${half}_zeros]
  add_cell eco1_${half}_sign INVx1_ASAP7_75t_R [list A [lindex $bits 15] Y eco1_${half}_sign]
  add_cell eco1_${half}_clip AOI22x1_ASAP7_75t_R [list A1 eco1_${half}_ones A2 eco1_${half}_sign \
    B1 eco1_${half}_zeros B2 [lindex $bits 15] Y eco1_${half}_clip_n]
}
add_cell eco1_clip AND2x2_ASAP7_75t_R {A eco1_high_clip_n B eco1_low_clip_n Y eco1_clip_n}

# launch and capture enables, taken from the receive data registers
set launch_mux [driver_of {rx_launch\[0\]$_DFFE_PP_} D AOI21x1_*]
expect_net $launch_mux A1 [pin_net {rx_launch\[0\]$_DFFE_PP_} QN] "rx_launch\[0\]"
set launch_n [pin_net $launch_mux A2]
set launch_and [driver_of $launch_mux B AND2x2_*]
expect_net $launch_and A [pin_net {rx_port\[0\]$_DFFE_PP_} QN] "rx_port\[0\]"
set launch [pin_net $launch_and B]

set capture_mux [driver_of {rx_in_q\[0\]$_DFFE_PP_} D OA21x2_*]
set capture [pin_net $capture_mux A2]
set capture_nand [driver_of $capture_mux B NAND2x1_*]
expect_net $capture_nand A [pin_net {rx_launch\[0\]$_DFFE_PP_} QN] "rx_launch\[0\]"
expect_net $capture_nand B $capture "the capture enable"

# clip flag, staged as rx_launch, rx_in_q and the canceller's valid bits
add_cell eco1_launch_clip_mux AOI22x1_ASAP7_75t_R \
  [list A1 rx_launch_clip_n A2 $launch_n B1 eco1_clip_n B2 $launch Y eco1_launch_clip_d]
add_flop {rx_launch_clip$_DFFE_PP_} {rx_launch_valid$_SDFFE_PP0P_} eco1_launch_clip_d rx_launch_clip_n

add_cell eco1_capture_n INVx1_ASAP7_75t_R [list A $capture Y eco1_capture_n]
add_cell eco1_in_clip_mux AOI22x1_ASAP7_75t_R \
  [list A1 rx_in_clip_q_n A2 eco1_capture_n B1 rx_launch_clip_n B2 $capture Y eco1_in_clip_d]
add_flop {rx_in_clip_q$_DFFE_PP_} {rx_in_valid_q$_SDFFE_PP0P_} eco1_in_clip_d rx_in_clip_q_n

add_cell eco1_in_clip INVx1_ASAP7_75t_R {A rx_in_clip_q_n Y rx_in_clip_q}
add_flop {u_cancel.rx_clip$_DFF_P_} {u_cancel.rx_valid$_SDFF_PP0_} rx_in_clip_q u_cancel.rx_clip_n

add_cell eco1_rx_clip INVx1_ASAP7_75t_R {A u_cancel.rx_clip_n Y u_cancel.rx_clip}
add_flop {u_cancel.err_clip$_DFF_P_} {u_cancel.err_valid$_SDFF_PP0_} u_cancel.rx_clip u_cancel.err_clip_n

# CLIP_SKIP, written and reset as ADAPT_EN
set adapt_mux [driver_of {u_regs.adapt_en$_SDFFE_PP0P_} D OA211x2_*]
set write_n [pin_net $adapt_mux A2]
set reset_n [pin_net $adapt_mux C]
set adapt_nand [driver_of $adapt_mux B NAND2x1_*]
expect_net $adapt_nand A [pin_net {u_regs.adapt_en$_SDFFE_PP0P_} QN] "adapt_en"
expect_net $adapt_nand B $write_n "the BCTRL write enable"
set wdata [$block findNet {cfg_wdata_q\[1\]}]
if {$wdata eq "NULL"} {
  utl::error FLW 110 "ECO 1: no net cfg_wdata_q\[1\]"
}
add_cell eco1_clip_skip_hold NAND2x1_ASAP7_75t_R [list A u_regs.clip_skip_n B $write_n Y eco1_clip_skip_hold]
add_cell eco1_clip_skip_mux OA211x2_ASAP7_75t_R \
  [list A1 $wdata A2 $write_n B eco1_clip_skip_hold C $reset_n Y eco1_clip_skip_d]
add_flop {u_regs.clip_skip$_SDFFE_PP0P_} {u_regs.adapt_en$_SDFFE_PP0P_} eco1_clip_skip_d u_regs.clip_skip_n

# BCTRL read-back of bit 1, with the BCTRL select and read enable of bit 0
set read0_and [driver_of {u_regs.cfg_rdata\[0\]$_SDFFE_PP0P_} D AND2x2_*]
set read0_or [driver_of $read0_and B AO21x1_*]
set read0_select [driver_of $read0_or B OA211x2_*]
expect_net [driver_of $read0_select B NAND2x1_*] A [pin_net {u_regs.adapt_en$_SDFFE_PP0P_} QN] "adapt_en"
set bctrl [pin_net $read0_select A1]
set read [pin_net $read0_select C]
set read1_and [driver_of {u_regs.cfg_rdata\[1\]$_SDFFE_PP0P_} D AND2x2_*]
set read1_value [pin_net $read1_and B]
add_cell eco1_clip_skip INVx1_ASAP7_75t_R {A u_regs.clip_skip_n Y u_regs.clip_skip}
add_cell eco1_read1 AO31x2_ASAP7_75t_R \
  [list A1 $bctrl A2 $read A3 u_regs.clip_skip B $read1_value Y eco1_read1]
set read1_pin [[instance $read1_and] findITerm B]
$read1_pin disconnect
$read1_pin connect [$block findNet eco1_read1]

# qualified valid at the NLMS; err_valid_q and rx_out keep err_valid
set error_mux [driver_of {u_nlms.error_valid$_SDFFE_PP0N_} D OA211x2_*]
set err_valid [$block findNet err_valid]
expect_net $error_mux A2 $err_valid "err_valid"
add_cell eco1_update_valid OA21x2_ASAP7_75t_R \
  [list A1 u_regs.clip_skip_n A2 u_cancel.err_clip_n B $err_valid Y update_valid]
set error_pin [[instance $error_mux] findITerm A2]
$error_pin disconnect
$error_pin connect [$block findNet update_valid]

# scan: each new flop goes into the chain just ahead of its neighbour
foreach {name neighbour} $new_flops {
  set next_si [[instance $neighbour] findITerm SI]
  set previous [$next_si getNet]
  $next_si disconnect
  $next_si connect [pin_net $name QN]
  [[instance $name] findITerm SI] connect $previous
}

# Each new cell starts at the middle of the cells that it connects, clock
# and scan enable aside, and is then legalized with every base cell locked.
proc start_point {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {CLK SE SI}} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst && [$cell isPlaced]} {
        lassign [$cell getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {$xs eq {}} {
    return {}
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

for {set round 0} {$round < 3} {incr round} {
  foreach inst $new_cells {
    set point [start_point $inst]
    if {$point ne {}} {
      $inst setLocation {*}$point
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $new_cells {
  if {![$inst isPlaced]} {
    utl::error FLW 111 "ECO 1: [$inst getName] has no placed neighbour"
  }
}

set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $base_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
global_route -end_incremental -congestion_report_file $level_dir/reports/eco1_congestion.rpt
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
check_supply_pins

# no base cell moved, resized or renamed
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $base_cells $name]} {
    if {[dict get $base_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      utl::error FLW 112 "ECO 1: base cell $name changed"
    }
    dict unset base_cells $name
  }
}
if {[dict size $base_cells] > 0} {
  utl::error FLW 113 "ECO 1: [dict size $base_cells] base cells lost"
}

# wires of every net on a new cell are routed again
set touched {}
foreach inst $new_cells {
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
    utl::error FLW 114 "ECO 1: $name has no routing guides"
  }
}

set report [open $level_dir/reports/eco1_changes.rpt w]
puts $report "[llength $new_cells] cells added, [dict size $touched] nets routed again\n"
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  puts $report [format "%-36s %-22s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
puts $report "\nnets routed again"
foreach name [lsort [dict keys $touched]] {
  puts $report $name
}
close $report

# Kept wires lose their non-default rule, as in the flow's own ECO rounds,
# since the clock's double-spaced wires break their rule at pins beside a
# rail where the router allowed it.
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL" && [$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

utl::teeStringBegin
detailed_route -output_drc $level_dir/reports/eco1_drc.rpt -output_maze $level_dir/reports/eco1_maze.log \
  -droute_end_iter $drt_end_iteration -verbose 1
set messages [utl::teeStringEnd]
set counts [regexp -all -inline {Number of violations = ([0-9]+)} $messages]
if {$counts eq {}} {
  utl::error FLW 115 "ECO 1: no violation count in the detailed router's output"
}
set violations [lindex $counts end]
if {$violations > 0} {
  utl::error FLW 116 "ECO 1: $violations routing violations remain, see reports/eco1_drc.rpt"
}
if {![design_is_routed -verbose]} {
  utl::error FLW 117 "ECO 1: nets left unrouted"
}
check_antennas -report_file $level_dir/reports/eco1_antennas.rpt

# chains traced from each scan_in port, through buffers and hold cells, to
# its scan_out port
proc scan_next {net} {
  set found {}
  set nets [list $net]
  while {$nets ne {}} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[$iterm isInputSignal] && [regexp {^(BUF|HB)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 118 "ECO 1: [$net getName] leads to [llength $found] scan inputs"
  }
  return [lindex $found 0]
}

set summary {}
set listing {}
foreach bit $scan_chain_bits {
  set in [$block findBTerm "scan_in\[$bit\]"]
  set out [$block findBTerm "scan_out\[$bit\]"]
  set point [scan_point $in]
  set wire 0
  set order {}
  set next [scan_next [$in getNet]]
  while {$next ne $out} {
    if {[llength $order] > 10000 || [regexp {_p_odb__dbBTerm$} $next]} {
      utl::error FLW 119 "ECO 1: chain $bit does not end at [$out getName]"
    }
    lappend order $next
    set here [scan_point $next]
    set wire [expr {$wire + abs([lindex $here 0] - [lindex $point 0]) + abs([lindex $here 1] - [lindex $point 1])}]
    set point $here
    lappend listing [list $bit [scan_name $next]]
    set next [scan_next [[$next findITerm QN] getNet]]
  }
  set here [scan_point $out]
  set wire [expr {$wire + abs([lindex $here 0] - [lindex $point 0]) + abs([lindex $here 1] - [lindex $point 1])}]
  lappend summary [format "%-6s %-14s %-14s %7d %10.1f  %-40s %s" $bit [$in getName] [$out getName] \
    [llength $order] [ord::dbu_to_microns $wire] [scan_name [lindex $order 0]] [scan_name [lindex $order end]]]
}
set report [open $level_dir/reports/scan_chains.rpt w]
puts $report [format "%-6s %-14s %-14s %7s %10s  %-40s %s" chain scan_in scan_out length wire_um first last]
puts $report [join $summary \n]
puts $report ""
puts $report "order from scan_in to scan_out: chain register"
foreach line $listing {
  puts $report [join $line]
}
close $report

save_layout $level_dir/reports/7_eco.png
write_db $level_dir/7_eco.odb
