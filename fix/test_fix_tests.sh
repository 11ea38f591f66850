#!/usr/bin/env bash
# ============================================================================
# test_fix_tests.sh    New directed runs on unmended and mended copies
# ============================================================================
set -uo pipefail

if [ $# -ne 2 ]; then
    echo "usage: $0 UNMENDED_COPY MENDED_COPY" >&2
    exit 2
fi
unmended=$1
mended=$2
jobs=${JOBS:-4}
out=build/bench/fix_tests
pairs="12.121/15.151 10.0/15.151"
runs="+verilator+error+limit+1000"
passed=0
failed=0

# Each run and the message its failure on the unmended copy must carry
tests="ring_first stop_tail idle_stop"
declare -A message=(
    [ring_first]="no 32-bit packet left eight cycles after the input"
    [stop_tail]="fill line of 57 words matches no line sent"
    [idle_stop]="did not both leave"
)

# A copy must hold the patched bench
check_copy() {
    local copy=$1
    if [ ! -f "$copy/tb/bench_sim.py" ] || [ ! -f "$copy/tb/iprx_tb.sv" ]; then
        echo "test_fix_tests: $copy is not a source copy"
        return 1
    fi
    for test in $tests; do
        if ! grep -q -F "\"$test\":" "$copy/tb/iprx_tb.sv"; then
            echo "test_fix_tests: $copy/tb/iprx_tb.sv has no run $test"
            return 1
        fi
    done
}

# One build per copy, every run at both period pairs
simulate() {
    local copy=$1
    local args=()
    for pair in $pairs; do
        args+=(--periods "$pair")
    done
    for test in $tests; do
        args+=(--run "+test=$test $runs")
    done
    mkdir -p "$copy/build/bench"
    (cd "$copy" && python3 tb/bench_sim.py --out "$out" -j "$jobs" "${args[@]}") > "$copy/build/bench/fix_tests.log" 2>&1
    grep -h -e "^built" -e "^run time" -e "^bench_sim:" "$copy/build/bench/fix_tests.log" | sed "s|^|    $copy: |"
}

# Verdict and seconds of one run, from the results of bench_sim.py
result() {
    python3 - "$1/$out/results.csv" "$2" <<'EOF'
import csv, sys
path, name = sys.argv[1:]
try:
    rows = [row for row in csv.DictReader(open(path)) if row["run"] == name]
except (OSError, KeyError):
    sys.exit(0)
if len(rows) == 1:
    print(rows[0]["verdict"], rows[0]["seconds"])
EOF
}

run_name() {
    echo "+test=$1 $runs +period_ns=${2%/*} +lclk_period_ns=${2#*/}" | tr -s ' ' '\n' | sed 's/^+//' | paste -sd,
}

# The unmended copy must fail through the bench's own checks, with the
# expected message and no bench timing, watchdog or simulator error; the
# mended copy must pass.
judge() {
    local test=$1 pair=$2
    local name log got_unmended got_mended seconds_unmended seconds_mended
    name=$(run_name "$test" "$pair")
    read -r got_unmended seconds_unmended <<< "$(result "$unmended" "$name")"
    read -r got_mended seconds_mended <<< "$(result "$mended" "$name")"
    log="$unmended/$out/run.$name.log"
    if [ "${got_unmended:-}" = fail ] && grep -q "BENCH FAIL" "$log" \
        && grep -q -F -- "${message[$test]}" "$log" && ! grep -q -e "bench timing" -e "watchdog" "$log" \
        && ! grep -e "%Error" -e "%Fatal" "$log" | grep -q -v "iprx_tb.fail" \
        && [ "${got_mended:-}" = pass ]; then
        echo "test_fix_tests: $test at $pair: fails unmended (${seconds_unmended} s), passes mended (${seconds_mended} s)"
        passed=$((passed + 1))
        return
    fi
    echo "test_fix_tests: $test at $pair: expected fail unmended with '${message[$test]}' and pass mended," \
         "got '${got_unmended:-no result}' and '${got_mended:-no result}'"
    for copy in "$unmended" "$mended"; do
        grep -h -e "%Error" -e "BENCH" "$copy/$out/run.$name.log" 2>/dev/null | head -n 3 | sed 's/^/    /'
    done
    failed=$((failed + 1))
}

check_copy "$unmended" || exit 1
check_copy "$mended" || exit 1
simulate "$unmended"
simulate "$mended"
for test in $tests; do
    for pair in $pairs; do
        judge "$test" "$pair"
    done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
