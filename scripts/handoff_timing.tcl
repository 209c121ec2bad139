source scripts/timing_views.tcl

set corner [setting CORNER]
set part [setting PART]
set margin [setting MARGIN]
source flow/pimc_top.cfg.tcl
suppress_msg 1212

set lines {}
set failures 0

proc result {ok text} {
  if {!$ok} {
    incr ::failures
  }
  lappend ::lines "[expr {$ok ? {pass} : {FAIL}}] $text"
}

set sample_inputs {tx_iq_* tx_valid_* env_* rx_in_*}
set sample_outputs {rx_out_*}

# The conditions under which write_timing_model states a port: every data
# port launched or captured at the clk_core port's edge with no external
# delay, no driving cell, derate or uncertainty, and the outputs loaded with
# the constraints' 10 fF. The model's checks then equal the netlist's own.
proc sample_conditions {} {
  global sample_inputs sample_outputs
  create_clock -name clk_core -period 888.9 [get_ports clk_core]
  set_input_delay 0 -clock clk_core [get_ports $sample_inputs]
  set_output_delay 0 -clock clk_core [get_ports $sample_outputs]
  set_load 10 [get_ports $sample_outputs]
}

proc macro_names {} {
  return [lmap macro $::macros {dict get $macro name}]
}

proc through_macro {path} {
  foreach pin [$path pins] {
    if {[[[$pin instance] cell] name] in [macro_names]} {
      return 1
    }
  }
  return 0
}

# {port check edge} -> {slack clock through_macro} of the worst path, the
# clock being the one that captures an input or launches an output. Inputs
# give setup and hold by their own edge, outputs the longest and shortest
# delay by the edge at the port.
proc sample_slacks {} {
  global sample_inputs sample_outputs
  set found {}
  foreach edge {rise fall} {
    foreach side {max min} check {setup hold} delay {delay_max delay_min} {
      set searches [list \
        $check [list -${edge}_from [get_ports $sample_inputs] -endpoint_path_count 16 -unique_paths_to_endpoint] \
        $delay [list -${edge}_to [get_ports $sample_outputs] -endpoint_path_count 1]]
      # each search frees the paths of the one before, so they are read at once
      foreach {kind options} $searches {
        set output [string match delay* $kind]
        foreach end [find_timing_paths {*}$options -path_delay $side -group_path_count 1000000] {
          set port [get_full_name [get_property $end [expr {$output ? "endpoint" : "startpoint"}]]]
          set clock [get_property $end [expr {$output ? "startpoint_clock" : "endpoint_clock"}]]
          set slack [get_property $end slack]
          set target [$end target_clk_path]
          set macro [expr {[through_macro [$end path]] || ($target ne "NULL" && [through_macro $target])}]
          set key [list $port $kind $edge]
          if {![dict exists $found $key] || $slack < [lindex [dict get $found $key] 0]} {
            dict set found $key [list $slack [expr {$clock in {{} NULL} ? "none" : [get_name $clock]}] $macro]
          }
        }
      }
    }
  }
  return $found
}

# A figure against the clk_core edge on which clk_div4 rises: the setup and
# hold that an input needs there, and the longest and shortest delay of an
# output from it. Both views launch or capture one core period apart for
# setup and on the same edge for hold.
proc figure {kind slack} {
  set period [get_property [get_clocks clk_core] period]
  switch $kind {
    setup -
    delay_max { return [expr {$period - $slack}] }
    hold { return [expr {-$slack}] }
    delay_min { return $slack }
  }
}

proc netlist_part {} {
  global corner macros partition_master
  set folder [setting WORK]/liberty
  foreach lib [kit_libs $corner] {
    strict "read_liberty $lib" { read_liberty [timed_liberty $lib $folder] }
  }
  set partition_lib ""
  foreach macro $macros {
    set lib [dict get $macro libs $corner]
    if {[dict get $macro name] eq $partition_master} {
      set lib [string map [list "{corner}" $corner] [setting PARTITION_LIB]]
      set partition_lib $lib
    }
    strict "read_liberty $lib" { read_liberty $lib }
  }
  set netlist [input_file NETLIST]
  strict "read_verilog $netlist" { read_verilog $netlist }
  strict "link_design pimc_top" { link_design pimc_top }

  # the partition's model in every copy
  set cells [partition_cells]
  set bound 0
  foreach cell $cells {
    set lib_cell [get_lib_cells -quiet -of_objects $cell]
    if {$lib_cell ne {} && [get_name [get_property $lib_cell library]] eq "${partition_master}_$corner"} {
      incr bound
    }
  }
  result [expr {$bound == 4}] "[file tail $partition_lib]: $bound of [llength $cells] copies of $partition_master linked to it"
  set clock_pin [get_pins [get_name [lindex $cells 0]]/clk_core]
  set checked 0
  set delays 0
  set untimed {}
  foreach pin [get_pins -of_objects [lindex $cells 0]] {
    set arcs [join [lmap edge [get_timing_edges -from $clock_pin -to $pin] {get_property $edge full_name}]]
    if {[string match *setup* $arcs] && [string match *hold* $arcs]} {
      incr checked
    } elseif {[string match "*Clk to Q*" $arcs]} {
      incr delays
    } elseif {$pin ne $clock_pin} {
      lappend untimed [get_property $pin lib_pin_name]
    }
  }
  result [expr {$checked > 0 && $delays > 0}] \
    "pins timed against clk_core: $checked with setup and hold, $delays with a clock-to-output delay, [llength $untimed] without an arc"
  lappend ::lines "    without an arc: [lrange $untimed 0 11][expr {[llength $untimed] > 12 ? { ...} : {}}]"

  set spef [string map [list "{corner}" $corner] [setting SPEF]]
  strict "read_spef $spef" { read_spef $spef }
  check_annotation
  result 1 "[file tail $netlist] and [file tail $spef] read, every loaded net annotated"

  # the top's own clocks, as its functional constraints define them
  sample_conditions
  create_generated_clock -name clk_div2 -source [get_ports clk_core] -master_clock clk_core -divide_by 2 \
    [get_pins u_clock.u_divider.u_div2_mux.u_cell/Y]
  create_generated_clock -name clk_div4 -source [get_ports clk_core] -master_clock clk_core -divide_by 4 \
    [get_pins u_clock.u_divider.u_div4_mux.u_cell/Y]
  set_case_analysis 0 [get_ports {test_mode scan_en scan_in*}]
  set_propagated_clock [all_clocks]

  set stream [open [setting FIGURES] w]
  dict for {key value} [sample_slacks] {
    puts $stream [concat $key $value]
  }
  close $stream
}

proc model_part {} {
  set lib [input_file LIB]
  strict "read_liberty $lib" { read_liberty $lib }

  # a wrapper with the netlist's own ports around one copy of the model
  set netlist [input_file NETLIST]
  set stream [open $netlist]
  set text [read $stream]
  close $stream
  if {![regexp {module pimc_top \((.*?)\);(.*?)\n\s*(wire|\w+_ASAP7_|endmodule)} $text -> header body]} {
    error "$netlist: no module pimc_top"
  }
  set ports [lmap name [split $header ,] {string trim $name}]
  set declarations [regexp -all -inline -line {^\s*(?:input|output|inout)\s.*;} $body]
  set wrapper [setting WORK]/pimc_top_wrapper.v
  set stream [open $wrapper w]
  puts $stream "module pimc_top_wrapper ([join $ports {, }]);"
  puts $stream [join $declarations \n]
  puts $stream "pimc_top u_model ([join [lmap name $ports {string cat .$name ($name)}] {, }]);"
  puts $stream "endmodule"
  close $stream
  strict "read_verilog $wrapper" { read_verilog $wrapper }
  strict "link_design pimc_top_wrapper" { link_design pimc_top_wrapper }
  result 1 "[file tail $lib] linked in a wrapper with the [llength $ports] ports of [file tail $netlist]"

  set untimed {}
  foreach pin [get_pins u_model/*] {
    if {[get_timing_edges -to $pin] eq {} && [get_timing_edges -from $pin] eq {}} {
      lappend untimed [get_property $pin lib_pin_name]
    }
  }
  lappend ::lines "    pins without an arc: [llength $untimed], [lrange [lsort -dictionary $untimed] 0 11][expr {[llength $untimed] > 12 ? { ...} : {}}]"

  sample_conditions
  set model [sample_slacks]

  set netlist_figures {}
  set stream [open [input_file FIGURES]]
  foreach line [split [string trim [read $stream]] \n] {
    lassign $line port kind edge slack clock macro
    dict set netlist_figures [list $port $kind $edge] [list $slack $clock $macro]
  }
  close $stream
  if {[dict size $netlist_figures] == 0} {
    error "no netlist figures in [setting FIGURES]"
  }
  compare $netlist_figures $model
}

proc bus {port} {
  regsub {\[\d+\]$} $port {} name
  return $name
}

# Each port and edge must have a figure in both views that agrees within the
# margin, one item for each kind of figure. The table gives each bus's worst
# figure and worst difference.
proc compare {netlist model} {
  global margin
  set groups {}
  set problems {}
  set estimates 0
  dict for {key value} $netlist {
    lassign $key port kind edge
    lassign $value net_slack clock macro
    incr estimates $macro
    if {$clock ne "clk_div4"} {
      dict lappend problems $kind "$port $edge: netlist path on $clock, which the model cannot state" Inf
    }
    set net_figure [figure $kind $net_slack]
    set group [list [bus $port] $kind]
    if {![dict exists $model $key]} {
      dict lappend problems $kind "$port $edge: no figure in the model" Inf
      dict set groups $group missing 1
      continue
    }
    set model_figure [figure $kind [lindex [dict get $model $key] 0]]
    set difference [expr {$model_figure - $net_figure}]
    if {![dict exists $groups $group ports]} {
      dict set groups $group [dict create ports {} model $model_figure netlist $net_figure worst 0.0 missing 0]
    }
    set entry [dict get $groups $group]
    set pick [expr {$kind eq "delay_min" ? "min" : "max"}]
    dict set entry ports $port 1
    dict set entry model [tcl::mathfunc::$pick [dict get $entry model] $model_figure]
    dict set entry netlist [tcl::mathfunc::$pick [dict get $entry netlist] $net_figure]
    if {abs($difference) > abs([dict get $entry worst])} {
      dict set entry worst $difference
    }
    dict set groups $group $entry
    if {abs($difference) > $margin} {
      dict lappend problems $kind [format "%s %s: model %.1f ps, netlist %.1f ps, %+.1f ps" $port $edge $model_figure $net_figure $difference] \
        [expr {abs($difference)}]
    }
  }
  dict for {key value} $model {
    if {![dict exists $netlist $key]} {
      dict lappend problems [lindex $key 1] "[lindex $key 0] [lindex $key 2]: in the model, not timed in the netlist" Inf
    }
  }

  lappend ::lines ""
  lappend ::lines [format "%-16s %-9s %5s %9s %9s %10s  %s" port check bits model netlist difference result]
  foreach group [lsort -dictionary [dict keys $groups]] {
    set entry [dict get $groups $group]
    lassign $group name kind
    if {[dict exists $entry missing] && [dict get $entry missing]} {
      lappend ::lines [format "%-16s %-9s %5s %9s %9s %10s  %s" $name $kind - - - - "FAIL no model figure"]
      continue
    }
    set ok [expr {abs([dict get $entry worst]) <= $margin}]
    lappend ::lines [format "%-16s %-9s %5d %9.1f %9.1f %+10.1f  %s" $name $kind [dict size [dict get $entry ports]] \
      [dict get $entry model] [dict get $entry netlist] [dict get $entry worst] [expr {$ok ? "pass" : "FAIL"}]]
  }
  lappend ::lines ""

  # Liberty has one clock-to-output delay an arc, and the model writer takes
  # it from the late analysis, so the shortest delay is the longest one.
  set titles {setup "input setup" hold "input hold" delay_max "output longest delay" \
    delay_min "output shortest delay, stated by the model's one (late) clock-to-output delay"}
  foreach {kind title} $titles {
    set count [llength [lsearch -all -index 1 [dict keys $netlist] $kind]]
    set listed [expr {[dict exists $problems $kind] ? [dict get $problems $kind] : {}}]
    result [expr {$count > 0 && $listed eq {}}] "$title: $count figures, [expr {[llength $listed] / 2}] beyond $margin ps or missing"
    foreach {problem size} [lrange [lsort -stride 2 -index 1 -real -decreasing $listed] 0 5] {
      lappend ::lines "    $problem"
    }
  }
  lappend ::lines [expr {$estimates == 0 ? "no sample-port path or clock path passes through a partition or an SRAM, so no figure is an estimate" : \
    "ESTIMATE: $estimates figures rest on a path through a partition's abstract or the SRAM's typical view"}]
}

lappend lines "timing read-back at $corner ($part): [setting NETLIST]"
if {$part eq "model"} {
  lappend lines "figures in ps against the clk_core port's edge on which clk_div4 rises; setup and hold of the inputs,"
  lappend lines "longest and shortest delay of the outputs; no derate or uncertainty, ideal input slew, 10 fF loads"
}
if {[catch "${part}_part" message]} {
  result 0 "read-back stopped: $message"
}
set name [expr {$part eq "model" ? "model" : "netlist"}]
lappend lines [expr {$failures == 0 ? "PASS $name: read back at $corner" : "FAIL $name: $failures items at $corner"}]
write_report $lines
exit [expr {$failures == 0 ? 0 : 1}]
