source flow/common.tcl

# one corner a session, since a second loaded corner mixes into the
# generated clocks' latency
set stage $::env(REPORT_STAGE)
set corner $::env(CORNER)
set ::clock_tree_built 1
read_stage $stage $corner
functional_clock_paths

# the stage's own parasitics where it wrote them, else the placement's
set spef ""
foreach name [list ${stage}_$corner.spef $stage.spef] {
  if {$spef eq "" && [file exists $level_dir/$name]} {
    set spef $level_dir/$name
  }
}
if {$spef ne ""} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

report_timing $level_dir/reports/${stage}_${corner}_timing.rpt
report_clocks $level_dir/reports/${stage}_${corner}_clocks.rpt
