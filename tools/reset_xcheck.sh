#!/bin/sh
# Four-state reset check of dnr in Poppy from an unknown start: the cfg reset alone, both together,
# and the cfg reset followed by the core reset alone.
# The design's own assertions are left out, since they are not what this judges and some read the
# unknown state before reset.
set -u
cd "$(dirname "$0")/.."
out=${XCHECK_OUT:-build/bench/xcheck}
mkdir -p "$out"

# The design file and the check's testbench can be those of a patched copy.
design=${XCHECK_DESIGN:-design.json}
bench=${XCHECK_TB:-tb/dnr_xcheck_tb.sv}
python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
models = [name for name in design["bench"]["files"] if "tb/models/" in name]
print("\n".join(design["files"] + models + [sys.argv[2]]))
' "$design" "$bench" > "$out/files.f" || exit 2

status=0
for reset in core_after_cfg cfg both; do
  if poppy sim --threads 2 --timescale 1ns/1ps --no-assert -f "$out/files.f" --top dnr_xcheck_tb --seed 1 +reset=$reset > "$out/$reset.log" 2>&1 \
     && grep -q "XCHECK PASS" "$out/$reset.log"; then
    echo "reset_xcheck $reset: pass"
  else
    echo "reset_xcheck $reset: FAIL (see $out/$reset.log)"
    grep "XCHECK" "$out/$reset.log" | head -8
    status=1
  fi
done
exit $status
