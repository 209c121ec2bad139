#!/usr/bin/env bash
# usage: tests/scan/run.sh LEVEL NETLIST CHAINS [PARTITION_NETLIST PARTITION_CHAINS] [fault]
set -euo pipefail

level=$1
netlist=$2
chains=$3
shift 3
partition_netlist=
partition_chains=
if [ "$level" = pimc_top ]; then
  partition_netlist=${1:?the top needs the partition netlist}
  partition_chains=${2:?the top needs the partition chain report}
  shift 2
fi
mode=${1:-flush}
out=${SCAN_OUT:-build/scan}/$level/$mode
rm -rf $out
mkdir -p $out

for file in $netlist $chains $partition_netlist $partition_chains; do
  if [ ! -s $file ]; then
    echo "missing $file"
    exit 1
  fi
done

# The fault swaps two scan inputs of the first chain in a copy of the
# netlist, and the flush must then fail.
if [ "$mode" = fault ]; then
  python3 tests/scan/chains.py break --netlist $netlist --chains $chains --out $out/netlist.v
  netlist=$out/netlist.v
fi

python3 tests/scan/chains.py header --level $level --netlist $netlist --chains $chains \
  ${partition_chains:+--partition-chains $partition_chains} --out $out/scan_chains.svh

# cell models from the kit's slow-corner Liberty of every flavour
libs=$FLOW_HOME/platforms/asap7/lib/NLDM
liberty=$(ls $libs/asap7sc7p5t_{SEQ,INVBUF,SIMPLE,AO,OA}_{LVT,RVT,SLVT}_SS_nldm_2*)
sources="$netlist $partition_netlist"
external=
if [ "$level" = pimc_top ]; then
  sources="$sources tb/models/fakeram7_256x32.sv"
  external=fakeram7_256x32
fi
python3 tests/scan/cell_models.py --liberty $liberty --netlist $netlist $partition_netlist \
  --external $external --out $out/cells.v

# Verilator is two-state, so every register starts from a random value, and
# a chain that does not shift gives wrong bits rather than unknowns. Its
# DFG pass and C++ optimization are left out, which cuts the build from
# about three minutes to about one at the partition's size.
start=$(date +%s)
verilator --binary -j ${THREADS:-4} --timing -Wno-fatal -fno-dfg -CFLAGS -O0 \
  --x-assign unique --x-initial unique --top-module scan_tb -I$out -Mdir $out/obj \
  tests/scan/scan.vlt tests/scan/scan_tb.sv $sources $out/cells.v >$out/build.log 2>&1 || {
  grep -m 20 '%Error' $out/build.log || tail -20 $out/build.log
  echo "scan flush simulation did not build"
  exit 1
}
status=0
timeout 300 $out/obj/Vscan_tb +verilator+rand+reset+2 +verilator+seed+${SEED:-1} +seed=${SEED:-1} >$out/sim.log 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))

passed=0
if [ $status -eq 0 ] && grep -q '^SCAN PASS' $out/sim.log && ! grep -q 'SCAN FAIL' $out/sim.log; then
  passed=1
fi

if [ "$mode" = fault ]; then
  if [ $passed -eq 0 ] && grep -q 'SCAN FAIL' $out/sim.log; then
    echo "broken chain: detected in $seconds s"
    grep -m 3 'SCAN FAIL' $out/sim.log | sed 's/^/  /'
    exit 0
  fi
  echo "broken chain: not detected"
  exit 1
fi

grep -v '^- ' $out/sim.log
echo "$level scan flush: $seconds s"
if [ $passed -eq 0 ]; then
  echo "scan flush simulation failed (status $status)"
  exit 1
fi
