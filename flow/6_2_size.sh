#!/usr/bin/env bash
# ============================================================================
# 6_2_size.sh    In-place repair rounds on the routed database
# ============================================================================
#
# After the repair rounds (and, on the grade's flow, the routing fix stage)
# each round counts the antenna nets and the slew and capacitance misses
# on extracted wires (flow/6_2_check.tcl); while any is left and fewer than
# SIZE_ROUNDS rounds have run, flow/6_2_size.tcl mends them in place, the
# access check runs as in a round of flow/6_2_eco.sh, and the router routes
# the edited nets (flow/6_2_droute.tcl). The router must route at its
# first attempt, and any failure of a step stops the stage. What the last
# count leaves goes to sign-off.
set -euo pipefail
: "${OPENROAD_RUN:?}" "${OPENROAD_PYTHON:?}" "${THREADS:?}" "${BUILD_DIR:?}" "${SIZE_IN_ODB:?}" "${SIZE_OUT_ODB:?}" \
  "${SIZE_ROUNDS:?}"

work=$BUILD_DIR/size
reports=$BUILD_DIR/reports
rm -rf "$work"
mkdir -p "$work" "$reports"

current=$SIZE_IN_ODB
round=0
while :; do
    name=size_$round
    ECO_IN=$current ECO_ROUND=$name ECO_COUNT=$work/counts_$round.txt ECO_SPEF=$work/ss_$round.spef \
        $OPENROAD_RUN flow/6_2_check.tcl
    counts=$(cat "$work/counts_$round.txt")
    if ! [[ $counts =~ ^([0-9]+)\ ([0-9]+)\ ([0-9]+)$ ]]; then
        echo "size: unreadable counts '$counts' in round $round" >&2
        exit 1
    fi
    count=$((BASH_REMATCH[1] + BASH_REMATCH[2] + BASH_REMATCH[3]))
    if [ "$count" -eq 0 ] || [ "$round" -ge "$SIZE_ROUNDS" ]; then
        break
    fi
    ECO_IN=$current ECO_OUT=$work/edited_$round.odb ECO_ROUND=$name $OPENROAD_RUN flow/6_2_size.tcl

    status=0
    $OPENROAD_PYTHON flow/6_2_access.py --odb "$work/edited_$round.odb" --threads "$THREADS" \
        --report "$reports/6_2_size_access_$round.rpt" --nets "$work/access_$round.nets" || status=$?
    if [ "$status" -eq 2 ] && [ -s "$work/access_$round.nets" ]; then
        echo "size: kept wires on pins without access in round $round:" $(cat "$work/access_$round.nets")
        ECO_IN=$work/edited_$round.odb ECO_OUT=$work/edited_$round.odb ECO_NETS=$work/access_$round.nets \
            $OPENROAD_RUN flow/6_2_unblock.tcl
        status=0
        $OPENROAD_PYTHON flow/6_2_access.py --odb "$work/edited_$round.odb" --threads "$THREADS" \
            --report "$reports/6_2_size_access_${round}_recheck.rpt" --nets "$work/access_${round}_recheck.nets" \
            || status=$?
    fi
    if [ "$status" -eq 2 ]; then
        echo "size: the access check still flags a pin in round $round, see" \
             "$reports/6_2_size_access_${round}_recheck.rpt; the router runs"
    elif [ "$status" -ne 0 ]; then
        echo "size: access check could not run in round $round (status $status)" >&2
        exit 1
    fi

    ECO_IN=$work/edited_$round.odb ECO_OUT=$work/routed_$round.odb ECO_DRC_REPORT=$reports/6_2_size_drc_$round.rpt \
        $OPENROAD_RUN flow/6_2_droute.tcl
    current=$work/routed_$round.odb
    round=$((round + 1))
done

echo "size: $round in-place rounds; antenna nets, slew and capacitance misses left: $counts"
cp "$current" "$SIZE_OUT_ODB.tmp"
mv "$SIZE_OUT_ODB.tmp" "$SIZE_OUT_ODB"
