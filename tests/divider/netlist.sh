#!/usr/bin/env bash
# usage: tests/divider/netlist.sh TOP_NETLIST PARTITION_NETLIST [fault]
set -euo pipefail

top=$1
partition=$2
mode=${3:-clean}
out=${DIVIDER_OUT:-build/divider-netlist}/$mode
rm -rf $out
mkdir -p $out

for file in $top $partition tb/models/fakeram7_256x32.sv; do
  if [ ! -s $file ]; then
    echo "missing $file"
    exit 1
  fi
done

libs=$FLOW_HOME/platforms/asap7/lib/NLDM
liberty=$(ls $libs/asap7sc7p5t_{SEQ,INVBUF,SIMPLE,AO,OA}_{LVT,RVT,SLVT}_SS_nldm_2*)
# random starts and one from all ones, as the sign-off gate runs use
starts="ones 1 2 3 4 5 6 7 8"

# Builds the bench on one top netlist and one partition netlist, with cell
# models from the Liberty as the scan flush makes them, and runs it from
# each start. Each start's verdict goes to DIR/verdicts.
simulate() {
  local dir=$1
  local top=$2
  local partition=$3
  mkdir -p $dir
  python3 tests/divider/netlist.py signals --top $top --partition $partition --out $dir/netlist_signals.svh >$dir/build.log 2>&1 &&
  python3 tests/scan/cell_models.py --liberty $liberty --netlist $top $partition --external fakeram7_256x32 \
    --out $dir/cells.v >>$dir/build.log 2>&1 &&
  verilator --binary -j ${JOBS:-${THREADS:-4}} --timing -Wno-fatal -fno-dfg -CFLAGS -O0 \
    --x-assign unique --x-initial unique --top-module netlist_tb -Itests/divider -I$dir -Mdir $dir/obj \
    tests/scan/scan.vlt tests/divider/netlist_tb.sv $top $partition tb/models/fakeram7_256x32.sv $dir/cells.v \
    >>$dir/build.log 2>&1 || {
    echo build >$dir/verdicts
    return
  }
  : >$dir/verdicts
  local first
  local reset
  for first in $starts; do
    if [ $first = ones ]; then
      reset=+verilator+rand+reset+1
    else
      reset="+verilator+rand+reset+2 +verilator+seed+$first"
    fi
    timeout 300 $dir/obj/Vnetlist_tb $reset >$dir/sim_$first.log 2>&1 || true
    if grep -q '^DIVIDER PASS$' $dir/sim_$first.log && ! grep -q 'DIVIDER FAIL' $dir/sim_$first.log; then
      echo pass >>$dir/verdicts
    else
      echo fail >>$dir/verdicts
    fi
  done
}

began=$(date +%s)
if [ "$mode" = clean ]; then
  simulate $out $top $partition
  seconds=$(( $(date +%s) - began ))
  if grep -q build $out/verdicts; then
    grep -m 20 '%Error\|Error' $out/build.log || tail -20 $out/build.log
    echo "DIVIDER NETLIST FAIL: the bench did not build"
    exit 1
  fi
  grep '^divider ' $out/sim_1.log || true
  echo "starts $starts: $(tr '\n' ' ' <$out/verdicts)($seconds s)"
  if grep -qv pass $out/verdicts || [ $(grep -c '^divider .*, pass$' $out/sim_1.log) -ne 5 ]; then
    grep -h -m 3 'DIVIDER FAIL' $out/sim_*.log | sed 's/^/  /'
    echo "DIVIDER NETLIST FAIL"
    exit 1
  fi
  echo "DIVIDER NETLIST PASS: all five dividers in phase after reset and sync, no runt, phase counts agree"
  exit 0
fi

# Each fault is a copy of the netlists with one edit, and every start must
# fail on it. The faults build side by side, one job each.
faults="branch_sync_cut branch_div4_inverted top_div2_inverted"
for fault in $faults; do
  python3 tests/divider/netlist.py fault $fault --top $top --partition $partition --out $out/$fault/netlists
  JOBS=1 simulate $out/$fault $out/$fault/netlists/pimc_top.v $out/$fault/netlists/pimc_branch.v &
done
wait
seconds=$(( $(date +%s) - began ))

missed=0
for fault in $faults; do
  verdicts=$(tr '\n' ' ' <$out/$fault/verdicts)
  if grep -q build $out/$fault/verdicts; then
    echo "$fault: did not build"
    missed=1
  elif grep -q pass $out/$fault/verdicts; then
    echo "$fault: not detected (starts $starts: $verdicts)"
    missed=1
  else
    echo "$fault: detected in every start"
    grep -m 2 'DIVIDER FAIL' $out/$fault/sim_1.log | sed 's/^/  /'
    grep '^divider .*FAIL$' $out/$fault/sim_1.log | sed 's/^/  /'
  fi
done
echo "netlist faults: $seconds s"
exit $missed
