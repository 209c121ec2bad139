source flow/common.tcl
source flow/scan.tcl

# ECO 3 on release 1.2's routed partition, before fill: the basis output
# loads on the core edge after each capture edge, and the canceller's result
# has valid and clip registers of its own. Every base cell keeps its name,
# master and place.
read_views SS
read_db $::env(BASE_DB)
read_constraints
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment M2-$max_routing_layer 0.25
set block [ord::get_db_block]
set db [ord::get_db]

global_route -start_incremental

set base_cells {}
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

# instances whose name, without escapes, matches a pattern
proc instances_matching {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[regexp $pattern [plain [$inst getName]]]} {
      lappend found $inst
    }
  }
  return $found
}

proc instance_matching {pattern} {
  set found [instances_matching $pattern]
  if {[llength $found] != 1} {
    utl::error FLW 300 "ECO 3: [llength $found] instances match $pattern"
  }
  return [lindex $found 0]
}

proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 301 "ECO 3: [plain [$inst getName]]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc expect_master {inst pattern} {
  if {![string match $pattern [master_of $inst]]} {
    utl::error FLW 302 "ECO 3: [plain [$inst getName]] is [master_of $inst], not $pattern"
  }
}

# a new cell, with each pin on a net given by handle or by name; a name not
# yet in the block makes a new net, and an empty net leaves the pin open
set new_cells {}
proc add_cell {name master pins} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$inst eq "NULL"} {
    utl::error FLW 303 "ECO 3: cannot make $name ($master)"
  }
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::error FLW 304 "ECO 3: $master has no pin $pin"
    }
    if {$net eq ""} {
      continue
    }
    if {![regexp {_p_odb__dbNet$} $net]} {
      set found [$::block findNet $net]
      if {$found eq "NULL"} {
        set found [odb::dbNet_create $::block $net]
      }
      set net $found
    }
    $iterm connect $net
  }
  lappend ::new_cells $inst
  return $inst
}

# a new scan flop on the clock leaf and scan enable of its neighbour
set new_flops {}
proc add_flop {name neighbour d qn} {
  add_cell $name SDFHx1_ASAP7_75t_L [list CLK [net_of $neighbour CLK] SE [net_of $neighbour SE] D $d QN $qn]
  lappend ::new_flops $name $neighbour
}

# pins moved off a base net, whose wires are routed again
set rewired_nets {}
proc move_pin {iterm net} {
  dict set ::rewired_nets [[$iterm getNet] getName] [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
}

proc location {iterm} {
  set inst [$iterm getInst]
  if {![$inst isPlaced]} {
    return {}
  }
  return [$inst getLocation]
}

proc centre {points} {
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

# Loads are split in two along their wider spread until each group has at
# most the given number. New cells' pins have no place yet, so they go by
# the place of the cell that they were made for.
proc groups {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 1 0]
    lappend ys [lindex $item 1 1]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -integer -index [list 1 $axis] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [groups [lrange $sorted 0 [expr {$half - 1}]] $size] [groups [lrange $sorted $half end] $size]]
}

# A buffer drives each group of loads from the source net, and where there
# are more than eight groups a second level of buffers drives them.
set tree_cells {}
proc fanout_tree {source name items} {
  set leaves {}
  set index 0
  foreach group [groups $items 12] {
    set points {}
    foreach item $group {
      lappend points [lindex $item 1]
    }
    set point [centre $points]
    set buffer [add_cell ${name}_leaf$index BUFx4f_ASAP7_75t_L [list Y ${name}_leaf$index]]
    $buffer setLocation {*}$point
    $buffer setPlacementStatus PLACED
    lappend ::tree_cells $buffer
    set net [$::block findNet ${name}_leaf$index]
    foreach item $group {
      [lindex $item 0] connect $net
    }
    lappend leaves [list [$buffer findITerm A] $point]
    incr index
  }
  if {[llength $leaves] <= 8} {
    foreach leaf $leaves {
      [lindex $leaf 0] connect $source
    }
    return
  }
  set index 0
  foreach group [groups $leaves 8] {
    set points {}
    foreach item $group {
      lappend points [lindex $item 1]
    }
    set buffer [add_cell ${name}_trunk$index BUFx6f_ASAP7_75t_L [list A $source Y ${name}_trunk$index]]
    $buffer setLocation {*}[centre $points]
    $buffer setPlacementStatus PLACED
    lappend ::tree_cells $buffer
    set net [$::block findNet ${name}_trunk$index]
    foreach item $group {
      [lindex $item 0] connect $net
    }
    incr index
  }
}

# count and reset registers
set step_flop [instance_matching {^u_phase\.step\$}]
set phase0_flop [instance_matching {^u_phase\.phase\[0\]\$}]
set phase1_flop [instance_matching {^u_phase\.phase\[1\]\$}]
set step_n [net_of $step_flop QN]
set phase0_n [net_of $phase0_flop QN]
set phase1_n [net_of $phase1_flop QN]

set load [$block findNet load]
set load_inverter [driver $load]
if {$load_inverter eq "NULL"} {
  utl::error FLW 305 "ECO 3: nothing drives load"
}
expect_master [$load_inverter getInst] INV*
set load_n [net_of [$load_inverter getInst] A]

# the reset, from the NOR2 that clears a register's D: its other input is
# the QN of the register before
proc reset_of {flop previous} {
  set gate [driver [net_of $flop D]]
  if {$gate eq "NULL"} {
    utl::error FLW 306 "ECO 3: nothing drives [plain [$flop getName]]/D"
  }
  set gate [$gate getInst]
  expect_master $gate NOR2*
  if {[net_of $gate B] eq [net_of $previous QN]} {
    return [net_of $gate A]
  } elseif {[net_of $gate A] eq [net_of $previous QN]} {
    return [net_of $gate B]
  }
  utl::error FLW 326 "ECO 3: [plain [$flop getName]]'s gate does not read [plain [$previous getName]]"
}

# the late load term (phase 2, step and no load), which the basis output and
# the canceller's result share
# Its root is the gate whose inputs are exactly the term's literals, as an
# AND or a NOR gives it and an OR or a NAND gives its inverse.
proc literal {net} {
  set inverted 0
  while {1} {
    foreach {source value} $::literal_sources {
      if {$net eq $source} {
        return [list $value [expr {$inverted ? 1 - [lindex $value 1] : [lindex $value 1]}]]
      }
    }
    set source [driver $net]
    if {$source eq "NULL" || ![regexp {^(BUF|HB|INV)} [master_of [$source getInst]]]} {
      return {}
    }
    if {[string match INV* [master_of [$source getInst]]]} {
      set inverted [expr {1 - $inverted}]
    }
    set net [net_of [$source getInst] A]
  }
}
set literal_sources [list $phase0_n {phase0 1} $phase1_n {phase1 1} $step_n {step 1} $load_n {load 1}]

proc root_polarity {inst} {
  set literals {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set found [literal [$iterm getNet]]
      if {$found eq {}} {
        return {}
      }
      lappend literals "[lindex $found 0 0] [lindex $found 1]"
    }
  }
  set literals [lsort $literals]
  set late_load [lsort {{load 1} {phase0 1} {phase1 0} {step 0}}]
  set inverse [lsort {{load 0} {phase0 0} {phase1 1} {step 1}}]
  set master [master_of $inst]
  if {($literals eq $late_load && [string match AND* $master]) || ($literals eq $inverse && [string match NOR* $master])} {
    return 0
  }
  if {($literals eq $late_load && [string match NAND* $master]) || ($literals eq $inverse && [string match OR* $master])} {
    return 1
  }
  return {}
}

# every net of a term's buffer and inverter tree, with its polarity
proc term_tree {net polarity} {
  set tree [dict create [$net getName] $polarity]
  set nets [list $net $polarity]
  while {$nets ne {}} {
    set nets [lassign $nets net polarity]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|HB|INV)} [master_of $inst]]} {
        continue
      }
      set next [net_of $inst Y]
      set next_polarity [expr {[string match INV* [master_of $inst]] ? 1 - $polarity : $polarity}]
      if {![dict exists $tree [$next getName]]} {
        dict set tree [$next getName] $next_polarity
        lappend nets $next $next_polarity
      }
    }
  }
  return $tree
}

set term_flops [instances_matching {^u_basis\.term(\[[0-9]+\]|_valid)\$}]
if {[llength $term_flops] != 97} {
  utl::error FLW 307 "ECO 3: [llength $term_flops] basis output registers, expected 97"
}
set roots {}
foreach flop $term_flops {
  set nets [list [net_of $flop D]]
  for {set depth 0} {$depth < 3} {incr depth} {
    set next {}
    foreach net $nets {
      set source [driver $net]
      while {$source ne "NULL" && [regexp {^(BUF|HB|INV)} [master_of [$source getInst]]]} {
        set net [net_of [$source getInst] A]
        set source [driver $net]
      }
      if {$source eq "NULL" || [regexp {^(SDF|DFF)} [master_of [$source getInst]]]} {
        continue
      }
      set inst [$source getInst]
      set polarity [root_polarity $inst]
      if {$polarity ne {}} {
        dict set roots [$net getName] $polarity
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [$iterm getNet]
        }
      }
    }
    set nets $next
  }
}
if {[dict size $roots] == 0} {
  utl::error FLW 327 "ECO 3: no late load term found ahead of the basis output registers"
}
set term {}
dict for {name polarity} $roots {
  set term [dict merge $term [term_tree [$block findNet $name] $polarity]]
}
utl::info FLW 312 "ECO 3: late load term on [dict size $term] nets from [dict size $roots] roots"

# the capture edge delayed by one core edge, and the basis output's load
# The load net also reaches the clock-generation group, so the new gates
# read its inverse.
add_cell eco3_phase1_step NOR2xp33_ASAP7_75t_R [list A $phase0_n B $step_n Y eco3_phase1_step]
add_cell eco3_capture AND2x2_ASAP7_75t_R [list A eco3_phase1_step B $phase1_n Y eco3_capture]
set output_flop [instance_matching {^u_basis\.term_valid\$}]
add_flop {captured$_DFF_P_} $output_flop eco3_capture captured_n
add_cell eco3_captured INVx1_ASAP7_75t_R {A captured_n Y captured}
add_cell eco3_basis_load AND2x2_ASAP7_75t_R [list A captured B $load_n Y basis_load]
add_cell eco3_basis_load_n NAND2x2_ASAP7_75t_R [list A captured B $load_n Y basis_load_n]

# the late load term's nets of each polarity nearest to a cell
proc nearest_term {inst polarity} {
  lassign [$inst getLocation] x y
  set best {}
  set distance {}
  dict for {name value} $::term {
    set source [driver [$::block findNet $name]]
    if {$value != $polarity || $source eq "NULL"} {
      continue
    }
    lassign [[$source getInst] getLocation] sx sy
    set here [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$distance eq {} || $here < $distance} {
      set distance $here
      set best [$::block findNet $name]
    }
  }
  if {$best eq {}} {
    utl::error FLW 328 "ECO 3: the late load term has no net of polarity $polarity"
  }
  return $best
}

# result valid and clip flag
set rx_valid_flop [instance_matching {^u_cancel\.rx_valid\$}]
set rx_clip_flop [instance_matching {^u_cancel\.rx_clip\$}]
set err_valid_flop [instance_matching {^u_cancel\.err_valid\$}]
set err_clip_flop [instance_matching {^u_cancel\.err_clip\$}]
set result_flop [instance_matching {^u_cancel\.result\[0\]\[0\]\$}]
set cancel_rst [reset_of $err_valid_flop $rx_valid_flop]
set late_load [nearest_term $result_flop 0]
set late_load_n [nearest_term $result_flop 1]
add_cell eco3_valid_mux AO22x1_ASAP7_75t_R [list A1 $late_load A2 [net_of $rx_valid_flop QN] \
  B1 $late_load_n B2 u_cancel.result_valid_n Y eco3_valid_hold_n]
add_cell eco3_valid_reset NOR2xp33_ASAP7_75t_R [list A $cancel_rst B eco3_valid_hold_n Y eco3_valid_d]
add_flop {u_cancel.result_valid$_SDFFE_PP0P_} $result_flop eco3_valid_d u_cancel.result_valid_n
add_cell eco3_clip_mux AOI22xp5_ASAP7_75t_R [list A1 $late_load A2 [net_of $rx_clip_flop QN] \
  B1 $late_load_n B2 u_cancel.result_clip_n Y eco3_clip_d]
add_flop {u_cancel.result_clip$_DFFE_PP_} $result_flop eco3_clip_d u_cancel.result_clip_n

# err_valid takes the result's valid in place of rx_valid
set valid_gate [driver [net_of $err_valid_flop D]]
if {$valid_gate eq "NULL"} {
  utl::error FLW 308 "ECO 3: nothing drives err_valid's D"
}
set moved 0
foreach iterm [[$valid_gate getInst] getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] eq [net_of $rx_valid_flop QN]} {
    move_pin $iterm [$block findNet u_cancel.result_valid_n]
    incr moved
  }
}
if {$moved != 1} {
  utl::error FLW 309 "ECO 3: err_valid's gate reads rx_valid on $moved pins"
}

# err_clip takes the result's clip flag through ECO 1's inverter
set clip_inverter [driver [net_of $err_clip_flop D]]
expect_master [$clip_inverter getInst] INV*
if {[[$clip_inverter getInst] findITerm A] eq "NULL" || [net_of [$clip_inverter getInst] A] ne [net_of $rx_clip_flop QN]} {
  utl::error FLW 310 "ECO 3: err_clip's D is not the inverse of rx_clip"
}
move_pin [[$clip_inverter getInst] findITerm A] [$block findNet u_cancel.result_clip_n]

# basis output on the core edge after each capture edge
# The gates between the late load term and each output register's D serve
# that register alone, so their term pins move to basis_load, or to
# basis_load_n where they read the inverse.
# gates in the cone of each register's D, up to the term and to registers,
# that depend on the term
proc term_cone {net depth} {
  global term cone_cells cone_pins
  if {[dict exists $term [$net getName]]} {
    return 1
  }
  set source [driver $net]
  if {$source eq "NULL" || $depth == 0} {
    return 0
  }
  set inst [$source getInst]
  if {[regexp {^(SDF|DFF|DHL|DLL|ICG|ASYNC)} [master_of $inst]] || [[$inst getMaster] getType] ne "CORE"} {
    return 0
  }
  if {[dict exists $cone_cells [$inst getName]]} {
    return [dict get $cone_cells [$inst getName]]
  }
  set depends 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[dict exists $term [[$iterm getNet] getName]]} {
      lappend cone_pins $iterm
      set depends 1
    } elseif {[term_cone [$iterm getNet] [expr {$depth - 1}]]} {
      set depends 1
    }
  }
  dict set cone_cells [$inst getName] $depends
  return $depends
}

set load_items {}
set load_n_items {}
set owner {}
foreach flop $term_flops {
  set cone_cells {}
  set cone_pins {}
  if {![term_cone [net_of $flop D] 8]} {
    utl::error FLW 314 "ECO 3: [plain [$flop getName]] does not depend on the late load term"
  }
  dict for {name depends} $cone_cells {
    if {!$depends} {
      continue
    }
    if {[dict exists $owner $name]} {
      utl::error FLW 315 "ECO 3: $name serves [plain [$flop getName]] and [plain [dict get $owner $name]]"
    }
    dict set owner $name [$flop getName]
  }
  foreach iterm $cone_pins {
    set item [list $iterm [[$iterm getInst] getLocation]]
    if {[dict get $term [[$iterm getNet] getName]]} {
      lappend load_n_items $item
    } else {
      lappend load_items $item
    }
  }
}

# the moved gates must drive nothing outside their register's cone
dict for {name flop} $owner {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {$load eq $iterm} {
        continue
      }
      set other [[$load getInst] getName]
      if {$other ne $flop && (![dict exists $owner $other] || [dict get $owner $other] ne $flop)} {
        utl::error FLW 316 "ECO 3: $name also drives $other"
      }
    }
  }
}
utl::info FLW 317 "ECO 3: [dict size $owner] gates move to basis_load, [llength $load_items] pins on basis_load and [llength $load_n_items] on basis_load_n"

# The term's buffer tree is split where it serves the output registers
# alone: such a branch moves whole to basis_load, and the output registers'
# pins on a shared net move one by one.
set term_pins {}
foreach item [concat $load_items $load_n_items] {
  dict set term_pins [lindex $item 0] 1
}

proc tree_child {iterm} {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [master_of $inst]] && [dict exists $::term [[net_of $inst Y] getName]]} {
    return [[net_of $inst Y] getName]
  }
  return {}
}

set tree_classes {}
proc tree_class {name} {
  if {[dict exists $::tree_classes $name]} {
    return [dict get $::tree_classes $name]
  }
  set classes {}
  foreach iterm [[$::block findNet $name] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set child [tree_child $iterm]
    if {$child ne {}} {
      lappend classes {*}[tree_class $child]
    } elseif {[dict exists $::term_pins $iterm]} {
      lappend classes output
    } else {
      lappend classes other
    }
  }
  set classes [lsort -unique $classes]
  dict set ::tree_classes $name $classes
  return $classes
}

set moved_branches {}
set shared_items {}
proc split_tree {name} {
  set polarity [dict get $::term $name]
  foreach iterm [[$::block findNet $name] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set child [tree_child $iterm]
    if {$child ne {}} {
      set classes [tree_class $child]
      if {$classes eq "output"} {
        lappend ::moved_branches [list $iterm $polarity]
      } elseif {"output" in $classes} {
        split_tree $child
      }
    } elseif {[dict exists $::term_pins $iterm]} {
      lappend ::shared_items [list $iterm [[$iterm getInst] getLocation] $polarity]
    }
  }
}

dict for {name polarity} $roots {
  split_tree $name
}
set load_nets {0 basis_load 1 basis_load_n}
foreach item $moved_branches {
  lassign $item iterm polarity
  move_pin $iterm [$block findNet [dict get $load_nets $polarity]]
}
set shared {0 {} 1 {}}
foreach item $shared_items {
  lassign $item iterm point polarity
  dict set rewired_nets [[$iterm getNet] getName] [$iterm getNet]
  $iterm disconnect
  dict lappend shared $polarity [list $iterm $point]
}
utl::info FLW 329 "ECO 3: [llength $moved_branches] branches of the term's tree and [llength $shared_items] shared pins move"

# term gates left without a load
set idle {}
dict for {name polarity} $term {
  set net [$block findNet $name]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0} {
    lappend idle $name
  }
}
if {$idle ne {}} {
  utl::warn FLW 330 "ECO 3: term nets left without a load: [join $idle]"
}

# Each new cell starts at the middle of the cells that it connects, clock
# and scan enable aside, so that the trees below start from the new gates'
# places.
proc start_point {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {CLK SE SI}} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst && [$cell isPlaced]} {
        lappend points [$cell getLocation]
      }
    }
  }
  if {$points eq {}} {
    return {}
  }
  return [centre $points]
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

# shared pins, through a tree where there are many
foreach polarity {0 1} {
  set items [dict get $shared $polarity]
  set net [$block findNet [dict get $load_nets $polarity]]
  if {[llength $items] > 12} {
    fanout_tree $net eco3_[dict get $load_nets $polarity] $items
  } else {
    foreach item $items {
      [lindex $item 0] connect $net
    }
  }
}

# every output register's term pin now reads basis_load with its old
# polarity
foreach item [concat $load_items $load_n_items] {
  set iterm [lindex $item 0]
  set net [$iterm getNet]
  set polarity [expr {$item in $load_n_items}]
  set inverted 0
  while {[$net getName] ni {basis_load basis_load_n}} {
    set source [driver $net]
    if {$source eq "NULL" || ![regexp {^(BUF|HB|INV)} [master_of [$source getInst]]]} {
      utl::error FLW 331 "ECO 3: [plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName] does not reach basis_load"
    }
    if {[string match INV* [master_of [$source getInst]]]} {
      set inverted [expr {1 - $inverted}]
    }
    set net [net_of [$source getInst] A]
  }
  if {($inverted ^ ([$net getName] eq "basis_load_n")) != $polarity} {
    utl::error FLW 332 "ECO 3: [plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName] reads basis_load inverted"
  }
}

foreach name {eco3_basis_load eco3_basis_load_n eco3_captured {captured$_DFF_P_} eco3_capture eco3_phase1_step} {
  set inst [$block findInst $name]
  set point [start_point $inst]
  if {$point ne {}} {
    $inst setLocation {*}$point
    $inst setPlacementStatus PLACED
  }
}
foreach inst $new_cells {
  if {![$inst isPlaced]} {
    set point [start_point $inst]
    if {$point eq {}} {
      utl::error FLW 318 "ECO 3: [$inst getName] has no placed neighbour"
    }
    $inst setLocation {*}$point
    $inst setPlacementStatus PLACED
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
global_route -end_incremental -congestion_report_file $level_dir/reports/eco3_congestion.rpt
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
      utl::error FLW 319 "ECO 3: base cell $name changed"
    }
    dict unset base_cells $name
  }
}
if {[dict size $base_cells] > 0} {
  utl::error FLW 320 "ECO 3: [dict size $base_cells] base cells lost"
}

# scan: each new flop goes into the chain just ahead of its neighbour
foreach {name neighbour} $new_flops {
  set next_si [$neighbour findITerm SI]
  set previous [$next_si getNet]
  $next_si disconnect
  $next_si connect [net_of [$block findInst $name] QN]
  [[$block findInst $name] findITerm SI] connect $previous
  dict set rewired_nets [$previous getName] $previous
}

# wires of every net on a new cell, and of every net that lost a pin, are
# routed again
set touched $rewired_nets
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
}

set report [open $level_dir/reports/eco3_changes.rpt w]
puts $report "[llength $new_cells] cells added, [dict size $owner] gates moved to basis_load, [dict size $touched] nets routed again\n"
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  puts $report [format "%-40s %-22s %8.3f %8.3f" [plain [$inst getName]] [master_of $inst] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
puts $report "\nnets routed again"
foreach name [lsort [dict keys $touched]] {
  puts $report [plain $name]
}
close $report

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format end > $level_dir/reports/eco3_placed_setup.rpt
report_worst_slack -max >> $level_dir/reports/eco3_placed_setup.rpt

# Kept wires lose their non-default rule, as in the flow's own ECO rounds,
# since the clock's double-spaced wires break their rule at pins beside a
# rail where the router allowed it.
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL" && [$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

utl::teeStringBegin
detailed_route -output_drc $level_dir/reports/eco3_drc.rpt -output_maze $level_dir/reports/eco3_maze.log \
  -droute_end_iter $drt_end_iteration -verbose 1
set messages [utl::teeStringEnd]
set counts [regexp -all -inline {Number of violations = ([0-9]+)} $messages]
if {$counts eq {}} {
  utl::error FLW 321 "ECO 3: no violation count in the detailed router's output"
}
set violations [lindex $counts end]
if {$violations > 0} {
  utl::error FLW 322 "ECO 3: $violations routing violations remain, see reports/eco3_drc.rpt"
}
if {![design_is_routed -verbose]} {
  utl::error FLW 323 "ECO 3: nets left unrouted"
}
check_antennas -report_file $level_dir/reports/eco3_antennas.rpt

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
    utl::error FLW 324 "ECO 3: [$net getName] leads to [llength $found] scan inputs"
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
      utl::error FLW 325 "ECO 3: chain $bit does not end at [$out getName]"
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
