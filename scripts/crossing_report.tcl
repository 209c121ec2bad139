source scripts/timing_views.tcl

set limit 100.0
set family {clk_core clk_div2 clk_div4}

set failures 0
set lines {}

proc emit {text} {
  lappend ::lines $text
}

# Whether STA times a path from a launch register to a capture register's
# D pin. A clock pair that STA times must have a traced pair, so this is
# asked where none was traced. An empty pin list would lift the filter, so
# it counts as untimed.
proc timed {registers launch capture} {
  set domain_of [dict get $registers domain]
  set from [dict keys [dict filter $domain_of value $launch]]
  set to {}
  foreach pin [dict keys [dict filter $domain_of value $capture]] {
    set data [get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/D]
    if {$data ne {}} {
      lappend to $data
    }
  }
  if {$from eq {} || $to eq {}} {
    return 0
  }
  return [expr {[find_timing_paths -path_delay max -from $from -to $to -group_path_count 1] ne {}}]
}

proc check {} {
  global limit family
  set level [setting LEVEL]
  set corner [setting CORNER]
  read_design $level $corner
  read_mode $level func

  if {$level eq "pimc_top"} {
    emit "crossing skew: pimc_top with its four partitions, func, $corner, from the top's clock port clk_core"
  } else {
    emit "crossing skew: $level alone, func, $corner, from its clock pin clk_core"
  }
  emit [parasitics_line]
  emit ""

  set registers [register_clocks]
  set latency [dict get $registers latency]
  set pairs [crossing_pairs $registers $family]
  if {$pairs eq {}} {
    error "no crossing register pair among [join $family {, }]"
  }

  set table [file rootname [setting REPORT]].pairs.tsv
  write_pairs $pairs $table

  # worst pair of each clock pair, capture minus launch
  emit [format "%-8s %-8s %6s %9s %9s %s" launch capture pairs skew_ps limit_ps result]
  foreach launch $family {
    foreach capture $family {
      if {$launch eq $capture} {
        continue
      }
      set found [lsearch -all -inline -exact -index 3 [lsearch -all -inline -exact -index 2 $pairs $launch] $capture]
      if {$found eq {}} {
        if {[timed $registers $launch $capture]} {
          incr ::failures
          emit [format "%-8s %-8s %6d %9s %9.1f %s" $launch $capture 0 - $limit "FAIL (STA times a path, but no pair was traced)"]
        } else {
          emit [format "%-8s %-8s %6d %9s %9.1f %s" $launch $capture 0 - $limit "pass (no timed path)"]
        }
        continue
      }
      lassign [lindex $found 0] magnitude skew - - launch_name capture_name launch_pin capture_pin
      set ok [expr {$magnitude <= $limit}]
      if {!$ok} {
        incr ::failures
      }
      emit [format "%-8s %-8s %6d %9.1f %9.1f %s" $launch $capture [llength $found] $skew $limit [expr {$ok ? "pass" : "FAIL"}]]
      emit [format "    launch  %7.1f ps  %s" [dict get $latency $launch_pin] $launch_name]
      emit [format "    capture %7.1f ps  %s" [dict get $latency $capture_pin] $capture_name]
    }
  }
  emit ""
  emit "[llength $pairs] pairs in all, each in [file tail $table]"
}

if {[catch check message]} {
  emit "FAIL crossing skew: $message"
  catch {write_report $lines}
  puts "FAIL crossing skew: $message"
  exit 2
}
if {$failures > 0} {
  emit "FAIL crossing skew: $failures clock pairs failed"
  write_report $lines
  exit 1
}
emit "PASS crossing skew: every clock pair within [format %.0f $limit] ps"
write_report $lines
