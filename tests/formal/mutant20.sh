#!/usr/bin/env bash
# usage: tests/formal/mutant20.sh [EXPRESSION]
# Proves that the datapath with 'valid && cube' of the cube front's flag replaced by
# EXPRESSION (by default the mutant, valid stuck at 1) gives the ports of the RTL.
set -euo pipefail
cd "$(dirname "$0")/../.."

expression=${1:-"1'b1 && cube"}
work=$(realpath -m "${MUTANT20_DIR:-build/formal/mutant20}")
rm -rf "$work"
mkdir -p "$work/mutant"

units="tcr_pkg tcr_clock_gate tcr_plane_iter tcr_cube_front tcr_replay tcr_recip tcr_fp_mul
       tcr_cube_back tcr_quad_collect tcr_lod tcr_datapath"
original=$(for unit in $units; do printf 'rtl/%s.sv ' "$unit"; done)
original="$original tb/models/ICGx1_ASAP7_75t_R.sv"

# the mutant copy
line=38
if [ "$(sed -n "${line}p" rtl/tcr_cube_front.sv)" != "    assign flag[lane] = valid && cube && seamless && own_face[lane] != reference;" ]; then
    echo "mutant20: FAIL, line $line of rtl/tcr_cube_front.sv is not the flag's assignment"
    exit 1
fi
replacement=$(printf '%s' "$expression" | sed 's/[&/\]/\\&/g')
sed -e "${line}s/valid && cube/$replacement/" -e 's/^module tcr_cube_front\b/module tcr_cube_front_mutant/' \
    rtl/tcr_cube_front.sv > "$work/mutant/tcr_cube_front_mutant.sv"
diff rtl/tcr_cube_front.sv "$work/mutant/tcr_cube_front_mutant.sv" || true

sed -e 's/^module tcr_datapath\b/module tcr_datapath_mutant/' \
    -e 's/^  tcr_cube_front #(/  tcr_cube_front_mutant #(/' \
    -e 's/^      tcr_plane_iter u_iter (/      tcr_plane_iter_shared #(.LANE(lane), .COMPONENT(component)) u_iter (/' \
    -e 's/^    tcr_recip u_recip (/    tcr_recip_shared #(.LANE(lane)) u_recip (/' \
    -e 's/^    tcr_fp_mul u_multiply_first (/    tcr_fp_mul_shared #(.LANE(lane), .SECOND(0)) u_multiply_first (/' \
    -e 's/^    tcr_fp_mul u_multiply_second (/    tcr_fp_mul_shared #(.LANE(lane), .SECOND(1)) u_multiply_second (/' \
    -e 's/^    tcr_cube_back u_back_s (/    tcr_cube_back_shared #(.LANE(lane), .SECOND(0)) u_back_s (/' \
    -e 's/^    tcr_cube_back u_back_t (/    tcr_cube_back_shared #(.LANE(lane), .SECOND(1)) u_back_t (/' \
    -e 's/^  tcr_lod u_lod (/  tcr_lod_shared u_lod (/' \
    rtl/tcr_datapath.sv > "$work/mutant/tcr_datapath_mutant.sv"
changed=$(diff rtl/tcr_datapath.sv "$work/mutant/tcr_datapath_mutant.sv" | grep -c '^>' || true)
instances=$(grep -cE '^ +tcr_(plane_iter|recip|fp_mul|cube_back|lod|cube_front) ' rtl/tcr_datapath.sv || true)
if [ "$changed" -ne 9 ] || [ "$instances" -ne 8 ]; then
    echo "mutant20: FAIL, the datapath's units are not the ones that the mutant copy replaces"
    exit 1
fi

# register equalities from the original's netlist
yosys -q -l "$work/netlist.log" -p "read_slang $original --top tcr_datapath; hierarchy -top tcr_datapath;
    proc; flatten; opt_clean; write_json $work/datapath.json" > /dev/null
python3 tests/formal/mutant20_registers.py "$work/datapath.json" "$work/mutant20_registers.svh"

# proof
{
    echo "[options]"
    echo "mode prove"
    echo "depth 4"
    echo "multiclock on"
    echo
    echo "[engines]"
    echo "smtbmc yices"
    echo
    echo "[script]"
    echo "read_slang -I . $(for name in $original; do printf '%s ' "$(basename "$name")"; done) \\"
    echo "    tcr_cube_front_mutant.sv tcr_datapath_mutant.sv mutant20_shared.sv mutant20_miter.sv --top mutant20_miter"
    echo "prep -top mutant20_miter"
    echo
    echo "[files]"
    for name in $original tests/formal/mutant20_shared.sv tests/formal/mutant20_miter.sv; do
        realpath "$name"
    done
    echo "$work/mutant/tcr_cube_front_mutant.sv"
    echo "$work/mutant/tcr_datapath_mutant.sv"
    echo "$work/mutant20_registers.svh"
} > "$work/mutant20.sby"

status=0
(cd "$work" && timeout 3600 sby -f mutant20.sby > sby.log 2>&1) || status=$?
grep -E 'summary|DONE' "$work/sby.log" | sed 's/^SBY [0-9:]* //'
if [ "$status" -ne 0 ] || ! grep -q 'DONE (PASS' "$work/sby.log"; then
    echo "mutant20: FAIL, no proof (exit $status), see $work/sby.log"
    exit 1
fi
echo "mutant20: PASS, the ports agree with the RTL in every cycle after reset"
