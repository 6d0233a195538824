#!/bin/bash
# Equivalence of a surviving mutant with the RTL: tools/mutant_equiv.sh [--copy] NUMBER [WORK]
# NUMBER is the mutant's number in the sign-off mutant check's mutants.csv. With --copy the script
# stops after writing the mutated RTL to WORK/rtl, for the unit scripts. MUTANT_SOURCE=DIR takes the
# RTL from DIR/rtl in place of rtl/, for a release's own sources.
set -euo pipefail
cd "$(dirname "$0")/.."

copy_only=0
if [ "$1" = --copy ]; then
    copy_only=1
    shift
fi
number=$1
work=${2:-build/mutants/$number}
threads=${EQUIV_THREADS:-4}
wall=${EQUIV_WALL_S:-1800}
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

# Mutations, as the check draws them
# The draw names each one by the Yosys cell and bit that it changes. The sed below makes the same change in
# the source, for the one loop instance that the cell belongs to, and is refused if it does not match.
case $number in
    4)
        # bit 1 of the constant 2 in 'stage_count[2] > 2' inverted, for the write of store macro 7
        file=rtl/dnr_carry_store.sv
        edit='402s/stage_count\[s\] > 3'"'"'(s)/stage_count[s] > ((m == 7 \&\& s == 2) ? 3'"'"'d0 : 3'"'"'(s))/'
        ;;
    9)
        # width[8] stuck at 1 in the lane combine's room to the right edge
        file=rtl/dnr_lane_combine.sv
        edit='148s/{1'"'"'b0, width} - /{1'"'"'b0, width[9], 1'"'"'b1, width[7:0]} - /'
        ;;
    26)
        # park_rd_valid stuck at 1 in the readout select of line-buffer macro 7
        file=rtl/dnr_line_buffer.sv
        edit='413s/= park_rd_valid \&\&/= (m == 7 ? 1'"'"'b1 : park_rd_valid) \&\&/'
        ;;
    110)
        # in_valid held at 1 in the last-write term of lane 0's inverse transpose. The module has no
        # instance index, so the copy changes every transpose and serves the unit proof alone, which
        # places it at that one instance.
        file=rtl/dnr_transpose.sv
        edit='35s/= in_valid \&\& in_index == 3'"'"'d7;/= 1'"'"'b1 \&\& in_index == 3'"'"'d7;/'
        unit_only=1
        ;;
    *)
        echo "mutant_equiv: no mutation written for mutant $number" >&2
        exit 2
        ;;
esac

if [ "${unit_only:-0}" = 1 ] && [ $copy_only = 0 ]; then
    echo "mutant_equiv: mutant $number is written for its unit proof only (--copy)" >&2
    exit 2
fi

# eqcheck refuses paths through links and inputs in its own folder
source_root=${MUTANT_SOURCE:-.}
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/rtl" "$work/synth" "$work"/*.yaml "$work"/*.json "$work"/*.log
mkdir -p "$work/in"
cp -r "$source_root/rtl" "$work/rtl"
sed -i "$edit" "$work/$file"
if cmp -s "$source_root/$file" "$work/$file"; then
    echo "mutant_equiv: the edit for mutant $number changed nothing in $file" >&2
    exit 2
fi
diff -u "$source_root/$file" "$work/$file" > "$work/mutation.diff" || true
cat "$work/mutation.diff"
if [ $copy_only = 1 ]; then
    exit 0
fi

rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
mutant_files=$(for name in $rtl_files; do echo "$work/$name"; done)

libs=()
for group in SEQ INVBUF SIMPLE AO OA; do
    libs+=("$(ls $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_*)")
done
libs+=("$lib_dir/fakeregfile_128x64.lib" "$lib_dir/fakeram_256x128.lib")

# The mutant synthesized as the design is, since eqcheck takes a netlist as its candidate
gatesyn tools/synth.tcl -out "$work/synth" -threads "$threads" $mutant_files > "$work/synth.log" 2>&1 \
    || { tail -20 "$work/synth.log"; exit 2; }
grep -E 'FLOW-040' "$work/synth.log"
cp "$work/synth/dnr.v" "$work/in/dnr.v"
cp -r "$work/synth/stages" "$work/in/stages"

# References of the mutant and of the design, without the design's assertions as the mutant check reads it
gatesyn ref --top dnr $(printf -- '--lib %s ' "${libs[@]}") --ignore-assertions \
    -o "$work/in/mutant.v" --findings "$work/in/mutant.found" $mutant_files
gatesyn ref --top dnr $(printf -- '--lib %s ' "${libs[@]}") --ignore-assertions \
    -o "$work/in/design.v" --findings "$work/in/design.found" $rtl_files

# One job for each reference. The netlist must first match its own RTL, or the second answer says nothing.
cd "$work"
status=0
for reference in mutant design; do
    {
        echo "input_paths:"
        echo "  - ['in/$reference.v', 'in/$reference.v.boxes']"
        echo "  - ['in/dnr.v', 'in/$reference.v.boxes']"
        echo "verilog_design1_top: 'dnr'"
        echo "verilog_design2_top: 'dnr'"
        echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
        echo "mode: replace"
        echo "reset: {core_rst_n: 0, cfg_rst_n: 0}"
        echo "reset_cycles: 4"
        if grep -qE '^(x|undriven|full_case|parallel_case) ' "in/$reference.found"; then
            echo "golden_x: dont_care"
        else
            echo "golden_x: free"
        fi
        echo "coarse_cells: true"
        echo "clock_gates: as_enables"
        echo "clock: ['core_clk', 'cfg_clk']"
        echo "control_rule: off"
        echo "hints: ['in/stages']"
        echo "threads: $threads"
        echo "budget_wall_s: $wall"
        echo "report_json: '$reference.json'"
        echo "log_file: '$reference.log'"
    } > "$reference.yaml"

    # Only exit 0 is a proof. Exit 1 is a difference at the outputs or at a macro's pins, 2 no answer.
    result=0
    eqcheck --config "$reference.yaml" || result=$?
    echo "mutant $number against the $reference RTL: eqcheck exit $result"
    if [ $result -ne 0 ]; then
        status=$result
        break
    fi
done
exit $status
