source scripts/handoff_views.tcl

set corner [setting CORNER]
set analysis [expr {[info exists ::env(ANALYSIS)] ? $::env(ANALYSIS) : "late"}]
read_libraries $corner "" $analysis
read_db [input_file DATABASE]

# The driving cells are left out, because write_timing_model adds their
# delay to every arc, about 25 ps, and hold at the next level would look
# that much better.
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
set ::clock_tree_built 1
foreach sdc [setting MODEL_SDC] {
  quiet "read_sdc $sdc" { read_sdc $sdc }
}
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell

quiet "read_spef" { read_spef [corner_file SPEF $corner] }
set_propagated_clock [all_clocks]

source scripts/handoff_write_model.tcl
