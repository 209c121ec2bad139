# deliberate fault: a routed segment of the top's sync net on M2 inside the
# PLL keep-out, which the floorplan check must reject
read_db $::env(DATABASE)
set block [ord::get_db_block]
set net [[$block findBTerm sync] getNet]
# on a routed database the net's own wire gives way to the planted one
if {[$net getWire] ne "NULL"} {
  odb::dbWire_destroy [$net getWire]
}
set units [$block getDbUnitsPerMicron]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[ord::get_db_tech] findLayer M2] ROUTED
$encoder addPoint [expr {20 * $units}] [expr {20 * $units}]
$encoder addPoint [expr {30 * $units}] [expr {20 * $units}]
$encoder end
file mkdir $::env(FAULT_DIR)
set faulty $::env(FAULT_DIR)/keepout_wire.odb
write_db $faulty

set status [catch {exec env DATABASE=$faulty scripts/run_check.sh $::env(FAULT_DIR)/keepout.rpt \
  openroad -no_init -threads 1 -exit scripts/check_floorplan.tcl} output]
puts $output
if {$status == 0 || ![regexp -line "^FAIL keepout: .* 1 wires or pins inside [$net getName] on M2\$" $output]} {
  puts "fault not caught: a wire of [$net getName] in the keep-out"
  exit 1
}
puts "fault caught: a wire of [$net getName] in the keep-out"
