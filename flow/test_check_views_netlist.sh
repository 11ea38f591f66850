#!/usr/bin/env bash
# ============================================================================
# test_check_views_netlist.sh    Netlist check on a bad and a good SDC
# ============================================================================
set -euo pipefail
: "${HANDOFF_DIR:?}" "${BLOCK_DIR:?}" "${TEST_MODE:?}" "${TEST_CORNER:?}" "${TEST_DIR:?}"
sta=${STA:-sta}
threads=${THREADS:-4}
sdc=$HANDOFF_DIR/iprx_${TEST_MODE}_${TEST_CORNER}.sdc

for file in "$BLOCK_DIR/slack.txt" "$BLOCK_DIR/block_ports.csv" "$HANDOFF_DIR/iprx.v" \
            "$HANDOFF_DIR/iprx_$TEST_CORNER.spef" "$sdc"; do
    if [ ! -f "$file" ]; then
        echo "test_check_views_netlist: $file is missing"
        exit 1
    fi
done

rm -rf "$TEST_DIR"
mkdir -p "$TEST_DIR/bad" "$TEST_DIR/good"

# rxclk shortened in a copy of the resolved SDC, by default from 12.121 to
# 12.0 ns. A speed grade gives its own period as written and a shorter one.
period=${TEST_PERIOD:-12.1210}
bad_period=${TEST_BAD_PERIOD:-12.0000}
bad_label=$(echo "$bad_period" | sed -e 's/0*$//' -e 's/\.$/.0/')
sed -E "s/^(create_clock -name rxclk -period )${period//./\\.} /\\1$bad_period /" "$sdc" > "$TEST_DIR/bad/iprx.sdc"
changed=$( (diff "$sdc" "$TEST_DIR/bad/iprx.sdc" || true) | grep -c '^>' || true)
if [ "$changed" != 1 ]; then
    echo "test_check_views_netlist: $changed lines changed in the copy of $(basename "$sdc"), expected the rxclk period alone"
    exit 1
fi

check() {
    cp "$BLOCK_DIR/slack.txt" "$BLOCK_DIR/block_ports.csv" "$1"
    CHECK_MODE=$TEST_MODE CHECK_CORNER=$TEST_CORNER CHECK_DIR=$1 CHECK_NETLIST=$HANDOFF_DIR/iprx.v \
        CHECK_SPEF=$HANDOFF_DIR/iprx_$TEST_CORNER.spef CHECK_SDC=$2 \
        $sta -exit -no_init -no_splash -threads "$threads" flow/check_views_netlist.tcl > "$1/netlist.log" 2>&1
}

passed=0
failed=0

# Bad SDC
if check "$TEST_DIR/bad" "$TEST_DIR/bad/iprx.sdc"; then status=0; else status=$?; fi
message=$(grep -m 1 '^Error: .*check_views_netlist: .* failed, largest: ' "$TEST_DIR/bad/netlist.log" || true)
# The first listed miss that names a port. Where the rxclk change moves the
# worst path, as on release 1.2, the worst slack's miss is listed first.
port=$(grep '^  ' "$TEST_DIR/bad/netlist.log" | awk '{ print $1 }' \
       | awk -F, 'NR == FNR { ports[$1] = 1; next } $1 in ports { print $1; exit }' "$BLOCK_DIR/block_ports.csv" - || true)
if [ "$status" != 0 ] && [ ! -e "$TEST_DIR/bad/netlist.txt" ] && [ -n "$message" ] && [ -n "$port" ]; then
    echo "passed  rxclk at $bad_label ns: check failed (exit $status) on port $port"
    passed=$((passed + 1))
else
    echo "FAILED  rxclk at $bad_label ns: exit $status, expected a failure of the check naming a port"
    failed=$((failed + 1))
fi
echo "        ${message#Error: }"
grep '^  ' "$TEST_DIR/bad/netlist.log" | head -n 5 || true

# SDC as written
if check "$TEST_DIR/good" "$sdc"; then status=0; else status=$?; fi
if [ "$status" = 0 ] && [ -s "$TEST_DIR/good/netlist.txt" ]; then
    echo "passed  $(basename "$sdc") as written: check passed"
    echo "        $(cat "$TEST_DIR/good/netlist.txt")"
    passed=$((passed + 1))
else
    echo "FAILED  $(basename "$sdc") as written: exit $status"
    grep -m 3 'Error\|^  ' "$TEST_DIR/good/netlist.log" || true
    failed=$((failed + 1))
fi

echo "test_check_views_netlist: $passed passed, $failed failed"
[ "$failed" = 0 ]
