# deliberate fault: every RVT cell of the partition swapped to its SLVT
# twin, which puts the partition and the total over the SLVT limit
set db [ord::get_db]
read_db $::env(BRANCH_DATABASE)
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_SL} twin] && [set master [$db findMaster $twin]] ne "NULL"} {
    $inst swapMaster $master
    incr swapped
  }
}
if {$swapped == 0} {
  puts "fault not planted: no RVT cell with an SLVT twin"
  exit 1
}
file mkdir $::env(FAULT_DIR)
set faulty $::env(FAULT_DIR)/slvt.odb
write_db $faulty

set status [catch {exec env BRANCH_DATABASE=$faulty scripts/run_check.sh $::env(FAULT_DIR)/slvt.rpt \
  openroad -no_init -threads 1 -exit scripts/check_slvt.tcl} output]
puts $output
if {$status == 0 || ![regexp -line {^pimc_branch\s.*FAIL$} $output] || ![regexp -line {^total, partition 4 times\s.*FAIL$} $output]} {
  puts "fault not caught: $swapped RVT cells of the partition swapped to SLVT"
  exit 1
}
puts "fault caught: $swapped RVT cells of the partition swapped to SLVT"
