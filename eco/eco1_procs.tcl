# ============================================================================
# eco1_procs.tcl    Lookup, free-site placement and sizing of ECO 1
# ============================================================================

# ----------------------------------------------------------------------------
# Lookup
# ----------------------------------------------------------------------------

# The netlist gives bus and generate indices bare, the database keeps the
# indices of escaped names escaped
proc find_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
        error "eco1: no net $name in the database"
    }
    return $net
}

proc find_inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "eco1: no instance $name in the database"
    }
    return $inst
}

# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------

# Fill and decap cells of the fill step give way; every other cell, the
# taps and end caps among them, keeps its place
proc removable {inst} {
    set fillers [concat $::env(FILL_CELLS) $::env(DECAP_CELLS)]
    return [expr {[string match "FILLER_*" [$inst getName]] && [[$inst getMaster] getName] in $fillers}]
}

# Occupied spans of each row, from every placed cell that stays
proc index_sites {} {
    global rows row_height spans row_fillers
    set block [ord::get_db_block]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [$row getSpacing]]
    }
    set rows [lsort -integer -index 0 $rows]
    set row_height [expr {[lindex $rows 1 0] - [lindex $rows 0 0]}]
    set spans [dict create]
    set row_fillers [dict create]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
            continue
        }
        set box [$inst getBBox]
        for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
            if {[removable $inst]} {
                dict lappend row_fillers $y $inst
            } else {
                dict lappend spans $y [list [$box xMin] [$box xMax] [$inst getName]]
            }
        }
    }
}

# The free position nearest the target in one row, or an empty list
proc row_position {row width target_x} {
    global spans
    lassign $row y xmin xmax orient spacing
    set taken {}
    if {[dict exists $spans $y]} {
        set taken [lsort -integer -index 0 [dict get $spans $y]]
    }
    set best {}
    set start $xmin
    foreach span [concat $taken [list [list $xmax $xmax]]] {
        lassign $span left right
        set end $left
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

# Places a cell at the free sites nearest the target (database units),
# taking out the fill and decap under it. Returns the distance.
proc place_near {inst target_x target_y} {
    global rows spans row_fillers fillers_removed
    set width [[$inst getMaster] getWidth]
    set best {}
    set best_cost 0
    foreach row $rows {
        set dy [expr {abs([lindex $row 0] - $target_y)}]
        if {$best ne "" && $dy >= $best_cost} {
            continue
        }
        set position [row_position $row $width $target_x]
        if {$position eq ""} {
            continue
        }
        set cost [expr {abs([lindex $position 0] - $target_x) + $dy}]
        if {$best eq "" || $cost < $best_cost} {
            set best $position
            set best_cost $cost
        }
    }
    if {$best eq ""} {
        error "eco1: no free sites for [$inst getName]"
    }
    lassign $best x y orient
    set right [expr {$x + $width}]
    if {[dict exists $row_fillers $y]} {
        set kept {}
        foreach filler [dict get $row_fillers $y] {
            set box [$filler getBBox]
            if {[$box xMax] > $x && [$box xMin] < $right} {
                odb::dbInst_destroy $filler
                incr fillers_removed
            } else {
                lappend kept $filler
            }
        }
        dict set row_fillers $y $kept
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict lappend spans $y [list $x $right [$inst getName]]
    return $best_cost
}

# Frees the sites of a new cell, to place it again
proc unplace {inst} {
    global spans
    set box [$inst getBBox]
    set y [$box yMin]
    set kept {}
    foreach span [dict get $spans $y] {
        if {[lindex $span 2] ne [$inst getName]} {
            lappend kept $span
        }
    }
    dict set spans $y $kept
    $inst setPlacementStatus NONE
}

# ----------------------------------------------------------------------------
# Sizing
# ----------------------------------------------------------------------------

# Drivers among the given cells of pins in a report_check_types list, each
# swapped for the next drive strength and placed again near where it was.
# Returns the number swapped.
set isolated_nets [dict create]

proc upsize_new_drivers {report names} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set file  [open $report]
    set drivers [dict create]
    set isolated [dict create]
    set swapped 0
    while {[gets $file line] >= 0} {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
            continue
        }
        # Macro bus pins keep their indices bare under an escaped instance
        set iterm [[find_inst [file dirname $pin]] findITerm [file tail $pin]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            close $file
            error "eco1: no pin $pin in the design"
        }
        set net [$iterm getNet]
        set new_driver 0
        set new_loads {}
        foreach other [$net getITerms] {
            if {[$other isOutputSignal] && [[$other getInst] getName] in $names} {
                dict set drivers [[$other getInst] getName] [$other getInst]
                set new_driver 1
            } elseif {[$other isInputSignal] && [[$other getInst] getName] in $names
                      && ![string match "eco1_buffer_*" [[$other getInst] getName]]} {
                lappend new_loads $other
            }
        }
        if {!$new_driver && [llength $new_loads] && ![dict exists $::isolated_nets [$net getName]]} {
            dict set isolated [$net getName] $new_loads
            dict set ::isolated_nets [$net getName] 1
        }
    }
    close $file

    # A 1.0 net that misses its slew once new cells load it keeps its old
    # loads, and the new ones move behind a small buffer
    dict for {name loads} $isolated {
        set buffer [insert_buffer [find_net $name] $loads $::env(ECO1_ISOLATION_BUFFER)]
        puts "eco1: [llength $loads] new loads of $name moved behind [$buffer getName]"
        incr swapped
    }
    dict for {name inst} $drivers {
        set master [[$inst getMaster] getName]
        if {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_(\d+)$} $master -> base drive]} {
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
            if {![drives_buffer_only $inst]} {
                buffer_loads $inst
                incr swapped
            } else {
                puts "eco1: $name ($master) is at its largest drive and left as it is"
            }
            continue
        }
        lassign [$inst getLocation] x y
        unplace $inst
        $inst swapMaster [$db findMaster $next]
        place_near $inst $x $y
        puts "eco1: $name $master -> $next"
        incr swapped
    }
    return $swapped
}

proc load_count {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set count 0
            foreach other [[$iterm getNet] getITerms] {
                if {[$other isInputSignal]} {
                    incr count
                }
            }
            return $count
        }
    }
    return 0
}

# A driver whose one load is a buffer of this stage gets no second one
proc drives_buffer_only {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set loads {}
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isInputSignal]} {
                lappend loads [[$other getInst] getName]
            }
        }
        return [expr {[llength $loads] == 1 && [string match "eco1_buffer_*" [lindex $loads 0]]}]
    }
    return 0
}

# A buffer between a driver at its largest drive and all its loads, placed
# at their centre
proc buffer_loads {inst} {
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set output $iterm
        }
    }
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    insert_buffer [$output getNet] $loads $::env(ECO1_BUFFER)
    puts "eco1: [$inst getName] ([[$inst getMaster] getName]) drives [llength $loads] loads through a buffer"
}

# A buffer of the given master between a net and some of its loads, placed
# at the centre of those loads
proc insert_buffer {net loads master} {
    global eco1_buffers
    set block [ord::get_db_block]
    set index [incr eco1_buffers]
    set name eco1_buffer_$index
    while {[$block findInst $name] ne "NULL"} {
        set index [incr eco1_buffers]
        set name eco1_buffer_$index
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set buffered [odb::dbNet_create $block ${name}_net]
    set xs {}
    set ys {}
    foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
        $iterm disconnect
        $iterm connect $buffered
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffered
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    place_near $buffer $x $y
    return $buffer
}
