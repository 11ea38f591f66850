# ============================================================================
# eco2_drift.tcl    Setup slack at estimates against extraction, per clock
# ============================================================================

set_thread_count $::env(THREADS)
define_corners ss
read_liberty -corner ss $::env(SLOW_LIB)
read_liberty -corner ss $::env(SRAM_LIB)
read_db $::env(ECO2_DRIFT_ODB)

# The slow corner's layer values alone, since only that corner is defined
set stream [open $::env(LAYER_RC)]
foreach line [split [read $stream] \n] {
    if {[string match "* -corner ss *" $line]} {
        eval $line
    }
}
close $stream

set ::clock_tree_built 1
read_sdc $::env(ECO2_DRIFT_SDC)
set_propagated_clock [all_clocks]

proc endpoint_slacks {} {
    set slacks {}
    foreach end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set clock [$end target_clk]
        set name  [expr {$clock eq "NULL" ? "none" : [get_name $clock]}]
        dict set slacks [get_full_name [$end pin]] [list $name [sta::time_sta_ui [$end slack]]]
    }
    return $slacks
}

estimate_parasitics -placement
set estimate [endpoint_slacks]
read_spef -corner ss $::env(ECO2_DRIFT_SPEF)
set extracted [endpoint_slacks]

set stream [open $::env(ECO2_DRIFT_OUT) w]
puts $stream "endpoint clock estimate_ns extracted_ns"
dict for {pin entry} $extracted {
    if {![dict exists $estimate $pin]} {
        error "eco2_drift: $pin has no slack at estimates"
    }
    lassign $entry clock slack
    puts $stream [format "%s %s %.4f %.4f" $pin $clock [lindex [dict get $estimate $pin] 1] $slack]
}
close $stream
puts "eco2_drift: [dict size $extracted] endpoints"
