#!/usr/bin/env bash
# ============================================================================
# route_fix.sh    The grade's last routing fix on the routed database
# ============================================================================
#
# flow/6_2_check.tcl writes the antenna report and slow-corner SPEF of the
# database after the repair rounds, grade/route_fix.tcl edits it, the
# router's pin access check and detailed route follow as in a round of
# flow/6_2_eco.sh, and flow/6_2_check.tcl counts the antenna nets and the
# slew and capacitance misses of the result. The router must route at its
# first attempt, and any failure of a step stops the stage. What the count
# leaves goes to sign-off.
set -euo pipefail
: "${OPENROAD_RUN:?}" "${OPENROAD_PYTHON:?}" "${THREADS:?}" "${BUILD_DIR:?}" "${FIX_IN_ODB:?}" "${FIX_OUT_ODB:?}"

work=$BUILD_DIR/route_fix
reports=$BUILD_DIR/reports
rm -rf "$work"
mkdir -p "$work" "$reports"

# Antenna report and slow-corner SPEF of the database as it stands
ECO_IN=$FIX_IN_ODB ECO_ROUND=fix_before ECO_COUNT=$work/counts_before.txt ECO_SPEF=$work/before.spef \
    $OPENROAD_RUN flow/6_2_check.tcl
FIX_REPORT=$reports/6_2_antenna_fix_before.rpt FIX_SLEW_REPORT=$reports/6_2_slew_fix_before.rpt \
    FIX_SPEF=$work/before.spef FIX_OUT_ODB=$work/edited.odb \
    FIX_SCAN_BUFFER=sky130_fd_sc_hd__buf_8 FIX_CAP_MARGIN=0.03 \
    FIX_HOLD_PINS="${FIX_HOLD_PINS:-}" FIX_HOLD_BUFFER=sky130_fd_sc_hd__clkbuf_1 FIX_HOLD_STAGES=2 \
    FIX_SCAN_MOVES="${FIX_SCAN_MOVES:-}" FIX_SCAN_DETOURS="${FIX_SCAN_DETOURS:-}" FIX_SCAN_DETOUR_BUFFERS=3 FIX_SCAN_FAR_UM=300 \
    FIX_SCAN_ORDER=$BUILD_DIR/scan_chains.order FIX_SCAN_ORDER_OUT=$work/scan_chains_final.order \
    $OPENROAD_RUN grade/route_fix.tcl

status=0
$OPENROAD_PYTHON flow/6_2_access.py --odb "$work/edited.odb" --threads "$THREADS" \
    --report "$reports/6_2_fix_access.rpt" --nets "$work/access.nets" || status=$?
if [ "$status" -eq 2 ] && [ -s "$work/access.nets" ]; then
    echo "route_fix: kept wires on pins without access:" $(cat "$work/access.nets")
    ECO_IN=$work/edited.odb ECO_OUT=$work/edited.odb ECO_NETS=$work/access.nets \
        $OPENROAD_RUN flow/6_2_unblock.tcl
    status=0
    $OPENROAD_PYTHON flow/6_2_access.py --odb "$work/edited.odb" --threads "$THREADS" \
        --report "$reports/6_2_fix_access_recheck.rpt" --nets "$work/access_recheck.nets" || status=$?
fi
if [ "$status" -eq 2 ]; then
    echo "route_fix: the access check still flags a pin, see $reports/6_2_fix_access_recheck.rpt; the router runs"
elif [ "$status" -ne 0 ]; then
    echo "route_fix: access check could not run (status $status)" >&2
    exit 1
fi

ECO_IN=$work/edited.odb ECO_OUT=$work/routed.odb ECO_DRC_REPORT=$reports/6_2_fix_drc.rpt \
    $OPENROAD_RUN flow/6_2_droute.tcl

ECO_IN=$work/routed.odb ECO_ROUND=fix ECO_COUNT=$work/counts.txt ECO_SPEF=$work/ss.spef \
    $OPENROAD_RUN flow/6_2_check.tcl
counts=$(cat "$work/counts.txt")
if ! [[ $counts =~ ^([0-9]+)\ ([0-9]+)\ ([0-9]+)$ ]]; then
    echo "route_fix: unreadable counts '$counts'" >&2
    exit 1
fi
echo "route_fix: antenna nets, slew and capacitance misses after the fix: $counts"
# The chains' order on the fixed database, beside it; the stitch's order
# stays that of the placement
cp "$work/scan_chains_final.order" "$BUILD_DIR/scan_chains_final.order"
cp "$work/routed.odb" "$FIX_OUT_ODB.tmp"
mv "$FIX_OUT_ODB.tmp" "$FIX_OUT_ODB"
