# ============================================================================
# spare_cells.tcl    Spare-cell groups after global placement
# ============================================================================

source flow/common.tcl
source grade/spare_regions.tcl
read_db $::env(SPARE_IN_ODB)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

foreach name {SPARE_OUT_ODB SPARE_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "spare: $name is not set"
    }
}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        error "spare: [$inst getName] is already in $::env(SPARE_IN_ODB)"
    }
}

# ----------------------------------------------------------------------------
# Group contents
# ----------------------------------------------------------------------------

spare_defaults
set cells       [spare_setting SPARE_CELLS "sky130_fd_sc_hd__inv_2 sky130_fd_sc_hd__inv_2 sky130_fd_sc_hd__inv_4 \
    sky130_fd_sc_hd__nand2_2 sky130_fd_sc_hd__nand2_2 sky130_fd_sc_hd__nor2_2 sky130_fd_sc_hd__nor2_2 \
    sky130_fd_sc_hd__mux2_2"]
set flop_master [spare_setting SPARE_FLOP sky130_fd_sc_hd__sdfrtp_1]
set area_pct    [spare_setting SPARE_AREA_PCT 1.0]
set tolerance   [spare_setting SPARE_AREA_TOLERANCE_PCT 0.2]
set search_um   [spare_setting SPARE_SEARCH_UM 40]
lassign $::env(TIE_HI) tie_master hi_pin
lassign $::env(TIE_LO) lo_master lo_pin
if {$tie_master ne $lo_master} {
    error "spare: TIE_HI and TIE_LO name two masters ($tie_master, $lo_master)"
}

proc dont_use {name} {
    foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc find_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "spare: no master $name"
    }
    return $master
}

foreach name [concat $cells [list $tie_master]] {
    find_master $name
    if {[dont_use $name] || [spare_is_flop $name]} {
        error "spare: $name is on the flow's dont-use list or is a flop"
    }
}

# The dont-use list keeps scan flops out of synthesis, and the flow's own
# flops are scan twins of plain ones, so the spare flop is held to the same
# rule as flow/scan_replace.tcl.
if {![regexp {^sky130_fd_sc_hd__s(df[a-z]+)_(\d+)$} $flop_master -> kind drive]} {
    error "spare: $flop_master is no scan flop"
}
set plain sky130_fd_sc_hd__${kind}_$drive
find_master $plain
if {[dont_use $plain]} {
    error "spare: $flop_master is the scan twin of $plain, which is on the dont-use list"
}
foreach pin {CLK Q D SCD SCE} {
    if {[[find_master $flop_master] findMTerm $pin] eq "NULL"} {
        error "spare: $flop_master has no pin $pin"
    }
}

proc master_area {name} {
    set master [find_master $name]
    set dbu [[ord::get_db_block] getDefUnits]
    return [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}

set group_area 0.0
foreach name [concat $cells [list $flop_master $tie_master]] {
    set group_area [expr {$group_area + [master_area $name]}]
}

# ----------------------------------------------------------------------------
# Standard-cell area
# ----------------------------------------------------------------------------

# Standard cells and diodes, without taps, end caps, fill, decap and macros
set excluded [concat $::env(TAP_CELL) $::env(ENDCAP_CELL) $::env(FILL_CELLS) $::env(DECAP_CELLS)]
set cell_area  0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] in $excluded} {
        continue
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    incr cell_count
}
if {$cell_area <= 0} {
    error "spare: no standard cells in $::env(SPARE_IN_ODB)"
}

# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------

# The spare flop takes the net that the tree builder roots its tree on: the
# output of the OCC or clock mux with the most loads outside the root. A net
# behind a functional clock gate would give the flop the gate's enable.
proc root_net {root} {
    set best ""
    set most 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match "$root/*" [$inst getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isOutputSignal]} {
                continue
            }
            set loads 0
            foreach load [$net getITerms] {
                if {![string match "$root/*" [[$load getInst] getName]]} {
                    incr loads
                }
            }
            if {$loads > $most} {
                set most $loads
                set best $net
            }
        }
    }
    return $best
}

# Whether a net lies on the port's clock path through buffers, inverters
# and clock muxes, without passing a clock gate
proc port_reaches {port target} {
    set queue [list [[[ord::get_db_block] findBTerm $port] getNet]]
    set seen  [dict create]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        if {[$net getName] eq [$target getName]} {
            return 1
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[[$iterm getInst] getMaster] getName]
            set pin    [[$iterm getMTerm] getName]
            if {([regexp {__mux2i?_} $master] && $pin in {A0 A1}) || [regexp {__(buf|clkbuf|inv|clkinv)_} $master]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
    return 0
}

set roots [dict create {*}$::env(CLOCK_ROOTS)]
set register_total 0
foreach domain $spare_domains {
    if {![dict exists $roots $domain]} {
        error "spare: $domain is no clock port of CLOCK_ROOTS"
    }
    set root [dict get $roots $domain]
    set net  [root_net $root]
    if {$net eq ""} {
        error "spare: $root drives no net outside itself"
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || [regexp {dlclkp} [[$driver getMaster] getName]]} {
        error "spare: $domain root net [$net getName] has no driver or is a clock gate's output"
    }
    if {![port_reaches $domain $net]} {
        error "spare: $domain does not reach [$net getName] without a clock gate"
    }
    set registers [spare_registers $net]
    if {[llength $registers] == 0} {
        error "spare: $domain has no registers on or behind [$net getName]"
    }
    set clock_net($domain) $net
    set domain_registers($domain) $registers
    set ::spare_pin($domain) [spare_pin_point $domain]
    spare_near_index $domain $registers
    incr register_total [llength $registers]
    puts [format "spare: %-8s %5d registers on or behind %s (driver %s)" $domain [llength $registers] \
        [$net getName] [$driver getName]]
}

# ----------------------------------------------------------------------------
# Group counts
# ----------------------------------------------------------------------------

# Groups per domain in proportion to its registers, by largest remainder,
# at least one each
set total [expr {max([llength $spare_domains], round($area_pct / 100.0 * $cell_area / $group_area))}]
set given 0
set remainders {}
foreach domain $spare_domains {
    set exact [expr {double($total) * [llength $domain_registers($domain)] / $register_total}]
    set groups($domain) [expr {max(1, int(floor($exact)))}]
    incr given $groups($domain)
    lappend remainders [list $domain [expr {$exact - floor($exact)}]]
}
foreach item [lsort -real -decreasing -index 1 $remainders] {
    if {$given >= $total} {
        break
    }
    incr groups([lindex $item 0])
    incr given
}
set share [expr {100.0 * $given * $group_area / $cell_area}]
if {abs($share - $area_pct) > $tolerance} {
    error [format "spare: %d groups of %.2f um2 are %.3f%% of %.0f um2, not %.2f%% within %.2f" \
        $given $group_area $share $cell_area $area_pct $tolerance]
}

# ----------------------------------------------------------------------------
# Rows, blockages and cell density
# ----------------------------------------------------------------------------

spare_geometry
set core     [$block getCoreArea]
set core_x   [expr {[$core xMin] / double($dbu)}]
set core_y   [expr {[$core yMin] / double($dbu)}]
set site     [[lindex [$block getRows] 0] getSite]
set site_w   [expr {[$site getWidth] / double($dbu)}]
set row_h    [expr {[$site getHeight] / double($dbu)}]
set bin_w    [expr {12 * $site_w}]

set segments [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    set y   [expr {round(([$box yMin] / double($dbu) - $core_y) / $row_h)}]
    dict lappend segments $y [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [$row getOrient]]
}

# Soft blockages keep logic out of the channels and their mouths, where
# detailed placement would clear the spares out again
set keepouts {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
}
set halo $::env(MACRO_HALO_UM)
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keepouts [list [expr {[$box xMin] / double($dbu) - $halo}] [expr {[$box yMin] / double($dbu) - $halo}] \
                               [expr {[$box xMax] / double($dbu) + $halo}] [expr {[$box yMax] / double($dbu) + $halo}]]
    }
}

proc add_density {x0 y0 x1 y1} {
    set i0 [expr {int(floor(($x0 - $::core_x) / $::bin_w))}]
    set i1 [expr {int(floor(($x1 - $::core_x - 1e-6) / $::bin_w))}]
    set j0 [expr {int(floor(($y0 - $::core_y) / $::row_h))}]
    set j1 [expr {int(floor(($y1 - $::core_y - 1e-6) / $::row_h))}]
    for {set i $i0} {$i <= $i1} {incr i} {
        set left  [expr {max($x0, $::core_x + $i * $::bin_w)}]
        set right [expr {min($x1, $::core_x + ($i + 1) * $::bin_w)}]
        for {set j $j0} {$j <= $j1} {incr j} {
            set bottom [expr {max($y0, $::core_y + $j * $::row_h)}]
            set top    [expr {min($y1, $::core_y + ($j + 1) * $::row_h)}]
            if {$right > $left && $top > $bottom} {
                set key $i,$j
                if {![info exists ::used($key)]} {
                    set ::used($key) 0.0
                }
                set ::used($key) [expr {$::used($key) + ($right - $left) * ($top - $bottom)}]
            }
        }
    }
}

foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    add_density [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
}

# Share of a box taken by cells at their global placement
proc density {x0 y0 x1 y1} {
    set taken 0.0
    set i0 [expr {int(floor(($x0 - $::core_x) / $::bin_w))}]
    set i1 [expr {int(floor(($x1 - $::core_x - 1e-6) / $::bin_w))}]
    set j0 [expr {int(floor(($y0 - $::core_y) / $::row_h))}]
    set j1 [expr {int(floor(($y1 - $::core_y - 1e-6) / $::row_h))}]
    for {set i $i0} {$i <= $i1} {incr i} {
        set left  [expr {max($x0, $::core_x + $i * $::bin_w)}]
        set right [expr {min($x1, $::core_x + ($i + 1) * $::bin_w)}]
        for {set j $j0} {$j <= $j1} {incr j} {
            if {[info exists ::used($i,$j)]} {
                set taken [expr {$taken + $::used($i,$j) * ($right - $left) / $::bin_w}]
            }
        }
    }
    return [expr {$taken / (($x1 - $x0) * ($y1 - $y0))}]
}

proc row_segment {row x0 x1} {
    if {![dict exists $::segments $row]} {
        return ""
    }
    foreach segment [dict get $::segments $row] {
        lassign $segment west east orient
        if {$x0 >= $west - 1e-6 && $x1 <= $east + 1e-6} {
            return $segment
        }
    }
    return ""
}

proc blocked {x0 y0 x1 y1} {
    foreach box $::keepouts {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
            return 1
        }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Group layout
# ----------------------------------------------------------------------------

# Two rows, the flop first in the lower one, the other cells each into the
# shorter row. The tie cell is padded at legalisation, so it gets a site
# either side here.
proc cell_width {name} {
    set width [expr {[[find_master $name] getWidth] / double([[ord::get_db_block] getDefUnits])}]
    if {$name in $::env(PADDED_CELLS)} {
        set width [expr {$width + 2 * $::site_w}]
    }
    return $width
}

set members [list [list flop $flop_master]]
set counts [dict create]
foreach name $cells {
    if {![regexp {^sky130_fd_sc_hd__([a-z0-9]+?)_\d+$} $name -> function]} {
        error "spare: cannot name the function of $name"
    }
    dict incr counts $function
    lappend members [list ${function}_[expr {[dict get $counts $function] - 1}] $name]
}
lappend members [list tie $tie_master]

set lanes [list [list [lindex $members 0]] {}]
set lane_widths [list [cell_width $flop_master] 0.0]
set sized [lmap member [lrange $members 1 end] {concat $member [cell_width [lindex $member 1]]}]
foreach member [lsort -real -decreasing -index 2 $sized] {
    set member [lrange $member 0 1]
    set lane [expr {[lindex $lane_widths 0] <= [lindex $lane_widths 1] ? 0 : 1}]
    lset lanes $lane [concat [lindex $lanes $lane] [list $member]]
    lset lane_widths $lane [expr {[lindex $lane_widths $lane] + [cell_width [lindex $member 1]]}]
}
set group_w [expr {ceil(max([lindex $lane_widths 0], [lindex $lane_widths 1]) / $site_w) * $site_w}]
set flop_w  [cell_width $flop_master]
puts [format "spare: group of %d cells, %.2f um2, %.2f x %.2f um" [llength $members] $group_area $group_w [expr {2 * $row_h}]]

# ----------------------------------------------------------------------------
# Group sites
# ----------------------------------------------------------------------------

# A domain's registers within its bands and reach are cut into as many
# parts of equal count as it gets groups, each across its longer side. A
# group goes beside the part's register nearest its centroid, at the least
# dense free spot within the search distance where the flop still lies in
# the region.
proc split_even {points count} {
    if {$count <= 1 || [llength $points] < 2} {
        return [list $points]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                     [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -real -index $index $points]
    set first  [expr {$count / 2}]
    set cut    [expr {max(1, min([llength $points] - 1, round(double([llength $points]) * $first / $count)))}]
    return [concat [split_even [lrange $sorted 0 $cut-1] $first] \
                   [split_even [lrange $sorted $cut end] [expr {$count - $first}]]]
}

proc find_site {domain anchor_x anchor_y reach} {
    set best ""
    set best_score 1e12
    set rows [expr {int(ceil($reach / $::row_h))}]
    set base [expr {int(floor(($anchor_y - $::core_y) / $::row_h))}]
    for {set row [expr {$base - $rows}]} {$row <= $base + $rows} {incr row} {
        set y0 [expr {$::core_y + $row * $::row_h}]
        set start [expr {$::core_x + floor(($anchor_x - $reach - $::group_w / 2 - $::core_x) / $::site_w) * $::site_w}]
        for {set x0 $start} {$x0 <= $anchor_x + $reach} {set x0 [expr {$x0 + 4 * $::site_w}]} {
            set x1 [expr {$x0 + $::group_w}]
            set y1 [expr {$y0 + 2 * $::row_h}]
            set flop_x [expr {$x0 + $::flop_w / 2}]
            set flop_y [expr {$y0 + $::row_h / 2}]
            set distance [expr {hypot($flop_x - $anchor_x, $flop_y - $anchor_y)}]
            if {$distance > $reach} {
                continue
            }
            if {[row_segment $row $x0 $x1] eq "" || [row_segment [expr {$row + 1}] $x0 $x1] eq ""} {
                continue
            }
            if {[blocked $x0 $y0 $x1 $y1] || [spare_region_miss $domain $flop_x $flop_y] ne ""} {
                continue
            }
            set fill  [density $x0 $y0 $x1 $y1]
            set score [expr {$fill + 0.2 * $distance / $reach}]
            if {$score < $best_score} {
                set best_score $score
                set best [list $x0 $row $fill]
            }
        }
    }
    return $best
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

proc tie_level {master pin} {
    if {[spare_is_flop $master] && [regexp {^(RESET_B|SET_B)$} $pin]} {
        return hi
    }
    return lo
}

file mkdir [file dirname $::env(SPARE_REPORT)]
set report [open $::env(SPARE_REPORT).tmp w]
puts $report "group,instance,master,domain,x_um,y_um,clock_net"
set created {}
set fills {}
foreach domain $spare_domains {
    set points {}
    foreach inst $domain_registers($domain) {
        lassign [spare_inst_point $inst] x y
        set band [spare_band $x $y]
        if {$band in [split [dict get $spare_regions $domain] ,] && \
            (![dict exists $spare_reach $domain] || [spare_reach_distance $domain $x $y] <= [dict get $spare_reach $domain])} {
            lappend points [list $x $y [$inst getName]]
        }
    }
    if {[llength $points] < $groups($domain)} {
        error "spare: $domain has [llength $points] registers in its region for $groups($domain) groups"
    }

    set number 0
    foreach part [split_even $points $groups($domain)] {
        set sum_x 0.0
        set sum_y 0.0
        foreach point $part {
            set sum_x [expr {$sum_x + [lindex $point 0]}]
            set sum_y [expr {$sum_y + [lindex $point 1]}]
        }
        set mean_x [expr {$sum_x / [llength $part]}]
        set mean_y [expr {$sum_y / [llength $part]}]
        set anchor [lindex [lsort -real -index 3 [lmap point $part {
            concat $point [expr {hypot([lindex $point 0] - $mean_x, [lindex $point 1] - $mean_y)}]
        }]] 0]
        lassign $anchor anchor_x anchor_y anchor_name

        set site ""
        foreach reach [list $search_um [expr {2 * $search_um}]] {
            set site [find_site $domain $anchor_x $anchor_y $reach]
            if {$site ne ""} {
                break
            }
        }
        if {$site eq ""} {
            error "spare: no free site for a $domain group within [expr {2 * $search_um}] um of $anchor_name"
        }
        lassign $site x0 row fill
        lappend fills $fill
        lappend keepouts [list $x0 [expr {$core_y + $row * $row_h}] [expr {$x0 + $group_w}] [expr {$core_y + ($row + 2) * $row_h}]]

        # Cells and ties
        set group spare_${domain}_$number
        set tie   [odb::dbInst_create $block [find_master $tie_master] ${group}_tie]
        set ties  [dict create]
        foreach level {hi lo} pin [list $hi_pin $lo_pin] {
            set net [odb::dbNet_create $block ${group}_$level]
            [$tie findITerm $pin] connect $net
            dict set ties $level $net
        }
        set instances [list $tie]
        foreach lane {0 1} {
            set y0 [expr {$core_y + ($row + $lane) * $row_h}]
            set orient [lindex [row_segment [expr {$row + $lane}] $x0 [expr {$x0 + $group_w}]] 2]
            set x $x0
            foreach member [lindex $lanes $lane] {
                lassign $member suffix name
                if {$suffix eq "tie"} {
                    set inst $tie
                    set x [expr {$x + $site_w}]
                } else {
                    set inst [odb::dbInst_create $block [find_master $name] ${group}_$suffix]
                    lappend instances $inst
                }
                $inst setOrient $orient
                $inst setLocation [expr {round($x * $dbu)}] [expr {round($y0 * $dbu)}]
                $inst setPlacementStatus PLACED
                set x [expr {$x + [cell_width $name] - ($suffix eq "tie" ? $site_w : 0)}]
                add_density [expr {[[$inst getBBox] xMin] / double($dbu)}] $y0 \
                            [expr {[[$inst getBBox] xMax] / double($dbu)}] [expr {$y0 + $row_h}]
            }
        }
        foreach inst $instances {
            set master [[$inst getMaster] getName]
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
                    continue
                }
                if {[spare_is_flop $master] && [$mterm getName] eq "CLK"} {
                    $iterm connect $clock_net($domain)
                } else {
                    $iterm connect [dict get $ties [tie_level $master [$mterm getName]]]
                }
            }
        }
        foreach level {hi lo} {
            set net [dict get $ties $level]
            if {[llength [$net getITerms]] < 2} {
                [$tie findITerm [expr {$level eq "hi" ? $hi_pin : $lo_pin}]] disconnect
                odb::dbNet_destroy $net
                dict unset ties $level
            }
        }
        lappend created [list $group $domain $instances [dict values $ties] $anchor_name $fill]
        incr number
    }
}
global_connect

# Everything but the flop is kept as it is. A dont_touch flop would stop
# the tree builder, which moves its clock pin onto a leaf (ODB-0370).
set flops 0
set cell_total 0
foreach item $created {
    lassign $item group domain instances nets anchor fill
    foreach inst $instances {
        set master [[$inst getMaster] getName]
        set is_flop [spare_is_flop $master]
        if {!$is_flop} {
            $inst setDoNotTouch 1
        }
        lassign [spare_inst_point $inst] x y
        puts $report [format "%s,%s,%s,%s,%.3f,%.3f,%s" $group [$inst getName] $master $domain $x $y \
            [expr {$is_flop ? [$clock_net($domain) getName] : ""}]]
        if {$is_flop} {
            set miss [spare_region_miss $domain $x $y]
            if {$miss ne ""} {
                error "spare: [$inst getName] lies outside the $domain region ($miss)"
            }
            lassign $::spare_pin($domain) pin_x pin_y
            puts [format "spare: %-16s flop at %7.1f %7.1f um, %6.0f um from %s, fill %.2f, beside %s" \
                $group $x $y [expr {hypot($x - $pin_x, $y - $pin_y)}] $domain $fill $anchor]
            incr flops
        }
        incr cell_total
    }
    foreach net $nets {
        $net setDoNotTouch 1
    }
}
close $report
file rename -force $::env(SPARE_REPORT).tmp $::env(SPARE_REPORT)

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set cells_per_group [llength $members]
puts "spare: domain    registers  groups  cells  area_um2  share_pct"
foreach domain $spare_domains {
    puts [format "spare: %-8s  %9d  %6d  %5d  %8.1f  %9.3f" $domain [llength $domain_registers($domain)] \
        $groups($domain) [expr {$groups($domain) * $cells_per_group}] [expr {$groups($domain) * $group_area}] \
        [expr {100.0 * $groups($domain) * $group_area / $cell_area}]]
}
puts [format "spare: total     %9d  %6d  %5d  %8.1f  %9.3f of %.0f um2 in %d cells (target %.2f%%)" \
    $register_total $given $cell_total [expr {$given * $group_area}] $share $cell_area $cell_count $area_pct]
puts [format "spare: free-spot fill %.2f to %.2f at global placement" \
    [tcl::mathfunc::min {*}$fills] [tcl::mathfunc::max {*}$fills]]
if {$flops != $given || $cell_total != $given * $cells_per_group} {
    error "spare: $flops flops and $cell_total cells written for $given groups"
}

write_stage $::env(SPARE_OUT_ODB)
puts "spare: wrote $::env(SPARE_OUT_ODB) and $::env(SPARE_REPORT)"
