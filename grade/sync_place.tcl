# ============================================================================
# sync_place.tcl    Reset synchronisers beside their domains' flops
# ============================================================================

source flow/common.tcl
read_db $::env(SYNC_IN_ODB)

# Global placement puts the cfg_clk and lclk reset synchronisers near the
# reset pins, 1,132 um from the nearest cfg_clk flop and 907 um (across
# the macro row) from the nearest lclk flop. Scan chains stay within one
# domain, so such a pair either takes a chain of its own or joins its
# domain's chain across the gap: with the grade's 72 extra rxclk flops the
# chain shares give cfg_clk one chain, and both pairs crossed their hop
# bounds. SYNC_PLACES lists each synchroniser's instance prefix and a
# point (um) beside its domain's flops. Its flops are set there, each at
# the first free sites of the row that holds the point, and kept FIRM.
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

if {![info exists ::env(SYNC_PLACES)] || [llength $::env(SYNC_PLACES)] == 0
        || [llength $::env(SYNC_PLACES)] % 3 != 0} {
    error "sync_place: SYNC_PLACES needs triples of instance prefix, x and y (um)"
}

proc row_at {block y} {
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$y >= [$box yMin] && $y < [$box yMax]} {
            return $row
        }
    }
    error "sync_place: no row at y [expr {$y / double([$block getDefUnits])}] um"
}

# Occupied stretches of a row from cells already placed
proc row_taken {block row} {
    set box   [$row getBBox]
    set taken {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
            continue
        }
        set inst_box [$inst getBBox]
        if {[$inst_box yMin] < [$box yMax] && [$inst_box yMax] > [$box yMin]
                && [$inst_box xMax] > [$box xMin] && [$inst_box xMin] < [$box xMax]} {
            lappend taken [list [$inst_box xMin] [$inst_box xMax]]
        }
    }
    return $taken
}

set placed 0
foreach {prefix x_um y_um} $::env(SYNC_PLACES) {
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match "$prefix/*" [$inst getName]] && [regexp {__sdf} [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    if {[llength $flops] != 2} {
        error "sync_place: $prefix has [llength $flops] scan flops, not the two stages of a synchroniser"
    }
    set row  [row_at $block [expr {round($y_um * $dbu)}]]
    set box  [$row getBBox]
    set site [[$row getSite] getWidth]
    set x0   [$box xMin]
    set x    [expr {$x0 + ((round($x_um * $dbu) - $x0 + $site - 1) / $site) * $site}]
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops] {
        set width [[$inst getMaster] getWidth]
        while {1} {
            if {$x + $width > [$box xMax]} {
                error "sync_place: no room for [$inst getName] in the row at [expr {[$box yMin] / double($dbu)}] um"
            }
            set clash ""
            foreach span [row_taken $block $row] {
                lassign $span start end
                if {$x < $end && $x + $width > $start} {
                    set clash $end
                    break
                }
            }
            if {$clash eq ""} {
                break
            }
            set x [expr {$x0 + (($clash - $x0 + $site - 1) / $site) * $site}]
        }
        $inst setOrient [$row getOrient]
        $inst setLocation $x [$box yMin]
        $inst setPlacementStatus "FIRM"
        puts [format "sync_place: %s at %.2f %.2f um" [$inst getName] [expr {$x / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
        set x [expr {$x + $width}]
        incr placed
    }
}
puts "sync_place: $placed synchroniser flops placed"

write_stage $::env(SYNC_OUT_ODB)
