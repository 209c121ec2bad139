#!/bin/sh
set -eu

level=$1
stage=$2
output=$3
tool=$4
script=$5
shift 5
inputs="$script $*"

dir=$FLOW_DIR/$level
mkdir -p "$dir/reports"

for input in $inputs; do
  if [ ! -f "$input" ]; then
    echo "$level $stage: missing input $input" >&2
    exit 1
  fi
done

case $tool in
  yosys)
    version=$(yosys -V)
    set -- yosys -c "$script" ;;
  openroad)
    version=$(openroad -version)
    set -- openroad -no_init -threads "$THREADS" -exit "$script" ;;
  *)
    echo "$level $stage: unknown tool $tool" >&2
    exit 1 ;;
esac

# Contents are hashed, not dates, because a fresh checkout over an old build
# folder gives every file a new date.
hash=$(
  {
    echo "$stage $version threads $THREADS"
    for input in $inputs; do
      echo "$input $(sha256sum < "$input")"
    done
  } | sha256sum | cut -d' ' -f1
)

if [ -f "$dir/$stage.hash" ] && [ -f "$dir/$output" ] && [ "$(cat "$dir/$stage.hash")" = "$hash" ]; then
  echo "$level $stage: up to date"
  exit 0
fi

rm -f "$dir/$stage.hash"
echo "$level $stage: running, log in $dir/$stage.log"
start=$(date +%s)
if ! LEVEL_CONFIG=flow/$level.cfg.tcl LEVEL_DIR=$dir "$@" > "$dir/$stage.log" 2>&1; then
  grep -E 'ERROR|Error' "$dir/$stage.log" | tail -5 >&2
  echo "$level $stage: failed" >&2
  exit 1
fi
if [ ! -f "$dir/$output" ]; then
  echo "$level $stage: no $dir/$output written" >&2
  exit 1
fi
echo "$hash" > "$dir/$stage.hash"
echo "$level $stage: done in $(( $(date +%s) - start )) s"
