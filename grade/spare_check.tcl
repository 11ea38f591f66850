# ============================================================================
# spare_check.tcl    Spare groups of the list on a later database
# ============================================================================

source grade/spare_regions.tcl
foreach name {SPARE_CHECK_ODB SPARE_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "spare_check: $name is not set"
    }
}
read_db $::env(SPARE_CHECK_ODB)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

spare_defaults
spare_geometry
set tree      [spare_setting SPARE_CHECK_TREE 0]
set move_um   [spare_setting SPARE_MOVE_UM 100]
set leaf_um   [spare_setting SPARE_LEAF_UM 120]
set roots     [dict create {*}$::env(CLOCK_ROOTS)]
lassign $::env(TIE_HI) tie_master hi_pin
lassign $::env(TIE_LO) - lo_pin

set failures 0
proc miss {message} {
    puts "spare_check: FAIL $message"
    incr ::failures
}

# ----------------------------------------------------------------------------
# List
# ----------------------------------------------------------------------------

set handle [open $::env(SPARE_REPORT)]
set header [gets $handle]
if {$header ne "group,instance,master,domain,x_um,y_um,clock_net"} {
    error "spare_check: $::env(SPARE_REPORT) starts with '$header'"
}
set rows {}
set number 1
while {[gets $handle line] >= 0} {
    incr number
    set fields [split $line ,]
    if {[llength $fields] != 7 || ![string is double -strict [lindex $fields 4]] || ![string is double -strict [lindex $fields 5]]} {
        error "spare_check: line $number of $::env(SPARE_REPORT) not parsed: $line"
    }
    lappend rows $fields
}
close $handle
if {[llength $rows] == 0} {
    error "spare_check: $::env(SPARE_REPORT) lists no spare"
}

set listed [dict create]
set groups [dict create]
foreach row $rows {
    lassign $row group name master domain
    if {$domain ni $spare_domains} {
        error "spare_check: $name is listed in $domain, which is not in SPARE_DOMAINS"
    }
    dict set listed $name 1
    dict lappend groups $group $row
}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![dict exists $listed [$inst getName]]} {
        miss "[$inst getName] is in the database but not in the list"
    }
}

# ----------------------------------------------------------------------------
# Domain registers
# ----------------------------------------------------------------------------

set clocks [dict create]
foreach row $rows {
    lassign $row - - - domain - - clock
    if {$clock ne ""} {
        dict set clocks $domain $clock
    }
}
foreach domain [dict keys $clocks] {
    set net [$block findNet [dict get $clocks $domain]]
    if {$net eq "NULL"} {
        error "spare_check: no clock net [dict get $clocks $domain] of $domain"
    }
    set registers [spare_registers $net]
    if {[llength $registers] == 0} {
        error "spare_check: $domain has no registers behind [$net getName]"
    }
    set ::spare_pin($domain) [spare_pin_point $domain]
    spare_near_index $domain $registers
    puts [format "spare_check: %-8s %5d registers behind %s" $domain [llength $registers] [$net getName]]
}

# ----------------------------------------------------------------------------
# Clock sinks of the insertion and skew script
# ----------------------------------------------------------------------------

set sinks [dict create]
if {[info exists ::env(SPARE_CHECK_SINKS)] && $::env(SPARE_CHECK_SINKS) ne ""} {
    set handle [open $::env(SPARE_CHECK_SINKS)]
    while {[gets $handle line] >= 0} {
        if {[string match "#*" $line]} {
            continue
        }
        if {[llength $line] != 3 || ![string is double -strict [lindex $line 2]]} {
            close $handle
            error "spare_check: sink line not parsed: $line"
        }
        lassign $line clock pin arrival
        dict set sinks $pin [list $clock $arrival]
        dict lappend arrivals $clock $arrival
    }
    close $handle
    if {[dict size $sinks] == 0} {
        error "spare_check: $::env(SPARE_CHECK_SINKS) lists no sink"
    }
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

proc driver_of {net} {
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers $iterm
        }
    }
    if {[llength $drivers] != 1 || [llength [$net getBTerms]] > 0} {
        return ""
    }
    return [lindex $drivers 0]
}

# Buffers and inverters from a clock pin up to the listed clock net
proc clock_path {net target} {
    set path {}
    for {set depth 0} {$depth < 30} {incr depth} {
        if {[$net getName] eq $target} {
            return $path
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {![regexp {__(buf|clkbuf|inv|clkinv)_\d+$} [[$inst getMaster] getName]]} {
            return ""
        }
        lappend path [$inst getName]
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return ""
        }
    }
    return ""
}

proc is_leaf {root name} {
    return [expr {[string match ${root}_leaf_* $name] && [regexp {_leaf_\d+$} $name]}]
}

set flop_count 0
set cell_count 0
set moved_most 0.0
dict for {group members} $groups {
    set flops {}
    set ties  {}
    foreach row $members {
        lassign $row - name master domain x y clock
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            miss "$name of $group is missing"
            continue
        }
        incr cell_count
        if {[[$inst getMaster] getName] ne $master} {
            miss "$name is a [[$inst getMaster] getName], listed as $master"
            continue
        }
        lassign [spare_inst_point $inst] now_x now_y
        set moved [expr {hypot($now_x - $x, $now_y - $y)}]
        set moved_most [expr {max($moved_most, $moved)}]
        if {$moved > $move_um} {
            miss [format "%s moved %.1f um from its listed place" $name $moved]
        }
        set is_flop [spare_is_flop $master]
        if {$is_flop} {
            lappend flops [list $inst $domain $clock]
            if {[$inst isDoNotTouch]} {
                miss "$name is dont_touch, which stops the tree builder"
            }
        } else {
            if {![$inst isDoNotTouch]} {
                miss "$name is not dont_touch"
            }
            if {$master eq $tie_master} {
                lappend ties $inst
            }
        }
    }
    if {[llength $flops] != 1 || [llength $ties] != 1} {
        miss "$group lists [llength $flops] flops and [llength $ties] ties, not one each"
        continue
    }
    set tie [lindex $ties 0]

    # Tied inputs and open outputs
    foreach row $members {
        set inst [$block findInst [lindex $row 1]]
        if {$inst eq "NULL" || $inst eq $tie} {
            continue
        }
        set master [[$inst getMaster] getName]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            set pin   [$mterm getName]
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {[$mterm getIoType] eq "OUTPUT"} {
                if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                    miss "[$inst getName]/$pin drives [$net getName]"
                }
                continue
            }
            if {[$mterm getIoType] ne "INPUT" || ([spare_is_flop $master] && $pin eq "CLK")} {
                continue
            }
            set level [expr {[spare_is_flop $master] && [regexp {^(RESET_B|SET_B)$} $pin] ? $hi_pin : $lo_pin}]
            set driver [expr {$net eq "NULL" ? "" : [driver_of $net]}]
            if {$driver eq "" || [$driver getInst] ne $tie || [[$driver getMTerm] getName] ne $level} {
                miss "[$inst getName]/$pin is not tied to [$tie getName]/$level"
            } elseif {![$net isDoNotTouch]} {
                miss "tie net [$net getName] is not dont_touch"
            }
        }
    }

    # Flop clock, place and region
    lassign [lindex $flops 0] flop domain clock
    incr flop_count
    set name [$flop getName]
    set clock_pin [$flop findITerm CLK]
    set net [$clock_pin getNet]
    if {$net eq "NULL"} {
        miss "$name/CLK is not connected"
        continue
    }
    set path [clock_path $net $clock]
    if {$path eq "" && [$net getName] ne $clock} {
        miss "$name/CLK on [$net getName] does not reach $clock through buffers"
        continue
    }
    lassign [spare_inst_point $flop] x y
    lassign $::spare_pin($domain) pin_x pin_y
    set distance [expr {hypot($x - $pin_x, $y - $pin_y)}]
    set region   [spare_region_miss $domain $x $y]
    set rectilinear [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    set line [format "%-22s %-8s %5.0f um from %s (%4.0f um rectilinear), %-5s %3d registers within %s um" \
        $name $domain $distance $domain $rectilinear [spare_band $x $y] [spare_near_count $domain $x $y] $spare_near_um]
    set verdict pass
    if {$region ne ""} {
        set verdict FAIL
        append line ", outside its region ($region)"
    }

    if {$tree} {
        set root   [dict get $roots $domain]
        set driver [$net getName]
        set leaf   [expr {[llength $path] ? [lindex $path 0] : ""}]
        if {![is_leaf $root $leaf]} {
            set verdict FAIL
            append line ", clocked from [expr {$leaf eq "" ? $clock : $leaf}], no leaf of $root"
        } else {
            set leaf_inst [$block findInst $leaf]
            lassign [spare_inst_point $leaf_inst] leaf_x leaf_y
            set leaf_distance [expr {hypot($x - $leaf_x, $y - $leaf_y)}]
            set nearest 1e12
            foreach inst [$block getInsts] {
                if {[is_leaf $root [$inst getName]]} {
                    lassign [spare_inst_point $inst] other_x other_y
                    set nearest [expr {min($nearest, hypot($x - $other_x, $y - $other_y))}]
                }
            }
            append line [format ", leaf %s at %.0f um (nearest leaf %.0f um)" $leaf $leaf_distance $nearest]
            if {$leaf_distance > $leaf_um} {
                set verdict FAIL
                append line ", beyond $leaf_um um"
            }
        }
    }

    if {[dict size $sinks] > 0} {
        if {![dict exists $sinks $name/CLK]} {
            set verdict FAIL
            append line ", not among the clock report's sinks"
        } else {
            lassign [dict get $sinks $name/CLK] sink_clock arrival
            if {$sink_clock ne $domain} {
                set verdict FAIL
                append line ", counted under $sink_clock"
            } else {
                append line [format ", arrival %.3f ns" $arrival]
            }
        }
    }
    if {$verdict eq "FAIL"} {
        incr failures
    }
    puts "spare_check: $verdict $line"
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

if {[dict size $sinks] > 0} {
    foreach domain $spare_domains {
        if {![dict exists $arrivals $domain]} {
            miss "the clock report lists no $domain sink"
            continue
        }
        set sorted [lsort -real [dict get $arrivals $domain]]
        puts [format "spare_check: %-8s clock report %d sinks, %.3f to %.3f ns" $domain \
            [llength $sorted] [lindex $sorted 0] [lindex $sorted end]]
    }
}
puts [format "spare_check: %d groups, %d of %d cells found, %d flops, largest move %.1f um, on %s" \
    [dict size $groups] $cell_count [llength $rows] $flop_count $moved_most $::env(SPARE_CHECK_ODB)]
if {$failures > 0} {
    error "spare_check: $failures failures"
}
puts "spare_check: pass"
