# ============================================================================
# eco_procs.tcl    Procedures of the ECO steps
# ============================================================================

# The locations of every cell, to find what a round adds or moves
proc cell_places {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [$inst getLocation]
    }
    return $places
}

# Signal nets of the given cells and of their neighbours within reach: a
# new diode can take the access point of a pin next to it, and the router
# then stops on that pin (DRT-1231).
proc nets_near {cells reach} {
    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]
    set reach [expr {round($reach * $dbu)}]
    set bin   [expr {10 * $dbu}]
    set bins  [dict create]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        dict lappend bins [list [expr {[$box xMin] / $bin}] [expr {[$box yMin] / $bin}]] $inst
    }
    set nets [dict create]
    foreach inst $cells {
        set box [$inst getBBox]
        for {set bx [expr {([$box xMin] - $reach) / $bin - 1}]} {$bx <= ([$box xMax] + $reach) / $bin} {incr bx} {
            for {set by [expr {([$box yMin] - $reach) / $bin - 1}]} {$by <= ([$box yMax] + $reach) / $bin} {incr by} {
                if {![dict exists $bins [list $bx $by]]} {
                    continue
                }
                foreach other [dict get $bins [list $bx $by]] {
                    set near [$other getBBox]
                    if {[$near xMax] < [$box xMin] - $reach || [$near xMin] > [$box xMax] + $reach
                            || [$near yMax] < [$box yMin] - $reach || [$near yMin] > [$box yMax] + $reach} {
                        continue
                    }
                    foreach iterm [$other getITerms] {
                        set net [$iterm getNet]
                        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                            dict set nets [$net getName] $net
                        }
                    }
                }
            }
        }
    }
    return [dict values $nets]
}

proc changed_cells {before} {
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [$inst getLocation]} {
            lappend changed $inst
        }
    }
    puts "eco: [llength $changed] cells added or moved"
    return $changed
}

proc destroy_wires {nets} {
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
