# ============================================================================
# macro_edge.tcl    Decap rows along the macros' north edges
# ============================================================================

source flow/common.tcl
read_db $::env(EDGE_IN_ODB)

# The gcell row that holds each macro's north edge keeps only a few tracks,
# since the macro takes most of it. The soft blockages of the channel
# mouths push the mouths' cells sideways into the rows just above the
# macros, whose pins then fall into that gcell row, and global routing
# overflowed there. Those rows are filled with fixed decaps over each
# macro's width. A placement blockage would do the same but takes the
# rows' tap cells out of their rows for the placement check.
set block   [ord::get_db_block]
set dbu     [$block getDefUnits]
set halo    [expr {round($::env(MACRO_HALO_UM) * $dbu)}]
set depth   [expr {round($::env(MACRO_EDGE_BLOCK_UM) * $dbu)}]
set masters {}
foreach name $::env(DECAP_CELLS) {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "macro_edge: no master $name"
    }
    lappend masters $master
}
set masters [lsort -command {apply {{a b} {expr {[$b getWidth] - [$a getWidth]}}}} $masters]

# Occupied stretches of each row, taps and endcaps included
proc row_taken {row} {
    set box   [$row getBBox]
    set taken {}
    foreach inst [[ord::get_db_block] getInsts] {
        set inst_box [$inst getBBox]
        if {[$inst_box yMin] < [$box yMax] && [$inst_box yMax] > [$box yMin]
                && [$inst_box xMax] > [$box xMin] && [$inst_box xMin] < [$box xMax]} {
            lappend taken [list [$inst_box xMin] [$inst_box xMax]]
        }
    }
    return [lsort -integer -index 0 $taken]
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER)} {
        set box [$inst getBBox]
        lappend macros [list [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}] [$box yMax]]
    }
}
if {![llength $macros]} {
    error "macro_edge: no $::env(SRAM_MASTER) in $::env(EDGE_IN_ODB)"
}

set placed 0
set rows   0
foreach row [$block getRows] {
    set box  [$row getBBox]
    set site [[$row getSite] getWidth]
    set x0   [$box xMin]
    foreach macro $macros {
        lassign $macro west east top
        if {[$box yMax] <= $top || [$box yMin] >= $top + $depth
                || [$box xMax] <= $west || [$box xMin] >= $east} {
            continue
        }
        incr rows
        set taken [row_taken $row]
        set east  [expr {min($east, [$box xMax])}]
        set x     [expr {$x0 + ((max($west, $x0) - $x0 + $site - 1) / $site) * $site}]
        while {$x < $east} {
            set blocked 0
            foreach span $taken {
                lassign $span start end
                if {$x >= $start && $x < $end} {
                    set x [expr {$x0 + (($end - $x0 + $site - 1) / $site) * $site}]
                    set blocked 1
                    break
                }
            }
            if {$blocked} {
                continue
            }
            set room $east
            foreach span $taken {
                if {[lindex $span 0] >= $x} {
                    set room [expr {min($room, [lindex $span 0])}]
                    break
                }
            }
            set fitted 0
            foreach master $masters {
                if {$x + [$master getWidth] <= $room} {
                    set inst [odb::dbInst_create $block $master macro_edge_decap_$placed]
                    $inst setOrient [$row getOrient]
                    $inst setLocation $x [$box yMin]
                    $inst setPlacementStatus "FIRM"
                    incr placed
                    set x [expr {$x + [$master getWidth]}]
                    set fitted 1
                    break
                }
            }
            if {!$fitted} {
                set x [expr {$x + $site}]
            }
        }
    }
}
if {$placed == 0} {
    error "macro_edge: no decap placed"
}
global_connect
puts "macro_edge: $placed decaps in $rows row spans up to [expr {$depth / double($dbu)}] um above the macros' north edges"

write_stage $::env(EDGE_OUT_ODB)
