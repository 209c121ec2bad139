# The current that the top's static IR analysis draws through each macro is
# the sum over the vias that join the macro's supply pins to the layer above,
# inside its outline. It must come within 10% of the power that the analysis
# was given: the macro's own entry in power/instances.tsv plus the power
# added for it, which is macro_mw for each SRAM and, because the partition's
# abstract Liberty has no power tables, the power_mw of the partition's own
# sign-off run.
set tolerance 0.10
set expected_copies {pimc_branch 4 fakeram7_256x32 12}
set failures 0
set lines {}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc input_file {path} {
  if {![file isfile $path]} {
    error "no file $path"
  }
  return $path
}

proc read_lines {path} {
  set stream [open [input_file $path]]
  set text [read $stream]
  close $stream
  return [split [string trimright $text \n] \n]
}

proc emit {text} {
  lappend ::lines $text
}

proc number {value where} {
  if {![string is double -strict $value]} {
    error "$where: '$value' is not a number"
  }
  return $value
}

# the power in mW that sign-off adds to each copy of a macro master
proc added_power {master} {
  if {$master eq "pimc_branch"} {
    set path [setting BRANCH_REPORT]
    set stream [open [input_file $path]]
    set text [read $stream]
    close $stream
    if {![regexp {"power_mw"\s*:\s*([-+0-9.eE]+)} $text -> value]} {
      error "$path has no power_mw figure"
    }
    return [number $value $path]
  }
  set files signoff/pimc_top.toml
  foreach line [read_lines signoff/pimc_top.toml] {
    if {[regexp {^\s*include\s*=\s*"([^"]+)"} $line -> included]} {
      lappend files $included
    }
  }
  foreach file $files {
    foreach line [read_lines $file] {
      if {[regexp "^\\s*macro_mw\\.$master\\s*=\\s*(\\S+)" $line -> value]} {
        return [number $value $file]
      }
    }
  }
  error "[join $files { and }] give $master no macro_mw"
}

proc check {} {
  global tolerance expected_copies
  set signoff [setting SIGNOFF_DIR]

  # macros and their supply pins
  set header {instance master net type pin_layer upper_layer x0_um y0_um x1_um y1_um}
  set macros {}
  set nets {}
  foreach line [read_lines [setting MACROS]] {
    if {[string match #* $line]} {
      continue
    }
    set fields [split $line \t]
    if {$fields eq $header} {
      set seen_header 1
      continue
    }
    if {[llength $fields] != 10 || ![info exists seen_header]} {
      error "[setting MACROS]: unparsed line '$line'"
    }
    lassign $fields instance master net type pin upper x0 y0 x1 y1
    foreach value [list $x0 $y0 $x1 $y1] {
      number $value [setting MACROS]
    }
    dict set macros $instance master $master
    dict set macros $instance nets $net [list $pin $upper $x0 $y0 $x1 $y1]
    dict set nets $net $type
  }
  dict for {master count} $expected_copies {
    set found [llength [lsearch -all [dict values [dict map {name macro} $macros {dict get $macro master}]] $master]]
    if {$found != $count} {
      error "[setting MACROS] lists $found instances of $master, not $count"
    }
  }
  if {[lsort [dict values $nets]] ne {GROUND POWER}} {
    error "the macros' supply pins are not on one power and one ground net: $nets"
  }

  # the power each instance was given by the timer
  set tsv $signoff/power/instances.tsv
  set rows [read_lines $tsv]
  if {[lindex $rows 0] ne [join {instance cell internal_w switching_w leakage_w total_w} \t]} {
    error "$tsv: unknown header '[lindex $rows 0]'"
  }
  set timer [dict create]
  foreach line [lrange $rows 1 end] {
    set fields [split $line \t]
    if {[llength $fields] != 6} {
      error "$tsv: unparsed line '$line'"
    }
    if {[dict exists $macros [lindex $fields 0]]} {
      dict set timer [lindex $fields 0] [expr {1e3 * [number [lindex $fields 5] $tsv]}]
    }
  }
  set expected [dict create]
  dict for {instance macro} $macros {
    if {![dict exists $timer $instance]} {
      error "$tsv has no row for $instance"
    }
    dict set expected $instance [expr {[dict get $timer $instance] + [added_power [dict get $macro master]]}]
  }

  # supply voltage: the highest node of the power net
  set power_net [lindex [dict keys [dict filter $nets value POWER]] 0]
  set volts 0.0
  foreach net [dict keys $nets] {
    set path $signoff/ir/$net.voltage.csv
    set rows [read_lines $path]
    if {[lindex $rows 0] ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
      error "$path: unknown header '[lindex $rows 0]'"
    }
    foreach line [lrange $rows 1 end] {
      set fields [split $line ,]
      if {[llength $fields] != 6} {
        error "$path: unparsed line '$line'"
      }
      set voltage [number [lindex $fields 5] $path]
      dict set on_grid $net [string map {\\ {}} [lindex $fields 0]] 1
      if {$net eq $power_net} {
        set volts [expr {max($volts, $voltage)}]
      }
    }
  }
  if {$volts <= 0.0} {
    error "no voltage on $power_net"
  }

  # current through the vias onto each macro's pins
  set current [dict create]
  foreach net [dict keys $nets] {
    set path $signoff/ir/$net.current.csv
    set rows [read_lines $path]
    if {[lindex $rows 0] ne "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"} {
      error "$path: unknown header '[lindex $rows 0]'"
    }
    set pairs [dict create]
    dict for {instance macro} $macros {
      lassign [dict get $macro nets $net] pin upper
      dict lappend pairs "$pin $upper" $instance
      dict lappend pairs "$upper $pin" $instance
      dict set current $instance $net 0.0
    }
    foreach line [lrange $rows 1 end] {
      set fields [split $line ,]
      if {[llength $fields] != 7} {
        error "$path: unparsed line '$line'"
      }
      lassign $fields layer0 xa ya layer1 xb yb amperes
      if {![dict exists $pairs "$layer0 $layer1"]} {
        continue
      }
      number $amperes $path
      foreach instance [dict get $pairs "$layer0 $layer1"] {
        lassign [dict get $macros $instance nets $net] pin upper x0 y0 x1 y1
        if {$xa >= $x0 && $xa <= $x1 && $ya >= $y0 && $ya <= $y1 && $xb >= $x0 && $xb <= $x1 && $yb >= $y0 && $yb <= $y1} {
          dict set current $instance $net [expr {[dict get $current $instance $net] + abs($amperes)}]
        }
      }
    }
  }

  set ::macro_count [dict size $macros]
  emit "partition power at the top's IR analysis, from $signoff"
  emit [format "supply %.4f V (highest node of %s), tolerance %.0f%%" $volts $power_net [expr {100 * $tolerance}]]
  emit ""
  set columns [format "%-32s %-16s %11s" instance master expected_mw]
  foreach net [dict keys $nets] {
    append columns [format " %11s" ${net}_mw]
  }
  emit "$columns  result"
  foreach instance [lsort [dict keys $macros]] {
    set want [dict get $expected $instance]
    set ok [expr {$want > 0.0}]
    set line [format "%-32s %-16s %11.3f" $instance [dict get $macros $instance master] $want]
    foreach net [dict keys $nets] {
      set carried [expr {1e3 * [dict get $current $instance $net] * $volts}]
      append line [format " %11.3f" $carried]
      if {abs($carried - $want) > $tolerance * $want || ![dict exists $on_grid $net $instance]} {
        set ok 0
      }
    }
    if {!$ok} {
      incr ::failures
    }
    emit "$line  [expr {$ok ? "pass" : "FAIL"}]"
  }
  emit ""
}

proc finish {} {
  set path [setting REPORT]
  file mkdir [file dirname $path]
  set stream [open $path w]
  puts $stream [join $::lines \n]
  close $stream
  puts [join $::lines \n]
}

if {[catch check message]} {
  emit "FAIL power: $message"
  catch finish
  exit 2
}
if {$failures > 0} {
  emit "FAIL power: $failures of $macro_count macros without their power"
  finish
  exit 1
}
emit "PASS power: every partition copy and SRAM carries its power"
finish
