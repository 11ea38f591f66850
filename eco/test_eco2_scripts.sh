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

# Antenna pass on a report of the unchanged database
printf 'MACRO sky130_fd_sc_hd__buf_16\n  SIZE 9.2 BY 2.72 ;\n  PIN A\n    ANTENNAGATEAREA 1.2 ;\n  END A\nEND\n' > "$work/ant.lef"
printf 'MACRO sky130_fd_sc_hd__buf_2\n  SIZE 1.84 BY 2.72 ;\n  PIN A\n    ANTENNAGATEAREA 0.2 ;\n  END A\nEND\n' >> "$work/ant.lef"
printf 'MACRO sky130_fd_sc_hd__buf_4\n  SIZE 2.76 BY 2.72 ;\n  PIN A\n    ANTENNAGATEAREA 0.4 ;\n  END A\nEND\n' >> "$work/ant.lef"
printf 'MACRO sky130_fd_sc_hd__diode_2\n  SIZE 0.92 BY 2.72 ;\n  PIN DIODE\n    ANTENNAGATEAREA 0.4347 ;\n    ANTENNADIFFAREA 0.4347 ;\n  END DIODE\nEND\n' >> "$work/ant.lef"
printf 'LAYER met1\n  ANTENNADIFFSIDEAREARATIO PWL ( ( 0 400 ) ( 0.0125 400 ) ( 0.0225 2609 ) ( 22.5 11600 ) ) ;\nEND met1\n' > "$work/tech.lef"
printf 'Net: n1\n  Pin:   u1/A (sky130_fd_sc_hd__buf_16)\n    Layer: met1\n      Partial area ratio:  100.00\n      Required ratio:  400.00 (Side area)\n' > "$work/ant.rpt"
sed 's/Pin:   u1\/A (sky130_fd_sc_hd__buf_16)/Pin:   u1\/A/' "$work/ant.rpt" > "$work/ant_bad.rpt"
printf 'u1 sky130_fd_sc_hd__buf_16 sky130_fd_sc_hd__buf_2\n' > "$work/ant_swaps.txt"
: > "$work/ant_chains.txt"
: > "$work/ant_diodes.txt"
antenna() {
    python3 eco/eco2_antenna.py "$1" --margin-pct 30 --lef "$work/ant.lef" --tech-lef "$work/tech.lef" \
        --diode-cell sky130_fd_sc_hd__diode_2 --resize --swaps "$work/ant_swaps.txt" "$work/ant_swaps_out.txt" \
        --chains "$work/ant_chains.txt" "$work/ant_chains_out.txt" --diodes "$work/ant_diodes.txt" "$work/ant_diodes_out.txt"
}
# A quarter of the ratio on buf_16 is 1.5 on buf_2. buf_4 brings it to
# 0.75, under the margin, for no more area than a diode.
antenna_sized() {
    antenna "$work/ant.rpt" && grep -qx 'u1 sky130_fd_sc_hd__buf_16 sky130_fd_sc_hd__buf_4' "$work/ant_swaps_out.txt" \
        && [ ! -s "$work/ant_diodes_out.txt" ]
}
expect pass antenna_sized antenna_sized
# At 0.3, buf_4 reaches 0.9 and buf_2 keeps its swap with a diode
sed 's/  100.00/  120.00/' "$work/ant.rpt" > "$work/ant_diode.rpt"
antenna_diode() {
    antenna "$work/ant_diode.rpt" && grep -qx 'u1 sky130_fd_sc_hd__buf_16 sky130_fd_sc_hd__buf_2' "$work/ant_swaps_out.txt" \
        && grep -qx 'u1 A' "$work/ant_diodes_out.txt"
}
expect pass antenna_diode antenna_diode
expect fail antenna_unreadable antenna "$work/ant_bad.rpt"

# Planned diodes in the parasitics
printf '*NAME_MAP\n*1 n1\n*2 u1\n*3 u0\n\n*D_NET *1 0.01\n*CONN\n*I *2:A I *D sky130_fd_sc_hd__buf_2\n*I *3:X O *D sky130_fd_sc_hd__buf_2\n*CAP\n1 *1:1 0.01\n*RES\n1 *3:X *1:1 5.0\n2 *1:1 *2:A 5.0\n*END\n' > "$work/n.spef"
printf 'u1 A\n' > "$work/spef_diodes.txt"
printf 'u9 A\n' > "$work/spef_diodes_bad.txt"
spef_diodes() {
    python3 eco/eco2_spef_diodes.py "$work/n.spef" "$work/n_out.spef" --diodes "$1" --diode-cell sky130_fd_sc_hd__diode_2 \
        && grep -qx '3 eco2_antenna_0:DIODE \*2:A 1.0' "$work/n_out.spef"
}
expect pass spef_diodes spef_diodes "$work/spef_diodes.txt"
expect fail spef_diodes_missing spef_diodes "$work/spef_diodes_bad.txt"

# KLayout scripts exit 1 on a missing argument (klayout returns 0 for
# sys.exit with a message)
klayout_refuses() {
    local output status
    output=$(klayout -zz -r "$1" 2>&1)
    status=$?
    echo "$output"
    [ $status -eq 1 ] && grep -q "are required" <<< "$output"
}
for script in flow/stream_gds.py flow/gds_image.py flow/layout_image.py eco/eco1_image.py eco/eco2_image.py \
              eco/eco2_repair_image.py; do
    expect pass "klayout_$(basename "$script" .py)" klayout_refuses "$script"
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
