#!/usr/bin/env bash
# ============================================================================
# eco2_route.sh    Detailed route of ECO 2's touched nets
# ============================================================================
#
# The router's pin access runs first (flow/6_2_access.py). A kept wire that
# ends on a pin without an access point beyond it would stop the router
# (DRT-1231), so such nets lose their wires (flow/6_2_unblock.tcl) and the
# check runs again. The router then routes every net without wires, which
# after the edit stage are exactly the touched nets. It must route at its
# first attempt: a stop fails the stage.
set -euo pipefail
: "${OPENROAD_RUN:?}" "${OPENROAD_PYTHON:?}" "${THREADS:?}" "${BUILD_DIR:?}" "${ECO2_EDIT_ODB:?}" "${ECO2_ROUTE_ODB:?}"

work=$BUILD_DIR/eco
reports=$BUILD_DIR/reports
mkdir -p "$work" "$reports"
cp "$ECO2_EDIT_ODB" "$work/access.odb"

# Access check
status=0
$OPENROAD_PYTHON flow/6_2_access.py --odb "$work/access.odb" --threads "$THREADS" \
    --report "$reports/eco2_access.rpt" --nets "$work/access.nets" || status=$?
if [ "$status" -eq 2 ] && [ -s "$work/access.nets" ]; then
    echo "eco2: kept wires on pins without access:" $(cat "$work/access.nets")
    ECO_IN=$work/access.odb ECO_OUT=$work/access.odb ECO_NETS=$work/access.nets \
        $OPENROAD_RUN flow/6_2_unblock.tcl
    status=0
    $OPENROAD_PYTHON flow/6_2_access.py --odb "$work/access.odb" --threads "$THREADS" \
        --report "$reports/eco2_access_recheck.rpt" --nets "$work/access_recheck.nets" || status=$?
fi
if [ "$status" -eq 2 ]; then
    echo "eco2: the access check still flags a pin, see $reports/eco2_access_recheck.rpt; the router runs"
elif [ "$status" -ne 0 ]; then
    echo "eco2: access check could not run (status $status)" >&2
    exit 1
fi

# Detailed route
ECO_IN=$work/access.odb ECO_OUT=$ECO2_ROUTE_ODB.tmp ECO_DRC_REPORT=$reports/eco2_droute_drc.rpt \
    $OPENROAD_RUN flow/6_2_droute.tcl
mv "$ECO2_ROUTE_ODB.tmp" "$ECO2_ROUTE_ODB"
