source scripts/timing_views.tcl

set level [setting LEVEL]
set corner [setting CORNER]
source flow/$level.cfg.tcl
suppress_msg 1212

set lines {}
set failures 0

proc result {ok text} {
  if {!$ok} {
    incr ::failures
  }
  lappend ::lines "[expr {$ok ? {pass} : {FAIL}}] $text"
}

proc check {} {
  global level corner macros
  set folder [setting WORK]/liberty
  foreach lib [kit_libs $corner] {
    strict "read_liberty $lib" { read_liberty [timed_liberty $lib $folder] }
  }
  foreach macro $macros {
    set lib [dict get $macro libs $corner]
    if {[dict get $macro name] eq "pimc_branch"} {
      set lib [string map [list "{corner}" $corner] [setting PARTITION_LIB]]
    }
    strict "read_liberty $lib" { read_liberty $lib }
  }
  set netlist [input_file NETLIST]
  strict "read_verilog $netlist" { read_verilog $netlist }
  strict "link_design $level" { link_design $level }

  # the file alone, with no helper sourced, and every warning a failure
  set sdc [input_file SDC]
  set stream [open $sdc]
  set text [read $stream]
  close $stream
  result [expr {![regexp -line {^\s*source\s} $text]}] "[file tail $sdc] sources no other file"
  result [regexp -line {^set_units -time ps -capacitance fF$} $text] "[file tail $sdc] states its units, ps and fF"
  strict "read_sdc $sdc" { read_sdc $sdc }
  result 1 "[file tail $sdc] read against [file tail $netlist] without a warning"

  set clocks {}
  foreach clock [all_clocks] {
    set sources [lmap pin [get_property $clock sources] {get_full_name $pin}]
    lappend clocks [format "%s %.1f ps on %s" [get_name $clock] [get_property $clock period] [join $sources {, }]]
  }
  result [expr {$clocks ne {}}] "[llength $clocks] clocks"
  foreach clock $clocks {
    lappend ::lines "    $clock"
  }
}

lappend lines "constraints read back: [setting SDC] on [setting NETLIST] at $corner"
if {[catch check message]} {
  result 0 "read-back stopped: $message"
}
lappend lines [expr {$failures == 0 ? "PASS sdc: [file tail [setting SDC]] reads alone" : "FAIL sdc: $failures items"}]
write_report $lines
exit [expr {$failures == 0 ? 0 : 1}]
