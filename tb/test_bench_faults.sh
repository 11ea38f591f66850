#!/usr/bin/env bash
# ============================================================================
# test_bench_faults.sh    Period and stall checks on faulty copies
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

work=${1:-build/bench_periods/faults}
jobs=${JOBS:-4}
runs="+verilator+error+limit+1000"
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

# A copy of FILE at OUT with one text replaced, which must occur exactly once
replaced() {
    python3 - "$1" "$2" "$3" "$4" <<'EOF'
import sys
source, out, old, new = sys.argv[1:]
text = open(source).read()
if text.count(old) != 1:
    sys.exit(f"test_bench_faults: '{old}' occurs {text.count(old)} times in {source}")
open(out, "w").write(text.replace(old, new))
EOF
}

# One run's verdict, from the results of bench_sim.py
verdict() {
    python3 - "$1/results.csv" "$2" <<'EOF'
import csv, sys
path, name = sys.argv[1:]
try:
    rows = list(csv.DictReader(open(path)))
except OSError:
    sys.exit(0)
print("".join(row["verdict"] for row in rows if row["run"] == name))
EOF
}

# Each run of a fault at a period pair must fail with the given message, or
# pass where the fault is one the period pair does not reach
judge() {
    local label=$1 out=$2 test=$3 pair=$4 want=$5 message=$6
    local name got
    name=$(echo "+test=$test $runs +period_ns=${pair%/*} +lclk_period_ns=${pair#*/}" | tr -s ' ' '\n' | sed 's/^+//' | paste -sd,)
    got=$(verdict "$out" "$name")
    if [ "$want" = fail ] && [ "$got" = fail ] && grep -q -F -- "$message" "$out/run.$name.log"; then
        echo "test_bench_faults: $label at $pair: failed with '$message'"
        passed=$((passed + 1))
    elif [ "$want" = pass ] && [ "$got" = pass ]; then
        echo "test_bench_faults: $label at $pair: passed, as the fault does not show at this period"
        passed=$((passed + 1))
    else
        echo "test_bench_faults: $label at $pair: expected $want with '$message', got '${got:-no result}'"
        grep -h -e "%Error" -e "BENCH" "$out/run.$name.log" 2>/dev/null | head -n 5 | sed 's/^/    /'
        failed=$((failed + 1))
    fi
}

# A fault of the latch fill, swapped in for the design's file
rtl_fault() {
    local label=$1 old=$2 new=$3 message=$4
    local dir="$work/$label"
    mkdir -p "$dir"
    if ! replaced rtl/iprx_latch_fill.sv "$dir/iprx_latch_fill.sv" "$old" "$new"; then
        failed=$((failed + 2))
        return
    fi
    python3 tb/bench_sim.py --out "$dir/runs" --replace "$dir/iprx_latch_fill.sv" -j "$jobs" \
        --periods 12.121/15.151 --periods 10.0/15.151 --run "+test=lclkstop $runs" > "$dir/bench_sim.log" 2>&1
    judge "$label" "$dir/runs" lclkstop 12.121/15.151 fail "$message"
    judge "$label" "$dir/runs" lclkstop 10.0/15.151 fail "$message"
}

# A fault of the bench, in a copy of the sources whose build/bench is its own
bench_fault() {
    local label=$1 test=$2 old=$3 new=$4 base_want=$5 message=$6
    local dir="$work/$label"
    mkdir -p "$dir/src/build" "$dir/out"
    cp -r rtl tb tests design.json "$dir/src/"
    ln -s ../../out "$dir/src/build/bench"
    if ! replaced tb/iprx_tb.sv "$dir/src/tb/iprx_tb.sv" "$old" "$new"; then
        failed=$((failed + 2))
        return
    fi
    (cd "$dir/src" && python3 tb/bench_sim.py --out build/bench/runs -j "$jobs" \
        --periods 12.121/15.151 --periods 10.0/15.151 --run "+test=$test $runs") > "$dir/bench_sim.log" 2>&1
    judge "$label" "$dir/out/runs" "$test" 12.121/15.151 "$base_want" "$message"
    judge "$label" "$dir/out/runs" "$test" 10.0/15.151 fail "$message"
}

# Every overrun counted twice
rtl_fault overrun_twice \
    "overruns <= overruns + 16'd1;" "overruns <= overruns + 16'd2;" \
    "overruns after the stalls in mid-line: register 0d reads"

# The line being read ended at d >= 2, one line early
rtl_fault early_end \
    "assign overrun_reading = distance >= 8'd3;" "assign overrun_reading = distance >= 8'd2;" \
    "stall in mid-line under the limit: 1 lines ended early, expected 0"

# No back-to-back read, so a line takes 59 cycles behind the index
rtl_fault no_chain \
    "((idle & (distance == 8'd1)) | (last_issue & (distance == 8'd2)))" "(idle & (distance == 8'd1))" \
    "lclk paced just below the lowest average:"

# The index taken as aliased from 64 lines on
rtl_fault alias_64 \
    "assign lines_lost      = (distance >= 8'd2) & ~distance[7];" \
    "assign lines_lost      = (distance >= 8'd2) & ~distance[7] & ~distance[6];" \
    "overruns after 127 index steps: register 0d reads"

# CONTROL write pairs 66 cfg_clk cycles apart at any period
bench_fault fixed_toggles adapt \
    "if (planned_gap(pairs, s, 0.0) <= 1.0 + 1.0e-6)" "if (s == 66)" fail \
    "adapt_enable fell with a gap of"

# The mapping writes on the base grade's 200 idle words after each line
bench_fault fixed_gap map \
    "gap       = int'(5200.0 / rx_period) - PACKET_WORDS;" "gap       = 200;" pass \
    "bench timing: mapping write for line"

# Not a fault: the design itself, with a stall of 3.54 line times in mid-line.
# The restarted reader puts two words of the line written into the same slot
# on the fill bus before it ends the line, which stays a listed miss.
design_run() {
    local label=$1 plusargs=$2 message=$3
    local dir="$work/$label"
    mkdir -p "$dir"
    python3 tb/bench_sim.py --out "$dir/runs" -j "$jobs" \
        --periods 12.121/15.151 --periods 10.0/15.151 --run "+test=lclkstop $plusargs $runs" > "$dir/bench_sim.log" 2>&1
    judge "$label" "$dir/runs" "lclkstop $plusargs" 12.121/15.151 fail "$message"
    judge "$label" "$dir/runs" "lclkstop $plusargs" 10.0/15.151 fail "$message"
}

design_run late_words "+long_stall_lines=3.54" "words matches no line sent"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
