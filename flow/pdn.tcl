source flow/common.tcl

read_stage 2_floorplan

set_voltage_domain -name CORE -power VDD -ground VSS

# standard-cell grid
define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach {layer strap} $pdn_straps {
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] \
    -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
foreach connect $pdn_connects {
  lassign $connect lower upper cut_pitch
  set pitch_args [expr {$cut_pitch eq "" ? {} : [list -cut_pitch $cut_pitch]}]
  add_pdn_connect -grid core -layers [list $lower $upper] {*}$pitch_args
}

# macros join the straps above their supply pins
dict for {master connects} $pdn_macro_connects {
  if {[macro_insts $master] eq {}} {
    utl::error FLW 4 "no instance of $master for its power grid"
  }
  define_pdn_grid -name $master -macro -cells $master -voltage_domains CORE \
    -halo [concat $macro_halo $macro_halo]
  foreach connect $connects {
    lassign $connect lower upper cut_pitch
    set pitch_args [expr {$cut_pitch eq "" ? {} : [list -cut_pitch $cut_pitch]}]
    add_pdn_connect -grid $master -layers [list $lower $upper] {*}$pitch_args
  }
}

pdngen

# every supply pin on its net, and each net one connected grid; cells are
# judged once they are placed
check_supply_pins
check_grid -floorplanning

save_layout $level_dir/reports/3_pdn.png true
write_db $level_dir/3_pdn.odb
