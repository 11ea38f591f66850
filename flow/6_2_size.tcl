# ============================================================================
# 6_2_size.tcl    One in-place repair round on the routed database
# ============================================================================
#
# The repair rounds of flow/6_2_eco.sh legalise the whole design after each
# edit, and every cell that legalisation moves has its nets routed again.
# In the north strip's dense index logic such reroutes took short nets
# round their neighbours (three to five pins within 40 um on 210 to 255 um
# of wire in release 1.0), so each round ended with other slew misses than
# it mended. This round moves no other cell:
# * a net with a slew or capacitance miss whose guides run round a bank
#   (the rule of the global-route stage: more than twice its pins' extent
#   plus 300 um) gets ANTENNA_BUFFER repeaters spaced evenly along its
#   guides, at most DETOUR_REPEAT_UM apart, each in the nearest free place
#   outside the channels' bands and mouths (three times the search window),
#   and its far loads hang on the last of them; a stage that routes a net
#   again (the routing fix stage, a repair round) can send it round a bank
#   where a channel's tracks are taken, and no drive meets the slew limit
#   over such a wire. The repeater is the buf_8 because each piece ends on
#   its input: 400 um of met1 or met2 has about 280 um2 of side area
#   (0.35 um thick), 377 times the buf_8's 0.7425 um2 of gate against the
#   limit of 400 where no diffusion joins the island, and 1,131 times a
#   buf_4's 0.2475 um2 (release 2.1's first trial with buf_4 repeaters
#   kept two of their inputs over the limit through two diodes each);
# * the driver of any other net with a slew or capacitance miss takes the smallest
#   drive of its function of at least 2 x its own and at least SIZE_MIN_DRIVE,
#   in its place if the wider cell fits there, else in the nearest free
#   place of its row or the rows beside it; a driver at its largest drive
#   keeps its cell, and the loads with a miss hang on a SIZE_SPLIT_BUFFER
#   of their own in a free place near their centre (three times the
#   search window);
# * a gate with an antenna miss whose island has no diffusion (limit 400)
#   gets a diode beside it; any other failing cell input gets an
#   ANTENNA_BUFFER of its own (a diode where no buffer fits), and a gate on
#   a clock net or an SRAM input a diode, each in the nearest free place
#   beside the gate.
# A free place keeps two sites clear of every other cell on each side, the
# padding of the north strip's cells on both. Only
# the nets of the edited cells are routed again. ECO_IN, ECO_OUT and
# ECO_ROUND name the databases and the round; the reports are those of the
# check step of the same round.

source flow/common.tcl
read_db $::env(ECO_IN)
set_cell_rules
load_parasitics
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
pad_cells
source flow/eco_procs.tcl
source flow/guide_paths.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]
set round $::env(ECO_ROUND)
remove_fillers
set before [net_pins]
global_route -start_incremental

# ----------------------------------------------------------------------------
# Free places
# ----------------------------------------------------------------------------

set rows {}
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set box [$row getBBox]
    lappend rows [list $y [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set rows [lsort -integer -index 0 $rows]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Placed cells by row
set occupied [dict create]
proc index_cells {} {
    global occupied block
    set occupied [dict create]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "NONE"} {
            continue
        }
        set box [$inst getBBox]
        for {set y [$box yMin]} {$y < [$box yMax]} {incr y $::row_height} {
            dict lappend occupied $y [list [$box xMin] [$box xMax] [$inst getName]]
        }
    }
}
index_cells

# The SRAMs, and the channels' bands and mouths that clear_channels keeps
# free of repair cells (flow/common.tcl), as boxes
set sram_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER)} {
        set box [$inst getBBox]
        lappend sram_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {![llength $sram_boxes]} {
    error "size: no $::env(SRAM_MASTER) in the design"
}
set channel_boxes {}
set face   [expr {round($::env(CHANNEL_FACE_UM) * $dbu)}]
set mouth  [expr {round($::env(CHANNEL_MOUTH_UM) * $dbu)}]
set macros [lsort -integer -index 0 $sram_boxes]
set bottom [lindex $macros 0 1]
set top    [lindex $macros 0 3]
set west   [[$block getCoreArea] xMin]
foreach macro [concat $macros [list [list [[$block getCoreArea] xMax]]]] {
    set east [lindex $macro 0]
    lappend channel_boxes [list [expr {$west + $face}] $bottom [expr {$east - $face}] $top] \
        [list $west [expr {$bottom - $mouth}] $east $bottom] [list $west $top $east [expr {$top + $mouth}]]
    if {[llength $macro] > 1} {
        set west [lindex $macro 2]
    }
}
proc in_channel {x y} {
    foreach box $::channel_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}

proc spot_free {y x0 x1 skip site} {
    global occupied
    if {![dict exists $occupied $y]} {
        return 1
    }
    foreach entry [dict get $occupied $y] {
        lassign $entry a b name
        if {$name eq $skip} {
            continue
        }
        if {$a < $x1 + 2 * $site && $b > $x0 - 2 * $site} {
            return 0
        }
    }
    return 1
}

# The nearest free place for a cell of the given width and height in rows,
# from x in the row at y and the rows beside it; returns x, y and orient,
# or an empty list
proc free_place {x y width skip {reach 1} {open 0}} {
    global rows
    set best {}
    foreach row $rows {
        lassign $row row_y row_x0 row_x1 orient site
        if {abs($row_y - $y) > $reach * $::env(SIZE_SEARCH_ROWS) * $::row_height} {
            continue
        }
        set start [expr {$row_x0 + round(double($x - $row_x0) / $site) * $site}]
        for {set step 0} {$step <= $reach * $::env(SIZE_SEARCH_SITES)} {incr step} {
            foreach left [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
                if {$left < $row_x0 || $left + $width > $row_x1} {
                    continue
                }
                if {$open && [in_channel [expr {$left + $width / 2}] [expr {$row_y + $::row_height / 2}]]} {
                    continue
                }
                if {[spot_free $row_y $left [expr {$left + $width}] $skip $site]} {
                    set cost [expr {abs($left - $x) + abs($row_y - $y)}]
                    if {$best eq "" || $cost < [lindex $best 0]} {
                        set best [list $cost $left $row_y $orient]
                    }
                    break
                }
            }
            if {$best ne "" && [lindex $best 0] <= $step * $site} {
                break
            }
        }
    }
    if {$best eq ""} {
        return {}
    }
    return [lrange $best 1 end]
}

proc occupy {inst} {
    global occupied
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $::row_height} {
        if {[dict exists $occupied $y]} {
            set kept {}
            foreach entry [dict get $occupied $y] {
                if {[lindex $entry 2] ne [$inst getName]} {
                    lappend kept $entry
                }
            }
            dict set occupied $y $kept
        }
        dict lappend occupied $y [list [$box xMin] [$box xMax] [$inst getName]]
    }
}

# ----------------------------------------------------------------------------
# Drivers of the slew and capacitance misses
# ----------------------------------------------------------------------------

set report $::env(BUILD_DIR)/reports/6_2_slew_$round.rpt
set file [open $report]
set pins {}
while {[gets $file line] >= 0} {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
        lappend pins $pin
    }
}
close $file
set done [dict create]
set sized 0
set unsized 0
set split 0

proc miss_iterm {pin} {
    set iterm [$::block findITerm $pin]
    if {$iterm eq "NULL"} {
        set iterm [$::block findITerm [string map {[ \\[ ] \\]} $pin]]
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "size: no pin $pin in the design"
    }
    return $iterm
}

# Nets with a miss that the route takes round a bank: repeaters along the
# guides, as in the global-route stage, and the driver keeps its cell
set repeat_master [$db findMaster $::env(ANTENNA_BUFFER)]
if {$repeat_master eq "NULL"} {
    error "size: no master $::env(ANTENNA_BUFFER)"
}
set repeat_step [expr {$::env(DETOUR_REPEAT_UM) * $dbu}]
set repeaters 0
set detoured 0
set miss_nets [dict create]
foreach pin $pins {
    set net [[miss_iterm $pin] getNet]
    dict set miss_nets [$net getName] $net
}
dict for {name net} $miss_nets {
    set boxes  {}
    set length 0
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        incr length [expr {max([$box dx], [$box dy])}]
    }
    set driver ""
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
        lassign [point_of $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    if {$driver eq "" || [llength $boxes] == 0 || [llength $xs] < 2} {
        continue
    }
    set extent [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$length <= 2 * $extent + 300 * $dbu} {
        continue
    }
    set origin [point_of $driver]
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
    set driver_inst [[$driver getInst] getName]
    if {[llength $far] == 0} {
        continue
    }
    set along [path_length $farthest]
    set count [expr {int(ceil(double($along) / $repeat_step)) - 1}]
    if {$count < 1} {
        continue
    }
    # Every repeater needs a free place, or the net is left to the sizing
    set places {}
    set width  [$repeat_master getWidth]
    for {set k 1} {$k <= $count} {incr k} {
        lassign [off_macros [path_point $farthest [expr {$along * $k / ($count + 1)}]]] x y
        set place [free_place $x $y $width "" 3 1]
        if {$place eq ""} {
            break
        }
        lappend places $place
        # Held while the next place is searched
        dict lappend occupied [lindex $place 1] [list [lindex $place 0] [expr {[lindex $place 0] + $width}] held_$k]
    }
    if {[llength $places] < $count} {
        puts [format "size: %s takes %.0f um of guides for %.0f um between its pins; no free place for repeater %d of %d" \
            $name [expr {$length / double($dbu)}] [expr {$extent / double($dbu)}] [llength $places] $count]
        index_cells
        continue
    }
    set input $net
    set placed {}
    foreach place $places {
        lassign $place left bottom orient
        set inst [odb::dbInst_create $block $repeat_master size_detour_${round}_$repeaters]
        [$inst findITerm A] connect $input
        set input [odb::dbNet_create $block size_detour_net_${round}_$repeaters]
        [$inst findITerm X] connect $input
        $inst setOrient $orient
        $inst setLocation $left $bottom
        $inst setPlacementStatus PLACED
        dict set done [$inst getName] 1
        lappend placed [format "%s (%.2f, %.2f)" [$inst getName] [expr {double($left) / $dbu}] [expr {double($bottom) / $dbu}]]
        incr repeaters
    }
    foreach iterm $far {
        $iterm disconnect
        $iterm connect $input
    }
    index_cells
    dict set done $driver_inst 1
    incr detoured
    puts [format "size: %s takes %.0f um of guides for %.0f um between its pins; %d far loads hang on %d repeaters: %s" \
        $name [expr {$length / double($dbu)}] [expr {$extent / double($dbu)}] [llength $far] $count [join $placed ", "]]
}

foreach pin $pins {
    set iterm [miss_iterm $pin]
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
            puts "size: [$inst getName] ($master) has no drive strengths, left as it is"
            incr unsized
            continue
        }
        set target [expr {max(2 * $drive, $::env(SIZE_MIN_DRIVE))}]
        set next ""
        set largest ""
        foreach size {1 2 4 6 8 12 16} {
            if {$size > $drive && [$db findMaster ${base}_$size] ne "NULL"} {
                set largest ${base}_$size
                if {$next eq "" && $size >= $target} {
                    set next ${base}_$size
                }
            }
        }
        if {$next eq ""} {
            set next $largest
        }
        if {$next eq ""} {
            # At its largest drive: the loads with a miss hang on a buffer
            # of their own in a free place at their centre
            set net [$other getNet]
            set loads {}
            set sum_x 0
            set sum_y 0
            foreach load [$net getITerms] {
                set load_name "[[$load getInst] getName]/[[$load getMTerm] getName]"
                if {[$load isInputSignal] && ([lsearch -exact $pins $load_name] >= 0
                        || [lsearch -exact $pins [string map {\\ ""} $load_name]] >= 0)} {
                    lassign [$load getAvgXY] found x y
                    if {!$found} {
                        lassign [[$load getInst] getLocation] x y
                    }
                    lappend loads $load
                    incr sum_x $x
                    incr sum_y $y
                }
            }
            if {![llength $loads]} {
                puts "size: [$inst getName] ($master) is at its largest drive and no load of its net has a miss"
                incr unsized
                continue
            }
            set buffer_master [$db findMaster $::env(SIZE_SPLIT_BUFFER)]
            set place [free_place [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}] \
                [$buffer_master getWidth] "" 3]
            if {$place eq ""} {
                puts "size: [$inst getName] ($master) is at its largest drive and no free place is at its loads"
                incr unsized
                continue
            }
            lassign $place left bottom orient
            set buffer [odb::dbInst_create $block $buffer_master size_split_buf_${round}_$split]
            set output [odb::dbNet_create $block size_split_net_${round}_$split]
            if {[$net getSigType] eq "CLOCK"} {
                $output setSigType CLOCK
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $output
            foreach load $loads {
                $load disconnect
                $load connect $output
            }
            $buffer setOrient $orient
            $buffer setLocation $left $bottom
            $buffer setPlacementStatus PLACED
            occupy $buffer
            puts [format "size: %s (%s) is at its largest drive; %d loads of %s hang on %s at (%.2f, %.2f)" \
                [$inst getName] $master [llength $loads] [$net getName] [$buffer getName] \
                [expr {double($left) / $dbu}] [expr {double($bottom) / $dbu}]]
            incr split
            continue
        }
        set width [[$db findMaster $next] getWidth]
        lassign [$inst getLocation] x y
        set place [free_place $x $y $width [$inst getName]]
        if {$place eq ""} {
            puts "size: no free place for [$inst getName] as $next"
            incr unsized
            continue
        }
        replace_cell [$inst getName] $next
        set inst [$block findInst [$inst getName]]
        lassign $place left bottom orient
        $inst setOrient $orient
        $inst setLocation $left $bottom
        $inst setPlacementStatus PLACED
        occupy $inst
        puts [format "size: %s %s -> %s at (%.2f, %.2f)" [$inst getName] $master $next \
            [expr {double($left) / $dbu}] [expr {double($bottom) / $dbu}]]
        incr sized
    }
}

# ----------------------------------------------------------------------------
# Antenna gates
# ----------------------------------------------------------------------------

set report $::env(BUILD_DIR)/reports/6_2_antenna_$round.rpt
set file [open $report]
set text [read $file]
close $file
set buffered 0
set diodes 0
# The limit that each failing pin missed: 400 where no diffusion joins its
# island, which a diode beside the gate ends
set limits [dict create]
set pin ""
foreach line [split $text "\n"] {
    if {[regexp {^\s+Pin:\s+(\S+) } $line -> pin]} {
    } elseif {[regexp {Required ratio:\s+([0-9.]+) \(Side area\) \(VIOLATED\)} $line -> limit] && $pin ne ""} {
        dict lappend limits $pin $limit
    }
}
if {[regexp {VIOLATED} $text]} {
    set buffer_master [$db findMaster $::env(ANTENNA_BUFFER)]
    set diode_master  [$db findMaster $::env(DIODE_CELL)]
    dict for {name names} [antenna_pins $report] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "size: antenna net $name is not in the design"
        }
        foreach pin $names {
            set cell [$block findInst [file dirname $pin]]
            if {$cell eq "NULL"} {
                error "size: no instance for the antenna pin $pin"
            }
            set gate [$cell findITerm [file tail $pin]]
            if {$gate eq "NULL"} {
                error "size: no antenna pin $pin"
            }
            if {[$gate getNet] ne $net} {
                # A split above moved it to a buffer's output net
                puts "size: antenna pin $pin left $name in this round and is counted again in the next"
                continue
            }
            lassign [$gate getAvgXY] found x y
            if {!$found} {
                lassign [$cell getLocation] x y
            }
            set cell_master [[$cell getMaster] getName]
            set bare 1
            if {[dict exists $limits $pin]} {
                foreach limit [dict get $limits $pin] {
                    if {$limit > 400.0} {
                        set bare 0
                    }
                }
            }
            set buffer [expr {!$bare && $cell_master ne $::env(SRAM_MASTER) && $cell_master ne $::env(DIODE_CELL)
                              && [$gate isInputSignal] && [$net getSigType] ne "CLOCK"}]
            set master [expr {$buffer ? $buffer_master : $diode_master}]
            set place [free_place $x $y [$master getWidth] ""]
            if {$place eq "" && $buffer} {
                set buffer 0
                set master $diode_master
                set place [free_place $x $y [$master getWidth] ""]
            }
            if {$place eq ""} {
                puts "size: no free place beside $pin"
                continue
            }
            lassign $place left bottom orient
            if {$buffer} {
                set new [odb::dbInst_create $block $master size_ant_buf_${round}_$buffered]
                set output [odb::dbNet_create $block size_ant_net_${round}_$buffered]
                [$new findITerm A] connect $net
                [$new findITerm X] connect $output
                $gate disconnect
                $gate connect $output
                incr buffered
            } else {
                set new [odb::dbInst_create $block $master size_diode_${round}_$diodes]
                [$new findITerm DIODE] connect $net
                incr diodes
            }
            $new setOrient $orient
            $new setLocation $left $bottom
            $new setPlacementStatus PLACED
            occupy $new
            puts [format "size: %s of %s gets %s at (%.2f, %.2f)" $pin $name [$new getName] \
                [expr {double($left) / $dbu}] [expr {double($bottom) / $dbu}]]
        }
    }
}
puts "size: round $round: $detoured detoured nets with $repeaters repeaters, $sized drivers sized, $split nets split, $unsized left, $buffered antenna buffers, $diodes diodes"

# Legalisation should move nothing: every edit took a free place
check_placement
set nets [changed_nets $before]
destroy_wires $nets
puts "size: [llength $nets] nets routed again in round $round: [lmap net $nets {$net getName}]"
global_route -end_incremental -allow_congestion
filler_placement [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
global_connect

write_stage $::env(ECO_OUT)
