# ============================================================================
# eco2_procs.tcl    Swap lists and sizing rules of ECO 2
# ============================================================================

# ----------------------------------------------------------------------------
# Swap lists
# ----------------------------------------------------------------------------

# One line per cell: instance, 1.1 master, new master. An empty path or a
# missing file gives an empty list only where the path is empty.
proc read_swaps {path} {
    set swaps [dict create]
    if {$path eq ""} {
        return $swaps
    }
    set stream [open $path]
    while {[gets $stream line] >= 0} {
        if {[llength $line] != 3} {
            error "eco2: $path: unreadable line '$line'"
        }
        lassign $line name master target
        dict set swaps $name [list $master $target]
    }
    close $stream
    return $swaps
}

proc write_swaps {swaps path} {
    set stream [open $path.tmp w]
    foreach name [lsort [dict keys $swaps]] {
        puts $stream [list $name {*}[dict get $swaps $name]]
    }
    close $stream
    file rename -force $path.tmp $path
}

# Brackets of generate and bus indices are escaped, or the pattern reads
# them as a character class
proc cell_named {name} {
    set inst [get_cells -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $inst] != 1 || [get_full_name $inst] ne $name} {
        error "eco2: cell $name not found"
    }
    return $inst
}

proc apply_swaps {swaps} {
    dict for {name entry} $swaps {
        lassign $entry master target
        set inst [cell_named $name]
        if {[get_property $inst ref_name] ne $master} {
            error "eco2: $name is [get_property $inst ref_name], not $master"
        }
        replace_cell $inst $target
    }
}

# Planned diodes, one gate pin a line: cell, pin. The diodes take the names
# eco2_antenna_N in the order of the list, as in the patched parasitics.
proc read_diodes {path} {
    set diodes {}
    if {$path eq ""} {
        return $diodes
    }
    set stream [open $path]
    while {[gets $stream line] >= 0} {
        if {[llength $line] != 2} {
            error "eco2: $path: unreadable line '$line'"
        }
        lappend diodes $line
    }
    close $stream
    return $diodes
}

# Each diode joins the net of its gate, unplaced. Returns the new cells.
proc apply_diodes {diodes} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $::env(DIODE_CELL)]
    set cells  {}
    set index  0
    foreach entry $diodes {
        lassign $entry name pin
        set gate [$block findInst $name]
        if {$gate eq "NULL"} {
            set gate [$block findInst [string map {[ \\[ ] \\]} $name]]
        }
        if {$gate eq "NULL" || [$gate findITerm $pin] eq "NULL" || [[$gate findITerm $pin] getNet] eq "NULL"} {
            error "eco2: no gate pin $name/$pin for a diode"
        }
        set diode [odb::dbInst_create $block $master eco2_antenna_$index]
        [$diode findITerm DIODE] connect [[$gate findITerm $pin] getNet]
        lappend cells [list $diode $gate]
        incr index
    }
    return $cells
}

# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------

# ECO 1's row_position takes every cell at a row's height as a bound, also
# those of the other row segments beside the macros, so a gap between two
# segments could pass for free sites (a diode at x 448.96 um, between the
# rows either side of bank 0's halo, in the third run). Here only the cells
# over the segment count, and a gap ends at the segment's edge. It replaces
# ECO 1's procedure of the same name, so this file is sourced after that.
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

# ----------------------------------------------------------------------------
# Eligible cells
# ----------------------------------------------------------------------------

proc is_delay_cell {master} {
    return [regexp {__(dlygate|dlymetal|clkdlybuf)} $master]
}

proc master_area {master} {
    set cell [[ord::get_db] findMaster $master]
    return [expr {[$cell getWidth] * [$cell getHeight] / 1e6}]
}

# The flow's own dont-use list, which the Liberty does not mark. and2_0 is
# on it because its npc stops 0.16 um short of its left edge, and swapped
# in place it broke npc.2 beside three of its 1.1 neighbours.
proc kept_out {master} {
    foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $master]} {
            return 1
        }
    }
    return 0
}

# Smaller drives of the same function, smallest first, that fit at the
# cell's origin and are not kept out of the design
proc smaller_masters {master} {
    if {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_([0-9]+)$} $master -> family drive]} {
        return {}
    }
    if {[regexp {__(clkbuf|clkinv|clkinvlp|dlygate|dlymetal|clkdlybuf|conb|diode|decap|fill|tapvpwrvgnd|s?df|s?dl|edf|lpflow|probe|sedf)} $master]} {
        return {}
    }
    set width [[[ord::get_db] findMaster $master] getWidth]
    set sizes {}
    foreach cell [get_lib_cells -quiet ${family}_*] {
        set other [get_name $cell]
        if {![regexp "^${family}_(\[0-9\]+)\$" $other -> size] || $size >= $drive} {
            continue
        }
        if {[get_property $cell dont_use] || [kept_out $other]} {
            continue
        }
        if {[[[ord::get_db] findMaster $other] getWidth] > $width} {
            continue
        }
        lappend sizes [list $other $size]
    }
    return [lmap entry [lsort -integer -index 1 $sizes] { lindex $entry 0 }]
}

# Only synthesis logic and repeaters are eligible, by the classes of
# eco/eco2_power.py. The cells on SRAM pin nets and the drivers of ports
# keep their masters too.
proc excluded_cells {classes} {
    set excluded [dict create]
    set stream [open $classes]
    gets $stream
    while {[gets $stream line] >= 0} {
        set fields [split $line \t]
        if {[llength $fields] != 6} {
            error "eco2: $classes: unreadable line '$line'"
        }
        set class [lindex $fields 4]
        if {![string match "logic*" $class] && $class ne "repeaters"} {
            dict set excluded [lindex $fields 0] $class
        }
    }
    close $stream
    # Every cell on an SRAM pin net, since a swap reroutes the net, and the
    # first routed try left 194 metal-step and 4 short markers at the
    # macros' met4 pins
    foreach pin [get_pins -quiet -hierarchical */u_macro/*] {
        foreach other [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
            dict set excluded [get_full_name [get_cells -of_objects $other]] "SRAM pin net"
        }
    }
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
            continue
        }
        foreach iterm [[$bterm getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                dict set excluded [[$iterm getInst] getName] "port driver"
            }
        }
    }
    return $excluded
}

# ----------------------------------------------------------------------------
# Sizing rule
# ----------------------------------------------------------------------------

# Setup slack through each output at or over the floor, and the slew at the
# output and at every load within the limit
proc sizing_holds {inst floor limit} {
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack ne "INF" && $slack < $floor} {
            return 0
        }
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} {
            continue
        }
        foreach load [get_pins -quiet -of_objects $net] {
            set value [get_property $load slew_max]
            if {$value ne "" && $value > $limit} {
                return 0
            }
        }
    }
    return 1
}

# ----------------------------------------------------------------------------
# Worst slack
# ----------------------------------------------------------------------------

# From the path search, since sta::worst_slack_cmd read -6 ns after some
# swaps where report_checks found no negative path
proc worst_slack {delay} {
    set end [lindex [find_timing_paths -path_delay $delay -sort_by_slack] 0]
    if {$end eq ""} {
        error "eco2: no $delay path"
    }
    return [sta::time_sta_ui [$end slack]]
}
