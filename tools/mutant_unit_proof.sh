#!/bin/bash
# Induction proofs of surviving mutants on their units: tools/mutant_unit_proof.sh NUMBER [WORK]
# MUTANT_RTL=DIR takes the mutated RTL from DIR in place of the mutant table, to see the proof fail.
set -euo pipefail
cd "$(dirname "$0")/.."

number=$1
work=${2:-build/mutants/proof-$number}
threads=${EQUIV_THREADS:-1}
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

case $number in
    4|9|110) ;;
    *)
        echo "mutant_unit_proof: no proof written for mutant $number" >&2
        exit 2
        ;;
esac

mkdir -p "$work"
work=$(realpath "$work")

# Release 1.2 sources for mutant 110
# The mutant was drawn on release 1.2's patched design. Its lane is taken from the release commit,
# so that later changes to rtl/ leave the proof as it was.
release=.
if [ "$number" = 110 ]; then
    release=$work/release
    rm -rf "$release"
    mkdir -p "$release"
    git archive 765e2b4 design.json model rtl tb tests eco | tar -x -C "$release"
    patch -d "$release" -p1 -s --no-backup-if-mismatch < "$release/eco/eco1.patch"
fi

if [ -n "${MUTANT_RTL:-}" ]; then
    mutant_rtl=$(realpath "$MUTANT_RTL")
else
    MUTANT_SOURCE=$release tools/mutant_equiv.sh --copy "$number" "$work/copy"
    mutant_rtl=$work/copy/rtl
fi

# Mutant 4: two carry stores on shared macros
# Each copy of the store gets its macro pins as ports and three probes, and loses the assertions
# of the RTL, since the miter checks its own. The macros are modelled in the miter.
if [ "$number" = 4 ]; then
    rm -rf "$work/src"
    mkdir -p "$work/src"
    python3 - rtl "$mutant_rtl" "$work/src" <<'PY'
import re, sys
design, mutant, out = sys.argv[1:]

def swap(text, old, new):
    assert text.count(old) == 1, old
    return text.replace(old, new)

texts = {name: open(f"{folder}/dnr_carry_store.sv").read() for name, folder in [("design", design), ("mutant", mutant)]}
changed = [number for number, (a, b) in enumerate(zip(texts["design"].splitlines(), texts["mutant"].splitlines()), 1) if a != b]
if len(texts["design"].splitlines()) != len(texts["mutant"].splitlines()) or len(changed) > 2 or any(abs(n - 402) > 4 for n in changed):
    sys.exit("mutant_unit_proof: the mutant changes more than the write select of the store")

for name, text in texts.items():
    text = swap(text, "module dnr_carry_store #(", f"module dnr_carry_store_{name} #(")
    text = swap(text, "  output logic [101:0]                      flush_sums\n);",
                "  output logic [101:0]                      flush_sums,\n"
                "  output logic [7:0]                        macro_enable,\n"
                "  output logic [7:0]                        macro_write,\n"
                "  output logic [7:0][7:0]                   macro_address,\n"
                "  output logic [7:0][101:0]                 macro_write_data,\n"
                "  input  logic [7:0][101:0]                 macro_read_data,\n"
                "  output logic                              probe_flush_busy,\n"
                "  output logic                              probe_writes_idle,\n"
                "  output logic                              probe_words_missing\n);")
    macros = re.search(r"  for \(genvar m = 0; m < MACROS; m\+\+\) begin : g_macro\n.*?\n  end\n", text, re.S)
    text = text[:macros.start()] + """  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    assign macro_enable[m] = do_write[m] | do_read[m];
    assign macro_write[m] = do_write[m];
    assign macro_address[m] = do_write[m] ? write_address[m] : read_address[m];
    assign macro_write_data[m] = write_data[m];
    assign read_data[m] = macro_read_data[m];
  end
""" + text[macros.end():]
    text = text[:text.index("  // rules\n")] + """  assign probe_flush_busy = flush_pending | flush_active;
  assign probe_writes_idle = writes_idle;
  assign probe_words_missing = fill_take && !take_zero && (queue_count[take_macro][0] < 2'((take_needed + 3'(!take_first[0])) >> 1)
    || queue_count[take_macro][1] < 2'((take_needed + 3'(take_first[0])) >> 1));

endmodule
"""
    open(f"{out}/dnr_carry_store_{name}.sv", "w").write(text)
PY
    cp tests/proofs/mutant_4_miter.sv tests/proofs/mutant_4_random_tb.sv "$work/src/"
    cp tests/proofs/mutant_4.sby "$work/"

    # Tasks
    #   random     the miter's assertions in the simulator (poppy verilate), 30 runs of a million cycles in random stripes
    #   cover      the extra write happens, reads of macro 7 wait for it, and the flush reads that macro
    #   example    outputs and macro pins agree over one 16 by 16 stripe issued at the first chance
    #   bounded    the same for 130 cycles from reset, for any stripe up to 32 wide
    #   collision  for every cycle, the mutant writes as the design does, and more only with a zero
    #              word at base + 2 of a drain of one or two words (property directed reachability)
    # Only collision is a proof. The others check a bounded or sampled part of the statement.
    cd "$work"
    for task in ${PROOF_TASKS:-random cover example bounded collision}; do
        if [ "$task" = random ]; then
            rm -rf random
            poppy verilate --binary --timing -Wno-fatal -Wno-lint -Wno-style --assert --top-module mutant_4_random_tb \
                --Mdir random -o run src/dnr_carry_store_design.sv src/dnr_carry_store_mutant.sv src/mutant_4_miter.sv \
                src/mutant_4_random_tb.sv > random.log 2>&1 || { tail -20 random.log; exit 2; }
            result=0
            for seed in $(seq 1 30); do
                random/run +seed=$seed +cycles=1000000 >> random.log 2>&1 || result=$?
            done
            grep -E '^seed|Assertion failed' random.log | tail -3 || true
            echo "mutant $number, random runs: exit $result"
            if [ $result -ne 0 ] || grep -q 'Assertion failed' random.log; then
                exit 1
            fi
            continue
        fi
        rm -rf "mutant_4_$task"
        start=$SECONDS
        result=0
        timeout "${PROOF_WALL_S:-5400}" sby -f mutant_4.sby $task > "$task.log" 2>&1 || result=$?
        grep -E 'Assert failed|Reached cover|Unreached|summary: (engine|failed|counterexample)|DONE' "$task.log" | cut -c 1-200 || true
        echo "mutant $number, task $task: sby exit $result in $((SECONDS - start)) s"
        if [ $result -ne 0 ]; then
            exit 1
        fi
    done
    exit 0
fi

# Mutant 110: the lane with a second inverse transpose
# The design's transpose and the mutant's take the same inputs from the release lane, and each gets
# its state on a probe. The data into both is cut to a free port, since the claim must hold for any
# data and the lane's datapath then drops out of the model. The forward transpose gets probes too,
# for the invariant on its read sequence.
if [ "$number" = 110 ]; then
    rm -rf "$work/src"
    mkdir -p "$work/src"
    python3 - "$release/rtl" "$mutant_rtl" "$work/src" <<'PY'
import re, sys
design, mutant, out = sys.argv[1:]

def swap(text, old, new):
    assert text.count(old) == 1, old
    return text.replace(old, new)

texts = {name: open(f"{folder}/dnr_transpose.sv").read() for name, folder in [("design", design), ("mutant", mutant)]}
lines = {name: text.splitlines() for name, text in texts.items()}
changed = [a for a, b in zip(lines["design"], lines["mutant"]) if a != b]
if len(lines["design"]) != len(lines["mutant"]) or len(changed) != 1 or not changed[0].startswith("  assign last_write = "):
    sys.exit("mutant_unit_proof: the mutant changes more than the last-write term of the transpose")

for name, text in texts.items():
    text = swap(text, "module dnr_transpose #(", f"module dnr_transpose_{name} #(")
    text = swap(text, "  output logic [8*WIDTH-1:0] out_data\n);",
                "  output logic [8*WIDTH-1:0] out_data,\n"
                "  output logic               probe_read_valid,\n"
                "  output logic [2:0]         probe_read_index,\n"
                "  output logic [72*WIDTH+8:0] probe_state\n);")
    text = text[:text.rindex("endmodule")] + """  logic [64*WIDTH-1:0] probe_entries;

  for (genvar i = 0; i < 8; i++) begin : g_probe_row
    for (genvar j = 0; j < 8; j++) begin : g_probe_column
      assign probe_entries[WIDTH*(8*i+j) +: WIDTH] = entry[i][j];
    end
  end

  assign probe_read_valid = read_valid;
  assign probe_read_index = read_index;
  assign probe_state = {shift_left, read_valid, read_index, out_valid_q, out_index_q, probe_entries, out_data};

endmodule
"""
    open(f"{out}/dnr_transpose_{name}.sv", "w").write(text)

lane = open(f"{design}/dnr_lane.sv").read()
head = re.search(r"module dnr_lane \((.*?)\n\);", lane, re.S)
instance = re.compile(r"  dnr_transpose #\(\n    \.WIDTH \(COEF_BITS\)\n  \) (u_\w+) \(\n(.*?)\n  \);\n", re.S)
blocks = {match.group(1): match for match in instance.finditer(lane)}
if sorted(blocks) != ["u_fwd_transpose", "u_inv_transpose"]:
    sys.exit("mutant_unit_proof: the lane's transposes are not as expected")
forward, inverse = blocks["u_fwd_transpose"].group(0), blocks["u_inv_transpose"].group(0)

def transpose(block, module, probes):
    block = swap(block, "  dnr_transpose #(", f"  dnr_transpose_{module} #(")
    return block[:block.rindex("\n  );")] + ",\n" + probes + "\n  );\n"

# dual lane, for the proof
dual_ports = """,
  input  logic [8*dnr_pkg::COEF_BITS-1:0]        inverse_data,
  output logic                                   probe_forward_read_valid,
  output logic [2:0]                             probe_forward_read_index,
  output logic                                   probe_inverse_in_valid,
  output logic [2:0]                             probe_inverse_in_index,
  output logic                                   probe_mutant_out_valid,
  output logic [2:0]                             probe_mutant_out_index,
  output logic [8*dnr_pkg::COEF_BITS-1:0]        probe_mutant_out_data,
  output logic [72*dnr_pkg::COEF_BITS+8:0]       probe_design_state,
  output logic [72*dnr_pkg::COEF_BITS+8:0]       probe_mutant_state"""
text = lane[:head.end(1)] + dual_ports + lane[head.end(1):]
text = swap(text, "module dnr_lane (", "module dnr_lane_dual (")
text = swap(text, forward, transpose(forward, "design",
            "    .probe_read_valid (probe_forward_read_valid),\n"
            "    .probe_read_index (probe_forward_read_index),\n"
            "    .probe_state      ()"))
design_block = transpose(swap(inverse, "(inv_col_data)", "(inverse_data)"), "design",
                         "    .probe_read_valid (),\n    .probe_read_index (),\n    .probe_state      (probe_design_state)")
mutant_block = transpose(swap(inverse, "(inv_col_data)", "(inverse_data)"), "mutant",
                         "    .probe_read_valid (),\n    .probe_read_index (),\n    .probe_state      (probe_mutant_state)")
mutant_block = swap(mutant_block, ") u_inv_transpose (", ") u_inv_transpose_mutant (")
for port in ["valid", "index", "data"]:
    mutant_block = swap(mutant_block, f"(inv_turn_{port})", f"(probe_mutant_out_{port})")
text = swap(text, inverse, design_block + "\n" + mutant_block + "\n"
            "  assign probe_inverse_in_valid = inv_col_valid;\n"
            "  assign probe_inverse_in_index = inv_col_index;\n")
open(f"{out}/dnr_lane_dual.sv", "w").write(text)

# lane with the mutant's inverse transpose, for the random runs
text = swap(lane, "module dnr_lane (", "module dnr_lane_mutant (")
text = swap(text, inverse, transpose(inverse, "mutant",
            "    .probe_read_valid (),\n    .probe_read_index (),\n    .probe_state      ()"))
open(f"{out}/dnr_lane_mutant.sv", "w").write(text)
PY
    for name in dnr_pkg dnr_carry_save dnr_product_sum dnr_fwd_engine dnr_inv_engine dnr_transpose \
        dnr_threshold_count dnr_weight_mul dnr_lane; do
        cp "$release/rtl/$name.sv" "$work/src/"
    done
    cp tests/proofs/mutant_110_miter.sv tests/proofs/mutant_110_random_tb.sv "$work/src/"
    cp tests/proofs/mutant_110.sby "$work/"

    # Tasks
    #   random   the release lane against the lane with the mutant's inverse transpose in the
    #            simulator (poppy verilate), every output compared in every cycle
    #   cover    windows pass both inverse transposes, back to back and after a reset
    #   bounded  outputs and state agree for 40 cycles from reset (bit-level model checking)
    #   proof    k-induction from a reset, for any lane inputs and later resets
    cd "$work"
    for task in ${PROOF_TASKS:-random cover bounded proof}; do
        start=$SECONDS
        if [ "$task" = random ]; then
            rm -rf random
            poppy verilate --binary --timing -Wno-fatal -Wno-lint -Wno-style --assert --top-module mutant_110_random_tb \
                --Mdir random -o run src/dnr_pkg.sv src/dnr_carry_save.sv src/dnr_product_sum.sv src/dnr_fwd_engine.sv \
                src/dnr_inv_engine.sv src/dnr_transpose.sv src/dnr_transpose_mutant.sv src/dnr_threshold_count.sv \
                src/dnr_weight_mul.sv src/dnr_lane.sv src/dnr_lane_mutant.sv src/mutant_110_random_tb.sv \
                > random.log 2>&1 || { tail -20 random.log; exit 2; }
            result=0
            for seed in $(seq 1 ${RANDOM_SEEDS:-20}); do
                random/run +seed=$seed +cycles=${RANDOM_CYCLES:-200000} >> random.log 2>&1 || result=$?
            done
            grep -E '^seed|Assertion failed|differ' random.log | tail -3 || true
            echo "mutant $number, random runs: exit $result in $((SECONDS - start)) s"
            if [ $result -ne 0 ] || grep -qE 'Assertion failed|differ' random.log; then
                exit 1
            fi
            continue
        fi
        rm -rf "mutant_110_$task"
        result=0
        timeout "${PROOF_WALL_S:-5400}" sby -f mutant_110.sby $task > "$task.log" 2>&1 || result=$?
        grep -E 'Assert failed|Reached cover|Unreached|summary: (engine|failed|counterexample)|DONE' "$task.log" | cut -c 1-200 || true
        echo "mutant $number, task $task: sby exit $result in $((SECONDS - start)) s"
        if [ $result -ne 0 ]; then
            exit 1
        fi
    done
    exit 0
fi

# Proof copies
# One lane combine gives the design's first flags and the mutant's, computed from the mutated
# head_room line, to two tiles. The tile's row gates become enables and its state goes to ports,
# and the environment of the unit statement 'tile' gets its counters on ports. Assertions of the
# RTL are dropped, since the environment covers more than the design does.
rm -rf "$work/src"
mkdir -p "$work/src"
python3 - rtl "$mutant_rtl" "$work/src" tests/proofs/mutant_unit_tile.sv <<'PY'
import re, sys
design, mutant, out, tile = sys.argv[1:]

def swap(text, old, new):
    assert text.count(old) == 1, old
    return text.replace(old, new)

def drop_rules(text):
    return text[:text.index("  // rules\n")] + "endmodule\n"

# lane combine with both first-flag vectors
text = open(f"{design}/dnr_lane_combine.sv").read()
mutated = open(f"{mutant}/dnr_lane_combine.sv").read()
line = re.compile(r"^  assign head_room = (.*);$", re.M)
room = line.search(mutated).group(1)
if line.sub("", text) != line.sub("", mutated):
    sys.exit("mutant_unit_proof: the mutant changes more than the head_room line")
for path in ["dnr_pkg.sv", "dnr_acc_tile.sv"]:
    if open(f"{design}/{path}").read() != open(f"{mutant}/{path}").read():
        sys.exit(f"mutant_unit_proof: the mutant changes {path}")

text = swap(text, "module dnr_lane_combine #(", "module dnr_lane_combine_dual #(")
text = swap(text, "  output logic [15:0]                       upd_first,\n",
            "  output logic [15:0]                       upd_first,\n"
            "  output logic [15:0]                       upd_first_mutant,\n")
text = swap(text, "  output logic [7:0]                        core_max_latency\n);",
            "  output logic [7:0]                        core_max_latency,\n"
            "  output logic [9:0]                        probe_width,\n"
            "  output logic [9:0]                        probe_head_col,\n"
            "  output logic [3:0]                        probe_queue_count,\n"
            "  output logic [2:0]                        probe_queue_read,\n"
            "  output logic [2:0]                        probe_queue_write,\n"
            "  output logic [7:0]                        probe_queue_last,\n"
            "  output logic                              probe_current_valid,\n"
            "  output logic [9:0]                        probe_current_col,\n"
            "  output logic [3:0]                        probe_current_count,\n"
            "  output logic [2:0]                        probe_row_count,\n"
            "  output logic [15:0]                       probe_current_first,\n"
            "  output logic [15:0]                       probe_current_first_mutant\n);")
text = swap(text, "  assign head_room = {1'b0, width} - {1'b0, head_col};\n",
            "  assign head_room = {1'b0, width} - {1'b0, head_col};\n"
            "  logic [10:0] head_room_mutant;\n"
            "  logic [SLOTS-1:0] head_first_columns_mutant;\n"
            "  logic [SLOTS-1:0] current_first_mutant;\n"
            f"  assign head_room_mutant = {room.replace('head_room', 'head_room_mutant')};\n")
text = swap(text, "      head_first_columns[j] = (j < SPAN) && (11'(j) < head_room) && (head_col == '0 || j >= SPAN - STEP);\n",
            "      head_first_columns[j] = (j < SPAN) && (11'(j) < head_room) && (head_col == '0 || j >= SPAN - STEP);\n"
            "      head_first_columns_mutant[j] = (j < SPAN) && (11'(j) < head_room_mutant) && (head_col == '0 || j >= SPAN - STEP);\n")
text = swap(text, "        current_first[s] <= head_first_columns[4'(s) - head_col[3:0]];\n",
            "        current_first[s] <= head_first_columns[4'(s) - head_col[3:0]];\n"
            "        current_first_mutant[s] <= head_first_columns_mutant[4'(s) - head_col[3:0]];\n")
text = swap(text, "  assign upd_first = current_first;\n",
            "  assign upd_first = current_first;\n  assign upd_first_mutant = current_first_mutant;\n")
text = drop_rules(text)
text = text[:-len("endmodule\n")] + """  assign probe_width = width;
  assign probe_head_col = head_col;
  assign probe_queue_count = queue_count;
  assign probe_queue_read = queue_read;
  assign probe_queue_write = queue_write;
  for (genvar k = 0; k < DEPTH; k++) begin : g_probe
    assign probe_queue_last[k] = queue_last[k];
  end
  assign probe_current_valid = current_valid;
  assign probe_current_col = current_col;
  assign probe_current_count = current_count;
  assign probe_row_count = row_count;
  assign probe_current_first = current_first;
  assign probe_current_first_mutant = current_first_mutant;

endmodule
"""
open(f"{out}/dnr_lane_combine_dual.sv", "w").write(text)

# tile with the row gates as enables
text = open(f"{design}/dnr_acc_tile.sv").read()
text = swap(text, "module dnr_acc_tile #(", "module dnr_acc_tile_probe #(")
text = swap(text, "  output logic [(2*LANES+6)*34-1:0]         carry_drain_sums\n);",
            "  output logic [(2*LANES+6)*34-1:0]         carry_drain_sums,\n"
            "  output logic [7:0][15:0][33:0]            probe_rows,\n"
            "  output logic [7:0]                        probe_row_select,\n"
            "  output logic [15:0]                       probe_fill_select,\n"
            "  output logic [2:0]                        probe_base,\n"
            "  output logic [3:0]                        probe_count,\n"
            "  output logic [9:0]                        probe_col\n);")
gate = re.search(r"  for \(genvar r = 0; r < ROWS; r\+\+\) begin : g_gate.*?\n  end\n", text, re.S)
text = text[:gate.start()] + text[gate.end():]
text = swap(text, "    always_ff @(posedge row_clk[r]) begin\n      sums <= sum_next;\n    end\n",
            "    always_ff @(posedge clk) begin\n      if (row_select[r]) begin\n        sums <= sum_next;\n      end\n    end\n\n"
            "    assign probe_rows[r] = sums;\n")
text = swap(text, "  assign carry_drain_sums = drain_sums;\n",
            "  assign carry_drain_sums = drain_sums;\n"
            "  assign probe_row_select = row_select;\n"
            "  assign probe_fill_select = fill_select;\n"
            "  assign probe_base = update_base;\n"
            "  assign probe_count = update_count;\n"
            "  assign probe_col = update_col;\n")
open(f"{out}/dnr_acc_tile_probe.sv", "w").write(drop_rules(text))

# environment with its counters on ports
text = open(tile).read()
text = text[text.index("module unit_environment"):text.index("module unit #(")]
text = text[:text.rindex("endmodule")] + "endmodule\n"
text = swap(text, "module unit_environment #(", "module unit_environment_probe #(")
text = swap(text, "  output logic [LANES-1:0]                  lane_out_first\n);",
            "  output logic [LANES-1:0]                  lane_out_first,\n"
            "  output logic [3:0]                        probe_outstanding,\n"
            "  output logic                              probe_started,\n"
            "  output logic [9:0]                        probe_width,\n"
            "  output logic [7:0]                        probe_issue_index,\n"
            "  output logic [2:0]                        probe_lane_row\n);")
text = text[:-len("endmodule\n")] + """  assign probe_outstanding = outstanding;
  assign probe_started = started;
  assign probe_width = width;
  assign probe_issue_index = issue_index;
  assign probe_lane_row = lane_row;

endmodule
"""
open(f"{out}/unit_environment_probe.sv", "w").write(text)

# views of the dual lane combine as each lane combine, for the equivalence check
head = re.search(r"module\s+dnr_lane_combine\s*#\s*\(.*?\)\s*\((.*?)\);", open(f"{design}/dnr_lane_combine.sv").read(), re.S)
ports = re.sub(r"//[^\n]*", "", head.group(1))
probes = re.findall(r"output logic \[?[^\n]*?(probe_\w+)", open(f"{out}/dnr_lane_combine_dual.sv").read())
for view, first in [("design", "upd_first"), ("mutant", "upd_first_mutant")]:
    spare = "upd_first_mutant" if first == "upd_first" else "upd_first"
    unused = ", ".join(f".{name}()" for name in [spare] + probes)
    with open(f"{out}/view_{view}.sv", "w") as file:
        file.write(f"module unit #(\n  parameter int LANES = dnr_pkg::LANES\n) ({ports});\n\n")
        file.write(f"  dnr_lane_combine_dual #(.LANES(LANES)) u_unit (.{first}(upd_first), {unused}, .*);\n\nendmodule\n")
with open(f"{out}/lane_combine.sv", "w") as file:
    file.write(f"module unit #(\n  parameter int LANES = dnr_pkg::LANES\n) ({ports});\n\n")
    file.write("  dnr_lane_combine #(.LANES(LANES)) u_unit (.*);\n\nendmodule\n")
PY
cp rtl/dnr_pkg.sv tests/proofs/mutant_9_miter.sv "$work/src/"
cp tests/proofs/mutant_9.sby "$work/"

# The dual lane combine must equal the design's lane combine as one view and the mutant's as the other
libs=()
for group in SEQ INVBUF SIMPLE AO OA; do
    libs+=("$(ls $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_*)")
done
status=0
for view in design mutant; do
    job=$work/view-$view
    rm -rf "$job"
    mkdir -p "$job/in"
    source_dir=rtl
    [ $view = mutant ] && source_dir=$mutant_rtl
    echo 'create_clock -name core_clk -period 709.2 [get_ports clk]' > "$job/unit.sdc"
    gatesyn tools/synth.tcl -out "$job/synth" -threads "$threads" -top unit -sdc "$job/unit.sdc" -resets rst_n \
        "$source_dir/dnr_pkg.sv" "$source_dir/dnr_lane_combine.sv" "$work/src/lane_combine.sv" \
        > "$job/synth.log" 2>&1 || { tail -20 "$job/synth.log"; exit 2; }
    cp "$job/synth/dnr.v" "$job/in/net.v"
    cp -r "$job/synth/stages" "$job/in/stages"
    gatesyn ref --top unit $(printf -- '--lib %s ' "${libs[@]}") \
        -o "$job/in/view.v" --findings "$job/in/view.found" \
        rtl/dnr_pkg.sv "$work/src/dnr_lane_combine_dual.sv" "$work/src/view_$view.sv" > "$job/ref.log" 2>&1 \
        || { tail -20 "$job/ref.log"; exit 2; }
    {
        echo "input_paths:"
        echo "  - ['in/view.v', 'in/view.v.boxes']"
        echo "  - ['in/net.v', 'in/view.v.boxes']"
        echo "verilog_design1_top: 'unit'"
        echo "verilog_design2_top: 'unit'"
        echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
        echo "mode: replace"
        echo "reset: {rst_n: 0}"
        echo "reset_cycles: 4"
        if grep -qE '^(x|undriven|full_case|parallel_case) ' "$job/in/view.found"; then
            echo "golden_x: dont_care"
        else
            echo "golden_x: free"
        fi
        echo "coarse_cells: true"
        echo "clock: ['clk']"
        echo "hints: ['in/stages']"
        echo "threads: $threads"
        echo "budget_wall_s: 1800"
        echo "report_json: 'view.json'"
        echo "log_file: 'view.log'"
    } > "$job/view.yaml"
    result=0
    (cd "$job" && eqcheck --config view.yaml > view.out 2>&1) || result=$?
    grep -E 'Verdict' "$job/view.out" | cut -c 1-200 || true
    echo "dual lane combine against the $view lane combine: eqcheck exit $result"
    if [ $result -ne 0 ]; then
        exit $result
    fi
done

# Induction
#   cover    the mutant does differ, and a differing row is cleared again (50 cycles)
#   bounded  no differing slot reaches a drained column in 30 cycles from reset
#   control  the same for every cycle, by induction with the batch order as invariants
#   data     with that, the rows agree outside the marked slots and the drains agree where they are read
cd "$work"
for task in cover bounded control data; do
    rm -rf "mutant_9_$task"
    start=$SECONDS
    result=0
    sby -f mutant_9.sby $task > "$task.log" 2>&1 || result=$?
    grep -E 'Assert failed|summary: (engine|failed|counterexample)|DONE' "$task.log" | cut -c 1-200 || true
    echo "mutant $number, induction task $task: sby exit $result in $((SECONDS - start)) s"
    if [ $result -ne 0 ]; then
        exit 1
    fi
done
