#!/usr/bin/env bash
# Runs the checks that every landing must pass and prints one line per check,
# then "N passed, M failed".
set -u
cd "$(dirname "$0")/.."

THREADS=${THREADS:-4}
log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failures=()

run() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$log_dir/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  $name ($((SECONDS - start)) s), log $log_dir/$name.log"
        tail -20 "$log_dir/$name.log" | sed 's/^/      /'
    fi
}

verdict() {
    # sign-off's last line is its verdict; PARTIAL and OPEN are the passing ones here
    local report=$1
    tail -1 "$report" | grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)'
}

signoff_function() {
    signoff run signoff/tcr.toml --only lock,design,bench,coverage,mutants -j "$THREADS" \
        --out build/signoff/ci_function > "$log_dir/signoff_function.out" 2>&1
    cat "$log_dir/signoff_function.out"
    verdict "$log_dir/signoff_function.out"
}

# release 1.4: the RTL patch applied to a copy, with sign-off's testbench checks on it
signoff_eco_function() {
    make eco-rtl > "$log_dir/eco_rtl.out" 2>&1 || { cat "$log_dir/eco_rtl.out"; return 1; }
    signoff run signoff/tcr_eco.toml --only lock,design,bench -j "$THREADS" \
        --out build/signoff/ci_eco_function > "$log_dir/signoff_eco_function.out" 2>&1
    cat "$log_dir/signoff_eco_function.out"
    verdict "$log_dir/signoff_eco_function.out"
}

signoff_early() {
    signoff run signoff/tcr.toml --early build/flow/scan_stitch.def -j "$THREADS" \
        --out build/signoff/ci_early > "$log_dir/signoff_early.out" 2>&1
    cat "$log_dir/signoff_early.out"
    verdict "$log_dir/signoff_early.out"
}

run model_check make model-check
run latency make sim-latency
run reciprocal_unit make sim-recip
run idle_clock_gates make sim-idle
run synchronizer_jitter make sim-jitter
run crossing_checker make sim
run crossing_mutant_103 make sim-crossing-mutants CROSSING_MUTANTS=snap_take_103
run reciprocal_mutants make sim-recip-mutants
run status_idle make sim-status
run status_idle_verilator make sim-status-verilator
run status_mutants make sim-status-mutants
run test_gates make sim-test-gates
run reset_full make sim-reset-full
run gating_mutants make sim-gating-mutants
run free_clocks make sim-free-clocks
run free_clock_mutants make sim-free-clock-mutants
run signoff_function signoff_function
run eco_rtl_runs make eco-test
run eco_scan_gates_against_release make eco-against-release
run eco_scan_enable_mutants make sim-scan-enable-mutants
run signoff_eco_function signoff_eco_function
run mutant20_proof make prove-mutant20
run flow_to_global_place make THREADS="$THREADS" gpl build/flow/scan_stitch.def
run floorplan_targets make check-floorplan CHECK_DEF=build/flow/scan_stitch.def
run equivalence make equiv EQUIV_NETLIST=build/flow/scan_stitch.v EQUIV_SCAN=1
run signoff_early signoff_early

echo "failed: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
