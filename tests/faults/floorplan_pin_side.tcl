# deliberate fault: one east-edge port of the placed partition moved to the
# west edge, which the floorplan check must reject
read_db $::env(DATABASE)
set block [ord::get_db_block]
set die [$block getDieArea]
set bpin [lindex [[$block findBTerm {rx_out[0]}] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set height [expr {[$box yMax] - [$box yMin]}]
set y [$box yMin]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer [$die xMin] $y [expr {[$die xMin] + $width}] [expr {$y + $height}]
file mkdir $::env(FAULT_DIR)
set faulty $::env(FAULT_DIR)/pin_side.odb
write_db $faulty

set status [catch {exec env DATABASE=$faulty openroad -no_init -exit scripts/check_floorplan.tcl} output]
puts $output
if {$status == 0 || ![string match "*FAIL pins:*rx_out\\\[0\\\] on west*" $output]} {
  puts "fault not caught: rx_out\[0\] on the west edge"
  exit 1
}
puts "fault caught: rx_out\[0\] on the west edge"
