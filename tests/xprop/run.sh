#!/usr/bin/env bash
# usage: tests/xprop/run.sh [fault]
# Four-state simulation of the netlists of both levels with the kit's cell
# models, since Icarus cannot elaborate the RTL's array ports.
set -euo pipefail

top_netlist=${TOP_NETLIST:-build/flow/pimc_top/1_synth.v}
branch_netlist=${BRANCH_NETLIST:-build/flow/pimc_branch/1_synth.v}
out=${XPROP_OUT:-build/clk/xprop}
rm -rf $out
mkdir -p $out
echo "netlists $top_netlist $branch_netlist"

for netlist in $top_netlist $branch_netlist; do
  if [ ! -f $netlist ]; then
    echo "missing netlist $netlist: synthesize both levels first"
    exit 1
  fi
done

# The kit ships models of its RVT cells only. The LVT and SLVT cells behave
# alike, so their models are the RVT ones renamed, without the primitives.
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
models=""
for group in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020; do
  models="$models $cells/asap7sc7p5t_$group.v"
  for flavour in L SL; do
    copy=$out/${group}_$flavour.v
    sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" $cells/asap7sc7p5t_$group.v >$copy
    models="$models $copy"
  done
done

# The fault cuts the partitions off the distributed reset: their dividers then
# never load and must stay unknown.
if [ "${1:-}" = fault ]; then
  python3 tests/xprop/cut_reset.py $branch_netlist $out/branch_fault.v
  if cmp -s $branch_netlist $out/branch_fault.v; then
    echo "the fault did not apply to $branch_netlist"
    exit 1
  fi
  branch_netlist=$out/branch_fault.v
fi

iverilog -g2012 -s xprop_tb -o $out/sim.vvp tests/xprop/xprop_tb.sv $top_netlist $branch_netlist tb/models/fakeram7_256x32.sv $models 2>$out/build.log || {
  grep -v 'sorry: ifnone' $out/build.log | head -20
  echo "four-state simulation did not build"
  exit 1
}
timeout 1200 vvp -n $out/sim.vvp >$out/sim.log 2>&1 || true

if [ "${1:-}" = fault ]; then
  if grep -q 'XPROP FAIL' $out/sim.log; then
    echo "reset cut from the partitions: detected"
    grep -m 3 'XPROP FAIL' $out/sim.log | sed 's/^/  /'
    exit 0
  fi
  echo "reset cut from the partitions: not detected"
  exit 1
fi

grep -v '\$finish' $out/sim.log
grep -q '^XPROP PASS$' $out/sim.log && ! grep -q 'XPROP FAIL' $out/sim.log
