# ============================================================================
# eco2_edit.tcl    ECO 2 swaps in place and global route
# ============================================================================

source flow/common.tcl
read_db $::env(ECO2_START)
set_cell_rules
load_parasitics
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
source flow/eco_procs.tcl
source eco/eco1_procs.tcl
source eco/eco2_procs.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set before [net_pins]
set origins [dict create]
foreach inst [$block getInsts] {
    dict set origins [$inst getName] [$inst getLocation]
}
global_route -start_incremental

# ----------------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------------

set swapped 0
foreach list [list $::env(ECO2_SWAPS) $::env(ECO2_CHAINS)] {
    set swaps [read_swaps $list]
    apply_swaps $swaps
    incr swapped [dict size $swaps]
}

# A mirrored cell keeps its right edge through a swap, so it is put back
# at its origin, where the smaller master lies inside the old one. FIRM
# cells are released for the move alone.
set restored 0
foreach inst [$block getInsts] {
    set origin [dict get $origins [$inst getName]]
    if {$origin ne [$inst getLocation]} {
        set status [$inst getPlacementStatus]
        $inst setPlacementStatus PLACED
        $inst setLocation {*}$origin
        $inst setPlacementStatus $status
        incr restored
    }
}
puts "eco2: $restored mirrored cells put back at their origins"
puts "eco2: $swapped cells swapped in place"

# ----------------------------------------------------------------------------
# Planned diodes
# ----------------------------------------------------------------------------

# Each at the free sites nearest its gate, which the downsized gate has
# usually just freed beside itself; fill under it gives way
set fillers_removed 0
index_sites
set moved_off 0.0
set placed_diodes [apply_diodes [read_diodes $::env(ECO2_DIODES)]]
foreach entry $placed_diodes {
    lassign $entry diode gate
    lassign [$gate getLocation] x y
    set moved_off [expr {max($moved_off, [place_near $diode $x $y])}]
}
puts [format "eco2: %d planned diodes placed, the farthest %.2f um from its gate, %d fill cells taken out" \
          [llength [read_diodes $::env(ECO2_DIODES)]] [expr {$moved_off / [$block getDefUnits]}] $fillers_removed]

# ----------------------------------------------------------------------------
# Global route of the touched nets
# ----------------------------------------------------------------------------

# The incremental route sent eight nets with a planned diode through
# another channel, from about 190 um of 1.1 wire to 1,600 um of guides,
# because the channel mouths below the north strip were full. A net whose
# guides grow to over twice their 1.1 length and 100 um more is detoured.
# Such a net's diode goes again and its gate takes back its 1.1 master,
# which gives the net its 1.1 pins, and the net is routed again.
proc guide_length {net} {
    set length 0
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set length [expr {$length + max([$box dx], [$box dy])}]
    }
    return $length
}

proc detoured {net old_length} {
    set dbu [[ord::get_db_block] getDefUnits]
    set old [expr {[dict exists $old_length [$net getName]] ? [dict get $old_length [$net getName]] : 0}]
    return [expr {[guide_length $net] > 2 * $old + 100 * $dbu}]
}

set nets [changed_nets $before]
set old_length [dict create]
foreach net $nets {
    dict set old_length [$net getName] [guide_length $net]
}
destroy_wires $nets
set stream [open $::env(ECO2_NETS_REPORT) w]
foreach net $nets {
    puts $stream [$net getName]
}
close $stream
puts "eco2: [llength $nets] nets lose their wires and are routed again"
global_route -end_incremental

set detours 0
foreach net $nets {
    incr detours [detoured $net $old_length]
}
set taken_back {}
foreach entry $placed_diodes {
    lassign $entry diode gate
    set net [[$diode findITerm DIODE] getNet]
    if {[detoured $net $old_length]} {
        lappend taken_back [list $diode $gate $net]
    }
}
puts "eco2: $detours rerouted nets detoured,\
      [llength $taken_back] with a planned diode"
if {[llength $taken_back]} {
    set all_swaps [dict merge [read_swaps $::env(ECO2_SWAPS)] [read_swaps $::env(ECO2_CHAINS)]]
    global_route -start_incremental
    set stream [open $::env(ECO2_TAKEN_BACK) w]
    foreach entry $taken_back {
        lassign $entry diode gate net
        odb::dbInst_destroy $diode
        set name [$gate getName]
        set origin [$gate getLocation]
        set master [lindex [dict get $all_swaps [string map {\\ {}} $name]] 0]
        $gate swapMaster [$db findMaster $master]
        set status [$gate getPlacementStatus]
        $gate setPlacementStatus PLACED
        $gate setLocation {*}$origin
        $gate setPlacementStatus $status
        puts $stream [list $name $master]
        puts "eco2: [$net getName] detoured, its diode goes and $name takes $master again"
    }
    close $stream
    # A planned diode that lay in the sites a gate takes back moves aside
    index_sites
    foreach entry $taken_back {
        set box [[lindex $entry 1] getBBox]
        foreach other $placed_diodes {
            set diode [lindex $other 0]
            if {[lsearch -exact [lmap item $taken_back { lindex $item 0 }] $diode] >= 0} {
                continue
            }
            set edge [$diode getBBox]
            if {[$edge xMin] < [$box xMax] && [$edge xMax] > [$box xMin] && [$edge yMin] < [$box yMax]
                    && [$edge yMax] > [$box yMin]} {
                lassign [[lindex $other 1] getLocation] x y
                unplace $diode
                place_near $diode $x $y
            }
        }
    }
    global_route -end_incremental
    set left 0
    foreach entry $taken_back {
        incr left [detoured [lindex $entry 2] $old_length]
    }
    puts "eco2: $left of them still detoured after the second route"
} else {
    close [open $::env(ECO2_TAKEN_BACK) w]
}

# The placer reads the cells once, at its first command, and misses a
# master swapped after it (the eight gates taken back above overlapped the
# fill), so its first command comes only here
filler_placement [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
global_connect
check_placement -verbose -report_file $::env(BUILD_DIR)/reports/eco2_placement_final.rpt

write_stage $::env(ECO2_EDIT_ODB)
