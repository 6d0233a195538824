#!/bin/sh
# Build and run the stripe statistics unit testbench: run.sh [LANES] [plusargs]
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
lanes=${1:-3}
[ $# -gt 0 ] && shift
out=$root/build/stats/lanes$lanes
mkdir -p "$out"
verilator --binary --timing --assert -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps --no-sched-zero-delay -DLANES=$lanes --top-module tb_stats -Mdir "$out" -o tb_stats \
  "$root/rtl/dnr_pkg.sv" "$root/rtl/dnr_stripe_stats.sv" "$root/tests/unit/stats/tb_stats.sv" > "$out/build.log"
"$out/tb_stats" "$@" | tee "$out/run.log"
grep -qx PASS "$out/run.log" && ! grep -q FAIL "$out/run.log"
