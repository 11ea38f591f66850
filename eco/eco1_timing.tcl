# ============================================================================
# eco1_timing.tcl    Slack of the ECO's endpoints in one mode and corner
# ============================================================================

# One corner per session, so that each corner's delays are its own
package require json

set corner $::env(ECO1_CORNER)
set libs   [dict create ss $::env(SLOW_LIB) tt $::env(TYPICAL_LIB) ff $::env(FAST_LIB)]
set_thread_count $::env(THREADS)
read_liberty [dict get $libs $corner]
read_liberty $::env(SRAM_LIB)
read_db $::env(ECO1_TIMING_ODB)
read_spef $::env(ECO1_TIMING_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ECO1_TIMING_SDC)
set_propagated_clock [all_clocks]

set file  [open $::env(ECO1_EDITS)]
set edits [json::json2dict [read $file]]
close $file

# The reconnected data pins, and the paths through the new cells where the
# database holds them
set pins {}
# Brackets of generate and bus indices are escaped, or the pattern reads
# them as a character class
foreach item [dict get $edits rewire] {
    set name [string map {[ \\[ ] \\]} "[dict get $item inst]/[dict get $item pin]"]
    set pin  [get_pins -quiet $name]
    if {[llength $pin] != 1 || [get_full_name $pin] ne "[dict get $item inst]/[dict get $item pin]"} {
        error "eco1: pin $name matches [llength $pin] pins"
    }
    lappend pins $pin
}
set pins [concat {*}$pins]
if {[llength $pins] != [llength [dict get $edits rewire]]} {
    error "eco1: [llength $pins] of [llength [dict get $edits rewire]] reconnected pins found"
}
set cells [get_cells -quiet eco1_*]

set stream [open $::env(ECO1_TIMING_OUT) w]
foreach {kind delay} {setup max hold min} {
    set endpoint [get_property [lindex [find_timing_paths -to $pins -path_delay $delay -sort_by_slack] 0] slack]
    if {[llength $cells]} {
        set through [format %.4f [get_property [lindex [find_timing_paths -through $cells -path_delay $delay -sort_by_slack] 0] slack]]
    } else {
        set through NA
    }
    set design [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
    puts $stream [format "%s %s %s endpoints %.4f through_new %s design %.4f" \
        $::env(ECO1_MODE) $corner $kind $endpoint $through $design]
}
close $stream

sta::redirect_file_begin $::env(ECO1_TIMING_OUT).paths
report_checks -to $pins -path_delay max -fields {slew cap fanout} -digits 3
report_checks -to $pins -path_delay min -fields {slew cap fanout} -digits 3
sta::redirect_file_end
