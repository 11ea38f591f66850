#!/usr/bin/env bash
# ============================================================================
# test_spare_cells.sh    Spare groups and their check on good and bad input
# ============================================================================
set -uo pipefail
: "${CLOCK_ROOTS:?run under make for the flow settings}" "${SLOW_LIB:?}" "${DONT_USE_CELLS:?}"
openroad=${OPENROAD:-openroad}
threads=${THREADS:-4}
input=${SPARE_TEST_IN:-build/iprx/4_1_gplace.odb}
dir=${SPARE_TEST_DIR:-build/spares/test}
run=("$openroad" -exit -no_init -no_splash -threads "$threads")

if [ ! -f "$input" ]; then
    echo "test_spare_cells: $input is missing"
    exit 1
fi
rm -rf "$dir"
mkdir -p "$dir"
failed=0

# $1 case, $2 expected status (pass or fail), $3 text the log must hold, then the command
expect() {
    local name=$1 want=$2 text=$3
    shift 3
    local log=$dir/$name.log status=pass
    "$@" > "$log" 2>&1 || status=fail
    if [ "$status" != "$want" ]; then
        echo "test_spare_cells: FAIL $name: the run gave $status, expected $want (see $log)"
        failed=1
    elif ! grep -q -- "$text" "$log"; then
        echo "test_spare_cells: FAIL $name: '$text' is not in $log"
        failed=1
    else
        echo "test_spare_cells: pass $name ($want: $(grep -m 1 -- "$text" "$log"))"
    fi
}

# $1 output database, then Tcl lines run on the good database
mutate() {
    local out=$1
    shift
    {
        echo "read_db $dir/good.odb"
        echo 'set block [ord::get_db_block]'
        printf '%s\n' "$@"
        echo "write_db $out"
    } > "$out.tcl"
    if ! "${run[@]}" "$out.tcl" > "$out.log" 2>&1; then
        echo "test_spare_cells: FAIL the bad copy $out was not written (see $out.log)"
        failed=1
    fi
}

# ----------------------------------------------------------------------------
# Good input
# ----------------------------------------------------------------------------

expect create pass "spare: wrote" \
    env SPARE_IN_ODB="$input" SPARE_OUT_ODB="$dir/good.odb" SPARE_REPORT="$dir/good.csv" \
    "${run[@]}" grade/spare_cells.tcl
if [ ! -f "$dir/good.odb" ]; then
    echo "test_spare_cells: FAIL no spare database to check"
    exit 1
fi
expect check pass "spare_check: pass$" \
    env SPARE_CHECK_ODB="$dir/good.odb" SPARE_REPORT="$dir/good.csv" "${run[@]}" grade/spare_check.tcl

# ----------------------------------------------------------------------------
# Bad settings
# ----------------------------------------------------------------------------

expect dont_use fail "on the flow's dont-use list" \
    env SPARE_IN_ODB="$input" SPARE_OUT_ODB="$dir/dont_use.odb" SPARE_REPORT="$dir/dont_use.csv" \
    SPARE_CELLS="sky130_fd_sc_hd__inv_2 sky130_fd_sc_hd__and2_0" "${run[@]}" grade/spare_cells.tcl
expect no_domain fail "scan_clk is no clock port of CLOCK_ROOTS" \
    env SPARE_IN_ODB="$input" SPARE_OUT_ODB="$dir/no_domain.odb" SPARE_REPORT="$dir/no_domain.csv" \
    SPARE_DOMAINS="rxclk lclk cfg_clk scan_clk" SPARE_REGIONS="rxclk=south lclk=north cfg_clk=south scan_clk=south" \
    "${run[@]}" grade/spare_cells.tcl

# ----------------------------------------------------------------------------
# Bad databases
# ----------------------------------------------------------------------------

# dont_touch guards a spare against removal and rewiring, so the bad
# copies lift it first
mutate "$dir/removed.odb" \
    'set inst [$block findInst spare_lclk_2_nand2_1]' \
    '$inst setDoNotTouch 0' \
    '[$block findNet spare_lclk_2_lo] setDoNotTouch 0' \
    'odb::dbInst_destroy $inst'
expect removed fail "spare_lclk_2_nand2_1 of spare_lclk_2 is missing" \
    env SPARE_CHECK_ODB="$dir/removed.odb" SPARE_REPORT="$dir/good.csv" "${run[@]}" grade/spare_check.tcl

mutate "$dir/moved.odb" \
    'set dbu [$block getDefUnits]' \
    '[$block findInst spare_lclk_0_flop] setLocation [expr {30 * $dbu}] [expr {30 * $dbu}]'
expect moved fail "spare_lclk_0_flop .*outside its region" \
    env SPARE_CHECK_ODB="$dir/moved.odb" SPARE_REPORT="$dir/good.csv" "${run[@]}" grade/spare_check.tcl

mutate "$dir/untied.odb" \
    'set inst [$block findInst spare_rxclk_3_mux2_0]' \
    '$inst setDoNotTouch 0' \
    '[[$inst findITerm S] getNet] setDoNotTouch 0' \
    '[$inst findITerm S] disconnect'
expect untied fail "spare_rxclk_3_mux2_0/S is not tied" \
    env SPARE_CHECK_ODB="$dir/untied.odb" SPARE_REPORT="$dir/good.csv" "${run[@]}" grade/spare_check.tcl

mutate "$dir/touched.odb" \
    '[$block findInst spare_rxclk_4_flop] setDoNotTouch 1'
expect touched fail "spare_rxclk_4_flop is dont_touch" \
    env SPARE_CHECK_ODB="$dir/touched.odb" SPARE_REPORT="$dir/good.csv" "${run[@]}" grade/spare_check.tcl

# No tree in a placed database
expect no_tree fail "no leaf of u_occ_rx" \
    env SPARE_CHECK_ODB="$dir/good.odb" SPARE_REPORT="$dir/good.csv" SPARE_CHECK_TREE=1 \
    "${run[@]}" grade/spare_check.tcl

if [ $failed -ne 0 ]; then
    echo "test_spare_cells: FAIL"
    exit 1
fi
echo "test_spare_cells: pass"
