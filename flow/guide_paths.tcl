# ============================================================================
# guide_paths.tcl    Paths along a net's global-route guides
# ============================================================================
#
# The in-place rounds (flow/6_2_size.tcl) find a net that the route takes
# round a bank by its guides and put repeaters along them. These procedures
# are those of the global-route stage (flow/6_1_groute.tcl), which keeps
# its own copy so that its stamp and its results stay as they are. The
# caller sets ::sram_boxes (each SRAM's box in database units) before
# off_macros runs.

proc point_of {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

proc manhattan {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc box_distance {box point} {
    lassign $box x0 y0 x1 y1
    lassign $point x y
    return [expr {max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1)}]
}

# Guide boxes from the one nearest the first point to the one nearest the
# second, by breadth-first search over boxes that touch, as points: the
# first point, the boxes' centres and the second point
proc guide_path {boxes from to} {
    set count [llength $boxes]
    set start 0
    set end   0
    for {set i 0} {$i < $count} {incr i} {
        if {[box_distance [lindex $boxes $i] $from] < [box_distance [lindex $boxes $start] $from]} {
            set start $i
        }
        if {[box_distance [lindex $boxes $i] $to] < [box_distance [lindex $boxes $end] $to]} {
            set end $i
        }
    }
    set previous [dict create $start -1]
    set queue    [list $start]
    while {[llength $queue] > 0 && ![dict exists $previous $end]} {
        set i     [lindex $queue 0]
        set queue [lrange $queue 1 end]
        lassign [lindex $boxes $i] ax0 ay0 ax1 ay1
        for {set j 0} {$j < $count} {incr j} {
            if {[dict exists $previous $j]} {
                continue
            }
            lassign [lindex $boxes $j] bx0 by0 bx1 by1
            if {$bx0 <= $ax1 && $ax0 <= $bx1 && $by0 <= $ay1 && $ay0 <= $by1} {
                dict set previous $j $i
                lappend queue $j
            }
        }
    }
    if {![dict exists $previous $end]} {
        return {}
    }
    set points [list $to]
    for {set i $end} {$i >= 0} {set i [dict get $previous $i]} {
        lassign [lindex $boxes $i] x0 y0 x1 y1
        lappend points [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    }
    lappend points $from
    return [lreverse $points]
}

proc path_length {points} {
    set length 0
    for {set i 1} {$i < [llength $points]} {incr i} {
        incr length [manhattan [lindex $points $i-1] [lindex $points $i]]
    }
    return $length
}

# The point at a distance along the path, each step taken in x, then in y
proc path_point {points distance} {
    for {set i 1} {$i < [llength $points]} {incr i} {
        lassign [lindex $points $i-1] x0 y0
        lassign [lindex $points $i] x1 y1
        set step_x [expr {abs($x1 - $x0)}]
        set step_y [expr {abs($y1 - $y0)}]
        if {$distance <= $step_x} {
            return [list [expr {$x0 + ($x1 > $x0 ? 1 : -1) * $distance}] $y0]
        }
        if {$distance <= $step_x + $step_y} {
            return [list $x1 [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($distance - $step_x)}]]
        }
        set distance [expr {$distance - $step_x - $step_y}]
    }
    return [lindex $points end]
}

# A point on an SRAM goes out to the nearest edge of it
proc off_macros {point} {
    lassign $point x y
    set clear [expr {round(2.0 * [[ord::get_db_block] getDefUnits])}]
    foreach box $::sram_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            set moves [list [list [expr {$x - $x0}] [expr {$x0 - $clear}] $y] \
                            [list [expr {$x1 - $x}] [expr {$x1 + $clear}] $y] \
                            [list [expr {$y - $y0}] $x [expr {$y0 - $clear}]] \
                            [list [expr {$y1 - $y}] $x [expr {$y1 + $clear}]]]
            lassign [lindex [lsort -integer -index 0 $moves] 0] - x y
        }
    }
    return [list $x $y]
}

