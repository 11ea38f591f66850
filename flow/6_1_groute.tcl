# ============================================================================
# 6_1_groute.tcl    Global routing and repair on met1 to met4
# ============================================================================

source flow/common.tcl
source flow/scan_reattach.tcl
read_db $::env(CTS_ODB)
set_cell_rules
load_parasitics
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# ----------------------------------------------------------------------------
# SRAM pin edges
# ----------------------------------------------------------------------------

# Along the pin edge of each SRAM, the abstract's met4 obstruction stops
# 0.62 um short of the boundary between pins. The router ran its pin jogs
# down that gap and into the obstruction's corners, so the gap is blocked
# beside each obstruction and the pins are reached across the boundary.
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set reach [expr {round(1.0 * $dbu)}]
set strips 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} {
        continue
    }
    set bounds    [$inst getBBox]
    set transform [$inst getTransform]
    foreach box [[$inst getMaster] getObstructions] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ne "met4"} {
            continue
        }
        set low  [odb::new_Point [$box xMin] [$box yMin]]
        set high [odb::new_Point [$box xMax] [$box yMax]]
        $transform apply $low
        $transform apply $high
        set x0 [expr {min([$low getX], [$high getX])}]
        set x1 [expr {max([$low getX], [$high getX])}]
        set y0 [expr {min([$low getY], [$high getY])}]
        set y1 [expr {max([$low getY], [$high getY])}]
        if {[$bounds xMax] - $x1 > 0 && [$bounds xMax] - $x1 <= $reach} {
            odb::dbObstruction_create $block $layer $x1 $y0 [$bounds xMax] $y1
            incr strips
        }
        if {$x0 - [$bounds xMin] > 0 && $x0 - [$bounds xMin] <= $reach} {
            odb::dbObstruction_create $block $layer [$bounds xMin] $y0 $x0 $y1
            incr strips
        }
    }
}
puts "route: $strips met4 strips beside the SRAM pin edges"

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# The adjustments are set here and not before placement, where the placer
# would read them as congestion and inflate every cell.
set_global_routing_layer_adjustment met1 $::env(GR_ADJUST_MET1)
set_global_routing_layer_adjustment met2 $::env(GR_ADJUST_MET2)
set_global_routing_layer_adjustment met3 $::env(GR_ADJUST_MET3)
set_global_routing_layer_adjustment met4 $::env(GR_ADJUST_MET4)

global_route -congestion_report_file $::env(BUILD_DIR)/reports/6_congestion.rpt -verbose

# Routed wires run longer than the placement estimates, so slew and
# length are repaired again on the global routes. Hold repair may then use
# the delay cells, which every other step leaves alone.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH_UM) -slew_margin 20 -cap_margin 20
scan_reattach $::env(SCAN_CHAIN_LIST)
unset_dont_use {sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__clkdlybuf*}
repair_timing -setup -hold -hold_margin 0.10

# The router reaches the SRAM inputs on met4 along the channels, which the
# global routes do not show, and half of the routed antenna misses were on
# those pins. Each input net gets a diode 3 um outside its pin.
#
# The macros are placed R90 and MXR90, so addr0[7:1], csb0 and web0 lie on
# the south edge and addr1[3:1] and csb1 on the north edge. Set beside the
# east or west edge at the pin's height, their diodes stood at a macro
# corner up to 180 um away, and the wire to them took two short address
# nets of bank 1 over the SRAM pin net bound. Each diode therefore goes
# out from the edge that its pin lies on.
set diode_master [[ord::get_db] findMaster $::env(DIODE_CELL)]
set gap    [expr {3 * $dbu}]
set diodes 0
set facing 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} {
        continue
    }
    set bounds [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"
                || [$net getSigType] eq "CLOCK"} {
            continue
        }
        set box   [$iterm getBBox]
        set west  [expr {[$box xMin] - [$bounds xMin]}]
        set east  [expr {[$bounds xMax] - [$box xMax]}]
        set south [expr {[$box yMin] - [$bounds yMin]}]
        set north [expr {[$bounds yMax] - [$box yMax]}]
        set edge  [expr {min($west, $east, $south, $north)}]
        if {$west == $edge} {
            set x [expr {[$bounds xMin] - $gap - [$diode_master getWidth]}]
            set y [$box yMin]
        } elseif {$east == $edge} {
            set x [expr {[$bounds xMax] + $gap}]
            set y [$box yMin]
        } elseif {$south == $edge} {
            set x [$box xMin]
            set y [expr {[$bounds yMin] - $gap - [$diode_master getHeight]}]
            incr facing
        } else {
            set x [$box xMin]
            set y [expr {[$bounds yMax] + $gap}]
            incr facing
        }
        set diode [odb::dbInst_create $block $diode_master sram_diode_$diodes]
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        [$diode findITerm DIODE] connect $net
        incr diodes
    }
}
puts "route: $diodes diodes beside the SRAM inputs, $facing of them on the south and north edges"

pad_cells
clear_channels
detailed_placement

# The channel mouths are full to the track, and an incremental route that
# stops on one overflowed gcell (GRT-0232) would end the run. A few are left
# to the detailed router, and the checks that follow find any detour.
global_route -end_incremental -allow_congestion

# The repair's own buffers are routed only by the incremental route, which
# took two of their nets 1.5 mm round bank 1 where the channel mouth was
# full. Those routes are checked again and repaired where they miss.
estimate_parasitics -global_routing
set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "route: $misses slew and capacitance misses on the incremental routes"
if {$misses > 0} {
    global_route -start_incremental
    repair_design -max_wire_length $::env(MAX_WIRE_LENGTH_UM) -slew_margin 20 -cap_margin 20
    scan_reattach $::env(SCAN_CHAIN_LIST)
    clear_channels
    detailed_placement
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
    puts "route: [sta::max_slew_violation_count] slew and\
          [sta::max_capacitance_violation_count] capacitance misses after the second repair"
}

# The SRAM inputs carry an antenna gate area only in the run-time LEF, so
# the repair sees them.
repair_antennas -iterations 5 -ratio_margin $::env(ANTENNA_MARGIN) -allow_congestion
clear_channels
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Detours
# ----------------------------------------------------------------------------

# Where a channel mouth is full to the track, the global route settles its
# last overflow by sending a short net round a bank. After the antenna
# repair's reroutes, u_store/write_data[0][26] took 2,091 um of guides for
# 136 um between its pins, and no driver meets the slew limit over that. The resizer buffers along the placement's
# Steiner tree and does not see it. A net of up to four pins whose guides
# run more than twice its pins' extent plus 300 um gets repeaters spaced
# evenly along its guides, at most DETOUR_REPEAT_UM apart, and its far
# loads hang on the last of them.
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

set sram_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER)} {
        set box [$inst getBBox]
        lappend sram_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# The session's routes reach the database's guides only when it is
# written, so they are read back from a guide file
proc read_guides {file} {
    set guides [dict create]
    set handle [open $file]
    set name   ""
    while {[gets $handle line] >= 0} {
        set fields [regexp -all -inline {\S+} $line]
        if {[llength $fields] == 5 && $name ne ""} {
            dict lappend guides $name [lrange $fields 0 3]
        } elseif {[llength $fields] == 1 && [lindex $fields 0] ni {( )}} {
            set name [lindex $fields 0]
        }
    }
    close $handle
    if {[dict size $guides] == 0} {
        error "route: no guides in $file"
    }
    return $guides
}

proc detours {} {
    set found {}
    set dbu  [[ord::get_db_block] getDefUnits]
    set file $::env(BUILD_DIR)/reports/6_1_guides.txt
    write_guides $file
    set guides [read_guides $file]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [llength [$net getBTerms]] > 0} {
            continue
        }
        set iterms [$net getITerms]
        if {[llength $iterms] < 2 || [llength $iterms] > 4} {
            continue
        }
        if {![dict exists $guides [$net getName]]} {
            continue
        }
        set boxes  [dict get $guides [$net getName]]
        set length 0
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            incr length [expr {max($x1 - $x0, $y1 - $y0)}]
        }
        set xs {}
        set ys {}
        foreach iterm $iterms {
            lassign [point_of $iterm] x y
            lappend xs $x
            lappend ys $y
        }
        set extent [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                          + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {$length > 2 * $extent + 300 * $dbu} {
            lappend found [list $net $boxes $length $extent]
        }
    }
    return $found
}

# The repeaters' own routes can send another net round, so the step runs
# up to three times.
set repeat_master [[ord::get_db] findMaster $::env(DETOUR_BUFFER)]
set repeat_step   [expr {$::env(DETOUR_REPEAT_UM) * $dbu}]
set repeaters 0
for {set pass 0} {$pass < 3} {incr pass} {
    set found [detours]
    set placed $repeaters
    if {[llength $found] == 0} {
        break
    }
    global_route -start_incremental
    foreach entry $found {
        lassign $entry net boxes length extent
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            continue
        }
        set origin [point_of $driver]

        # Far loads are those that the guides take round
        set far      {}
        set farthest {}
        foreach iterm [$net getITerms] {
            if {$iterm eq $driver} {
                continue
            }
            set point [point_of $iterm]
            set path  [guide_path $boxes $origin $point]
            if {[llength $path] == 0} {
                continue
            }
            set along [path_length $path]
            if {$along > 2 * [manhattan $origin $point] + 300 * $dbu} {
                lappend far $iterm
                if {$farthest eq "" || $along > [path_length $farthest]} {
                    set farthest $path
                }
            }
        }
        if {[llength $far] == 0} {
            continue
        }

        set along [path_length $farthest]
        set count [expr {int(ceil(double($along) / $repeat_step)) - 1}]
        set input $net
        for {set k 1} {$k <= $count} {incr k} {
            lassign [off_macros [path_point $farthest [expr {$along * $k / ($count + 1)}]]] x y
            set name   detour_$repeaters
            set inst   [odb::dbInst_create $block $repeat_master $name]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            [$inst findITerm A] connect $input
            set input  [odb::dbNet_create $block ${name}_net]
            [$inst findITerm X] connect $input
            incr repeaters
        }
        foreach iterm $far {
            $iterm disconnect
            $iterm connect $input
        }
        puts [format "route: %s takes %.0f um of guides for %.0f um between its pins, %d repeaters" \
            [$net getName] [expr {$length / double($dbu)}] [expr {$extent / double($dbu)}] $count]
    }
    global_connect
    pad_cells
    clear_channels
    detailed_placement
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
    puts "route: [llength $found] detoured nets, [expr {$repeaters - $placed}] repeaters in pass $pass"
    if {$repeaters == $placed} {
        break
    }
}
puts "route: [llength [detours]] detoured nets left, $repeaters repeaters,\
      [sta::max_slew_violation_count] slew misses"

# Fill and decap go in ahead of the router, which then keeps clear of them
filler_placement [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
global_connect

write_stage $::env(GROUTE_ODB)
