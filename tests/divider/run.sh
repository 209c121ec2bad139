#!/usr/bin/env bash
# usage: tests/divider/run.sh [fault]
set -euo pipefail

out=build/clk/divider
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
models="$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v $cells/asap7sc7p5t_AO_RVT_TT_201020.v $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
rtl="rtl/pimc_clock_mux.sv rtl/pimc_clock_gate.sv rtl/pimc_clock_root.sv rtl/pimc_phase_counter.sv rtl/pimc_divider.sv rtl/pimc_reset_sync.sv rtl/pimc_reset_ctrl.sv rtl/pimc_clock.sv"
bench="tests/divider/divider_tb.sv tests/divider/branch_clocks.sv"

# build and run one variant; the log's verdict line decides
simulate() {
  local dir=$1
  shift
  mkdir -p $dir
  # the kit's models print a warning for each ifnone path, which Icarus ignores
  iverilog -g2012 -Itests/divider -s divider_tb -o $dir/sim.vvp $bench "$@" $models 2>$dir/build.log || {
    cat $dir/build.log
    return 2
  }
  timeout 120 vvp -n $dir/sim.vvp >$dir/sim.log 2>&1 || true
  grep -q '^DIVIDER PASS$' $dir/sim.log && ! grep -q 'DIVIDER FAIL' $dir/sim.log
}

if [ "${1:-}" != fault ]; then
  if simulate $out/clean $rtl; then
    grep -v '\$finish' $out/clean/sim.log
    exit 0
  fi
  cat $out/clean/sim.log
  echo "divider simulation failed"
  exit 1
fi

# Each fault is a copy of one file with one change, built in place of the
# original. The bench must reject every one.
declare -A file=(
  [align_loads]=rtl/pimc_phase_counter.sv
  [div4_inverted]=rtl/pimc_divider.sv
  [nonblocking_clocks]=rtl/pimc_divider.sv
  [short_top_pipeline]=rtl/pimc_clock.sv
  [top_count_unaligned]=rtl/pimc_clock.sv
)
declare -A change=(
  [align_loads]='s/if (load) begin/if (load || align) begin/'
  [div4_inverted]='s/div4_q = ~phase_next\[1\];/div4_q = phase_next[1];/'
  [nonblocking_clocks]='s/div\([24]\)_q = /div\1_q <= /'
  [short_top_pipeline]='s/\.align(align_pipe\[1\])/.align(align_pipe[0])/'
  [top_count_unaligned]="/u_phase (/,/);/s/\.align(align_pipe\[1\])/.align(1'b0)/"
)

missed=0
for fault in "${!file[@]}"; do
  dir=$out/$fault
  mkdir -p $dir
  original=${file[$fault]}
  copy=$dir/$(basename $original)
  sed "${change[$fault]}" $original >$copy
  if cmp -s $original $copy; then
    echo "$fault: the change did not apply to $original"
    missed=1
    continue
  fi
  variant=${rtl/$original/$copy}
  status=0
  simulate $dir $variant || status=$?
  if [ $status -eq 0 ]; then
    echo "$fault: not detected"
    missed=1
  elif [ $status -eq 2 ]; then
    echo "$fault: did not build"
    missed=1
  else
    echo "$fault: detected"
    grep -m 3 'DIVIDER FAIL' $dir/sim.log | sed 's/^/  /'
  fi
done
exit $missed
