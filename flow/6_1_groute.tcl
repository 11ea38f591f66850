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

# Fill and decap go in ahead of the router, which then keeps clear of them
filler_placement [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
global_connect

write_stage $::env(GROUTE_ODB)
