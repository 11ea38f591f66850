# ============================================================================
# eco2_repair.tcl    Antenna and slew repair of ECO 2's nets
# ============================================================================

source flow/common.tcl
read_db $::env(ECO_IN)
set_cell_rules
load_parasitics
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
source flow/eco_procs.tcl
source eco/eco1_procs.tcl
source eco/eco2_procs.tcl

# ECO 1's row_position takes every cell at a row's height as a bound, also
# those of the other row segments beside the macros, so a gap between two
# segments could pass for free sites (a diode at x 448.96 um, between the
# rows either side of bank 0's halo, in the third run). Here only the cells
# over the segment count, and a gap ends at the segment's edge.
proc row_position {row width target_x} {
    global spans
    lassign $row y xmin xmax orient spacing
    set taken {}
    if {[dict exists $spans $y]} {
        foreach span [dict get $spans $y] {
            if {[lindex $span 1] > $xmin && [lindex $span 0] < $xmax} {
                lappend taken $span
            }
        }
        set taken [lsort -integer -index 0 $taken]
    }
    set best {}
    set start $xmin
    foreach span [concat $taken [list [list $xmax $xmax]]] {
        lassign $span left right
        set end [expr {min($left, $xmax)}]
        if {$end - $start >= $width} {
            set x [expr {max($start, min($target_x, $end - $width))}]
            set x [expr {$xmin + (($x - $xmin) / $spacing) * $spacing}]
            if {$x < $start} {
                incr x $spacing
            }
            if {$x + $width <= $end && ($best eq "" || abs($x - $target_x) < abs([lindex $best 0] - $target_x))} {
                set best [list $x $y $orient]
            }
        }
        set start [expr {max($start, $right)}]
    }
    return $best
}

set block [ord::get_db_block]
set db    [ord::get_db]
set round $::env(ECO_ROUND)
set touched {}
foreach list [list $::env(ECO2_NETS_REPORT) $::env(ECO2_REPAIR_NETS)] {
    set file [open $list]
    while {[gets $file name] >= 0} {
        lappend touched $name
    }
    close $file
}
set swaps [dict merge [read_swaps $::env(ECO2_SWAPS)] [read_swaps $::env(ECO2_CHAINS)]]

set before [net_pins]
global_route -start_incremental
index_sites
set fillers_removed 0

# A diode beside each gate over the ratio, on nets that the ECO routed
set report $::env(BUILD_DIR)/reports/6_2_antenna_$round.rpt
set diodes 0
lassign $::env(ECO_COUNTS) antenna slew cap
if {$antenna > 0} {
    set master [$db findMaster $::env(DIODE_CELL)]
    # The router also rewires untouched neighbours, so a miss can lie on a
    # net whose pins did not change
    set neighbours 0
    dict for {name pins} [antenna_pins $report] {
        set net [find_net $name]
        if {[$net getName] ni $touched} {
            incr neighbours
        }
        foreach pin $pins {
            set gate [find_inst [file dirname $pin]]
            set diode [odb::dbInst_create $block $master ${round}_diode_$diodes]
            [$diode findITerm DIODE] connect $net
            lassign [$gate getLocation] x y
            place_near $diode $x $y
            incr diodes
        }
    }
}
puts "eco2: $diodes diodes added, on [expr {$antenna > 0 ? $neighbours : 0}] nets that the ECO's edits did not touch"

# A swapped driver that misses its slew or capacitance goes back to its
# 1.1 master, which fits at its origin
set reverted 0
set upsized 0
set done [dict create]
if {$slew + $cap > 0} {
    set file [open $::env(BUILD_DIR)/reports/6_2_slew_$round.rpt]
    while {[gets $file line] >= 0} {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
            continue
        }
        set iterm [[find_inst [file dirname $pin]] findITerm [file tail $pin]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "eco2: no pin $pin in the design"
        }
        foreach other [[$iterm getNet] getITerms] {
            if {![$other isOutputSignal]} {
                continue
            }
            set name [[$other getInst] getName]
            set current [[[$other getInst] getMaster] getName]
            if {[dict exists $done $name]} {
                continue
            }
            dict set done $name 1
            set drive_now [lindex [split $current _] end]
            set drive_old [expr {[dict exists $swaps $name] ? [lindex [split [lindex [dict get $swaps $name] 0] _] end] : 0}]
            if {[string is integer -strict $drive_now] && [string is integer -strict $drive_old]
                && $drive_now < $drive_old} {
                set master [lindex [dict get $swaps $name] 0]
            } else {
                # A driver at its 1.1 master, loaded now by new diodes,
                # takes the next drive of its family at its origin
                set master ""
                if {[regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_(\d+)$} $current -> family drive]} {
                    foreach size {1 2 4 6 8 12 16} {
                        if {$size > $drive && [$db findMaster ${family}_$size] ne "NULL"} {
                            set master ${family}_$size
                            break
                        }
                    }
                }
                if {$master eq ""} {
                    error "eco2: $pin misses its limit and its driver $name ($current) has no larger drive"
                }
                incr upsized
            }
            if {$current ne $master && $drive_old <= $drive_now} {
                # A larger drive than 1.1's needs sites of its own, which
                # the nearest free ones give, so this cell moves
                set inst [$other getInst]
                lassign [$inst getLocation] x y
                # The site index again, since fill may have gone since
                index_sites
                unplace $inst
                $inst swapMaster [$db findMaster $master]
                place_near $inst $x $y
                puts "eco2: $name $current -> $master, moved to [$inst getLocation]"
                incr reverted
            } elseif {$current ne $master} {
                set origin [[$other getInst] getLocation]
                [$other getInst] swapMaster [$db findMaster $master]
                set status [[$other getInst] getPlacementStatus]
                [$other getInst] setPlacementStatus PLACED
                [$other getInst] setLocation {*}$origin
                [$other getInst] setPlacementStatus $status
                # The fill that took the freed sites gives way again
                set box [[$other getInst] getBBox]
                foreach filler [$block getInsts] {
                    set edge [$filler getBBox]
                    if {[removable $filler] && [$edge xMin] < [$box xMax] && [$edge xMax] > [$box xMin]
                        && [$edge yMin] < [$box yMax] && [$edge yMax] > [$box yMin]} {
                        odb::dbInst_destroy $filler
                        incr fillers_removed
                    }
                }
                puts "eco2: $name $current -> $master"
                incr reverted
            }
        }
    }
    close $file
}
puts "eco2: $reverted drivers resized, $upsized of them at their 1.1 masters and sized up"
check_placement -verbose -report_file $::env(BUILD_DIR)/reports/eco2_placement_$round.rpt

set nets [changed_nets $before]
destroy_wires $nets
set file [open $::env(ECO2_REPAIR_NETS) a]
foreach net $nets {
    if {[$net getName] ni $touched} {
        puts $file [$net getName]
    }
}
close $file
puts "eco2: [llength $nets] nets routed again in repair round $round, $fillers_removed fill and decap cells taken out"
global_route -end_incremental
filler_placement [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
global_connect
check_placement

write_stage $::env(ECO_OUT)
