#!/usr/bin/env bash
# ============================================================================
# test_eco2_scripts.sh    The ECO 2 report scripts on small inputs
# ============================================================================
set -uo pipefail

work=${1:-build/eco2_script_tests}
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

expect() {
    local want=$1 label=$2
    shift 2
    "$@" > "$work/$label.log" 2>&1
    local status=$?
    if { [ "$want" = pass ] && [ $status -eq 0 ]; } || { [ "$want" = fail ] && [ $status -ne 0 ]; }; then
        echo "test_eco2_scripts: $label: $want as expected"
        passed=$((passed + 1))
    else
        echo "test_eco2_scripts: $label: expected $want, exit status $status"
        sed 's/^/    /' "$work/$label.log"
        failed=$((failed + 1))
    fi
}

# Drift table
printf 'endpoint clock estimate_ns extracted_ns\na/D rxclk 1.20 1.05\nb/D lclk 2.00 2.10\n' > "$work/drift.txt"
printf 'endpoint clock estimate extracted\na/D rxclk 1.20 1.05\n' > "$work/drift_header.txt"
printf 'endpoint clock estimate_ns extracted_ns\na/D rxclk 1.20\n' > "$work/drift_short.txt"
expect pass drift_good python3 eco/eco2_drift.py "$work/drift.txt"
expect fail drift_header python3 eco/eco2_drift.py "$work/drift_header.txt"
expect fail drift_short python3 eco/eco2_drift.py "$work/drift_short.txt"

# Plan table
printf 'instance\tcell\ttype\tarea_um2\tclass\tdetail\nu1\tsky130_fd_sc_hd__buf_4\tCORE\t7.5\trepeaters\twire\n' > "$work/classes.tsv"
printf 'instance\tbefore_mw\tafter_mw\nu1\t0.010\t0.006\n' > "$work/instances.tsv"
printf 'MACRO sky130_fd_sc_hd__buf_4\n  SIZE 2.76 BY 2.72 ;\nEND\nMACRO sky130_fd_sc_hd__buf_1\n  SIZE 1.38 BY 2.72 ;\nEND\n' > "$work/cells.lef"
printf 'u1 sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_1\n' > "$work/swaps.txt"
printf 'u1 sky130_fd_sc_hd__buf_4\n' > "$work/swaps_bad.txt"
expect pass plan_good python3 eco/eco2_plan_table.py --lef "$work/cells.lef" --classes "$work/classes.tsv" \
    --instances "$work/instances.tsv" --swaps "$work/swaps.txt"
expect fail plan_bad_swap python3 eco/eco2_plan_table.py --lef "$work/cells.lef" --classes "$work/classes.tsv" \
    --instances "$work/instances.tsv" --swaps "$work/swaps_bad.txt"

# Power table cut in mid-line
printf 'instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\nu1\tsky130_fd_sc_hd__buf_4\t1e-6\t1e-6\t1e-9\t2.001e-6\nu2\tsky130' > "$work/power_cut.tsv"
printf '{"figures": {"power_mw": 0.002}}\n' > "$work/report.json"
expect fail power_cut python3 eco/eco2_power.py --instances "$work/power_cut.tsv" --report "$work/report.json" \
    --classes "$work/classes.tsv" --table "$work/power.txt"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
