#!/bin/sh
# Build and run one normalizer unit testbench: run.sh divider|normalizer [plusargs]
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
bench=$1
shift
out=$root/build/norm/$bench
mkdir -p "$out"
case $bench in
  divider) sources="$root/rtl/dnr_divider.sv" ;;
  normalizer) sources="$root/rtl/dnr_divider.sv $root/rtl/dnr_normalizer.sv" ;;
  *) echo "unknown bench $bench" >&2; exit 2 ;;
esac
verilator --binary --timing --assert -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps --no-sched-zero-delay --top-module ${bench}_tb -Mdir "$out" -o ${bench}_tb \
  $sources "$root/tests/unit/norm/${bench}_tb.sv" > "$out/build.log"
"$out/${bench}_tb" "$@" | tee "$out/run.log"
grep -qx PASS "$out/run.log" && ! grep -q FAIL "$out/run.log"
