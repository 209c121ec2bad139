# The macros of a level and where the grid feeds them: for each supply pin,
# its net, the pin's top layer and the layer above it, and the outline in um.
if {![file isfile $::env(DATABASE)]} {
  error "no database $::env(DATABASE)"
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set rows {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set outline [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.4f [ord::dbu_to_microns $value]}]
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    if {[$iterm getNet] eq "NULL"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is on no net"
    }
    set level 0
    foreach pin [[$iterm getMTerm] getMPins] {
      foreach shape [$pin getGeometry] {
        set layer [$shape getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $level} {
          set level [$layer getRoutingLevel]
        }
      }
    }
    if {$level == 0} {
      error "[$inst getName]/[[$iterm getMTerm] getName] has no pin shape on a routing layer"
    }
    lappend rows [join [list [$inst getName] [$master getName] [[$iterm getNet] getName] $type \
      [[$tech findRoutingLayer $level] getName] [[$tech findRoutingLayer [expr {$level + 1}]] getName] {*}$outline] \t]
  }
}
if {$rows eq {}} {
  error "no macro in [$block getName]"
}
file mkdir [file dirname $::env(MACROS)]
set stream [open $::env(MACROS) w]
puts $stream "# written by scripts/macro_table.tcl from [file tail $::env(DATABASE)] of [$block getName]"
puts $stream [join {instance master net type pin_layer upper_layer x0_um y0_um x1_um y1_um} \t]
puts $stream [join [lsort -unique $rows] \n]
close $stream
