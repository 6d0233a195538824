#!/bin/sh
# Build and run the dnr_regs unit testbench; extra arguments go to the simulation.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/norm/regs
mkdir -p "$out"
verilator --binary --timing --assert -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps --no-sched-zero-delay --top-module regs_tb -Mdir "$out" -o regs_tb \
  "$root/rtl/dnr_regs.sv" "$root/tests/unit/regs/regs_tb.sv" > "$out/build.log"
"$out/regs_tb" "$@" | tee "$out/run.log"
grep -qx PASS "$out/run.log" && ! grep -q FAIL "$out/run.log"
