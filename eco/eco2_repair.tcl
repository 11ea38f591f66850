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

# A repeater at the free sites nearest the given loads, which move to its
# output net
proc add_repeater {net loads} {
    global repeaters
    set block [ord::get_db_block]
    set name eco2_repeater_[incr repeaters]
    while {[$block findInst $name] ne "NULL"} {
        set name eco2_repeater_[incr repeaters]
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(ECO2_REPEATER)] $name]
    set output [odb::dbNet_create $block ${name}_net]
    set xs {}
    set ys {}
    foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
        $iterm disconnect
        $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    index_sites
    place_near $buffer [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
                       [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    return $buffer
}

# A slew or capacitance miss first takes the swap of its net's driver back
# to the 1.1 master, which fits at the cell's origin. A driver already at
# its 1.1 master keeps its place and master, and the missing loads (or,
# for a capacitance miss, every load) move behind a repeater in free
# sites. No cell that was placed in 1.1 moves.
set reverted 0
set repeaters_added 0
set done [dict create]
set buffered [dict create]
set reverted_nets [dict create]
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
        set net [$iterm getNet]
        if {[dict exists $reverted_nets [$net getName]]} {
            continue
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            error "eco2: $pin misses its limit on a net without a cell driver"
        }
        set inst [$driver getInst]
        set name [$inst getName]
        set current [[$inst getMaster] getName]
        if {[dict exists $swaps $name] && [lindex [dict get $swaps $name] 1] eq $current} {
            if {![dict exists $done $name]} {
                dict set done $name 1
                set master [lindex [dict get $swaps $name] 0]
                set origin [$inst getLocation]
                $inst swapMaster [$db findMaster $master]
                set status [$inst getPlacementStatus]
                $inst setPlacementStatus PLACED
                $inst setLocation {*}$origin
                $inst setPlacementStatus $status
                # The fill that took the freed sites gives way again
                set box [$inst getBBox]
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
            dict set reverted_nets [$net getName] 1
            continue
        }
        set loads [expr {[$iterm isOutputSignal] ? {} : [list $iterm]}]
        if {![llength $loads]} {
            foreach other [$net getITerms] {
                if {[$other isInputSignal]} {
                    lappend loads $other
                }
            }
        }
        foreach load $loads {
            dict lappend buffered [$net getName] $load
        }
    }
    close $file
    dict for {name loads} $buffered {
        set net [find_net $name]
        set buffer [add_repeater $net [lsort -unique $loads]]
        puts "eco2: [llength [lsort -unique $loads]] loads of $name behind [$buffer getName] at [$buffer getLocation]"
        incr repeaters_added
    }
}
puts "eco2: $reverted drivers back to their 1.1 masters, $repeaters_added repeaters added"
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
