# The top's timing model, written from both levels' netlists with their
# parasitics, each partition copy with its own, as the chip's flat timing
# sees them. A model written on the partition's hand-off view would carry
# that view's limits into the top's: its checks are scalars and its delay
# tables follow the load alone, both stated at an ideal slew at its pins,
# while in the top the receive inputs arrive through the port buffers and
# hold cells and clk_core through the spine.
source scripts/timing_views.tcl

set level [setting LEVEL]
if {$level ne "pimc_top"} {
  error "LEVEL is $level: the flat model is the top's"
}
set corner [setting CORNER]
set analysis [expr {[info exists ::env(ANALYSIS)] ? $::env(ANALYSIS) : "late"}]
if {$analysis ni {late early}} {
  error "ANALYSIS is $analysis, not late or early"
}
source flow/$level.cfg.tcl
suppress_msg 1212
set ::notes {}
set ::spefs {}

# Liberty of one corner, the sequential libraries without the clock gate's
# condition, the SRAM's typical view at every corner; the early analysis
# reads copies whose pins load nets as the early analysis does.
set folder [setting WORK]/liberty
set libs {}
foreach lib [kit_libs $corner] {
  lappend libs [timed_liberty $lib $folder]
}
foreach macro $macros {
  if {[dict get $macro name] ne $partition_master} {
    lappend libs [dict get $macro libs $corner]
  }
}
foreach lib $libs {
  if {$analysis eq "early"} {
    set lib [early_liberty $lib $folder]
  }
  strict "read_liberty $lib" { read_liberty $lib }
}

foreach netlist [list [input_file TOP_NETLIST] [input_file BRANCH_NETLIST]] {
  strict "read_verilog $netlist" { read_verilog $netlist }
}
strict "link_design $level" { link_design $level }

# The driving cells are left out, because write_timing_model adds their
# delay to every arc, about 25 ps, and hold at the next level would look
# that much better.
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
set ::clock_tree_built 1
foreach sdc [setting MODEL_SDC] {
  if {![file isfile $sdc]} {
    error "MODEL_SDC: no file $sdc"
  }
  strict "read_sdc $sdc" { read_sdc $sdc }
}
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell

# The parasitics come after the constraints. at_mean_arrival updates the
# timing graph while the constraints read, with the outputs' 10 fF on. With
# the parasitics read first, that load stayed in every clock-to-output arc
# that the writer made, although it sets the loads aside, and did so even
# with the loads set to 0 and the graph updated again before writing: the
# receive outputs came 27 ps late at SS. Read after the constraints, as in
# the partition's model (scripts/handoff_model.tcl), the arcs agree with
# flat timing.
if {![read_parasitics TOP_SPEF $corner]} {
  error "the top's model needs its parasitics"
}
foreach cell [partition_cells] {
  if {[get_property $cell is_hierarchical] != 1} {
    error "[get_name $cell] is not linked to the partition's netlist"
  }
  if {![read_parasitics BRANCH_SPEF $corner -path [get_name $cell]]} {
    error "the top's model needs the partition's parasitics"
  }
}
check_annotation
set_propagated_clock [all_clocks]

source scripts/handoff_write_model.tcl
