source flow/kit.tcl

# The specification limits SLVT to 25% of the cells, and the cell count is
# judged. The share of cell area is listed beside it. Cells are the
# standard-cell instances without fill, decap and tap cells.
set limit 25.0
set failures 0
set lines {}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc read_block {variable} {
  set path [setting $variable]
  if {![file isfile $path]} {
    error "$variable: no file $path"
  }
  set db [odb::dbDatabase_create]
  if {[odb::read_db $db $path] eq "NULL" || [$db getChip] eq "NULL"} {
    error "$variable: $path holds no design"
  }
  return [[$db getChip] getBlock]
}

# {cells slvt_cells area slvt_area copies}, with copies the instances of
# each macro master
proc count {block} {
  global vt_tag
  set cells 0
  set slvt 0
  set area 0.0
  set slvt_area 0.0
  set copies {}
  set units [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict incr copies [$master getName]
      continue
    }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      continue
    }
    set name [$master getName]
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> tag]} {
      error "[$inst getName]: $name is no kit cell of a known flavour"
    }
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    incr cells
    set area [expr {$area + $cell_area}]
    if {$tag eq $vt_tag(SLVT)} {
      incr slvt
      set slvt_area [expr {$slvt_area + $cell_area}]
    }
  }
  if {$cells == 0} {
    error "[$block getName] has no standard cells"
  }
  return [list $cells $slvt $area $slvt_area $copies]
}

proc row {label figures} {
  global limit failures lines
  lassign $figures cells slvt area slvt_area
  set share [expr {100.0 * $slvt / $cells}]
  set area_share [expr {100.0 * $slvt_area / $area}]
  set ok [expr {$share <= $limit}]
  if {!$ok} {
    incr failures
  }
  lappend lines [format "%-26s %8d %7d %6.1f%% %10.1f %9.1f %6.1f%%  %s" $label $cells $slvt $share $area $slvt_area $area_share \
    [expr {$ok ? "pass" : "FAIL"}]]
}

proc check {} {
  global lines limit
  set top [read_block TOP_DATABASE]
  set branch [read_block BRANCH_DATABASE]
  if {[$top getName] ne "pimc_top" || [$branch getName] ne "pimc_branch"} {
    error "the databases hold [$top getName] and [$branch getName], not pimc_top and pimc_branch"
  }
  set top_figures [count $top]
  set branch_figures [count $branch]
  set copies [expr {[dict exists [lindex $top_figures 4] pimc_branch] ? [dict get [lindex $top_figures 4] pimc_branch] : 0}]
  if {$copies != 4} {
    error "pimc_top holds $copies copies of pimc_branch, not 4"
  }
  set total {}
  foreach top_value [lrange $top_figures 0 3] branch_value [lrange $branch_figures 0 3] {
    lappend total [expr {$top_value + $copies * $branch_value}]
  }

  lappend lines "SLVT share: limit $limit% of cells (judged), area share listed"
  lappend lines "databases: [setting TOP_DATABASE], [setting BRANCH_DATABASE]"
  lappend lines ""
  lappend lines [format "%-26s %8s %7s %7s %10s %9s %7s  %s" level cells slvt share area_um2 slvt_um2 share result]
  row pimc_branch $branch_figures
  row "pimc_top, own cells" $top_figures
  row "total, partition 4 times" $total
  lappend lines ""
}

proc finish {} {
  global lines
  set path [setting REPORT]
  file mkdir [file dirname $path]
  set stream [open $path w]
  puts $stream [join $lines \n]
  close $stream
  puts [join $lines \n]
}

if {[catch check message]} {
  lappend lines "FAIL slvt: $message"
  catch finish
  exit 2
}
if {$failures > 0} {
  lappend lines "FAIL slvt: $failures over the limit"
  finish
  exit 1
}
lappend lines "PASS slvt: within the limit at each level and in all"
finish
