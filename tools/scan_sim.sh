#!/bin/sh
# Scan shift simulation in poppy: scan_sim.sh OUT_DIR TOP THREADS FILE... [+PLUSARG...]
# The netlists run from an unknown state with the cell models that scripts/check_scan.py writes,
# and without timing, since the shift bench checks values only.
set -u
out=$1
top=$2
threads=$3
shift 3
mkdir -p "$out"
files=""
plusargs=""
for word in "$@"; do
  case $word in
    +*) plusargs="$plusargs $word" ;;
    *) files="$files $word" ;;
  esac
done
printf '%s\n' $files > "$out/files.f"
poppy sim --threads "$threads" --timescale 1ns/1ps -nospecify -f "$out/files.f" --top "$top" --seed 7 $plusargs
