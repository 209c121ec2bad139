source flow/common.tcl

# Hold is repaired at the fast corner in a session of its own, because with
# both corners loaded the divided clocks take the slow corner's latency.
set ::clock_tree_built 1
read_stage $::env(HOLD_FROM) $hold_corner
functional_clock_paths
set_dont_use $dont_use_place
unset_dont_use $hold_cells
estimate_parasitics -placement

repair_timing -hold -hold_margin $hold_margin -verbose

detailed_placement
check_placement -verbose
global_connect
check_supply_pins
write_db $level_dir/$::env(HOLD_TO).odb
