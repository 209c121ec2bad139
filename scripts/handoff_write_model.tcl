# Writes a level's timing model from the session that has read it, with
# its constraints read and its clocks propagated: the late model, or with
# ANALYSIS=early the early model, which keeps the early delay arcs and takes
# every check and clock-tree arc from the late model LATE_LIB. Sourced by
# scripts/handoff_model.tcl (the partition, from its database) and by
# scripts/handoff_flat_model.tcl (the top, from both levels' netlists).

# A hold check pairs the early data path with the late clock path, which the
# early copies shorten as well, so the early model keeps only its delay arcs
# and pin capacitances and takes every check and clock-tree arc from the late
# model of the same views.
proc timing_groups {lines} {
  set groups {}
  set pin ""
  for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    regexp {^\s*pin\("([^"]*)"\)} $line -> pin
    if {[regexp {^(\s*)timing\(\) \{$} $line -> indent]} {
      set end [lsearch -exact -start $index $lines "$indent\}"]
      if {$end < 0} {
        error "timing group of $pin without its end"
      }
      set type ""
      set related ""
      foreach inner [lrange $lines $index $end] {
        regexp {timing_type : (\w+);} $inner -> type
        regexp {related_pin : "([^"]*)";} $inner -> related
      }
      lappend groups [list $index $end [list $pin $related $type]]
      set index $end
    }
  }
  return $groups
}

# Liberty holds one delay an arc, and the writer takes it from the late
# analysis, so the shortest clock-to-output of a port needs a model of its
# own, written with the early copies of the libraries. The writer sets the
# constraints' derates aside, so neither model carries any.
if {$analysis eq "late"} {
  write_timing_model -library_name ${level}_$corner -cell_name $level [setting OUT]
} else {
  set written [setting OUT].written
  write_timing_model -library_name ${level}_${corner}_early -cell_name $level $written
  set stream [open $written]
  set early_lines [split [read $stream] \n]
  close $stream
  file delete $written
  set stream [open [input_file LATE_LIB]]
  set late_lines [split [read $stream] \n]
  close $stream
  set early_groups [timing_groups $early_lines]
  set late_groups [timing_groups $late_lines]
  if {[lmap group $early_groups {lindex $group 2}] ne [lmap group $late_groups {lindex $group 2}]} {
    error "the early and late models differ in their arcs"
  }

  set delay_types {rising_edge falling_edge combinational combinational_rise combinational_fall}
  set merged {}
  set next 0
  set taken 0
  foreach early_group $early_groups late_group $late_groups {
    lassign $early_group start end key
    lappend merged {*}[lrange $early_lines $next [expr {$start - 1}]]
    if {[lindex $key 2] in $delay_types} {
      lappend merged {*}[lrange $early_lines $start $end]
    } else {
      lappend merged {*}[lrange $late_lines [lindex $late_group 0] [lindex $late_group 1]]
      incr taken
    }
    set next [expr {$end + 1}]
  }
  lappend merged {*}[lrange $early_lines $next end]
  if {[llength $early_groups] - $taken == 0} {
    error "no delay arc in the early model"
  }

  set text [join $merged \n]
  regsub {comment\s*: "";} $text {comment : "early analysis: delays and pin capacitances of the early analysis, checks of the late model";} text
  set stream [open [setting OUT] w]
  puts -nonewline $stream $text
  close $stream
}
