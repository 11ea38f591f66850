# ============================================================================
# check_views_ports.tcl    Slack of every port path, for the view checks
# ============================================================================

# Slack of each port's worst path per clock, kind and transition at the
# port. Inputs are keyed by the capturing clock and outputs by the launching
# clock, as in the figures. Every constrained path counts, bounded ones too.
proc port_slacks {} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }

    set slacks {}
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {$name in $clock_ports} continue
        foreach transition {rise fall} {
            foreach {kind side} {setup max hold min} {
                foreach end [find_timing_paths -${transition}_from $port -path_delay $side \
                                 -group_path_count 100000 -endpoint_path_count 1] {
                    set clock [get_property $end endpoint_clock]
                    set clock [expr {$clock in {"" NULL} ? "none" : [sta::get_name $clock]}]
                    set key   [list $name $clock $kind $transition]
                    set slack [expr {[$end slack] * 1e9}]
                    if {![dict exists $slacks $key] || $slack < [dict get $slacks $key]} {
                        dict set slacks $key $slack
                    }
                }
            }
        }
    }

    foreach port [all_outputs] {
        set name [get_full_name $port]
        foreach transition {rise fall} {
            foreach side {max min} {
                foreach clock [all_clocks] {
                    foreach end [find_timing_paths -from $clock -${transition}_to $port -path_delay $side \
                                     -group_path_count 1 -endpoint_path_count 1] {
                        set key   [list $name [sta::get_name $clock] $side $transition]
                        set slack [expr {[$end slack] * 1e9}]
                        if {![dict exists $slacks $key] || $slack < [dict get $slacks $key]} {
                            dict set slacks $key $slack
                        }
                    }
                }
            }
        }
    }
    return $slacks
}
