# A level's netlist and SPEF from its placed database, with parasitics
# estimated from placement, for the project's timing scripts while no
# routed views exist.
source flow/kit.tcl
source $::env(LEVEL_CONFIG)

foreach lib [kit_libs SS] {
  read_liberty $lib
}
foreach macro $macros {
  read_liberty [dict get $macro libs SS]
}
read_db $::env(DATABASE)
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer M5

file mkdir [file dirname $::env(NETLIST)]
estimate_parasitics -placement -spef_file $::env(SPEF)
write_verilog $::env(NETLIST)
