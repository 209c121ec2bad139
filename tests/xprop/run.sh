#!/usr/bin/env bash
# usage: tests/xprop/run.sh [variant]; a variant names a file under build/clk/xprop that replaces its RTL namesake
set -euo pipefail

out=build/clk/xprop
mkdir -p $out
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
models="$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v $cells/asap7sc7p5t_AO_RVT_TT_201020.v $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v $cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v $cells/asap7sc7p5t_OA_RVT_TT_201020.v"

# the design's own file list, in order
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
if [ -n "${1:-}" ]; then
  rtl=${rtl/rtl\/$(basename $1)/$1}
fi

iverilog -g2012 -s xprop_tb -o $out/sim.vvp tests/xprop/xprop_tb.sv $rtl tb/models/fakeram7_256x32.sv $models 2>$out/build.log || {
  grep -v 'sorry: ifnone' $out/build.log
  echo "four-state simulation did not build"
  exit 1
}
timeout 600 vvp -n $out/sim.vvp >$out/sim.log 2>&1 || true
grep -v '\$finish' $out/sim.log
grep -q '^XPROP PASS$' $out/sim.log && ! grep -q 'XPROP FAIL' $out/sim.log
