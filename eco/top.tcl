source flow/common.tcl

# The top's database is read again from release 1.1's final DEF with the
# ECO's partition abstract, which make has checked to equal release 1.1's.
read_lef $tech_lef
foreach lef [kit_cell_lefs] {
  read_lef $lef
}
foreach macro $macros {
  read_lef [dict get $macro lef]
}
read_def $::env(BASE_DIR)/final.def
write_db $level_dir/final.odb

# Its layout is written again from its final DEF, with the partition's
# layout from ECO 1 in each of its four places.
set lefs [concat [list $tech_lef] [kit_cell_lefs]]
set layouts {}
foreach vt $vt_list {
  lappend layouts $kit_dir/gds/asap7sc7p5t_28_$vt_tag($vt)_220121a.gds
}
set empty {}
foreach macro $macros {
  lappend lefs [dict get $macro lef]
  if {[dict exists $macro gds]} {
    lappend layouts [dict get $macro gds]
  } else {
    lappend empty [dict get $macro name]
  }
}
set merge [exec $::env(PYTHON_EXE) flow/gds.py --def $::env(BASE_DIR)/final.def --top $top \
  --tech $kit_dir/KLayout/asap7.lyt --lef {*}$lefs --gds {*}$layouts --empty {*}$empty \
  --out $level_dir/final.gds 2>@1]
puts $merge
