source flow/common.tcl

read_stage 6_grt
if {![grt::have_routes]} {
  utl::error FLW 30 "6_grt.odb holds no global routes"
}

utl::teeStringBegin
detailed_route -output_drc $level_dir/reports/7_route_drc.rpt -output_maze $level_dir/reports/7_route_maze.log \
  -droute_end_iter $drt_end_iteration -verbose 1
set messages [utl::teeStringEnd]

# the violation count after the router's last iteration
set counts [regexp -all -inline {Number of violations = ([0-9]+)} $messages]
if {$counts eq {}} {
  utl::error FLW 31 "no violation count in the detailed router's output"
}
set violations [lindex $counts end]
set report [open $level_dir/reports/7_route_violations.rpt w]
puts $report "violations after the last iteration: $violations"
close $report
if {$violations > 0} {
  utl::error FLW 32 "$violations routing violations remain, see reports/7_route_drc.rpt"
}
if {![design_is_routed -verbose]} {
  utl::error FLW 33 "nets left unrouted"
}
check_antennas -report_file $level_dir/reports/7_route_antennas.rpt

save_layout $level_dir/reports/7_route.png
write_db $level_dir/7_route.odb
