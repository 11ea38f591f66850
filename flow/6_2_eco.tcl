# ============================================================================
# 6_2_eco.tcl    Antenna repair rounds on the routed database
# ============================================================================

source flow/common.tcl
read_db $::env(ROUTE_ODB)
set_cell_rules
load_parasitics
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
pad_cells

# ----------------------------------------------------------------------------
# Antenna rounds
# ----------------------------------------------------------------------------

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

# The router can still stop on a pin that lost its access to wires left in
# place, also on nets that were not touched. The wires around each such pin
# are then taken up as well and the route is run again.
proc route_round {round} {
    for {set attempt 0} {$attempt < 4} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {
            detailed_route \
                -output_drc $::env(BUILD_DIR)/reports/6_2_eco_drc_$round.rpt \
                -droute_end_iter $::env(DROUTE_END_ITER) \
                -verbose 1
        } message]
        set log [utl::teeStringEnd]
        if {!$failed} {
            return
        }
        set cells {}
        foreach {- pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log] {
            set inst [[ord::get_db_block] findInst [file dirname $pin]]
            if {$inst eq "NULL"} {
                error "eco: no instance for the pin $pin"
            }
            lappend cells $inst
        }
        if {![llength $cells]} {
            error $message
        }
        set nets [nets_near $cells 5.0]
        puts "eco: router stopped on [llength $cells] pins, [llength $nets] nets around them rerouted"
        global_route -start_incremental
        destroy_wires $nets
        global_route -end_incremental
    }
    error "eco: the router still stops after $attempt attempts"
}

# The repair after global routing sees only the guides. Detailed routing
# lengthens some nets past the ratio, so each round repairs the routed wires,
# places the diodes in room left by the fill and routes the touched nets
# again.
set round 0
while {[check_antennas -report_file $::env(BUILD_DIR)/reports/6_2_antenna_$round.rpt] > 0
       && $round < $::env(ECO_ANTENNA_ROUNDS)} {
    remove_fillers
    set before [cell_places]
    global_route -start_incremental
    repair_antennas -iterations 1 -ratio_margin 20
    detailed_placement
    check_placement
    set nets [nets_near [changed_cells $before] 3.0]
    destroy_wires $nets
    puts "eco: [llength $nets] nets rerouted in round $round"
    global_route -end_incremental
    filler_placement [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
    global_connect
    route_round $round
    incr round
}
puts "eco: $round antenna rounds"

write_stage $::env(ECO_ODB)
