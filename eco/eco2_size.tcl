# ============================================================================
# eco2_size.tcl    Downsizing plan in one mode at the slow corner
# ============================================================================

# One mode and the slow corner per session, on the extracted parasitics of
# 1.1. A swap keeps the cell's origin and moves its pins by a few microns,
# so the old wires stand in for the new ones, and the slack floor covers
# the drift of the rerouted nets.
set_thread_count $::env(THREADS)
define_corners ss
read_liberty -corner ss $::env(SLOW_LIB)
read_liberty -corner ss $::env(SRAM_LIB)
read_db $::env(ECO2_START)
source eco/eco2_procs.tcl

# Planned diodes join their nets before the parasitics, which carry them
apply_diodes [read_diodes $::env(ECO2_DIODES_IN)]
read_spef -corner ss $::env(ECO2_SPEF_SS)
set ::clock_tree_built 1
read_sdc $::env(ECO2_SDC)
set_propagated_clock [all_clocks]

set step   $::env(ECO2_STEP)
set floor  $::env(ECO2_FLOOR_NS)
set slew   $::env(ECO2_SLEW_LIMIT_NS)
set before [worst_slack max]

set swaps [read_swaps $::env(ECO2_SWAPS_IN)]
set chains [read_swaps $::env(ECO2_CHAINS_IN)]
apply_swaps $swaps
apply_swaps $chains

# ----------------------------------------------------------------------------
# Greedy downsizing
# ----------------------------------------------------------------------------

if {$step eq "size"} {
    set excluded [excluded_cells $::env(ECO2_CLASSES)]
    set candidates {}
    foreach inst [get_cells -hierarchical *] {
        set name [get_full_name $inst]
        if {[dict exists $excluded $name] || [dict exists $swaps $name] || [dict exists $chains $name]} {
            continue
        }
        set master [get_property $inst ref_name]
        set smaller [smaller_masters $master]
        if {![llength $smaller]} {
            continue
        }
        lappend candidates [list $inst $master [master_area $master] $smaller]
    }
    puts "eco2: [llength $candidates] cells can be downsized, [dict size $excluded] excluded"

    # Largest cells first
    set tried 0
    set swapped 0
    foreach candidate [lsort -real -decreasing -index 2 $candidates] {
        lassign $candidate inst master area smaller
        incr tried
        if {![sizing_holds $inst $floor $slew]} {
            continue
        }
        foreach target $smaller {
            replace_cell $inst $target
            if {[sizing_holds $inst $floor $slew]} {
                dict set swaps [get_full_name $inst] [list $master $target]
                incr swapped
                break
            }
            replace_cell $inst $master
        }
        if {$tried % 1000 == 0} {
            puts "eco2: $tried tried, $swapped downsized, worst setup [format %.3f [worst_slack max]] ns"
        }
    }
    puts "eco2: $swapped of $tried cells downsized"
}

# ----------------------------------------------------------------------------
# Check in another mode
# ----------------------------------------------------------------------------

# A cell whose worst path in this mode falls under the floor goes back to
# its 1.1 master. Reverting only speeds paths up, so one pass suffices.
if {$step eq "check"} {
    set reverted 0
    dict for {name entry} $swaps {
        lassign $entry master target
        if {[is_delay_cell $master]} {
            continue
        }
        set inst [cell_named $name]
        if {![sizing_holds $inst $floor $slew]} {
            replace_cell $inst $master
            dict unset swaps $name
            incr reverted
        }
    }
    puts "eco2: $reverted cells back to their 1.1 masters"
}

set after [worst_slack max]
puts [format "eco2: worst setup %.4f ns before, %.4f ns after" $before $after]
if {$after < $floor && $after < $before} {
    error "eco2: worst setup $after ns under the floor of $floor ns"
}
write_swaps $swaps $::env(ECO2_SWAPS_OUT)
