# ============================================================================
# spare_regions.tcl    Clock domains and regions of the spare groups
# ============================================================================

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

proc spare_setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# A list of domain=value words, e.g. "rxclk=2000 lclk=north,read"
proc spare_domain_setting {name default} {
    set values [dict create]
    foreach word [spare_setting $name $default] {
        if {![regexp {^([A-Za-z_][A-Za-z0-9_]*)=(.+)$} $word -> domain value]} {
            error "spare: $name word '$word' is not domain=value"
        }
        dict set values $domain $value
    }
    return $values
}

proc spare_defaults {} {
    set ::spare_domains     [spare_setting SPARE_DOMAINS "rxclk lclk cfg_clk"]
    set ::spare_regions     [spare_domain_setting SPARE_REGIONS "rxclk=south,write lclk=north,read cfg_clk=south"]
    set ::spare_reach       [spare_domain_setting SPARE_REACH_UM "rxclk=2000"]
    set ::spare_near_um     [spare_setting SPARE_NEAR_UM 50]
    set ::spare_near_min    [spare_setting SPARE_NEAR_MIN 4]
    set ::spare_metric      [spare_setting SPARE_REACH_METRIC straight]
    if {$::spare_metric ni {straight rectilinear}} {
        error "spare: SPARE_REACH_METRIC is '$::spare_metric', not straight or rectilinear"
    }
    foreach domain $::spare_domains {
        if {![dict exists $::spare_regions $domain]} {
            error "spare: SPARE_REGIONS gives no region for $domain"
        }
        foreach band [split [dict get $::spare_regions $domain] ,] {
            if {$band ni {north south read write}} {
                error "spare: region '$band' of $domain is none of north, south, read, write"
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Floorplan bands
# ----------------------------------------------------------------------------

# The macro row splits the core into the north strip, the south band and the
# channels. A channel is a read channel where the SRAMs' clk1 pins face it
# and a write channel where their clk0 pins do.
proc spare_geometry {} {
    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]
    set core  [$block getCoreArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER)} {
            lappend macros $inst
        }
    }
    if {[llength $macros] == 0} {
        error "spare: no $::env(SRAM_MASTER) in the design"
    }
    set edges {}
    set ::spare_row_bottom 1e12
    set ::spare_row_top    -1e12
    foreach inst $macros {
        set box [$inst getBBox]
        lappend edges [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
        set ::spare_row_bottom [expr {min($::spare_row_bottom, [$box yMin] / double($dbu))}]
        set ::spare_row_top    [expr {max($::spare_row_top, [$box yMax] / double($dbu))}]
    }
    set edges [lsort -real -index 0 $edges]
    set channels {}
    set west [expr {[$core xMin] / double($dbu)}]
    foreach edge $edges {
        lappend channels [list $west [lindex $edge 0]]
        set west [lindex $edge 1]
    }
    lappend channels [list $west [expr {[$core xMax] / double($dbu)}]]

    set kinds [lrepeat [llength $channels] {}]
    foreach inst $macros {
        foreach {pin kind} {clk0 write clk1 read} {
            set box [[$inst findITerm $pin] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set nearest -1
            set best 1e12
            for {set index 0} {$index < [llength $channels]} {incr index} {
                lassign [lindex $channels $index] west east
                set gap [expr {$x < $west ? $west - $x : ($x > $east ? $x - $east : 0.0)}]
                if {$gap < $best} {
                    set best $gap
                    set nearest $index
                }
            }
            lset kinds $nearest [lsort -unique [concat [lindex $kinds $nearest] $kind]]
        }
    }
    set ::spare_channels {}
    foreach channel $channels kind $kinds {
        if {[llength $kind] != 1} {
            error "spare: channel [format {%.2f to %.2f um} {*}$channel] faces '$kind' clock pins"
        }
        lappend ::spare_channels [concat $channel $kind]
    }
}

# Band of a point in um: north, south, read, write or macro
proc spare_band {x y} {
    if {$y > $::spare_row_top} {
        return north
    }
    if {$y < $::spare_row_bottom} {
        return south
    }
    foreach channel $::spare_channels {
        lassign $channel west east kind
        if {$x >= $west && $x <= $east} {
            return $kind
        }
    }
    return macro
}

# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------

proc spare_pin_point {port} {
    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "spare: no port $port"
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc spare_inst_point {inst} {
    set dbu [[ord::get_db_block] getDefUnits]
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc spare_is_flop {master} {
    return [regexp {^sky130_fd_sc_hd__s?df[a-z]+_\d+$} $master]
}

# Registers on a clock net and behind it, through buffers, inverters and
# clock gates, without the spare flops
proc spare_registers {net} {
    set registers {}
    set seen  [dict create]
    set queue [list $net]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin    [[$iterm getMTerm] getName]
            if {[spare_is_flop $master]} {
                if {$pin eq "CLK" && ![string match spare_* [$inst getName]]} {
                    lappend registers $inst
                }
            } elseif {[regexp {__s?dlclkp_} $master] && $pin eq "CLK"} {
                set output [[$inst findITerm GCLK] getNet]
                if {$output ne "NULL"} {
                    lappend queue $output
                }
            } elseif {[regexp {__(buf|clkbuf|inv|clkinv|clkinvlp)_} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
    return $registers
}

# Register clock pins bucketed by the near distance, for the count of
# registers near a point
proc spare_near_index {domain registers} {
    set size $::spare_near_um
    foreach inst $registers {
        lassign [spare_inst_point $inst] x y
        lappend ::spare_near($domain,[expr {int(floor($x / $size))}],[expr {int(floor($y / $size))}]) [list $x $y]
    }
}

proc spare_near_count {domain x y} {
    set size  $::spare_near_um
    set i     [expr {int(floor($x / $size))}]
    set j     [expr {int(floor($y / $size))}]
    set count 0
    for {set di -1} {$di <= 1} {incr di} {
        for {set dj -1} {$dj <= 1} {incr dj} {
            set key $domain,[expr {$i + $di}],[expr {$j + $dj}]
            if {![info exists ::spare_near($key)]} {
                continue
            }
            foreach point $::spare_near($key) {
                if {hypot([lindex $point 0] - $x, [lindex $point 1] - $y) <= $size} {
                    incr count
                }
            }
        }
    }
    return $count
}

# Reach from the clock pin, in a straight line unless set otherwise
proc spare_reach_distance {domain x y} {
    lassign $::spare_pin($domain) pin_x pin_y
    if {$::spare_metric eq "rectilinear"} {
        return [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    }
    return [expr {hypot($x - $pin_x, $y - $pin_y)}]
}

# Whether a flop at x y lies in its domain's region: in one of its bands,
# within its reach of the clock pin, and beside its registers. Returns the
# reason when it does not.
proc spare_region_miss {domain x y} {
    set band [spare_band $x $y]
    if {$band ni [split [dict get $::spare_regions $domain] ,]} {
        return "band $band"
    }
    set distance [spare_reach_distance $domain $x $y]
    if {[dict exists $::spare_reach $domain] && $distance > [dict get $::spare_reach $domain]} {
        return [format "%.0f um (%s) from %s beyond %s um" $distance $::spare_metric $domain [dict get $::spare_reach $domain]]
    }
    set near [spare_near_count $domain $x $y]
    if {$near < $::spare_near_min} {
        return "$near $domain registers within $::spare_near_um um"
    }
    return ""
}
