# ============================================================================
# eco2_hold.tcl    Hold of the swap lists in one mode at the fast corner
# ============================================================================

# An endpoint under the hold floor may not lose slack to the swaps. Where
# one does, every swapped cell on its worst hold path or on the nets of that
# path goes back to its 1.1 master, and the endpoints are timed again.
set_thread_count $::env(THREADS)
define_corners ff
read_liberty -corner ff $::env(FAST_LIB)
read_liberty -corner ff $::env(SRAM_LIB)
read_db $::env(ECO2_START)
source eco/eco2_procs.tcl

# Planned diodes join their nets before the parasitics, which carry them
apply_diodes [read_diodes $::env(ECO2_DIODES_IN)]
read_spef -corner ff $::env(ECO2_SPEF_FF)
set ::clock_tree_built 1
read_sdc $::env(ECO2_SDC)
set_propagated_clock [all_clocks]

set floor $::env(ECO2_HOLD_FLOOR_NS)
set watch [expr {$floor + 0.2}]

proc hold_slacks {limit} {
    set slacks [dict create]
    foreach end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
                     -slack_max $limit] {
        dict set slacks [get_full_name [$end pin]] [list [sta::time_sta_ui [$end slack]] $end]
    }
    return $slacks
}

set before [hold_slacks $watch]
set swaps  [read_swaps $::env(ECO2_SWAPS_IN)]
set chains [read_swaps $::env(ECO2_CHAINS_IN)]
apply_swaps $swaps
apply_swaps $chains

set reverted 0
for {set pass 0} {$pass < 5} {incr pass} {
    set worse 0
    dict for {pin entry} [hold_slacks $floor] {
        lassign $entry slack end
        set old [expr {[dict exists $before $pin] ? [lindex [dict get $before $pin] 0] : $watch}]
        if {$slack >= $old - 0.001} {
            continue
        }
        incr worse
        # The cells of the path and the other loads of its nets, since a
        # smaller load speeds its driver up
        set names {}
        foreach path_pin [[$end path] pins] {
            foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $path_pin]] {
                lappend names [file dirname [get_full_name $pin]]
            }
        }
        foreach name [lsort -unique $names] {
            foreach list {swaps chains} {
                if {[dict exists [set $list] $name]} {
                    replace_cell [cell_named $name] [lindex [dict get [set $list] $name] 0]
                    dict unset $list $name
                    incr reverted
                }
            }
        }
    }
    puts "eco2: pass $pass, $worse endpoints under $floor ns lose hold slack, $reverted cells reverted so far"
    if {!$worse} {
        break
    }
}
if {$worse} {
    error "eco2: $worse endpoints still lose hold slack"
}

puts [format "eco2: worst hold %.4f ns" [worst_slack min]]
write_swaps $swaps $::env(ECO2_SWAPS_OUT)
write_swaps $chains $::env(ECO2_CHAINS_OUT)
