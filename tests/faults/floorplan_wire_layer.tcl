# deliberate fault: a routed segment of one signal net on M7, above the
# partition's top layer, which the floorplan check must reject
read_db $::env(DATABASE)
set block [ord::get_db_block]
set net [$block findNet clk_core]
if {$net eq "NULL"} {
  puts "fault not planted: no clk_core net"
  exit 1
}
# on a routed database the net's own wire gives way to the planted one
if {[$net getWire] ne "NULL"} {
  odb::dbWire_destroy [$net getWire]
}
set units [$block getDbUnitsPerMicron]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[ord::get_db_tech] findLayer M7] ROUTED
$encoder addPoint [expr {10 * $units}] [expr {10 * $units}]
$encoder addPoint [expr {20 * $units}] [expr {10 * $units}]
$encoder end
file mkdir $::env(FAULT_DIR)
set faulty $::env(FAULT_DIR)/wire_layer.odb
write_db $faulty

set status [catch {exec env DATABASE=$faulty scripts/run_check.sh $::env(FAULT_DIR)/floorplan.rpt \
  openroad -no_init -threads 1 -exit scripts/check_floorplan.tcl} output]
puts $output
if {$status == 0 || ![regexp -line {^FAIL routing_layer: .* 1 shapes above it clk_core on M7} $output]} {
  puts "fault not caught: a clk_core wire on M7"
  exit 1
}
puts "fault caught: a clk_core wire on M7"
