# ============================================================================
# grade_hold.tcl    Slack of one mode at ff, in its own session
# ============================================================================

# Only the fast views are loaded, as in the hold checks of ECO 1, so that
# the delays are those of ff alone
set_thread_count $::env(THREADS)
define_corners ff
read_liberty -corner ff $::env(FAST_LIB)
read_liberty -corner ff $::env(SRAM_LIB)
read_db $::env(TIMING_ODB)

set handle [open $::env(LAYER_RC)]
foreach line [split [read $handle] "\n"] {
    if {[regexp -- {-corner ff } $line]} {
        eval $line
    }
}
close $handle

set mode   $::env(MODE)
set out    $::env(TIMING_DIR)
set corner ff
file mkdir $out

set propagated [expr {$::env(TIMING_CLOCKS) eq "propagated"}]
if {$propagated} {
    set ::clock_tree_built 1
}

puts "timing: begin sdc $::env(MODE_SDC)"
read_sdc $::env(MODE_SDC)
puts "timing: end sdc"

if {$propagated} {
    set_propagated_clock [all_clocks]
}
set parasitics placement
if {[info exists ::env(TIMING_PARASITICS)]} {
    set parasitics $::env(TIMING_PARASITICS)
}
estimate_parasitics -$parasitics

# ----------------------------------------------------------------------------
# Checks and slack by path group
# ----------------------------------------------------------------------------

sta::redirect_file_begin $out/$mode.unconstrained.rpt
check_setup -verbose -unconstrained_endpoints -no_clock
sta::redirect_file_end

sta::redirect_file_begin $out/$mode.setup_end.rpt
report_checks -corner $corner -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -format end -slack_max 1e9 -digits 3
sta::redirect_file_end

sta::redirect_file_begin $out/$mode.hold_end.rpt
report_checks -corner $corner -path_delay min -group_path_count 100000 \
    -endpoint_path_count 1 -format end -slack_max 1e9 -digits 3
sta::redirect_file_end

sta::redirect_file_begin $out/$mode.hold_paths.rpt
report_checks -corner $corner -path_delay min -group_path_count 5 \
    -fields {slew cap input_pins fanout} -digits 3
sta::redirect_file_end
