#!/bin/bash
# Equivalence of a level's netlist with the RTL
# tools/equiv.sh synth|layout WORK NETLIST STAGES RTL.., with EQUIV_TOP, EQUIV_CLOCKS, EQUIV_RESETS,
# EQUIV_BLACKBOX (hardened blocks, compared at their pins) and EQUIV_GOLDEN (a netlist that
# stands in for the RTL, itself proved against it)
set -euo pipefail

kind=$1
work=$2
netlist=$3
stages=$4
shift 4

threads=${EQUIV_THREADS:-4}
wall=${EQUIV_WALL_S:-3600}
top=${EQUIV_TOP:-dnr}
clocks=(${EQUIV_CLOCKS:-core_clk cfg_clk})
resets=(${EQUIV_RESETS:-core_rst_n cfg_rst_n})
blackboxes=(${EQUIV_BLACKBOX:-})
golden=${EQUIV_GOLDEN:-}
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

# eqcheck refuses paths through links and inputs in its own folder
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/job.yaml" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
cp "$netlist" "$work/in/dnr.v"
cp -r "$stages" "$work/in/stages"

# Libraries: every SS cell the layout may use, and the macros
libs=()
for vt in LVT SLVT; do
    for group in SEQ INVBUF SIMPLE AO OA; do
        libs+=("$(ls $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*)")
    done
done
libs+=("$lib_dir/fakeregfile_128x64.lib" "$lib_dir/fakeram_256x128.lib")

# Reference
# The layout stitches the scan chains, so its scan_out is compared nowhere and taken off both sides.
# A hardened block's scan_in pins come from scan_in ports in the RTL as in the layout, and are
# compared as they stand.
ref_options=()
for box in "${blackboxes[@]}"; do
    ref_options+=(--blackbox "$box")
done
if [ "$kind" = layout ]; then
    ref_options+=(--remove-port scan_out)
    strip_targets=("$work/in/dnr.v")
    if [ -n "$golden" ]; then
        cp "$golden" "$work/in/golden.v"
        strip_targets+=("$work/in/golden.v")
    fi
    for target in "${strip_targets[@]}"; do
        python3 - "$target" "$top" <<'PY'
import re, sys
path = sys.argv[1]
text = open(path).read()
head = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(sys.argv[2]), text, re.S)
ports = re.sub(r"\\?\bscan_out\b\s*,?", "", head.group(1)).rstrip().rstrip(",")
text = text[:head.start(1)] + ports + text[head.end(1):]
text, count = re.subn(r"\boutput\s+(\[\d+:0\]\s+)?scan_out\s*;", r"wire \1scan_out;", text)
if count != 1:
    sys.exit("scan_out declaration not found in " + path)
open(path, "w").write(text)
PY
    done
fi
gatesyn ref --top "$top" $(printf -- '--lib %s ' "${libs[@]}") "${ref_options[@]}" \
    -o "$work/in/ref.v" --findings "$work/in/ref.found" "$@"

# Job
{
    echo "input_paths:"
    if [ -n "$golden" ]; then
        echo "  - ['in/golden.v', 'in/ref.v.boxes']"
    else
        echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    fi
    echo "  - ['in/dnr.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
    echo "mode: replace"
    # The resets are synchronous and pipelined inside, so the proof starts from a held reset
    # of the minimum length that the specification gives.
    echo "reset: {$(printf '%s: 0, ' "${resets[@]}" | sed 's/, $//')}"
    echo "reset_cycles: 4"
    # Where the RTL can read past the end of an array, the reference holds an x there, which
    # any value of the netlist may meet.
    if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.found"; then
        echo "golden_x: dont_care"
    else
        echo "golden_x: free"
    fi
    echo "coarse_cells: true"
    # Inferred clock gates stand for the enables of their flops.
    echo "clock_gates: as_enables"
    echo "clock: [$(printf "'%s', " "${clocks[@]}" | sed 's/, $//')]"
    # With two clocks the pulse guard on clocks and resets is off, and crossings are left to sign-off.
    if [ "${#clocks[@]}" -gt 1 ]; then
        echo "control_rule: off"
    fi
    if [ "$kind" = layout ]; then
        echo "constants: {scan_en: 0}"
        echo "ignored_cells: ['TAPCELL*', 'FILLER*', 'DECAP*']"
    fi
    # The synthesis stages map the RTL to its netlist, so they help only where the RTL is the golden.
    if [ -z "$golden" ]; then
        echo "hints: ['in/stages']"
    fi
    echo "threads: $threads"
    echo "budget_wall_s: $wall"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
