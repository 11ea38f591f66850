# ============================================================================
# 3_pdn.tcl    Power grid with the macro row straps
# ============================================================================

source flow/common.tcl
read_db $::env(FLOORPLAN_ODB)
set_cell_rules

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Macro row and its supply bars
# ----------------------------------------------------------------------------

# The turned macros' met4 bars run east to west. For R90 and MXR90 a bar at
# x in the macro's own view lies at y = row bottom + x on the die.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER)} {
        lappend srams $inst
    }
}
set row_bottom {}
foreach inst $srams {
    if {[$inst getOrient] ni {R90 MXR90}} {
        error "pdn: [$inst getName] is [$inst getOrient], expected R90 or MXR90"
    }
    set y [[$inst getBBox] yMin]
    if {$row_bottom ne "" && $y != $row_bottom} {
        error "pdn: [$inst getName] is not in the macro row"
    }
    set row_bottom $y
}

proc um_to_dbu {value} {
    return [expr {round($value * $::dbu)}]
}

# Via centres go on the 10 nm grid, since a cut's corners must lie on the
# 5 nm manufacturing grid
proc on_grid {coord} {
    set grid [expr {$::dbu / 100}]
    return [expr {$grid * round($coord / double($grid))}]
}

# Each bar as net, its y range on the die and its extent along the macro
set bars {}
foreach mterm [[[lindex $srams 0] getMaster] getMTerms] {
    set net [expr {[$mterm getSigType] eq "POWER" ? "VDD" : [$mterm getSigType] eq "GROUND" ? "VSS" : ""}]
    if {$net eq ""} {
        continue
    }
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] eq "met4"} {
                lappend bars [list $net [expr {$row_bottom + [$box xMin]}] [expr {$row_bottom + [$box xMax]}] \
                                   [$box yMin] [$box yMax]]
            }
        }
    }
}
set bars [lsort -integer -index 1 $bars]
if {[llength $bars] != 4} {
    error "pdn: found [llength $bars] met4 supply bars on $::env(SRAM_MASTER), expected 4"
}
set row_top [expr {$row_bottom + [[[lindex $srams 0] getMaster] getWidth]}]
foreach bar $bars {
    lassign $bar net low high
    puts "pdn: $net bar y [format %.3f [expr {$low / double($dbu)}]] to [format %.3f [expr {$high / double($dbu)}]] um"
}

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

set core      [$block getCoreArea]
set core_y    [expr {[$core yMin] / double($dbu)}]
set core_top  [expr {[$core yMax] / double($dbu)}]
set m5_width  $::env(M5_STRAP_WIDTH_UM)
set m5_pitch  $::env(M5_STRAP_PITCH_UM)
set m5_set    [expr {$m5_pitch / 2.0 + $m5_width}]
set clearance 5.0

define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width $::env(RAIL_WIDTH_UM) -followpins
add_pdn_stripe -grid core -layer met4 -width $::env(M4_STRAP_WIDTH_UM) \
    -pitch $::env(M4_STRAP_PITCH_UM) -offset [expr {$::env(M4_STRAP_PITCH_UM) / 2.0}]

# met5 straps cover the south band and the north strip only. Over the row the
# four bar straps below take their place, so no regular strap can come
# within spacing of a bar.
set south_top   [expr {$row_bottom / double($dbu) - $clearance}]
set south_count [expr {int(($south_top - $core_y - $m5_pitch / 2.0 - $m5_set) / $m5_pitch) + 1}]
add_pdn_stripe -grid core -layer met5 -width $m5_width -pitch $m5_pitch \
    -offset [expr {$m5_pitch / 2.0}] -number_of_straps $south_count

set north_bottom [expr {$row_top / double($dbu) + $clearance}]
set north_count  [expr {int(($core_top - $north_bottom - $m5_set) / $m5_pitch) + 1}]
add_pdn_stripe -grid core -layer met5 -width $m5_width -pitch $m5_pitch \
    -offset [expr {$north_bottom - $core_y}] -number_of_straps $north_count
puts "pdn: met5 strap sets: $south_count in the south band, $north_count in the north strip"

add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# The SRAM pins on the macros' east and west edges are reached on met4. A
# channel strap that ran 0.98 um from such an edge left the router no room
# to step down from the pins, and 6 of its wires shorted to the strap. Each
# strap is kept PIN_EDGE_KEEPOUT_UM clear of those edges over the macro row:
# met4 obstructions along the edges, which pdngen cuts its straps around,
# stand while the grid is built and are removed after it.
set met4    [$tech findLayer met4]
set keepout [um_to_dbu $::env(PIN_EDGE_KEEPOUT_UM)]
set fences  {}
foreach inst $srams {
    set box [$inst getBBox]
    foreach {x0 x1} [list [expr {[$box xMin] - $keepout}] [$box xMin] [$box xMax] [expr {[$box xMax] + $keepout}]] {
        lappend fences [odb::dbObstruction_create $block $met4 $x0 [$box yMin] $x1 [$box yMax]]
    }
}

pdngen

foreach fence $fences {
    odb::dbObstruction_destroy $fence
}

# No strap may stand within the keep-out beside a pin edge
set near 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [$sbox getTechLayer] ne $met4} {
                continue
            }
            foreach inst $srams {
                set box [$inst getBBox]
                if {[$sbox yMax] <= [$box yMin] || [$sbox yMin] >= [$box yMax]} {
                    continue
                }
                if {([$sbox xMax] > [$box xMin] - $keepout && [$sbox xMin] < [$box xMin])
                        || ([$sbox xMin] < [$box xMax] + $keepout && [$sbox xMax] > [$box xMax])} {
                    puts "pdn: $net_name strap at x [expr {[$sbox xMin] / double($dbu)}] um lies within the keep-out of [$inst getName]"
                    incr near
                }
            }
        }
    }
}
if {$near > 0} {
    error "pdn: $near met4 straps beside the SRAM pin edges"
}

# ----------------------------------------------------------------------------
# Bar straps
# ----------------------------------------------------------------------------

# pdngen keeps 3.4 um between straps of different nets, and the bars are
# 1.66 um apart, so the four bar straps are drawn here. Each runs across the
# core on its bar and is tied by via4 to the bar inside every macro and to
# each met4 strap of its net in the channels.
set met4     [$tech findLayer met4]
set met5     [$tech findLayer met5]
set via      [$tech findVia M4M5_PR]
set via_step [um_to_dbu 3.2]
set core_x0  [$core xMin]
set core_x1  [$core xMax]

set via_count 0
foreach bar $bars {
    lassign $bar net_name low high along_min along_max
    set net    [$block findNet $net_name]
    set centre [expr {($low + $high) / 2}]
    set wire   [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $wire $met5 $core_x0 $low $core_x1 $high STRIPE

    # Spans of met4 of this net that run under the bar
    set spans {}
    foreach inst $srams {
        set x [[$inst getBBox] xMin]
        if {[$inst getOrient] eq "MXR90"} {
            lappend spans [list [expr {$x + $along_min}] [expr {$x + $along_max}]]
        } else {
            set turned [[$inst getMaster] getHeight]
            lappend spans [list [expr {$x + $turned - $along_max}] [expr {$x + $turned - $along_min}]]
        }
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [$sbox getTechLayer] ne $met4} {
                continue
            }
            set upright [expr {[$sbox yMax] - [$sbox yMin] > [$sbox xMax] - [$sbox xMin]}]
            if {$upright && [$sbox yMin] <= $low && [$sbox yMax] >= $high} {
                lappend spans [list [$sbox xMin] [$sbox xMax]]
            }
        }
    }

    foreach span $spans {
        lassign $span x0 x1
        set width [expr {$x1 - $x0}]
        if {$width < [um_to_dbu 1.18]} {
            continue
        }
        set count [expr {max(1, $width / $via_step)}]
        set step  [expr {$width / $count}]
        for {set i 0} {$i < $count} {incr i} {
            set x [on_grid [expr {$x0 + $step / 2 + $i * $step}]]
            odb::dbSBox_create $wire $via $x [on_grid $centre] STRIPE
            incr via_count
        }
    }
}
puts "pdn: 4 bar straps, $via_count via4 cuts"

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

foreach net {VDD VSS} {
    check_power_grid -net $net
}

set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "pdn: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
            incr unconnected
        }
    }
}
if {$unconnected > 0} {
    error "pdn: $unconnected supply pins without a net"
}

write_stage $::env(PDN_ODB)
