# ============================================================================
# eco_procs.tcl    Procedures of the ECO steps
# ============================================================================

# Signal nets of the given cells and of their neighbours within reach: a
# new diode can take the access point of a pin next to it, and the router
# then stops on that pin (DRT-1231). Clock nets keep their wires.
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
                        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
                            dict set nets [$net getName] $net
                        }
                    }
                }
            }
        }
    }
    return [dict values $nets]
}

# Each signal net's pins with their cells' masters and places
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set entries {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend entries [list [$inst getName] [[$iterm getMTerm] getName] \
                                 [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        }
        dict set pins [$net getName] [lsort $entries]
    }
    return $pins
}

# New nets and nets whose pins were changed or moved. A clock net is among
# them only where the repair gave it a diode or moved one of its cells.
proc changed_nets {before} {
    set changed {}
    set after [net_pins]
    dict for {name entries} $after {
        if {[dict exists $before $name] && [dict get $before $name] eq $entries} {
            continue
        }
        set net [[ord::get_db_block] findNet $name]
        if {[$net getSigType] eq "CLOCK"} {
            puts "eco: clock net $name changed and is routed again"
        }
        lappend changed $net
    }
    return $changed
}

# Gate pins over the ratio, by net, from a check_antennas report
proc antenna_pins {report} {
    set pins [dict create]
    set file [open $report]
    set net ""
    set pin ""
    while {[gets $file line] >= 0} {
        if {[regexp {^Net: (\S+)$} $line -> net]} {
            set pin ""
        } elseif {[regexp {^\s+Pin:\s+(\S+) } $line -> pin]} {
        } elseif {[string match "*(VIOLATED)*" $line]} {
            if {$net eq "" || $pin eq ""} {
                close $file
                error "eco: violation without net or pin in $report: $line"
            }
            if {![dict exists $pins $net] || $pin ni [dict get $pins $net]} {
                dict lappend pins $net $pin
            }
        }
    }
    close $file
    if {![dict size $pins]} {
        error "eco: no pin over the ratio in $report"
    }
    return $pins
}

# The repair leaves nets that already carry diodes alone (GRT-0243), and
# one net kept its miss through three rounds. A diode adds no gate area:
# it raises the limit by 400 per um2 of its 0.4347 um2. Each failing cell
# input of such a net therefore gets a buffer (ANTENNA_BUFFER) of its own,
# placed on the gate's cell for legalisation to move beside it: the long
# net then ends on the buffer's input, and only the buffer's short output
# net reaches the gate. A failing SRAM input, and a failing gate on a
# clock net, whose delay the tree has balanced, get a diode of their own.
proc gate_diodes {pins round} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $::env(DIODE_CELL)]
    set buffer_master [[ord::get_db] findMaster $::env(ANTENNA_BUFFER)]
    if {$buffer_master eq "NULL"} {
        error "eco: no master $::env(ANTENNA_BUFFER)"
    }
    set nets     0
    set added    0
    set buffered 0
    dict for {name names} $pins {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco: antenna net $name is not in the design"
        }
        set diodes 0
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] getName] eq $::env(DIODE_CELL)} {
                incr diodes
            }
        }
        if {!$diodes} {
            continue
        }
        foreach pin $names {
            set inst [$block findInst [file dirname $pin]]
            if {$inst eq "NULL"} {
                error "eco: no instance for the antenna pin $pin"
            }
            set gate [$inst findITerm [file tail $pin]]
            if {$gate eq "NULL" || [$gate getNet] ne $net} {
                error "eco: antenna pin $pin is not on $name"
            }
            lassign [$inst getLocation] x y
            set cell_master [[$inst getMaster] getName]
            if {$cell_master ne $::env(SRAM_MASTER) && $cell_master ne $::env(DIODE_CELL) && [$gate isInputSignal]
                    && [$net getSigType] ne "CLOCK"} {
                set buffer [odb::dbInst_create $block $buffer_master eco_ant_buf_${round}_$buffered]
                set output [odb::dbNet_create $block eco_ant_net_${round}_$buffered]
                $buffer setLocation $x $y
                $buffer setPlacementStatus PLACED
                [$buffer findITerm A] connect $net
                [$buffer findITerm X] connect $output
                $gate disconnect
                $gate connect $output
                incr buffered
                continue
            }
            set diode [odb::dbInst_create $block $master eco_diode_${round}_$added]
            $diode setLocation $x $y
            $diode setPlacementStatus PLACED
            [$diode findITerm DIODE] connect $net
            incr added
        }
        incr nets
    }
    puts "eco: $buffered cell inputs buffered and $added diodes put on SRAM and clock inputs, on $nets nets that carry diodes"
}

# Drivers of the nets with a slew or capacitance miss in a report of
# report_check_types, each swapped for the next drive strength of its cell
proc upsize_drivers {report} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set file  [open $report]
    set pins  {}
    while {[gets $file line] >= 0} {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    close $file
    set done [dict create]
    foreach pin $pins {
        # The timer prints bus and generate indices bare, the database
        # keeps them escaped
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL"} {
            set iterm [$block findITerm [string map {[ \\[ ] \\]} $pin]]
        }
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "eco: no pin $pin in the design"
        }
        foreach other [[$iterm getNet] getITerms] {
            if {![$other isOutputSignal]} {
                continue
            }
            set inst [$other getInst]
            if {[dict exists $done [$inst getName]]} {
                continue
            }
            dict set done [$inst getName] 1
            set master [[$inst getMaster] getName]
            if {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_(\d+)$} $master -> base drive]} {
                puts "eco: [$inst getName] ($master) has no drive strengths, left as it is"
                continue
            }
            set next ""
            foreach size {1 2 4 6 8 12 16} {
                if {$size > $drive && [$db findMaster ${base}_$size] ne "NULL"} {
                    set next ${base}_$size
                    break
                }
            }
            if {$next eq ""} {
                puts "eco: [$inst getName] ($master) is at its largest drive"
                continue
            }
            replace_cell [$inst getName] $next
            puts "eco: [$inst getName] $master -> $next"
        }
    }
}

proc destroy_wires {nets} {
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
