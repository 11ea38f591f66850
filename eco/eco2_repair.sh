#!/usr/bin/env bash
# ============================================================================
# eco2_repair.sh    Repair rounds on the routed ECO 2
# ============================================================================
#
# Each round counts antenna nets and slew and capacitance misses on the
# extracted wires (flow/6_2_check.tcl). Where there are any, diodes go on
# the ECO's own nets, a swapped driver that misses goes back to its 1.1
# master (eco2_repair.tcl), and the touched nets are routed again
# (eco2_route.sh). A miss that remains after
# ECO2_REPAIR_ROUNDS fails the stage.
set -euo pipefail
: "${OPENROAD_RUN:?}" "${BUILD_DIR:?}" "${ECO2_ROUTE_ODB:?}" "${ECO2_REPAIR_ODB:?}" "${ECO2_REPAIR_ROUNDS:?}" \
  "${ECO2_NETS_REPORT:?}" "${ECO2_REPAIR_NETS:?}"

work=$BUILD_DIR/eco
: > "$ECO2_REPAIR_NETS"
current=$ECO2_ROUTE_ODB
round=0
while :; do
    ECO_IN=$current ECO_ROUND=eco2_$round ECO_COUNT=$work/counts_$round.txt ECO_SPEF=$work/check_$round.spef \
        $OPENROAD_RUN flow/6_2_check.tcl
    counts=$(cat "$work/counts_$round.txt")
    if ! [[ $counts =~ ^([0-9]+)\ ([0-9]+)\ ([0-9]+)$ ]]; then
        echo "eco2: unreadable counts '$counts' in round $round" >&2
        exit 1
    fi
    if [ "$((BASH_REMATCH[1] + BASH_REMATCH[2] + BASH_REMATCH[3]))" -eq 0 ]; then
        break
    fi
    if [ "$round" -ge "$ECO2_REPAIR_ROUNDS" ]; then
        echo "eco2: antenna, slew and capacitance misses left after $round rounds: $counts" >&2
        exit 1
    fi
    ECO_IN=$current ECO_OUT=$work/repaired_$round.odb ECO_ROUND=eco2_$round ECO_COUNTS="$counts" \
        $OPENROAD_RUN eco/eco2_repair.tcl
    ECO2_EDIT_ODB=$work/repaired_$round.odb ECO2_ROUTE_ODB=$work/routed_$round.odb bash eco/eco2_route.sh
    current=$work/routed_$round.odb
    round=$((round + 1))
done

echo "eco2: $round repair rounds; antenna nets, slew and capacitance misses left: $counts"
cp "$current" "$ECO2_REPAIR_ODB.tmp"
mv "$ECO2_REPAIR_ODB.tmp" "$ECO2_REPAIR_ODB"
