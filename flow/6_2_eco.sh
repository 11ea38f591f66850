#!/usr/bin/env bash
# ============================================================================
# 6_2_eco.sh    Repair rounds on the routed database
# ============================================================================
#
# Each round counts the antenna nets of the routed database and its slew and
# capacitance misses on extracted wires and, where there are any, repairs
# them (6_2_check.tcl, 6_2_repair.tcl) and routes the touched nets again
# (6_2_droute.tcl), each step in a process of its own. Slew and capacitance
# misses get a larger driver and no buffers: the resizer, run on closure run
# 2's routed database, buffered 20 nets on wire-load estimates, the new
# buffers drove up to 2.77 ns of slew, and the router left 137 markers.
# Before the router starts, the access check (6_2_access.py) runs the
# router's pin access on the repaired database. A kept wire that ends on a
# pin at a worker's edge, with none of the pin's access points beyond it,
# stops the router (DRT-1231), so such nets lose their wires
# (6_2_unblock.tcl) and the check runs again. The check reads only the
# preferred access points and is stricter than the router, so a pin that
# still fails is reported and the router runs. A check that cannot run
# stops the stage. Where the router stops on a pin all the same, the wires around
# that pin are taken up and the router step runs again, up to four times.
# A round whose router still stops is abandoned, and the database it
# started from stands. The rounds stop when every count is zero or after
# ECO_ROUNDS; the last counts are reported and what is left goes to
# sign-off. Any other failure of a step stops the stage.
set -euo pipefail
: "${OPENROAD_RUN:?}" "${OPENROAD_PYTHON:?}" "${THREADS:?}" "${BUILD_DIR:?}" "${ROUTE_ODB:?}" "${ECO_ODB:?}" "${ECO_ROUNDS:?}"

work=$BUILD_DIR/eco
rm -rf "$work"
mkdir -p "$work" "$BUILD_DIR/reports"

current=$ROUTE_ODB
round=0
abandoned=0
while :; do
    repair=1
    [ "$round" -lt "$ECO_ROUNDS" ] || repair=0
    ECO_IN=$current ECO_ROUND=$round \
        ECO_COUNT=$work/counts_$round.txt ECO_SPEF=$work/ss_$round.spef $OPENROAD_RUN flow/6_2_check.tcl
    counts=$(cat "$work/counts_$round.txt")
    if ! [[ $counts =~ ^([0-9]+)\ ([0-9]+)\ ([0-9]+)$ ]]; then
        echo "eco: unreadable counts '$counts' in round $round" >&2
        exit 1
    fi
    count=$((BASH_REMATCH[1] + BASH_REMATCH[2] + BASH_REMATCH[3]))
    if [ "$count" -eq 0 ] || [ "$repair" -eq 0 ]; then
        break
    fi
    ECO_IN=$current ECO_OUT=$work/repaired_$round.odb ECO_ROUND=$round ECO_COUNTS="$counts" \
        $OPENROAD_RUN flow/6_2_repair.tcl

    access=$work/access_$round
    status=0
    $OPENROAD_PYTHON flow/6_2_access.py --odb "$work/repaired_$round.odb" --threads "$THREADS" \
        --report "$BUILD_DIR/reports/6_2_access_$round.rpt" --nets "$access.nets" || status=$?
    if [ "$status" -eq 2 ] && [ -s "$access.nets" ]; then
        echo "eco: kept wires on pins without access in round $round:" $(cat "$access.nets")
        ECO_IN=$work/repaired_$round.odb ECO_OUT=$work/repaired_$round.odb ECO_NETS=$access.nets \
            $OPENROAD_RUN flow/6_2_unblock.tcl
        status=0
        $OPENROAD_PYTHON flow/6_2_access.py --odb "$work/repaired_$round.odb" --threads "$THREADS" \
            --report "$BUILD_DIR/reports/6_2_access_${round}_recheck.rpt" --nets "$access.recheck.nets" \
            || status=$?
    fi
    if [ "$status" -eq 2 ]; then
        echo "eco: access check still fails in round $round, see $BUILD_DIR/reports/6_2_access_${round}_recheck.rpt;" \
            "the router runs with its retry"
    elif [ "$status" -ne 0 ]; then
        echo "eco: access check could not run in round $round (status $status)" >&2
        exit 1
    fi

    attempt=0
    while :; do
        log=$work/droute_${round}_$attempt.log
        if ECO_IN=$work/repaired_$round.odb ECO_OUT=$work/routed_$round.odb \
                ECO_DRC_REPORT=$BUILD_DIR/reports/6_2_eco_drc_$round.rpt \
                $OPENROAD_RUN flow/6_2_droute.tcl 2>&1 | tee "$log"; then
            break
        fi
        pins=$(grep -o 'DRT-1231\] Pin [^ ]* does not have access point' "$log" \
               | awk '{print $3}' | sort -u | tr '\n' ' ')
        if [ -z "$pins" ]; then
            echo "eco: the router failed in round $round without DRT-1231, see $log" >&2
            exit 1
        fi
        attempt=$((attempt + 1))
        if [ "$attempt" -ge 4 ]; then
            abandoned=1
            break
        fi
        echo "eco: attempt $attempt of round $round, no access point at: $pins"
        ECO_IN=$work/repaired_$round.odb ECO_OUT=$work/repaired_$round.odb ECO_PINS="$pins" \
            $OPENROAD_RUN flow/6_2_unblock.tcl
    done
    if [ "$abandoned" -eq 1 ]; then
        echo "eco: round $round abandoned, the router still stops after $attempt attempts;" \
             "the database that round started from stands, with antenna, slew and capacitance counts $counts"
        break
    fi
    current=$work/routed_$round.odb
    round=$((round + 1))
done

echo "eco: $round repair rounds; antenna nets, slew and capacitance misses left: $counts"
cp "$current" "$ECO_ODB.tmp"
mv "$ECO_ODB.tmp" "$ECO_ODB"
