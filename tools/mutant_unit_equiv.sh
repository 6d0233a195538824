#!/bin/bash
# Equivalence of a surviving mutant with the RTL on its own unit: tools/mutant_unit_equiv.sh NUMBER [WORK]
set -euo pipefail
cd "$(dirname "$0")/.."

number=$1
work=${2:-build/mutants/unit-$number}
threads=${EQUIV_THREADS:-4}
wall=${EQUIV_WALL_S:-5400}
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

# Statements, tried in order until one is proved
#   pins   the unit alone, its macros compared at their pins
#   width  the lane combine with stripe_width limited to what the window fetch sends
#   tile   the lane combine and the tile in the environment of the design, with the drained sums
#          past the drain count cleared, since neither the store nor the normalizer reads them
case $number in
    4) statements="pins" ;;
    9) statements="width tile" ;;
    26) statements="pins" ;;
    *)
        echo "mutant_unit_equiv: no unit written for mutant $number" >&2
        exit 2
        ;;
esac

# Mutated RTL, written by the whole-design script
mkdir -p "$work"
work=$(realpath "$work")
tools/mutant_equiv.sh --copy "$number" "$work/copy"
rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
mutant_rtl=$(for name in $rtl_files; do echo "$work/copy/$name"; done)
changed=$(sed -n 's/^+++ .*\/rtl\/\([a-z_]*\)\.sv.*/\1/p' "$work/copy/mutation.diff")

libs=()
for group in SEQ INVBUF SIMPLE AO OA; do
    libs+=("$(ls $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_*)")
done
libs+=("$lib_dir/fakeregfile_128x64.lib" "$lib_dir/fakeram_256x128.lib")

# Wrapper that sets LANES as the design does and keeps the module's own ports
write_port_wrapper() {
    python3 - "$1" "$2" <<'PY'
import re, sys
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
head = re.search(r"module\s+(\w+)\s*(#\s*\((.*?)\))?\s*\((.*?)\);", text, re.S)
name, parameters, ports = head.group(1), head.group(3), head.group(4)
ports = re.sub(r"//[^\n]*", "", ports)
with open(target, "w") as out:
    if parameters:
        out.write(f"module unit #(\n  parameter int LANES = dnr_pkg::LANES\n) ({ports});\n\n")
        out.write(f"  {name} #(.LANES(LANES)) u_unit (.*);\n\nendmodule\n")
    else:
        out.write(f"module unit ({ports});\n\n  {name} u_unit (.*);\n\nendmodule\n")
PY
}

write_wrapper() {
    local statement=$1 target=$2
    case $statement in
        pins)
            write_port_wrapper "rtl/$changed.sv" "$target"
            ;;
        width)
            write_port_wrapper rtl/dnr_lane_combine.sv "$target.inner"
            # The width passes the clamp of the window fetch (multiple of 8, 8 to 768)
            python3 - "$target.inner" "$target" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text, count = re.subn(r"\bstripe_width,", "width_request,", text, count=1)
text = text.replace("  dnr_lane_combine #(.LANES(LANES)) u_unit (.*);", """  logic [9:0] stripe_width;

  always_comb begin
    stripe_width = {width_request[9:3], 3'b000};
    if (stripe_width == 10'd0) begin
      stripe_width = 10'd8;
    end else if (stripe_width > 10'd768) begin
      stripe_width = 10'd768;
    end
  end

  dnr_lane_combine #(.LANES(LANES)) u_unit (.*);""")
assert count == 1 and "width_request[9:3]" in text
open(sys.argv[2], "w").write(text)
PY
            rm "$target.inner"
            ;;
        tile)
            cp tests/proofs/mutant_unit_tile.sv "$target"
            ;;
    esac
}

# eqcheck refuses paths through links and inputs in its own folder
status=2
for statement in $statements; do
    job=$work/$statement
    rm -rf "$job"
    mkdir -p "$job/in"
    write_wrapper "$statement" "$job/in/unit.sv"
    echo 'create_clock -name core_clk -period 709.2 [get_ports clk]' > "$job/unit.sdc"

    # The mutant unit synthesized as the design is
    gatesyn tools/synth.tcl -out "$job/synth" -threads "$threads" -top unit -sdc "$job/unit.sdc" -resets rst_n \
        $mutant_rtl "$job/in/unit.sv" > "$job/synth.log" 2>&1 || { tail -20 "$job/synth.log"; exit 2; }
    grep -E 'FLOW-040' "$job/synth.log"
    cp "$job/synth/dnr.v" "$job/in/net.v"
    cp -r "$job/synth/stages" "$job/in/stages"

    gatesyn ref --top unit $(printf -- '--lib %s ' "${libs[@]}") --ignore-assertions \
        -o "$job/in/mutant.v" --findings "$job/in/mutant.found" $mutant_rtl "$job/in/unit.sv"
    gatesyn ref --top unit $(printf -- '--lib %s ' "${libs[@]}") --ignore-assertions \
        -o "$job/in/design.v" --findings "$job/in/design.found" $rtl_files "$job/in/unit.sv"

    # The netlist must first match its own RTL, or the second answer says nothing
    cd "$job"
    for reference in mutant design; do
        {
            echo "input_paths:"
            echo "  - ['in/$reference.v', 'in/$reference.v.boxes']"
            echo "  - ['in/net.v', 'in/$reference.v.boxes']"
            echo "verilog_design1_top: 'unit'"
            echo "verilog_design2_top: 'unit'"
            echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
            echo "mode: replace"
            echo "reset: {rst_n: 0}"
            echo "reset_cycles: 4"
            if grep -qE '^(x|undriven|full_case|parallel_case) ' "in/$reference.found"; then
                echo "golden_x: dont_care"
            else
                echo "golden_x: free"
            fi
            echo "coarse_cells: true"
            echo "clock_gates: as_enables"
            echo "clock: ['clk']"
            echo "hints: ['in/stages']"
            echo "threads: $threads"
            echo "budget_wall_s: $wall"
            echo "report_json: '$reference.json'"
            echo "log_file: '$reference.log'"
            echo "trace_vcd: '$reference.vcd'"
        } > "$reference.yaml"

        # Only exit 0 is a proof. Exit 1 is a difference at the unit's outputs or a macro's pins, 2 no answer.
        start=$SECONDS
        result=0
        eqcheck --config "$reference.yaml" > "$reference.out" 2>&1 || result=$?
        grep -E 'Verdict|Found difference' "$reference.out" | cut -c 1-400 || true
        echo "mutant $number, unit statement $statement, against the $reference RTL: eqcheck exit $result in $((SECONDS - start)) s"
        if [ $result -ne 0 ]; then
            break
        fi
    done
    cd - > /dev/null

    if [ $result -eq 0 ]; then
        status=0
        break
    fi
    status=$result
done
exit $status
