# ============================================================================
# channel_clear.tcl    Logic out of the SRAM channels before legalisation
# ============================================================================

source flow/common.tcl
read_db $::env(CHANNEL_IN_ODB)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
# Cells are taken only from the channels and the rows next to their ends,
# and only as far as those rows. Cleared over the whole mouth, the u_fill
# cells of the north mouth were pushed over the macro's top rows, whose
# gcells have almost no tracks, and global routing overflowed there.
set mouth [expr {round($::env(CHANNEL_CLEAR_UM) * $dbu)}]

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} {
        continue
    }
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
}
if {![llength $macros]} {
    error "channel: no $::env(SRAM_MASTER) in $::env(CHANNEL_IN_ODB)"
}
set macros [lsort -integer -index 0 $macros]
set bottom [lindex $macros 0 2]
set top    [lindex $macros 0 3]
set core   [$block getCoreArea]
set channels {}
set west [$core xMin]
foreach macro $macros {
    lappend channels [list $west [lindex $macro 0]]
    set west [lindex $macro 1]
}
lappend channels [list $west [$core xMax]]

# ----------------------------------------------------------------------------
# Moves
# ----------------------------------------------------------------------------

# The base step keeps every cell with a pin on an SRAM net, and the SRAMs'
# supply pins put VDD and VSS among those nets. Once the spare step has run
# global_connect, that keeps every cell. Here every cell but the buffers,
# inverters and ties is moved, which the channel rule allows, and the
# base step moves buffers again at global route.
set kept_kinds {buf clkbuf inv clkinv dlygate clkdlybuf dlymetal conb}
set moved 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst getPlacementStatus] ne "PLACED" || [$master getType] ne "CORE" || [string match spare_* [$inst getName]]} {
        continue
    }
    set kind ""
    regexp {__([a-z0-9]+?)_\d+$} [$master getName] -> kind
    if {$kind in $kept_kinds} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach channel $channels {
        lassign $channel west east
        if {$x < $west || $x > $east} {
            continue
        }
        if {($y >= $bottom - $mouth && $y < $bottom) || ($y >= $bottom && $y <= $top) || ($y > $top && $y <= $top + $mouth)} {
            if {$y < ($bottom + $top) / 2} {
                set target [expr {$bottom - $mouth - ([$box yMax] - [$box yMin])}]
            } else {
                set target [expr {$top + $mouth}]
            }
            puts "channel: [$inst getName] ([$master getName]) from y [format %.2f [expr {[$box yMin] / double($dbu)}]] um"
            $inst setLocation [$box xMin] $target
            incr moved
        }
        break
    }
}
puts "channel: $moved cells moved out of the channels and their mouths"

# ----------------------------------------------------------------------------
# North strip spread
# ----------------------------------------------------------------------------

# The fill's index logic packs into a few columns of the north strip, where
# detailed routing left shorts. STRIP_SPREAD_UM gives a span of the strip
# and a wider one (west, east, new west, new east), and the strip's cells
# in the first are spread linearly over the second.
if {[info exists ::env(STRIP_SPREAD_UM)] && [llength $::env(STRIP_SPREAD_UM)] != 0 && [llength $::env(STRIP_SPREAD_UM)] != 4} {
    puts stderr "channel: STRIP_SPREAD_UM needs four values (west east new_west new_east), got '$::env(STRIP_SPREAD_UM)'"
    exit 1
}
if {[info exists ::env(STRIP_SPREAD_UM)] && [llength $::env(STRIP_SPREAD_UM)] == 4} {
    lassign [lmap value $::env(STRIP_SPREAD_UM) {expr {round($value * $dbu)}}] west east new_west new_east
    set spread 0
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} {
            continue
        }
        set member 0
        foreach pattern $::env(NORTH_STRIP_CELLS) {
            if {[string match $pattern [$inst getName]]} {
                set member 1
                break
            }
        }
        lassign [$inst getLocation] x y
        if {!$member || $y <= $top || $x < $west || $x > $east} {
            continue
        }
        $inst setLocation [expr {$new_west + round(double($x - $west) / ($east - $west) * ($new_east - $new_west))}] $y
        incr spread
    }
    puts "channel: $spread north strip cells spread from $::env(STRIP_SPREAD_UM)"
}

write_stage $::env(CHANNEL_OUT_ODB)
