source scripts/handoff_views.tcl

set lines {}
set failures 0

proc result {ok text} {
  if {!$ok} {
    incr ::failures
  }
  lappend ::lines "[expr {$ok ? {pass} : {FAIL}}] $text"
}

proc box_text {layer box} {
  return [format "%s %.3f %.3f %.3f %.3f" $layer [microns [$box xMin]] [microns [$box yMin]] \
    [microns [$box xMax]] [microns [$box yMax]]]
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# signal ports of the netlist's own module, one name a bit
proc netlist_ports {text module} {
  if {![regexp "module $module \\((.*?)\\);(.*?)\n\\s*(wire|\[A-Za-z_\]+_ASAP7_|endmodule)" $text -> header body]} {
    error "no module $module"
  }
  set ports {}
  foreach {- direction range name} [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*(\S+);} $body] {
    if {$range eq ""} {
      lappend ports $name
      continue
    }
    regexp {\[(\d+):(\d+)\]} $range -> high low
    for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
      lappend ports "$name\[$bit\]"
    }
  }
  return $ports
}

proc check {} {
  global level pin_layers pdn_pin_layer
  set lef [input_file LEF]
  read_db [input_file DATABASE]
  set block [ord::get_db_block]
  set die [$block getDieArea]
  quiet "read_lef $lef" { read_lef $lef }

  set master [[ord::get_db] findMaster $level]
  if {$master eq "NULL"} {
    result 0 "$lef holds no macro $level"
    return
  }
  result [expr {[$master getType] eq "BLOCK"}] "macro $level of class [$master getType]"
  set size [format "%.3f x %.3f" [microns [$master getWidth]] [microns [$master getHeight]]]
  set die_size [format "%.3f x %.3f" [microns [$die dx]] [microns [$die dy]]]
  result [expr {$size eq $die_size && [$die xMin] == 0 && [$die yMin] == 0}] \
    "size $size um against the final database's die $die_size um"

  # every port of the database as a pin of the same direction, use, layer and shape
  set wrong {}
  set layers {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
      lappend wrong "$name missing"
      continue
    }
    if {[$mterm getIoType] ne [$bterm getIoType] || [$mterm getSigType] ne [$bterm getSigType]} {
      lappend wrong "$name [$mterm getIoType] [$mterm getSigType] against [$bterm getIoType] [$bterm getSigType]"
    }
    set want {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend want [box_text [[$box getTechLayer] getName] $box]
      }
    }
    set have {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL"} {
          lappend have [box_text [$layer getName] $box]
        }
      }
    }
    if {[lsort $want] ne [lsort $have]} {
      lappend wrong "$name shapes [lrange [lsort $have] 0 1] against [lrange [lsort $want] 0 1]"
    }

    # west and east pins on the horizontal layer, north and south ones on
    # the vertical layer, supplies on the grid's top layer
    foreach shape $have {
      lassign $shape layer x0 y0 x1 y1
      if {[$bterm getSigType] in {POWER GROUND}} {
        set expected $pdn_pin_layer
      } elseif {$x0 == 0.0 || $x1 == [microns [$die xMax]]} {
        set expected [dict get $pin_layers horizontal]
      } else {
        set expected [dict get $pin_layers vertical]
      }
      dict incr layers "[$mterm getSigType] $layer"
      if {$layer ne $expected} {
        lappend wrong "$name on $layer, not $expected"
      }
    }
  }
  set extra {}
  foreach mterm [$master getMTerms] {
    if {[$block findBTerm [$mterm getName]] eq "NULL"} {
      lappend extra [$mterm getName]
    }
  }
  set count [llength [$master getMTerms]]
  result [expr {$wrong eq {} && $extra eq {}}] \
    "$count pins against [llength [$block getBTerms]] ports of the database, [llength $wrong] differ, [llength $extra] extra"
  foreach item [lrange [concat $wrong $extra] 0 4] {
    lappend ::lines "    $item"
  }
  dict for {key count} $layers {
    lappend ::lines "    shapes $key: $count"
  }

  # the hand-off netlist's ports are the abstract's signal pins
  set netlist [input_file NETLIST]
  set signal {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      lappend signal [$mterm getName]
    }
  }
  set stream [open $netlist]
  set text [read $stream]
  close $stream
  set ports [netlist_ports $text $level]
  set missing [lmap name $ports {expr {$name in $signal ? [continue] : $name}}]
  set unused [lmap name $signal {expr {$name in $ports ? [continue] : $name}}]
  result [expr {$missing eq {} && $unused eq {} && $ports ne {}}] \
    "[llength $ports] ports of [file tail $netlist] against [llength $signal] signal pins, [llength $missing] without a pin, [llength $unused] without a port"
  foreach name [lrange [concat $missing $unused] 0 4] {
    lappend ::lines "    $name"
  }

  # the netlist with its scan chains
  set flops [regexp -all {\n\s*SDFH\w+ } $text]
  set scan [llength [lsearch -all $ports scan_in*]]
  result [expr {$flops > 0 && $scan > 0 && $scan == [llength [lsearch -all $ports scan_out*]]}] \
    "[file tail $netlist] holds $flops scan flip-flop cells and $scan scan chains"
}

lappend lines "abstract read back: [setting LEF] against [setting DATABASE] and [setting NETLIST]"
if {[catch check message]} {
  result 0 "read-back stopped: $message"
}
lappend lines [expr {$failures == 0 ? "PASS lef: $level abstract matches its die, ports and netlist" : "FAIL lef: $failures items"}]
write_report $lines
exit [expr {$failures == 0 ? 0 : 1}]
