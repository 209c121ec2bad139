source flow/common.tcl

# The views are written without the ports' driving cell, because
# write_timing_model counts it into every arc and the top would read hold
# from the partition about 25 ps too well.
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
set corner $::env(CORNER)
set ::clock_tree_built 1
read_stage $abstract_source $corner
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell
functional_clock_paths
read_spef $level_dir/${abstract_source}_$corner.spef

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${top}_$corner -cell_name $top $level_dir/${top}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $level_dir/$top.lef
}
