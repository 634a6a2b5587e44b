#!/usr/bin/env bash
# usage: tools/equiv_mutant.sh 20|27 [top]
set -euo pipefail
cd "$(dirname "$0")/.."

mutant=$1
scope=${2:-units}
work=$(realpath -m "${EQUIV_MUTANT_DIR:-build/equiv_mutant}/$mutant")
rm -rf "$work"
mkdir -p "$work/rtl"

# the mutated copy
case $mutant in
    20) file=tcr_cube_front.sv line=38 from='valid && cube' to="1'b1 \&\& cube" ;;
    27) file=tcr_datapath.sv line=111 from='!rst && op_valid' to="1'b1 \&\& op_valid" ;;
    *) echo "equiv-mutant: FAIL, no mutant $mutant"; exit 1 ;;
esac
cp $RTL_FILES "$work/rtl/"
sed -i "${line}s/$from/$to/" "$work/rtl/$file"
if cmp -s "rtl/$file" "$work/rtl/$file"; then
    echo "equiv-mutant: FAIL, line $line of rtl/$file no longer holds '$from'"
    exit 1
fi
diff "rtl/$file" "$work/rtl/$file" || true
mutated=$(for name in $RTL_FILES; do printf '%s ' "$work/rtl/$(basename "$name")"; done)

# op_take is read by the operand buffer, by the sequencer's credits and by the enable
# of the operand clock gate. Each unit below holds one reader and the changed line,
# which reads the free input offered in place of op_valid, so the claim covers every
# op_valid and the search meets no loop through the buffer.
readers=$(grep -n '\bop_take\b' rtl/*.sv | grep -v -e 'logic.*op_take[,;]' -e '\.op_take(op_take)' | wc -l)
if [ "$mutant" = 27 ] && [ "$readers" -ne 5 ]; then
    echo "equiv-mutant: FAIL, op_take has readers that the units below leave out"
    exit 1
fi

take_unit() {
    local name=$1 side=$2 reader=$3
    local source_dir=rtl
    [ "$side" = golden ] && source_dir=$work/rtl
    {
        if [ "$reader" = tcr_sequencer ]; then
            sed -n '/^module tcr_sequencer/,/^);/p' rtl/tcr_sequencer.sv \
                | sed "s/^module tcr_sequencer/module $name/; /^  input  logic op_take,$/d; /^);/d"
            echo "  ,"
        else
            echo "module $name"
            echo "  import tcr_pkg::*;"
            echo "("
            echo "  input  logic clk,"
            echo "  input  logic rst,"
            echo "  input  logic in_valid,"
            echo "  input  logic [OPERAND_W-1:0] in_data,"
            echo "  output logic op_valid,"
            echo "  output logic [OPERAND_W-1:0] op_data,"
            echo "  output logic gate_enable,"
        fi
        echo "  input  logic offered,"
        echo "  input  logic advance_ahead,"
        echo "  input  logic operand_valid,"
        echo "  input  logic operand_last"
        echo ");"
        echo "  logic op_take;"
        sed -n "${line}p" "$source_dir/$file" | sed 's/\bop_valid\b/offered/'
        if [ "$reader" = tcr_sequencer ]; then
            echo "  tcr_sequencer u_sequencer (.*);"
        else
            echo "  assign gate_enable = op_take || rst;"
            echo "  tcr_operand_buffer u_operand_buffer (.*);"
        fi
        echo "endmodule"
    } > "$work/${name}_$side.sv"
}

case $scope-$mutant in
    top-*) units=$TOP ;;
    units-20) units=tcr_datapath ;;
    units-27) units="take_buffer take_credits" ;;
    *) echo "equiv-mutant: FAIL, no scope $scope"; exit 1 ;;
esac

status=0
for unit in $units; do
    dir=$work/$unit
    mkdir -p "$dir/in"
    reset="rst: 1"
    clocks="'clk'"
    constants="test_mode: 0"
    golden_files=$mutated
    candidate_files=$RTL_FILES
    case $unit in
        "$TOP")
            reset="rst_n: 0, presetn: 0"
            clocks="'clk', 'pclk'"
            ;;
        take_buffer | take_credits)
            constants=""
            reader=tcr_operand_buffer
            [ "$unit" = take_credits ] && reader=tcr_sequencer
            take_unit "$unit" golden "$reader"
            take_unit "$unit" candidate "$reader"
            golden_files="rtl/tcr_pkg.sv rtl/$reader.sv $work/${unit}_golden.sv"
            candidate_files="rtl/tcr_pkg.sv rtl/$reader.sv $work/${unit}_candidate.sv"
            ;;
    esac

    # the mutated RTL is the golden, the RTL synthesized the candidate
    gatesyn ref --top "$unit" $(printf -- '--lib %s ' $SYNTH_LIBS) --findings "$dir/in/reference.findings" \
        -o "$dir/in/reference.v" $golden_files > "$dir/reference.log" 2>&1 \
        || { tail -20 "$dir/reference.log"; exit 1; }
    gatesyn --top "$unit" $(printf -- '--lib %s ' $SYNTH_LIBS) --threads "$EQUIV_THREADS" --same-polarity \
        --stages "$dir/in/stages" -o "$dir/in/netlist.v" $candidate_files > "$dir/synth.log" 2>&1 \
        || { tail -20 "$dir/synth.log"; exit 1; }

    golden_x=free
    if grep -qE '^(x|undriven|full_case|parallel_case)[[:space:]]' "$dir/in/reference.findings"; then
        golden_x=dont_care
    fi
    cat > "$dir/job.yaml" <<EOF
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$unit'
verilog_design2_top: '$unit'
liberty_files: [$EQUIV_LIBS]
mode: reset
golden_x: $golden_x
coarse_cells: true
clock: [$clocks]
control_rule: off
constants: {$constants}
hints: ['in/stages']
budget_wall_s: $EQUIV_WALL
threads: $EQUIV_THREADS
report_json: 'report.json'
log_file: 'eqcheck.log'
trace_vcd: 'difference.vcd'
reset: {$reset}
reset_cycles: 8
EOF

    unit_status=0
    (cd "$dir" && eqcheck --config job.yaml > eqcheck.out 2>&1) || unit_status=$?
    echo "$unit: $(grep -h Verdict "$dir/eqcheck.out" | sed 's/.*Verdict: //')"
    [ $unit_status -eq 0 ] || { status=1; grep -h diagnosis "$dir/eqcheck.out" | sed 's/.*diagnosis: /  /'; }
done
exit $status
